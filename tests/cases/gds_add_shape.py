#!/usr/bin/env python3
# =============================================================================
# gds_add_shape.py -- copy of a GDS with extra boxes
# =============================================================================

import argparse
import sys

import klayout.db as db

# Metal5 and Activ, both outside a metal-only change
SHAPES = ["67/0", "1/0"]


def main():
    parser = argparse.ArgumentParser(description="Copies a GDS and adds a 2 x 2 um box on each given layer "
                                                 "at the middle of a cell.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--cell", help="cell that gets the boxes (default: the only top cell)")
    parser.add_argument("--layer", action="append", help=f"layer/datatype, repeatable (default {' and '.join(SHAPES)})")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.cell:
        cell = layout.cell(arguments.cell)
        if cell is None:
            sys.exit(f"gds_add_shape: no cell {arguments.cell} in {arguments.gds}")
    elif len(layout.top_cells()) == 1:
        cell = layout.top_cells()[0]
    else:
        sys.exit(f"gds_add_shape: {arguments.gds} has several top cells, give --cell")

    # Box at the middle of the cell
    middle = cell.bbox().center()
    half = round(1.0 / layout.dbu)
    box = db.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half)
    for item in arguments.layer or SHAPES:
        layer, datatype = (int(number) for number in item.split("/"))
        cell.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"gds_add_shape: {layer}/{datatype} box {box.to_dtype(layout.dbu)} in {cell.name}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)


if __name__ == "__main__":
    main()
