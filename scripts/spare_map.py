#!/usr/bin/env python3
"""Write the spare groups of a routed DEF, with their place, region and free gates, as CSV."""

import argparse
import collections
import re
import subprocess
import sys

NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\w+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
BANK = "fakeram_256x64"


def settings(path):
    script = f"source {path}\nputs [concat $cell_lefs $macro_lefs]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    cells = {}
    banks = []
    pins = collections.defaultdict(dict)
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / units, numbers[3] / units)
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if name.startswith("spare_"):
                    cells[name] = (master, int(x) / units, int(y) / units)
                elif master == BANK:
                    banks.append((int(x) / units, int(y) / units))
            else:
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                elif stripped.startswith("+") or stripped.startswith("NEW"):
                    net = None
                if net is not None and "spare_" in line:
                    for instance, pin in CONNECTION.findall(line):
                        if instance.startswith("spare_"):
                            pins[instance][pin] = net
    if units is None or die is None or not cells:
        raise ValueError("no units, die area or spare cells in the DEF")
    return die, cells, banks, pins


def region(x, y, die, banks, bank_size):
    west = [bx for bx, by in banks if bx < die[0] / 2]
    east = [bx for bx, by in banks if bx >= die[0] / 2]
    band = min(by for bx, by in banks)
    if y < band:
        return "port band"
    if west and x <= max(west) + bank_size[0]:
        return "west wing"
    if east and x >= min(east):
        return "east wing"
    return "spine"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(settings(arguments.settings))
        die, cells, banks, pins = read_def(arguments.def_path)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL spare map: {error}")
        sys.exit(1)
    if not banks:
        print("FAIL spare map: no set-state bank macros in the DEF")
        sys.exit(1)

    groups = collections.defaultdict(list)
    for name, cell in cells.items():
        match = NAME.match(name)
        if not match:
            print(f"FAIL spare map: unexpected spare name {name}")
            sys.exit(1)
        groups[int(match.group(1))].append((name, match.group(2)) + cell)

    rows = []
    for index in sorted(groups):
        x0 = min(x for _, _, master, x, y in groups[index])
        y0 = min(y for _, _, master, x, y in groups[index])
        x1 = max(x + sizes[master][0] for _, _, master, x, y in groups[index])
        y1 = max(y + sizes[master][1] for _, _, master, x, y in groups[index])
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        free = []
        used = []
        for name, kind, master, x, y in sorted(groups[index]):
            if kind == "tie":
                continue
            nets = pins.get(name, {})
            # the spare flops are clocked from the nearest leaf, so their clock pin says nothing of their use
            inputs = [net for pin, net in nets.items() if pin != "CLK" and pin not in ("Y", "QN")]
            outputs = [net for pin, net in nets.items() if pin in ("Y", "QN")]
            if outputs or not all(re.match(rf"spare_{index}_low_[ab]$", net) for net in inputs):
                used.append(name)
            else:
                free.append(name)
        rows.append((index, region(*centre, die, banks, sizes[BANK]), centre, len(free) + len(used), free, used))

    with open(arguments.out, "w") as out:
        out.write(f"# generated by scripts/spare_map.py from {arguments.def_path}; do not edit\n")
        out.write("group,region,x_um,y_um,gates,free,used\n")
        for index, place, centre, gates, free, used in rows:
            out.write(f"{index},{place},{centre[0]:.2f},{centre[1]:.2f},{gates},{len(free)},{' '.join(used)}\n")

    counts = collections.Counter(row[1] for row in rows)
    used = sum(len(row[5]) for row in rows)
    print(f"spare map: {len(rows)} groups ({', '.join(f'{n} {place}' for place, n in sorted(counts.items()))}), "
          f"{sum(row[3] for row in rows)} gates, {used} used")


if __name__ == "__main__":
    main()
