#!/usr/bin/env python3
"""Write a copy of a layout's DEF in which every third RVT logic cell is named as its SLVT twin."""

import re
import sys

PHYSICAL_ONLY = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_R$")


def main(source, target):
    inside = False
    seen = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2].endswith("_ASAP7_75t_R") \
                        and not PHYSICAL_ONLY.match(words[2]):
                    seen += 1
                    if seen % 3 == 0:
                        line = line.replace(f" {words[2]} ", f" {words[2][:-1]}SL ", 1)
            out.write(line)


if __name__ == "__main__":
    main(*sys.argv[1:])
