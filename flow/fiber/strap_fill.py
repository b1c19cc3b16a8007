#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strap_fill.py -- TopMetal2 fill under the top's supply straps
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

LAYERS = {"TopMetal2": 134}
FILL_DATATYPE = 22


def settings(path, names):
    values = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"strap_fill: {path} sets no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--boxes", required=True, help="fill list to extend")
    arguments = parser.parse_args()

    names = ["strap_fill_layer", "strap_fill_first", "strap_fill_pitch", "strap_fill_width",
             "strap_fill_length", "strap_fill_gap", "strap_fill_margin"]
    values = settings(arguments.settings, names)
    layer_name = values["strap_fill_layer"]
    if layer_name not in LAYERS:
        sys.exit(f"strap_fill: no layer number for {layer_name}")
    first, pitch, width, length, gap, margin = (float(values[name]) for name in names[1:])

    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        sys.exit(f"strap_fill: {arguments.gds} has no cell {arguments.top}")
    top = layout.cell(arguments.top)
    number = LAYERS[layer_name]
    drawn = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    fill = layout.layer(number, FILL_DATATYPE)
    if not drawn.is_empty() or not top.shapes(fill).is_empty():
        sys.exit(f"strap_fill: {arguments.top} already has {layer_name} shapes")

    # Pieces lie on every second strap line of the level above, so that its
    # strap covers each one, and stay clear of the straps between them.
    outline = top.dbbox()
    left, right = outline.left + margin, outline.right - margin
    bottom, upper = outline.bottom + margin, outline.top - margin
    to_dbu = 1.0 / layout.dbu
    boxes = []
    centre = first
    while centre + width / 2 <= upper:
        if centre - width / 2 >= bottom:
            x = left
            while x + length <= right:
                boxes.append(db.DBox(x, centre - width / 2, x + length, centre + width / 2))
                x += length + gap
        centre += pitch
    if not boxes:
        sys.exit("strap_fill: no piece fits the outline")
    for box in boxes:
        top.shapes(fill).insert(db.Box(round(box.left * to_dbu), round(box.bottom * to_dbu),
                                       round(box.right * to_dbu), round(box.top * to_dbu)))

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    # No time stamps, so that the same inputs give the same file, and a
    # sign-off run of this GDS still names the file that a rebuild gives
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    with open(arguments.boxes, "a") as channel:
        for box in boxes:
            channel.write(f"{layer_name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")

    covered = len(boxes) * width * length
    print(f"strap_fill: {len(boxes)} {layer_name} pieces, {100 * covered / outline.area():.2f}% of the outline")


if __name__ == "__main__":
    main()
