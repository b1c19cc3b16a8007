#!/usr/bin/env python3
# =============================================================================
# fill.py -- density fill of a routed GDS, in its top cell
# =============================================================================

import argparse
import fnmatch
import math
import multiprocessing
import pathlib
import sys
import time
from typing import NamedTuple

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import density_table  # noqa: E402


class Spec(NamedTuple):
    layer: int
    space: float
    gap: float
    width: float
    squares: tuple
    follow: float
    keepouts: tuple
    devices: bool


# -----------------------------------------------------------------------------
# Fill layers
# -----------------------------------------------------------------------------
# space     to every shape of the layer itself (all datatypes, labels too)
# gap       between fill shapes
# width     smallest fill width
# squares   square passes as (size, pitch), largest first, each filling what
#           the ones before left
# follow    pitch of the last pass, which fills what is left wherever the
#           smallest width fits, cut into cells of this pitch (0: none)
# keepouts  other layers as ((layer, datatype or None for all), distance)
# devices   kept out of every cell instance that holds devices
TRANS = ((26, 0), 1.0)
NO_METAL_FILL = ((160, 0), 0.0)
ACTIV_KEEPOUTS = (((5, None), 1.1), ((6, 0), 1.1), ((31, 0), 1.0), ((32, 0), 1.0), ((46, 21), 1.5), TRANS)
ACTIV = dict(gap=0.42, width=1.0, squares=((3.0, 4.2), (1.5, 2.1)), follow=0.0, keepouts=ACTIV_KEEPOUTS,
             devices=True)
METAL = dict(gap=0.42, width=1.0, squares=((3.0, 3.9),), follow=5.0, keepouts=(TRANS, NO_METAL_FILL),
             devices=False)
TOP_METAL = dict(gap=3.0, width=5.0, squares=((7.0, 10.0), (5.0, 8.0)), follow=0.0,
                 keepouts=(((26, 0), 4.9), NO_METAL_FILL), devices=False)

# Distances to signal wires beyond the minimum cost coupling, so each layer
# keeps the largest one that still gives 38% at the partition: Metal2 and
# Metal3 are sparse but cut up by via landings and have little to spare.
SPECS = {
    "Activ":     Spec(1,   space=0.42, **ACTIV),
    "Metal1":    Spec(8,   space=0.6,  **METAL),
    "Metal2":    Spec(10,  space=0.5,  **METAL),
    "Metal3":    Spec(30,  space=0.42, **METAL),
    "Metal4":    Spec(50,  space=1.2,  **METAL),
    "Metal5":    Spec(67,  space=1.2,  **METAL),
    "TopMetal1": Spec(126, space=3.0,  **TOP_METAL),
    "TopMetal2": Spec(134, space=3.0,  **TOP_METAL),
}

DEFAULT_LAYERS = "Activ,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1"
FILL_DATATYPE = 22
EDGE = 1.0
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)]

# Set before the workers fork, read by them
context = {}


# -----------------------------------------------------------------------------
# Keep-out areas
# -----------------------------------------------------------------------------

def instance_boxes(instance):
    base = instance.cell.bbox()
    return [base.transformed(trans) for trans in instance.cell_inst.each_cplx_trans()]


def holds_any(cell, indexes):
    return any(not cell.bbox(index).empty() for index in indexes)


def blocked_areas(layout, top, names, outside, macros):
    """Flat regions per fill layer where no fill goes: the partitions filled at
    their own level, every cell with devices (Activ), and the macros on the
    layers they use inside."""
    device_indexes = [index for index in (layout.find_layer(*pair) for pair in DEVICE_LAYERS) if index is not None]
    per_number = {}
    for index in layout.layer_indexes():
        per_number.setdefault(layout.get_info(index).layer, []).append(index)

    blocked = {name: db.Region() for name in names}
    found = {pattern: 0 for pattern in outside + macros}
    for instance in top.each_inst():
        cell = instance.cell
        boxes = None
        for pattern in outside:
            if fnmatch.fnmatchcase(cell.name, pattern):
                found[pattern] += 1
                boxes = boxes or instance_boxes(instance)
                for name in names:
                    blocked[name].insert(boxes)
        macro = False
        for pattern in macros:
            if fnmatch.fnmatchcase(cell.name, pattern):
                found[pattern] += 1
                macro = True
        devices = holds_any(cell, device_indexes)
        if not (macro or devices):
            continue
        boxes = boxes or instance_boxes(instance)
        for name in names:
            used = holds_any(cell, per_number.get(SPECS[name].layer, []))
            if (SPECS[name].devices and devices) or (macro and used):
                blocked[name].insert(boxes)

    missing = [pattern for pattern, count in found.items() if count == 0]
    if missing:
        sys.exit(f"fill: no instance of {', '.join(missing)} in {top.name}")
    return {name: region.merged() for name, region in blocked.items()}


