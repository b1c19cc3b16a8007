#!/usr/bin/env python3
# =============================================================================
# density_table.py -- layer densities of a GDS against the kit's rules
# =============================================================================

import argparse
import math
import sys

import klayout.db as db

# Layers as the kit's density deck counts them: included and subtracted
# (layer, datatype) pairs
LAYERS = {
    "Activ":     ([(1, 0), (1, 20), (1, 22)], []),
    "GatPoly":   ([(5, 0), (5, 22)],          []),
    "Metal1":    ([(8, 0), (8, 22)],          [(8, 24)]),
    "Metal2":    ([(10, 0), (10, 22)],        [(10, 24)]),
    "Metal3":    ([(30, 0), (30, 22)],        [(30, 24)]),
    "Metal4":    ([(50, 0), (50, 22)],        [(50, 24)]),
    "Metal5":    ([(67, 0), (67, 22)],        [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)],      [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)],      [(134, 24)]),
}

WINDOW = 800.0
STEP = 400.0
TILE = 200.0
PR_BOUNDARY = [(189, 0), (189, 4)]


# -----------------------------------------------------------------------------
# Chip area and windows
# -----------------------------------------------------------------------------

def chip_box(layout, cell):
    """The deck's chip: prBoundary (189/0) if drawn, else the cell's extent."""
    index = layout.find_layer(189, 0)
    if index is not None and not cell.bbox(index).empty():
        return cell.bbox(index)
    return cell.bbox()


def axis_windows(low, length, size, step):
    """Window starts along one axis: the regular grid and, where it falls
    short of the far edge, one more window flush with it."""
    half = (size - step) // 2
    origin = low + half if length >= size else low
    count = max(1 + math.floor((length - size) / step), 1)
    regular = [origin - half + index * step for index in range(count)]
    backup = None
    if length > size + (count - 1) * step:
        backup = origin - half + max(length - size, 0)
    return regular, backup


def windows(chip, dbu):
    """Density windows, clipped to the chip: the regular grid and a last row
    and column flush with the far edges, as the deck places them. The deck
    drops the marker of every window that sticks out of the chip, so it
    reports no window at all on a cell lower than 800 um (the partition);
    the clipped windows are still given here."""
    size, step = round(WINDOW / dbu), round(STEP / dbu)
    xs, right = axis_windows(chip.left, chip.width(), size, step)
    ys, top = axis_windows(chip.bottom, chip.height(), size, step)
    xs += [right] if right is not None else []
    ys += [top] if top is not None else []
    boxes = set()
    for x in xs:
        for y in ys:
            box = db.Box(x, y, x + size, y + size) & chip
            boxes.add((box.left, box.bottom, box.right, box.top))
    return [db.Box(*box) for box in sorted(boxes)]


def cells_of(chip, boxes):
    """Elementary rectangles cut by every window edge, covering the chip."""
    xs = sorted({chip.left, chip.right} | {box.left for box in boxes} | {box.right for box in boxes})
    ys = sorted({chip.bottom, chip.top} | {box.bottom for box in boxes} | {box.top for box in boxes})
    return [db.Box(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]


# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

class CellAreas(db.TileOutputReceiver):
    def __init__(self, cells):
        self.cells = cells
        self.areas = [0] * len(cells)

    def put(self, ix, iy, tile, region, dbu, clip):
        for index, cell in enumerate(self.cells):
            if cell.overlaps(tile):
                self.areas[index] += region.area(cell)


def cell_areas(layout, cell, name, chip, cells, threads):
    """Merged area of one kit layer, flattened, in each elementary rectangle."""
    included, subtracted = LAYERS[name]
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    terms = {"plus": [], "minus": []}
    for kind, pairs in (("plus", included), ("minus", subtracted)):
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                input_name = f"{kind}_{layer}_{datatype}"
                processor.input(input_name, layout, cell.cell_index(), index)
                terms[kind].append(input_name)
    receiver = CellAreas(cells)
    if not terms["plus"]:
        return receiver.areas

    size = round(TILE / layout.dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_origin(chip.left * layout.dbu, chip.bottom * layout.dbu)
    processor.tiles(math.ceil(chip.width() / size), math.ceil(chip.height() / size))
    chip_region = db.Region(chip)
    processor.var("chip", chip_region)
    processor.output("areas", receiver)
    expression = "(" + " + ".join(terms["plus"]) + ")"
    if terms["minus"]:
        expression += " - (" + " + ".join(terms["minus"]) + ")"
    processor.queue(f"_output(areas, ({expression}) & _tile & chip)")
    processor.execute(f"density of {name}")
    return receiver.areas


def layer_areas(layout, cell, names, threads=4):
    """Chip, windows, elementary rectangles and the area of each layer in
    each rectangle."""
    chip = chip_box(layout, cell)
    boxes = windows(chip, layout.dbu)
    cells = cells_of(chip, boxes)
    areas = {name: cell_areas(layout, cell, name, chip, cells, threads) for name in names}
    return chip, boxes, cells, areas


def densities(chip, boxes, cells, areas):
    """Global density and the density of every window, as fractions."""
    window_density = [sum(area for area, part in zip(areas, cells) if part.inside(box)) / box.area()
                      for box in boxes]
    return sum(areas) / chip.area(), window_density


def table(result):
    rule = "=========  ========  ==========  =========="
    lines = [rule, "Layer      Global    Window min  Window max", rule]
    for name, (overall, window_density) in result.items():
        lines.append(f"{name:<9}  {100 * overall:6.2f}%   {100 * min(window_density):6.2f}%     "
                     f"{100 * max(window_density):6.2f}%")
    lines.append(rule)
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Prints layer densities of a GDS as a reStructuredText table.")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated layer names")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            sys.exit(f"density_table: no cell {arguments.top} in {arguments.gds}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cells()[0]
    else:
        sys.exit(f"density_table: {arguments.gds} has several top cells, give --top")

    names = [name.strip() for name in arguments.layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in LAYERS]
    if unknown:
        sys.exit(f"density_table: unknown layers {', '.join(unknown)}")
    chip, boxes, cells, areas = layer_areas(layout, top, names, arguments.threads)
    print(table({name: densities(chip, boxes, cells, areas[name]) for name in names}))


if __name__ == "__main__":
    main()
