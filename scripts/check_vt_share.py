#!/usr/bin/env python3
"""Count the standard cells of a layout by threshold voltage and hold SLVT to its share."""

import argparse
import re
import subprocess
import sys

PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def share_limit(settings):
    script = f"source {settings}\nputs $slvt_share_limit\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return float(result.stdout.strip())


def read_components(path):
    declared = None
    masters = []
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" in line:
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    raise ValueError(f"unreadable component: {statement.strip()}")
                masters.append(words[2])
                statement = ""
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if declared != len(masters):
        raise ValueError(f"{declared} components declared, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/config.tcl")
    arguments = parser.parse_args()

    try:
        limit = share_limit(arguments.settings)
        masters = read_components(arguments.def_path)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL vt share: {error}")
        sys.exit(1)

    counts = {"R": 0, "L": 0, "SL": 0}
    macros = physical = 0
    unknown = set()
    for master in masters:
        if master.startswith("fakeram"):
            macros += 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        elif FLAVOUR.search(master):
            counts[FLAVOUR.search(master).group(1)] += 1
        else:
            unknown.add(master)
    total = sum(counts.values())
    if unknown or total == 0:
        print(f"FAIL vt share: {total} standard cells, masters of no known flavour: {sorted(unknown)[:5]}")
        sys.exit(1)

    shares = ", ".join(f"{NAMES[vt]} {count} ({100 * count / total:.1f}%)" for vt, count in counts.items())
    slvt = counts["SL"] / total
    print(f"{'PASS' if slvt <= limit else 'FAIL'} vt share: SLVT {100 * slvt:.1f}% of {total} standard cells, "
          f"limit {100 * limit:.0f}%; {shares}; {macros} macros and {physical} fillers and taps left out")
    sys.exit(0 if slvt <= limit else 1)


if __name__ == "__main__":
    main()
