#!/usr/bin/env python3
# =============================================================================
# eco_fill.py -- fill of a metal-only ECO, redrawn near changes
# =============================================================================

import argparse
import collections
import math
import multiprocessing
import pathlib
import sys
import time

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import fill  # noqa: E402

# Margin around a difference found in the hierarchy, within which both
# layouts are compared flat
MARGIN = 1.0


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_layout(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"eco_fill: cannot read {path}: {error}")
    top = layout.cell(name)
    if top is None:
        sys.exit(f"eco_fill: no cell {name} in {path}")
    return layout, top


def read_boxes(path, dbu):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"eco_fill: cannot read {path}: {error}")
    boxes = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            name = fields[0]
            x0, y0, x1, y1 = (round(float(value) / dbu) for value in fields[1:])
            good = len(fields) == 5 and name in fill.SPECS and x0 < x1 and y0 < y1
        except (IndexError, ValueError, OverflowError):
            good = False
        if not good:
            sys.exit(f"eco_fill: {path} line {number} is not LAYER x0 y0 x1 y1: {line.strip()!r}")
        boxes.append((name, x0, y0, x1, y1))
    if not boxes:
        sys.exit(f"eco_fill: {path} holds no boxes")
    return boxes


def layer_specs(layers, spaces):
    names = [name.strip() for name in layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in fill.SPECS]
    if unknown:
        sys.exit(f"eco_fill: no fill rules for {', '.join(unknown)} (layers: {', '.join(fill.SPECS)})")
    specs = dict(fill.SPECS)
    for item in spaces:
        name, _, value = item.partition("=")
        if name not in specs or not value:
            sys.exit(f"eco_fill: bad --space {item}")
        specs[name] = specs[name]._replace(space=max(float(value), specs[name].gap))
    return names, specs


# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------

def seen(layout, pair, shapes_of):
    """One layer as the fill reads it: shapes, and labels as small squares."""
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    region = db.Region(shapes_of(index))
    region.insert(db.Texts(shapes_of(index)).polygons(1))
    return region


