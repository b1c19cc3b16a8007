#!/usr/bin/env python3
# =============================================================================
# gds_picture.py -- PNG of a window of a GDS, fill shown
# =============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the platform's .lyp layer colours")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--datatype", type=int, help="show only the layers of this datatype")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in arguments.window.split(","))
    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    view.load_layer_props(arguments.layers)
    view.add_missing_layers()
    view.max_hier()
    if arguments.datatype is not None:
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current().dup()
            properties.visible = properties.source_datatype == arguments.datatype
            view.set_layer_properties(layers, properties)
            layers.next()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = round(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.output, arguments.width, height)


if __name__ == "__main__":
    main()
