#!/usr/bin/env python3
# =============================================================================
# gds_changes.py -- shapes added by a change, as a GDS of their own
# =============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Writes the shapes that a change added, layer by layer, "
                                                 "within a window, flat, for a picture.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--layers", default="8,19,10,29,30,49,50", help="layer numbers, datatype 0")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"gds_changes: no cell {args.top} in {path}")
        layouts.append(layout)
    before, after = layouts
    window = db.DBox(*(float(value) for value in args.window.split(","))).to_itype(after.dbu)

    result = db.Layout()
    result.dbu = after.dbu
    top = result.create_cell(args.top + "_changes")
    added = 0
    for number in (int(value) for value in args.layers.split(",")):
        regions = []
        for layout in (before, after):
            index = layout.find_layer(number, 0)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.cell(args.top).begin_shapes_rec_touching(index, window))
            regions.append(region & db.Region(window))
        new = regions[1] - regions[0]
        top.shapes(result.layer(number, 0)).insert(new)
        added += new.count()
    result.write(args.output)
    print(f"gds_changes: {added} shapes added in the window, {args.output}")


if __name__ == "__main__":
    main()
