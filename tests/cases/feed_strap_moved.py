#!/usr/bin/env python3
"""Write a copy of a placed DEF whose VSS feed strap nearest the harvest channel's east edge straddles the halo
of the east data column, as the one-pitch grid of s23 had it."""

import re
import sys


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    columns = [(int(x), int(halo)) for x, halo in
               re.findall(r"fakeram7_64x256 \+ FIXED \( (\d+) \d+ \) \S+ \+ HALO (\d+)", text)]
    x, halo = max(columns)
    edge = x - halo
    start = text.index("\nSPECIALNETS")
    vss = text.index("\n    - VSS", start)
    end = text.index("\nEND SPECIALNETS", vss)
    stripes = re.compile(r"(M7 (\d+) \+ SHAPE STRIPE \( )(\d+)( -?\d+ \) \( )(\d+)( -?\d+ \))")
    centres = {int(match.group(3)) for match in stripes.finditer(text, vss, end) if match.group(3) == match.group(5)}
    moved = min(centres, key=lambda centre: abs(centre - edge))

    def shift(match):
        if int(match.group(3)) != moved or match.group(3) != match.group(5):
            return match.group(0)
        return f"{match.group(1)}{edge}{match.group(4)}{edge}{match.group(6)}"

    with open(target, "w") as handle:
        handle.write(text[:vss] + stripes.sub(shift, text[vss:end]) + text[end:])
    print(f"moved the VSS strap at x {moved / 1000:.3f} um onto the halo edge at {edge / 1000:.3f} um")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
