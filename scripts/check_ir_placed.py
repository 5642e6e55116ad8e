#!/usr/bin/env python3
"""Judge the static drop of the placed layout, as written by flow/ir_placed.tcl, against ir_drop_pct."""

import argparse
import re
import sys
import tomllib

NET = re.compile(r"^net (\S+) drop_mv ([0-9.]+) drop_pct ([0-9.]+) worst_um ([-0-9.]+) ([-0-9.]+) pin (\S+)$")
PROBED = re.compile(r"^probed (\S+) drop_mv ([0-9.]+) drop_pct ([0-9.]+) worst_um ([-0-9.]+) ([-0-9.]+) pin (\S+) "
                    r"probes (\d+) probe_uw ([0-9.]+)$")
LAYOUT = re.compile(r"^layout (\S+)$")
CORNER = re.compile(r"^corner (\S+) supply_v ([0-9.]+) activity ([0-9.]+)$")
POWER = re.compile(r"^power_mw ([0-9.]+) srams (\d+) sram_raised_mw ([0-9.]+) clock_gates (\d+)$")


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise ValueError(f"no ir_drop_pct under [limits] in {path}")
    return float(limits["ir_drop_pct"])


def read_report(path):
    found = {"nets": {}, "probed": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            for key, pattern in (("layout", LAYOUT), ("corner", CORNER), ("power", POWER)):
                match = pattern.match(line)
                if match:
                    found[key] = match.groups()
                    break
            else:
                for key, pattern in (("nets", NET), ("probed", PROBED)):
                    match = pattern.match(line)
                    if match:
                        break
                else:
                    raise ValueError(f"line {number} is not understood: {line!r}")
                net, millivolts, percent, x, y, pin, *probes = match.groups()
                if net in found[key]:
                    raise ValueError(f"{key} {net} is reported twice")
                found[key][net] = (float(millivolts), float(percent), x, y, pin, probes)
    for key in ("layout", "corner", "power"):
        if key not in found:
            raise ValueError(f"no {key} line")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", default="signoff/wbh.limits.toml")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    try:
        limit = read_limit(arguments.limits)
        report = read_report(arguments.report)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL ir placed: {error}")
        sys.exit(1)

    corner, supply, activity = report["corner"]
    power_mw, srams, raised_mw, gates = report["power"]
    print(f"ir placed: {report['layout'][0]}, corner {corner}, {float(power_mw):.1f} mW "
          f"({srams} SRAMs, {raised_mw} mW added to reach their floor), data activity {activity}")
    failed = False
    for net in arguments.nets:
        for key, label in (("nets", "ir placed"), ("probed", "ir probed")):
            if net not in report[key]:
                print(f"FAIL {label} {net}: not in the report")
                failed = True
                continue
            millivolts, percent, x, y, pin, probes = report[key][net]
            if key == "probed" and int(probes[0]) == 0:
                print(f"FAIL {label} {net}: no rail point was probed")
                failed = True
                continue
            verdict = "PASS" if percent <= limit else "FAIL"
            failed |= verdict == "FAIL"
            where = f"worst at ({x}, {y}) {pin}"
            if key == "probed":
                where += f", with {probes[1]} uW at each of {probes[0]} weak rail points"
            print(f"{verdict} {label} {net}: {millivolts:.1f} mV, {percent:.2f}% of {float(supply):.2f} V "
                  f"(limit {limit:g}%), {where}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
