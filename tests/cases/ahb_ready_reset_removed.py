#!/usr/bin/env python3
"""Copy the RTL and macro models with the fabric reset taken off the AHB ready flag of wbh_ahb_regs."""

import shutil
import sys

ORIGINAL = "end else if (clear | bus_done) begin\n            ready <= 1'b1;"
MUTANT = "end else if (bus_done) begin\n            ready <= 1'b1;"


def main(root, target):
    shutil.rmtree(target, ignore_errors=True)
    for folder in ("rtl", "macros"):
        shutil.copytree(f"{root}/{folder}", f"{target}/{folder}")
    path = f"{target}/rtl/wbh_ahb_regs.sv"
    with open(path) as handle:
        text = handle.read()
    if text.count(ORIGINAL) != 1:
        sys.exit(f"the reset term of the ready flag is not in {path} exactly once")
    with open(path, "w") as handle:
        handle.write(text.replace(ORIGINAL, MUTANT))


if __name__ == "__main__":
    main(*sys.argv[1:])