def outline_box(layout, top):
    for layer, datatype in density_table.PR_BOUNDARY:
        index = layout.find_layer(layer, datatype)
        if index is not None and not top.bbox(index).empty():
            return top.bbox(index)
    return top.bbox()


# -----------------------------------------------------------------------------
# Fill of one tile
# -----------------------------------------------------------------------------

def reach_of(spec):
    return max([spec.space] + [distance for _, distance in spec.keepouts])


def margins_of(spec, dbu):
    """How far beyond the tile each pass is placed, so that the shapes of
    later passes near the tile see every shape of the earlier ones."""
    sizes = [size for size, _ in spec.squares] + ([spec.follow] if spec.follow else [])
    pitches = [pitch for _, pitch in spec.squares] + ([spec.follow] if spec.follow else [])
    margins = [sizes[-1] if spec.follow else 0.0]
    for index in range(len(sizes) - 2, -1, -1):
        margins.insert(0, margins[0] + sizes[index + 1] + spec.gap + sizes[index] + pitches[index])
    return [round(margin / dbu) for margin in margins]


def grid(area, origin, size, pitch):
    """Squares of one pass whose lower left corner lies in area."""
    first_x = math.ceil((area.left - origin.x) / pitch)
    last_x = math.floor((area.right - 1 - origin.x) / pitch)
    first_y = math.ceil((area.bottom - origin.y) / pitch)
    last_y = math.floor((area.top - 1 - origin.y) / pitch)
    region = db.Region()
    for column in range(first_x, last_x + 1):
        x = origin.x + column * pitch
        for row in range(first_y, last_y + 1):
            y = origin.y + row * pitch
            region.insert(db.Box(x, y, x + size, y + size))
    return region


def gather(layout, top, indexes, box):
    iterator = db.RecursiveShapeIterator(layout, top, indexes, box, False)
    region = db.Region(iterator)
    labels = db.Texts(db.RecursiveShapeIterator(layout, top, indexes, box, False))
    if not labels.is_empty():
        region.insert(labels.polygons(1))
    return region


def fits(box, other, width, gap):
    """Whether a rectangle may join another of the same cell: gap apart, or
    abutting along at least width so that the merged shape keeps the width."""
    dx = max(box.left - other.right, other.left - box.right)
    dy = max(box.bottom - other.top, other.bottom - box.top)
    if dx > 0 or dy > 0:
        return math.hypot(max(dx, 0), max(dy, 0)) >= gap
    if dx == 0 and dy < 0:
        return -dy >= width
    if dy == 0 and dx < 0:
        return -dx >= width
    return False


