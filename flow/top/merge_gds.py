#!/usr/bin/env python3
# =============================================================================
# merge_gds.py -- partition layouts into the top GDS
# =============================================================================

import argparse
import collections
import sys

import klayout.db as db


def content(cell):
    layout = cell.layout()
    shapes = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    instances = collections.Counter(
        (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
        for instance in cell.each_inst())
    return shapes, instances


def is_placeholder(cell):
    return cell.child_instances() == 0 and all(
        cell.shapes(layer).is_empty() for layer in cell.layout().layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="GDS of the top, partitions left empty")
    parser.add_argument("--block", action="append", required=True, help="GDS of a partition")
    parser.add_argument("--name", action="append", required=True, help="partition cell name")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    if len(layout.top_cells()) != 1:
        sys.exit(f"merge_gds: {args.top} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]

    # Shared cells
    # The default read adds a cell's shapes to a cell of the same name, which
    # doubles every kit cell that both files hold. Each shared cell is held
    # equal first, then the block's copy replaces the top's.
    for path, name in zip(args.block, args.name):
        if not layout.has_cell(name) or not is_placeholder(layout.cell(name)):
            sys.exit(f"merge_gds: {name} is not an empty cell of {args.top}")
        block = db.Layout()
        block.read(path)
        if block.dbu != layout.dbu:
            sys.exit(f"merge_gds: {path} has a database unit of {block.dbu}, the top {layout.dbu}")
        if [cell.name for cell in block.top_cells()] != [name]:
            sys.exit(f"merge_gds: the top cell of {path} is not {name}")
        shared = [cell for cell in block.each_cell() if cell.name != name and layout.has_cell(cell.name)]
        differing = [cell.name for cell in shared if content(cell) != content(layout.cell(cell.name))]
        if differing:
            sys.exit(f"merge_gds: {path} differs from the top in {len(differing)} cells, "
                     f"among them {', '.join(sorted(differing)[:5])}")

        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(path, options)
        print(f"merge_gds: {name} from {path}, {len(shared)} shared cells equal")

    # Result
    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and is_placeholder(cell) and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_")]
    if empty:
        sys.exit(f"merge_gds: empty cells remain: {', '.join(sorted(empty)[:5])}")
    if [cell.name for cell in layout.top_cells()] != [top.name]:
        sys.exit("merge_gds: the merged layout has more than one top cell")
    # No timestamps, so that a rebuild is byte-identical
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"merge_gds: {len(list(layout.each_cell()))} cells written to {args.output}")


if __name__ == "__main__":
    main()
