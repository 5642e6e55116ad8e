#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: macros, cells, placement blockages and, when routed, the M7 signal wires.
Supply nets, fill and tap cells are left out, so that neither the mesh nor the fill hides the cells."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings  # noqa: E402

COLOURS = {"cells": 0x9a9a9a, "macros": 0x7fbf5f, "blockages": 0xd05050, "M7": 0xcf5fcf}
ROUTED_LAYERS = ("M7",)
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "VIA_")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["tech_lef", "cell_lefs", "macro_lefs"])
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    sizes = read_sizes(lefs)
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.produce_special_routing = False
    lefdef.produce_routing = arguments.routed
    lefdef.produce_via_geometry = False
    lefdef.produce_pins = False
    lefdef.produce_lef_pins = False
    lefdef.produce_obstructions = False
    lefdef.produce_placement_blockages = True
    lefdef.placement_blockage_layer = "PLACEMENT_BLK"
    lefdef.create_other_layers = True
    source = db.Layout()
    source.read(arguments.def_path, options)
    top = source.top_cell()

    # one flat layer each for cells, macros and blockages, so that abutting cells fill solid
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(index + 1000, 0) for index, name in enumerate(["cells", "macros", "blockages"])}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(LEFT_OUT):
            continue
        if name not in sizes:
            continue
        width, height = sizes[name]
        outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        canvas.shapes(layers["macros"] if name.startswith("fakeram") else layers["cells"]).insert(outline)
    named = {source.get_info(index).name: index for index in source.layer_indexes()}
    if "PLACEMENT_BLK" in named:
        canvas.shapes(layers["blockages"]).insert(top.shapes(named["PLACEMENT_BLK"]))
    if arguments.routed:
        for number, name in enumerate(ROUTED_LAYERS):
            layers[name] = picture.layer(number + 1010, 0)
            if name in named:
                canvas.shapes(layers[name]).insert(top.shapes(named[name]))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, index in layers.items():
        properties = lay.LayerProperties()
        properties.source = f"{picture.get_info(index).layer}/0@1"
        properties.fill_color = COLOURS[name]
        properties.frame_color = 0x2f5f1f if name == "macros" else COLOURS[name]
        properties.dither_pattern = 1 if name == "blockages" else 0
        properties.width = 1 if name == "macros" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = canvas.dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 3, 0, box, False)


if __name__ == "__main__":
    main()
