#!/usr/bin/env python3
"""Setup and hold of a metal-only revision in the flow's own timing, against its base."""

import argparse
import re
import sys

FIGURE = re.compile(r"^(\w+) (-?[0-9.]+|none)$")


def read_summary(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL eco timing: {error}")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = None if match.group(2) == "none" else float(match.group(2))
    return figures


def figure(figures, name, path):
    if figures.get(name) is None:
        sys.exit(f"FAIL eco timing: {path} gives no figure {name}")
    return figures[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final_summary.rpt of the base layout")
    parser.add_argument("--eco", required=True, help="final_summary.rpt of the revision")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    base = read_summary(arguments.base)
    eco = read_summary(arguments.eco)
    base_worst = figure(base, "setup_wns_slow", arguments.base)
    setup = figure(eco, "setup_wns_slow", arguments.eco)
    hold_slow = figure(eco, "hold_wns_slow", arguments.eco)
    hold_fast = figure(eco, "hold_wns_fast", arguments.eco)
    other = figure(eco, "other_setup_slow", arguments.eco)
    changed = figure(eco, "eco_path_setup_slow", arguments.eco)

    lines = [
        f"setup_wns_slow {setup:.1f} (base {base_worst:.1f})",
        f"eco_path_setup_slow {changed:.1f}",
        f"other_setup_slow {other:.1f}",
        f"hold_wns_slow {hold_slow:.1f}",
        f"hold_wns_fast {hold_fast:.1f}",
    ]
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # figures are compared as the flow prints them, to 0.1 ps
    failures = []
    if round(setup, 1) < 0:
        failures.append(f"setup at SS misses by {-setup:.1f} ps")
    if round(min(hold_slow, hold_fast), 1) < 0:
        failures.append(f"hold misses by {-min(hold_slow, hold_fast):.1f} ps")
    if round(other, 1) < round(base_worst, 1):
        failures.append(f"a path outside the change has {other:.1f} ps of setup slack, below the base's worst of "
                        f"{base_worst:.1f} ps")
    for failure in failures:
        print(f"FAIL eco timing: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS eco timing: setup {setup:.1f} ps at SS (change {changed:.1f} ps, other paths {other:.1f} ps against "
          f"the base's {base_worst:.1f} ps), hold {min(hold_slow, hold_fast):.1f} ps")


if __name__ == "__main__":
    main()
