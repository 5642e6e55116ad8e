#!/usr/bin/env python3
"""Write a copy of a placed DEF without the spare group nearest the north-west corner of the core."""

import re
import sys


def main(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    centres = {}
    for line in lines:
        match = re.match(r"\s+- (spare_(\d+)_\S+) \S+ .*\( (\d+) (\d+) \)", line)
        if match:
            centres.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4))))
    top = max(y for cells in centres.values() for _, y in cells)

    def corner_distance(cells):
        x = sum(c[0] for c in cells) / len(cells)
        y = sum(c[1] for c in cells) / len(cells)
        return (x * x + (top - y) ** 2) ** 0.5

    removed = min(centres, key=lambda group: corner_distance(centres[group]))
    pattern = re.compile(rf"\s+- spare_{removed}_\S+ ")
    kept = [line for line in lines if not pattern.match(line)]
    dropped = len(lines) - len(kept)
    with open(target, "w") as handle:
        for line in kept:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                line = f"COMPONENTS {int(match.group(1)) - dropped} ;\n"
            handle.write(line)
    print(f"removed spare group {removed} ({dropped} cells)")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