def rectangles(pieces, origin, pitch, width, gap, rounds=3):
    """Rectangles at least width wide in both directions inside the pieces,
    largest first, each fitting the ones already taken in its cell. Later
    rounds fill what the taken ones leave, beside them or gap apart."""
    kept = {}
    for attempt in range(rounds):
        taken = db.Region([box for boxes in kept.values() for box in boxes])
        sources = [pieces] if attempt == 0 else [pieces - taken, pieces - taken.sized(gap)]
        candidates = {}
        for source in sources:
            for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
                for polygon in source.decompose_trapezoids_to_region(mode).each():
                    box = polygon.bbox()
                    if polygon.is_box() and box.width() >= width and box.height() >= width:
                        cell = ((box.left - origin.x) // pitch, (box.bottom - origin.y) // pitch)
                        candidates.setdefault(cell, set()).add((box.left, box.bottom, box.right, box.top))
        if not candidates:
            break
        for cell in sorted(candidates):
            ranked = sorted(candidates[cell], key=lambda item: (-(item[2] - item[0]) * (item[3] - item[1]), item))
            boxes = kept.setdefault(cell, [])
            for item in ranked:
                box = db.Box(*item)
                if all(fits(box, other, width, gap) for other in boxes):
                    boxes.append(box)
    return [box for cell in sorted(kept) for box in kept[cell]]


def follow(free, cells, origin, pitch, width, gap):
    """Free area opened to the smallest width and cut into cells. A piece
    narrower than width somewhere (a step) is replaced by rectangles, and of
    two pieces closer than gap the smaller one is dropped."""
    half = width // 2
    pieces = (free.sized(-half).sized(half) & cells).sized(-half).sized(half)
    markers = pieces.width_check(width, False, db.Metrics.Euclidian).polygons(1)
    stepped = pieces.interacting(markers)
    pieces = pieces.not_interacting(markers)
    pieces += db.Region(rectangles(stepped, origin, pitch, width, gap))

    for _ in range(10):
        markers = pieces.space_check(gap, False, db.Metrics.Euclidian)
        if markers.is_empty():
            break
        dropped = set()
        for pair in markers.each():
            first, second = (set(pieces.interacting(db.Region(edge.bbox().enlarged(1, 1))).each())
                             for edge in (pair.first, pair.second))
            both = first & second or first | second
            if both:
                dropped.add(min(both, key=lambda polygon: (polygon.area(), str(polygon))))
        pieces -= db.Region(list(dropped))
    return list(pieces.merged().each())


def owned(tile_box, box):
    return tile_box.left <= box.left < tile_box.right and tile_box.bottom <= box.bottom < tile_box.top


def fill_tile(tile_box):
    layout, top = context["layout"], context["top"]
    dbu = layout.dbu
    result = []
    for name in context["names"]:
        spec = context["specs"][name]
        margins = margins_of(spec, dbu)
        reach = round(reach_of(spec) / dbu)
        halo = margins[0] + round(max(spec.squares[0][0], spec.follow) / dbu) + reach + round(1.0 / dbu)
        fetched = tile_box.enlarged(halo, halo)
        exact = fetched.enlarged(-reach, -reach)

        allowed = db.Region(exact) & context["inner"][name]
        allowed -= context["blocked"][name] & db.Region(exact)
        if allowed.is_empty():
            continue

        # Only shapes within reach of the open area matter
        fetched = fetched & allowed.bbox().enlarged(reach + 1, reach + 1)
        own = context["numbers"].get(spec.layer, [])
        obstacles = gather(layout, top, own, fetched).sized(round(spec.space / dbu)) if own else db.Region()
        for (layer, datatype), distance in spec.keepouts:
            indexes = context["numbers"].get(layer, []) if datatype is None else \
                [index for index in [layout.find_layer(layer, datatype)] if index is not None]
            if indexes:
                found = gather(layout, top, indexes, fetched)
                obstacles += found.sized(round(distance / dbu)) if distance > 0 else found
        allowed -= obstacles
        if allowed.is_empty():
            continue

        placed = db.Region()
        gap = round(spec.gap / dbu)
        for (size, pitch), margin in zip(spec.squares, margins):
            size, pitch = round(size / dbu), round(pitch / dbu)
            free = allowed - placed.sized(gap) if not placed.is_empty() else allowed
            chosen = grid(tile_box.enlarged(margin, margin), context["origin"], size, pitch).inside(free)
            placed += chosen
            result += [(name, box.left, box.bottom, box.right, box.top)
                       for box in (polygon.bbox() for polygon in chosen.each()) if owned(tile_box, box)]

        if spec.follow:
            pitch = round(spec.follow / dbu)
            free = allowed - placed.sized(gap) if not placed.is_empty() else allowed
            cells = grid(tile_box.enlarged(margins[-1], margins[-1]), context["origin"], pitch - gap, pitch)
            for polygon in follow(free, cells, context["origin"], pitch, round(spec.width / dbu), gap):
                if owned(tile_box, polygon.bbox()):
                    for part in db.Region(polygon).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
                        box = part.bbox()
                        result.append((name, box.left, box.bottom, box.right, box.top))
    return result


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Adds density fill to the top cell of a routed GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--boxes", required=True, help="list of the fill rectangles in um")
    parser.add_argument("--layers", default=DEFAULT_LAYERS, help="comma-separated fill layers")
    parser.add_argument("--outside", action="append", default=[],
                        help="cell whose instances get no fill (filled at its own level)")
    parser.add_argument("--macro", action="append", default=[],
                        help="cell name pattern of macros: no fill over them on the layers they use")
    parser.add_argument("--space", action="append", default=[], metavar="LAYER=UM",
                        help="distance of the fill to the layer's own shapes")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    names = [name.strip() for name in arguments.layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in SPECS]
    if unknown:
        sys.exit(f"fill: no fill rules for {', '.join(unknown)} (layers: {', '.join(SPECS)})")
    specs = dict(SPECS)
    for item in arguments.space:
        name, _, value = item.partition("=")
        if name not in specs or not value:
            sys.exit(f"fill: bad --space {item}")
        specs[name] = specs[name]._replace(space=max(float(value), specs[name].gap))

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"fill: no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu

    # Outline and grid
    outline = outline_box(layout, top)
    inner = {}
    for name in names:
        edge = round(max(EDGE, specs[name].space) / dbu)
        inner[name] = db.Region(outline.enlarged(-edge, -edge))
    snap = round(0.01 / dbu)
    origin = db.Point(snap * math.ceil(outline.left / snap), snap * math.ceil(outline.bottom / snap))

    numbers = {}
    for index in layout.layer_indexes():
        numbers.setdefault(layout.get_info(index).layer, []).append(index)
    blocked = blocked_areas(layout, top, names, arguments.outside, arguments.macro)

    # Tiles
    size = round(arguments.tile / dbu)
    tiles = [db.Box(x, y, min(x + size, outline.right), min(y + size, outline.top))
             for y in range(outline.bottom, outline.top, size)
             for x in range(outline.left, outline.right, size)]
    context.update(layout=layout, top=top, names=names, specs=specs, inner=inner,
                   blocked=blocked, numbers=numbers, origin=origin)
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        pieces = pool.map(fill_tile, tiles, chunksize=1)
    fill = sorted((names.index(item[0]),) + item[1:] for piece in pieces for item in piece)
    print(f"fill: {len(fill)} rectangles in {len(tiles)} tiles of {arguments.tile:g} um, "
          f"{time.time() - start:.0f} s")

    # Densities
    chip, boxes, cells, areas = density_table.layer_areas(layout, top, names, arguments.threads)
    print(f"fill: density over {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um, "
          f"{len(boxes)} windows of {density_table.WINDOW:g} um")
    print(f"{'Layer':<10} {'Shapes':>8}  {'Global before':>13}  {'after':>7}  "
          f"{'Windows before':>16}  {'after':>16}")
    for name in names:
        added = db.Region()
        for item in fill:
            if names[item[0]] == name:
                added.insert(db.Box(*item[1:]))
        overall, window_density = density_table.densities(chip, boxes, cells, areas[name])
        filled = [area + added.area(cell) for area, cell in zip(areas[name], cells)]
        new_overall, new_windows = density_table.densities(chip, boxes, cells, filled)
        print(f"{name:<10} {added.count():>8}  {100 * overall:12.2f}%  {100 * new_overall:6.2f}%  "
              f"{100 * min(window_density):6.2f}..{100 * max(window_density):6.2f}%  "
              f"{100 * min(new_windows):6.2f}..{100 * max(new_windows):6.2f}%")

    # Output
    for order, x0, y0, x1, y1 in fill:
        top.shapes(layout.layer(SPECS[names[order]].layer, FILL_DATATYPE)).insert(db.Box(x0, y0, x1, y1))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    with open(arguments.boxes, "w") as listing:
        for order, x0, y0, x1, y1 in fill:
            listing.write(f"{names[order]} {x0 * dbu:.3f} {y0 * dbu:.3f} {x1 * dbu:.3f} {y1 * dbu:.3f}\n")
    print(f"fill: {arguments.output} and {arguments.boxes} written, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
