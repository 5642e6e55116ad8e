#!/usr/bin/env python3
"""XOR every layer below M1 of a revision's GDS against the base GDS."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from settings import read_settings  # noqa: E402

# M1 and everything above it: metals, vias from V1 up, and the pad layer
INTERCONNECT = re.compile(r"^(M[1-9]|V[1-9]|Pad)$")


def interconnect_layers(properties):
    """GDS layer numbers that the layer properties name as M1 or above."""
    layers = set()
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = (entry.findtext("name") or "").split()
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/\d+@", source)
        if match and len(name) >= 4 and INTERCONNECT.match(name[3]):
            layers.add(int(match.group(1)))
    if not {19, 20, 21}.issubset(layers):
        sys.exit(f"FAIL eco xor: M1, M2 and V1 not found in {properties}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["platform"])
    upper = interconnect_layers(os.path.join(settings["platform"], "KLayout", "asap7.lyp"))

    layouts = []
    for path in (arguments.base, arguments.eco):
        if not os.path.exists(path):
            sys.exit(f"FAIL eco xor: {path} is missing")
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None:
            sys.exit(f"FAIL eco xor: {path} has no single top cell")
        layouts.append(layout)
    base, eco = layouts
    if base.dbu != eco.dbu:
        sys.exit(f"FAIL eco xor: database units differ ({base.dbu} and {eco.dbu})")

    # every layer of either file that lies below M1, known to the kit or not
    infos = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    checked = sorted(key for key in infos if key[0] not in upper)
    if not checked:
        sys.exit("FAIL eco xor: no layer below M1 in either file")

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    lines = []
    failed = 0
    for layer, datatype in checked:
        start = time.time()
        regions = []
        for layout in layouts:
            index = layout.find_layer(db.LayerInfo(layer, datatype))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = 0 if difference.is_empty() else difference.count()
        if count:
            failed += 1
            box = difference.bbox()
            where = f" within ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) " \
                    f"({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um"
        else:
            where = ""
        lines.append(f"layer {layer}/{datatype} xor {count}{where} ({time.time() - start:.0f} s)")
        print(lines[-1], flush=True)

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failed:
        print(f"FAIL eco xor: {failed} of {len(checked)} layers below M1 differ from the base")
        sys.exit(1)
    print(f"PASS eco xor: {len(checked)} layers below M1 equal to the base")


if __name__ == "__main__":
    main()
