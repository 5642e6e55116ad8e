#!/usr/bin/env python3
"""Write a copy of a DEF in which one logic cell sits one site to the east."""

import re
import sys

SITE = 54


def main(source, target, cell_name):
    pattern = re.compile(rf"^(\s*- {re.escape(cell_name)} \S+ .*\( )(\d+) (\d+)( \) \S+ ;)$")
    moved = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = pattern.match(line)
            if match and not moved:
                line = f"{match.group(1)}{int(match.group(2)) + SITE} {match.group(3)}{match.group(4)}\n"
                moved += 1
            out.write(line)
    if not moved:
        sys.exit(f"no component {cell_name} in {source}")
    print(f"moved {cell_name} by one site")


if __name__ == "__main__":
    main(*sys.argv[1:])
