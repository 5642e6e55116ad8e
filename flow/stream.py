#!/usr/bin/env python3
"""Stream the final DEF to GDS and merge the standard cells' own GDS into it."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from settings import read_settings  # noqa: E402

# The SRAM views are abstracts with no layout, as in the platform's own flow, so their cells stay empty.
EMPTY_ALLOWED = re.compile(r"^fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, ["design", "platform", "tech_lef", "cell_lefs", "macro_lefs", "vts"])
    platform = settings["platform"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    # The technology names its LEF relative to its own folder, so every LEF is given here with its full path.
    options.lefdef_config.lef_files = ([settings["tech_lef"]] + settings["cell_lefs"].split()
                                       + settings["macro_lefs"].split())
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_path, options)
    top = layout.cell(settings["design"])
    if top is None:
        sys.exit(f"stream: no cell {settings['design']} in {arguments.def_path}")

    # Cells read from LEF keep only their abstract, so they are emptied and filled from the cells' GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in settings["vts"].split():
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)

    errors = 0
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    for name in empty:
        if EMPTY_ALLOWED.match(name):
            print(f"stream: {name} has no layout (abstract only)")
        else:
            print(f"stream: error: {name} has no layout")
            errors += 1
    orphans = [cell.name for cell in merged.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
    for name in orphans:
        print(f"stream: error: {name} is not placed in {top.name}")
        errors += 1
    if errors:
        sys.exit(1)

    merged.write(arguments.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"stream: {arguments.out} written, {cells} cells, {len(empty)} of them abstract only")


if __name__ == "__main__":
    main()
