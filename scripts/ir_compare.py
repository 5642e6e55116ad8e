#!/usr/bin/env python3
"""Compare the placed drop estimate with the sign-off ir check's voltages, rail by rail."""

import argparse
import bisect
import csv
import re
import sys


def read_voltages(path, nominal):
    rails = {}
    worst = None
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for inst, pin, layer, x, y, volts in rows:
            drop = abs(nominal - float(volts)) * 1e3
            point = (float(x), drop, inst)
            rails.setdefault(round(float(y), 3), []).append(point)
            # a filler ties with the cell beside it, and the cell is the one to name
            rank = (round(drop, 3), not inst.startswith("FILLER"))
            if worst is None or rank > worst[0]:
                worst = (rank, (drop, float(x), float(y), inst))
    for points in rails.values():
        points.sort()
    return rails, worst[1]


# drop of the pin nearest to a point on the same rail, with its distance in um
def drop_at(rails, x, y):
    points = rails.get(round(y, 3))
    if not points:
        return None
    index = bisect.bisect_left(points, (x,))
    near = [points[i] for i in (index - 1, index) if 0 <= i < len(points)]
    nearest = min(near, key=lambda point: abs(point[0] - x))
    return nearest[1], abs(nearest[0] - x), nearest[2]


def placed_power(report):
    with open(report) as handle:
        for line in handle:
            match = re.match(r"power_mw ([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"no power line in {report}")


def signoff_power(table):
    with open(table) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        return sum(float(row["total_w"]) for row in rows) * 1e3


def describe(found):
    if found is None:
        return "no pin on that rail"
    drop, distance, inst = found
    return f"{drop:.2f} mV ({100 * drop / 700:.2f}%) at {inst}, {distance:.2f} um off"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="folder of the placed run (ir_placed.rpt and CSV files)")
    parser.add_argument("--signoff", required=True, help="sign-off run folder with ir/ and power/")
    parser.add_argument("--supply", type=float, default=0.7)
    arguments = parser.parse_args()

    print(f"power: placed {placed_power(arguments.placed + '/ir_placed.rpt'):.1f} mW, "
          f"sign-off {signoff_power(arguments.signoff + '/power/instances.tsv'):.1f} mW")
    for net in ("VDD", "VSS"):
        nominal = arguments.supply if net == "VDD" else 0.0
        signoff, signoff_worst = read_voltages(f"{arguments.signoff}/ir/{net}.voltage.csv", nominal)
        for kind in ("placed", "probed"):
            placed, placed_worst = read_voltages(f"{arguments.placed}/ir_{kind}_{net}.csv", nominal)
            for name, worst in ((kind, placed_worst), ("sign-off", signoff_worst)):
                drop, x, y, inst = worst
                print(f"{net} {kind}: {name} worst {drop:.2f} mV ({100 * drop / 700:.2f}%) at {inst} ({x}, {y}); "
                      f"{kind} there {describe(drop_at(placed, x, y))}; "
                      f"sign-off there {describe(drop_at(signoff, x, y))}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"ir_compare: {error}", file=sys.stderr)
        sys.exit(1)
