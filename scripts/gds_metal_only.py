#!/usr/bin/env python3
# =============================================================================
# gds_metal_only.py -- layer XOR of two GDS files of one level
# =============================================================================

import argparse
import os
import pathlib
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ALLOWED = "Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4"
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Exit codes: 1 for a difference outside the allowed layers, 2 for input that
# could not be compared. A crash leaves Python's own 1.
INPUT_ERROR = 2


def stop(message):
    print(f"gds_metal_only: FAIL {message}")
    sys.exit(INPUT_ERROR)


# -----------------------------------------------------------------------------
# Layer names
# -----------------------------------------------------------------------------

def kit_layers():
    """(layer, datatype) to name, from the kit's layer properties."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        return {}
    path = pathlib.Path(root) / LAYER_PROPERTIES
    if not path.is_file():
        return {}
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    return names


def allowed_layers(text, names):
    """Layer numbers whose every datatype may change, and single pairs.
    An item is a kit name (Metal1, Metal1.filler) or a number (8, 8/22)."""
    numbers, pairs = set(), set()
    for item in text.replace(",", " ").split():
        if item.replace("/", "").isdigit():
            if "/" in item:
                layer, datatype = item.split("/")
                pairs.add((int(layer), int(datatype)))
            else:
                numbers.add(int(item))
            continue
        if not names:
            stop(f"layer {item} given by name, but no layer properties at $PDK_ROOT/{LAYER_PROPERTIES}")
        if "." in item:
            found = {key for key, name in names.items() if name == item}
            pairs |= found
        else:
            found = {key[0] for key, name in names.items() if name.split(".")[0] == item}
            numbers |= found
        if not found:
            stop(f"layer {item} is not in the kit's layer properties")
    return numbers, pairs


def layer_title(key, names):
    return f"{key[0]}/{key[1]}", names.get(key, "")


# -----------------------------------------------------------------------------
# Input
# -----------------------------------------------------------------------------

def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            stop(f"no cell {name} in {path}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells, give --top")
    return tops[0]


# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------

class Difference:
    def __init__(self, key, shapes, removed, added, labels):
        self.key = key
        self.shapes = shapes
        self.removed = removed
        self.added = added
        self.labels = labels

    def changed(self):
        """Shapes and label marks together, without the label strings, which
        would keep marks at one place apart on a merge."""
        region = self.shapes + self.labels
        region.remove_properties()
        return region


def compare_layer(key, cells, store):
    """XOR of one layer/datatype, plus the labels found at a place or with a
    string in one file only."""
    regions, labels = [], []
    for layout, cell in cells:
        index = layout.find_layer(*key)
        if index is None:
            index = layout.layer(*key)
        regions.append(db.Region(cell.begin_shapes_rec(index), store))
        labels.append(db.Texts(cell.begin_shapes_rec(index), store).polygons(1, "text"))

    shapes = regions[0] ^ regions[1]
    if shapes.is_empty():
        removed = added = 0
    else:
        removed = (regions[0] - regions[1]).area()
        added = (regions[1] - regions[0]).area()

    # A label keeps its string as a property, so a renamed label at the same
    # place counts as well as one that moved.
    same = db.Region.SamePropertiesConstraint
    moved = labels[0].not_(labels[1], same) + labels[1].not_(labels[0], same)
    return Difference(key, shapes, removed, added, moved)


def first_boxes(region, count, dbu):
    boxes = []
    for polygon in region.each_merged():
        box = polygon.bbox()
        boxes.append(f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})")
        if len(boxes) == count:
            break
    return boxes


def windows(difference, grow, dbu):
    """Bounding boxes of the changed areas, grown and merged again, with the
    area of the change inside each."""
    grown = difference.changed().sized(round(grow / dbu)).merged()
    found = []
    for polygon in grown.each():
        box = polygon.bbox()
        found.append((box, (difference.shapes & db.Region(box)).area()))
    return sorted(found, key=lambda item: (item[0].bottom, item[0].left))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files of one level layer by layer and fails "
                                                 "on any difference outside the layers that may change.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", help="top cell in both files (default: the only top cell)")
    parser.add_argument("--allow", default=ALLOWED,
                        help="layers that may change, as kit names or numbers (8 for every datatype, 8/22 for one)"
                             f" (default {ALLOWED})")
    parser.add_argument("--grow", type=float, default=5.0, help="margin around a change window in um")
    parser.add_argument("--boxes", type=int, default=5, help="boxes listed for each failing layer")
    parser.add_argument("--windows", type=int, default=30, help="change windows listed")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()

    names = kit_layers()
    numbers, pairs = allowed_layers(arguments.allow, names)
    layouts = [read(path) for path in (arguments.before, arguments.after)]
    tops = [top_cell(layout, path, arguments.top) for layout, path in zip(layouts, (arguments.before, arguments.after))]
    if tops[0].name != tops[1].name:
        stop(f"top cells differ: {tops[0].name} and {tops[1].name}")
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        stop(f"database units differ: {layouts[0].dbu:g} and {layouts[1].dbu:g} um")
    dbu = layouts[0].dbu

    keys = sorted({(info.layer, info.datatype)
                   for layout in layouts for info in (layout.get_info(index) for index in layout.layer_indexes())})
    allowed = [key for key in keys if key[0] in numbers or key in pairs]
    print(f"gds_metal_only: {tops[0].name}, {len(keys)} layers, {len(allowed)} of them may change "
          f"({', '.join('/'.join(map(str, key)) for key in allowed) or 'none'})")

    # Layer by layer
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    differences = []
    for key in keys:
        difference = compare_layer(key, list(zip(layouts, tops)), store)
        if not (difference.shapes.is_empty() and difference.labels.is_empty()):
            differences.append(difference)

    # Layers that differ
    failed = [item for item in differences if item.key not in allowed]
    if differences:
        rule = "=======  ====================  =======  =============  =============  ======"
        print()
        print(rule)
        print("Layer    Name                  Status   Removed (um2)  Added (um2)    Labels")
        print(rule)
        for item in differences:
            number, name = layer_title(item.key, names)
            status = "FAIL" if item in failed else "allowed"
            print(f"{number:<7}  {name:<20}  {status:<7}  {item.removed * dbu * dbu:>13.3f}  "
                  f"{item.added * dbu * dbu:>13.3f}  {item.labels.count():>6}")
        print(rule)

    for item in failed:
        print(f"\n{' '.join(layer_title(item.key, names)).strip()} differs:")
        for box in first_boxes(item.changed(), arguments.boxes, dbu):
            print(f"    {box}")

    # Change windows
    rows = [(item.key, box, area) for item in differences if item.key in allowed
            for box, area in windows(item, arguments.grow, dbu)]
    if rows:
        rule = "=======  ====================  ==========================================  ============"
        print(f"\nChanges on the allowed layers, grown by {arguments.grow:g} um and merged:")
        print(rule)
        print("Layer    Name                  Window (um)                                 Area (um2)")
        print(rule)
        for key, box, area in rows[:arguments.windows]:
            number, name = layer_title(key, names)
            window = (f"{box.left * dbu:.2f} {box.bottom * dbu:.2f} {box.right * dbu:.2f} {box.top * dbu:.2f}")
            print(f"{number:<7}  {name:<20}  {window:<42}  {area * dbu * dbu:>12.3f}")
        print(rule)
        if len(rows) > arguments.windows:
            print(f"{len(rows) - arguments.windows} more windows not listed")

    # Verdict
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"\ngds_metal_only: {len(keys)} layers compared in {time.time() - start:.0f} s, peak {peak:.0f} MB")
    if failed:
        listed = ", ".join(" ".join(layer_title(item.key, names)).strip() for item in failed)
        print(f"gds_metal_only: FAIL, layers that must not change differ: {listed}")
        sys.exit(1)
    if differences:
        print(f"gds_metal_only: PASS, changes on allowed layers only ({len(differences)} of them)")
    else:
        print("gds_metal_only: PASS, no layer differs")


if __name__ == "__main__":
    main()
