#!/usr/bin/env python3
"""Write a copy of a timing summary with one figure set to a value, or left out when no value is given."""

import sys


def main(source, target, name, value=None):
    found = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if line.split(" ", 1)[0] == name:
                found += 1
                if value is None:
                    continue
                line = f"{name} {value}\n"
            out.write(line)
    if not found:
        sys.exit(f"no figure {name} in {source}")


if __name__ == "__main__":
    main(*sys.argv[1:])
