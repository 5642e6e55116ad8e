#!/usr/bin/env python3
"""Write a copy of a placed drop report with one fault, or with both drops under the limit."""

import re
import sys


def set_drop(line, percent):
    line = re.sub(r"drop_pct \S+", f"drop_pct {percent:.2f}", line)
    return re.sub(r"drop_mv \S+", f"drop_mv {7 * percent:.2f}", line)


def main(mode, source, target):
    with open(source) as handle:
        lines = handle.readlines()
    if mode == "over":
        lines = [set_drop(line, 3.50) if line.startswith("net VSS ") else line for line in lines]
    elif mode == "probed_over":
        lines = [set_drop(line, 3.50) if line.startswith("probed VSS ") else line for line in lines]
    elif mode == "under":
        lines = [set_drop(line, 1.00) if line.startswith(("net ", "probed ")) else line for line in lines]
    elif mode == "missing_net":
        lines = [line for line in lines if not line.startswith("net VDD ")]
    elif mode == "missing_probed":
        lines = [line for line in lines if not line.startswith("probed VDD ")]
    elif mode == "no_probes":
        lines = [re.sub(r"probes \d+", "probes 0", line) for line in lines]
    elif mode == "unreadable":
        lines.append("net VDD drop 14.6 mV\n")
    else:
        sys.exit(f"unknown mode {mode}")
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main(*sys.argv[1:])
