#!/usr/bin/env python3
"""Write a copy of a GDS in which one gate shape of one standard cell is moved by 24 nm."""

import sys

import klayout.db as db


def main(source, target, cell_name):
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    gate = layout.find_layer(db.LayerInfo(7, 0))
    if cell is None or gate is None:
        sys.exit(f"no cell {cell_name} or no gate layer in {source}")
    shapes = cell.shapes(gate)
    shape = next(iter(shapes.each()), None)
    if shape is None:
        sys.exit(f"{cell_name} has no gate shape")
    shapes.transform(shape, db.Trans(db.Vector(int(round(0.024 / layout.dbu)), 0)))
    layout.write(target)
    print(f"moved one gate shape of {cell_name} by 24 nm")


if __name__ == "__main__":
    main(*sys.argv[1:])