def instance_key(instance):
    array = instance.cell_inst
    key = (instance.cell.name, str(array.cplx_trans if array.is_complex() else array.trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


def instances_by_key(cell):
    grouped = collections.defaultdict(list)
    for instance in cell.each_inst():
        grouped[instance_key(instance)].append(instance)
    return grouped


def suspect_areas(before, after, name, pairs, found):
    """Area of a cell where its flat content may differ between the layouts:
    local shapes that differ, instances on one side only, and the same for
    the children placed alike on both sides. Each cell is visited once."""
    if name in found:
        return found[name]
    old_cell, new_cell = before.cell(name), after.cell(name)
    area = db.Region()
    for pair in pairs:
        area += seen(before, pair, old_cell.shapes) ^ seen(after, pair, new_cell.shapes)

    old_instances, new_instances = instances_by_key(old_cell), instances_by_key(new_cell)
    for key in set(old_instances) | set(new_instances):
        old_list, new_list = old_instances.get(key, []), new_instances.get(key, [])
        matched = min(len(old_list), len(new_list))
        for instance in old_list[matched:] + new_list[matched:]:
            area.insert(instance.bbox())
        if matched:
            inside = suspect_areas(before, after, key[0], pairs, found)
            if not inside.is_empty():
                for instance in old_list[:matched]:
                    for trans in instance.cell_inst.each_cplx_trans():
                        area += inside.transformed(trans)
    found[name] = area.merged()
    return found[name]


def differences(before, old_top, after, new_top, pairs):
    """Flat XOR of the two top cells per layer and datatype, computed only
    where the hierarchy shows that they can differ."""
    area = suspect_areas(before, after, old_top.name, pairs, {})
    if area.is_empty():
        return {}
    area = area.sized(round(MARGIN / before.dbu)).merged()

    def flat(layout, top):
        return lambda index: db.RecursiveShapeIterator(layout, top, index, area, False)

    result = {}
    for pair in pairs:
        old = seen(before, pair, flat(before, old_top)) & area
        difference = old ^ (seen(after, pair, flat(after, new_top)) & area)
        if not difference.is_empty():
            result[pair] = difference
    return result


def watches(spec, pair):
    """Whether the fill of a layer looks at a layer and datatype."""
    if pair[0] == spec.layer:
        return True
    return any(layer == pair[0] and datatype in (None, pair[1]) for (layer, datatype), _ in spec.keepouts)


def halo_of(spec, dbu):
    """Reach of the shapes that fill_tile reads around a tile. It must be
    kept equal to the halo in fill_tile, which fill.py does not expose."""
    margins = fill.margins_of(spec, dbu)
    reach = round(fill.reach_of(spec) / dbu)
    return margins[0] + round(max(spec.squares[0][0], spec.follow) / dbu) + reach + round(1.0 / dbu)


# -----------------------------------------------------------------------------
# Fill of the changed tiles
# -----------------------------------------------------------------------------

def setup(layout, top, names, specs, outside, macros):
    outline = fill.outline_box(layout, top)
    inner = {}
    for name in names:
        edge = round(max(fill.EDGE, specs[name].space) / layout.dbu)
        inner[name] = db.Region(outline.enlarged(-edge, -edge))
    snap = round(0.01 / layout.dbu)
    origin = db.Point(snap * math.ceil(outline.left / snap), snap * math.ceil(outline.bottom / snap))
    numbers = {}
    for index in layout.layer_indexes():
        numbers.setdefault(layout.get_info(index).layer, []).append(index)
    blocked = fill.blocked_areas(layout, top, names, outside, macros)
    return outline, dict(layout=layout, top=top, names=names, specs=specs, inner=inner,
                         blocked=blocked, numbers=numbers, origin=origin)


def redraw(state, tiles, threads):
    if not tiles:
        return []
    fill.context.clear()
    fill.context.update(state)
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        return pool.map(fill.fill_tile, tiles, chunksize=1)


def um(value, dbu):
    return f"{value * dbu:.3f}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Fill of an ECO: the earlier fill, drawn again in the tiles near a changed shape.")
    parser.add_argument("--before", required=True, help="routed GDS that the earlier fill was made from")
    parser.add_argument("--before-boxes", required=True, help="list of the earlier fill rectangles in um")
    parser.add_argument("--after", required=True, help="routed GDS of the ECO, without fill")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--boxes", required=True, help="list of the new fill rectangles in um")
    parser.add_argument("--layers", default=fill.DEFAULT_LAYERS, help="comma-separated fill layers")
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
    names, specs = layer_specs(arguments.layers, arguments.space)

    # Inputs
    before, old_top = read_layout(arguments.before, arguments.top)
    after, new_top = read_layout(arguments.after, arguments.top)
    dbu = before.dbu
    if not math.isclose(after.dbu, dbu):
        sys.exit(f"eco_fill: database unit {after.dbu:g} of {arguments.after} is not {dbu:g}")
    listed = read_boxes(arguments.before_boxes, dbu)
    print(f"eco_fill: {len(listed)} boxes in {arguments.before_boxes}")

    old_outline, old_state = setup(before, old_top, names, specs, arguments.outside, arguments.macro)
    new_outline, new_state = setup(after, new_top, names, specs, arguments.outside, arguments.macro)
    if new_outline != old_outline:
        sys.exit(f"eco_fill: outline {new_outline} of {arguments.after} is not {old_outline}, "
                 "so the tiles would not match")
    size = round(arguments.tile / dbu)
    tiles = [db.Box(x, y, min(x + size, old_outline.right), min(y + size, old_outline.top))
             for y in range(old_outline.bottom, old_outline.top, size)
             for x in range(old_outline.left, old_outline.right, size)]

    # Differences
    pairs = sorted({(info.layer, info.datatype) for layout in (before, after)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    changes = differences(before, old_top, after, new_top, pairs)
    print(f"eco_fill: {len(changes)} of {len(pairs)} layers differ, {time.time() - start:.0f} s")
    for (layer, datatype), region in changes.items():
        print(f"  {layer}/{datatype:<4} {region.count():6} shapes  {region.area() * dbu * dbu:10.3f} um2")

    # Changed tiles
    touched = collections.defaultdict(list)
    for name in names:
        spec = specs[name]
        nearby = db.Region()
        for pair, region in changes.items():
            if watches(spec, pair):
                nearby += region
        nearby += old_state["blocked"][name] ^ new_state["blocked"][name]
        if nearby.is_empty():
            continue

        # One database unit more, so that a difference on the edge of the halo counts
        halo = halo_of(spec, dbu) + 1
        for index, tile in enumerate(tiles):
            if not nearby.interacting(db.Region(tile.enlarged(halo, halo))).is_empty():
                touched[index].append(name)
    changed = sorted(touched)
    print(f"eco_fill: {len(changed)} of {len(tiles)} tiles of {arguments.tile:g} um changed")
    for index in changed:
        tile = tiles[index]
        print(f"  tile {index:4}  {um(tile.left, dbu):>10} {um(tile.bottom, dbu):>9} "
              f"{um(tile.right, dbu):>10} {um(tile.top, dbu):>9}  {' '.join(touched[index])}")

    # Copied layers that differ
    copied = sorted({box[0] for box in listed} - set(names))
    for name in copied:
        if any(watches(fill.SPECS[name], pair) for pair in changes):
            print(f"eco_fill: warning: {name} differs, but its fill is copied as listed")

    # The boxes to drop are those that fill_tile gives on the before layout,
    # so that a list made from another layout or with other options fails here.
    dropped = [box for piece in redraw(old_state, [tiles[index] for index in changed], arguments.threads)
               for box in piece]
    added = [box for piece in redraw(new_state, [tiles[index] for index in changed], arguments.threads)
             for box in piece]
    remaining = collections.Counter(listed)
    remaining.subtract(dropped)
    missing = -sum(count for count in remaining.values() if count < 0)
    if missing:
        sys.exit(f"eco_fill: {missing} of the {len(dropped)} boxes that the changed tiles of {arguments.before} "
                 f"give are not in {arguments.before_boxes}, so the list was made from another layout "
                 "or with other options")
    print(f"eco_fill: changed tiles drawn again, {time.time() - start:.0f} s")

    # New list, in the order of fill.py
    kept = []
    for box in listed:
        if remaining[box] > 0:
            remaining[box] -= 1
            kept.append(box)
    drawn = sorted((names.index(box[0]),) + box[1:] for box in kept + added if box[0] in names)
    result = [(names[item[0]],) + item[1:] for item in drawn] + [box for box in kept if box[0] not in names]

    old_boxes, new_boxes = collections.Counter(dropped), collections.Counter(added)
    columns = {
        "Dropped": collections.Counter(box[0] for box in dropped),
        "Added":   collections.Counter(box[0] for box in added),
        "Gone":    collections.Counter(box[0] for box in (old_boxes - new_boxes).elements()),
        "New":     collections.Counter(box[0] for box in (new_boxes - old_boxes).elements()),
        "Total":   collections.Counter(box[0] for box in result),
    }
    print(f"{'Layer':<10}" + "".join(f" {title:>8}" for title in columns))
    for name in names + copied:
        print(f"{name:<10}" + "".join(f" {count[name]:>8}" for count in columns.values()))

    # Output
    for name in columns["Total"]:
        index = after.find_layer(fill.SPECS[name].layer, fill.FILL_DATATYPE)
        if index is not None and not new_top.shapes(index).is_empty():
            sys.exit(f"eco_fill: {arguments.top} of {arguments.after} already has {name} fill")
    for name, x0, y0, x1, y1 in result:
        new_top.shapes(after.layer(fill.SPECS[name].layer, fill.FILL_DATATYPE)).insert(db.Box(x0, y0, x1, y1))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    after.write(arguments.output, options)
    with open(arguments.boxes, "w") as listing:
        for name, x0, y0, x1, y1 in result:
            listing.write(f"{name} {um(x0, dbu)} {um(y0, dbu)} {um(x1, dbu)} {um(y1, dbu)}\n")
    print(f"eco_fill: {arguments.output} and {arguments.boxes} written, {len(result)} boxes, "
          f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
