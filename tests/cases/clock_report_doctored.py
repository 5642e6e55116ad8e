#!/usr/bin/env python3
"""Write a copy of a clock report with one fault."""

import re
import sys


def main(mode, source, target):
    with open(source) as handle:
        lines = handle.readlines()
    if mode == "short_lead":
        index = next(i for i, line in enumerate(lines) if line.startswith("sram "))
        lines[index] = re.sub(r"lead_fast \S+", "lead_fast 35.0", lines[index])
    elif mode == "missing_clock":
        lines = [line for line in lines if not line.startswith("clock fab_clk fast ")]
    elif mode == "unreadable":
        lines.append("clock core_clk typical skew 12.0\n")
    else:
        sys.exit(f"unknown mode {mode}")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main(*sys.argv[1:])
