#!/usr/bin/env python3
# ============================================================================
# top_lvs_bad.py -- damaged das_top GDS copies the top LVS must refuse
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys

import klayout.db as db

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "top_lvs.py")


def first_lone_via(def_path):
    """The first Via1 of the first net whose Metal1 carries only vias, so that
    removing it must cut one pin off its net."""
    text = open(def_path).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in re.split(r"\n    - ", nets)[1:]:
        name = block.split()[0]
        if block.count("(") < 4 or re.search(r"Metal1 \( [-\d]+ [-\d]+ \) \(", block):
            continue
        match = re.search(r"Metal1 \( (\d+) (\d+) \) (Via1_\w+)", block)
        if match:
            return name, int(match.group(1)), int(match.group(2)), match.group(3)
    raise SystemExit("no net with a lone Via1 found")


def make_open(layout, top, def_path, path):
    net, x, y, via = first_lone_via(def_path)
    for instance in top.each_inst():
        if instance.cell.name == f"VIA_{via}" and instance.trans.disp == db.Vector(x, y):
            instance.delete()
            layout.update()
            layout.write(path)
            return net, f"{via} at ({x / 1000:.3f}, {y / 1000:.3f}) removed from net {net}"
    raise SystemExit(f"via {via} of net {net} not found at ({x}, {y})")


def top_wiring(layout, top, layer, box):
    """Shapes of das_top and its via cells in a box. The partitions and the
    standard cells are never entered, since the partition's hierarchy runs to
    tens of millions of instances."""
    iterator = db.RecursiveShapeIterator(layout, top, layer, box, False)
    iterator.max_depth = 1
    iterator.unselect_cells([index for index in top.each_child_cell()
                             if not layout.cell(index).name.startswith("VIA_")])
    return db.Region(iterator)


def make_short(layout, top, path):
    """Joins the two nearest Metal3 die pins on one edge with a Metal3 bar."""
    metal = layout.layer(30, 0)
    pins = []
    for text in top.shapes(layout.layer(30, 25)).each(db.Shapes.STexts):
        for shape in top.shapes(layout.layer(30, 2)).each_overlapping(db.Box(text.text_pos, text.text_pos)):
            pins.append((shape.bbox(), text.text_string))
    pins.sort(key=lambda pin: (pin[0].left, pin[0].bottom))
    best = None
    for (first, first_name), (second, second_name) in zip(pins, pins[1:]):
        if first.left != second.left or first.right != second.right:
            continue
        bar = first + second
        touched = top_wiring(layout, top, metal, bar)
        others = [polygon for polygon in touched.each()
                  if not (polygon.bbox().overlaps(first) or polygon.bbox().overlaps(second))]
        if not others and (best is None or bar.height() < best[0].height()):
            best = (bar, first_name, second_name)
    if best is None:
        raise SystemExit("no pair of Metal3 die pins to join")
    bar, first_name, second_name = best
    top.shapes(metal).insert(bar)
    layout.write(path)
    return (first_name, second_name), f"Metal3 bar {bar} joins die pins {first_name} and {second_name}"


def make_internal(layout, top, path):
    """Drops a Metal2 square into the middle of the first partition."""
    instance = sorted((i for i in top.each_inst() if i.cell.name == "das_fiber"),
                      key=lambda i: i.trans.disp.y)[0]
    center = instance.bbox().center()
    square = db.Box(center.x - 1000, center.y - 1000, center.x + 1000, center.y + 1000)
    top.shapes(layout.layer(10, 0)).insert(square)
    layout.write(path)
    return square, f"Metal2 square {square} inside das_fiber at {instance.trans.disp}"


def run_checker(args, gds, out):
    command = [sys.executable, CHECKER, "--def", args.def_path, "--gds", gds, "--out", out]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "checker.log"), "w") as stream:
        stream.write(result.stdout)
    lines = result.stdout.splitlines()
    summary = json.load(open(os.path.join(out, "summary.json")))
    return result.returncode, lines[-1] if lines else "", summary


def main():
    parser = argparse.ArgumentParser(description="Run the top LVS on damaged copies of a GDS.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", default="build/lvs_top/bad")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cases = [
        ("open", lambda layout, top, gds: make_open(layout, top, args.def_path, gds),
         lambda summary, net: [f["text"] for f in summary["faults"].get("opens", []) if f.get("net") == net]),
        ("short", make_short,
         lambda summary, names: [f["text"] for f in summary["faults"].get("shorts", [])
                                 if set(names) <= set(f.get("pins", []))]),
        ("internal", make_internal,
         lambda summary, square: [f["text"] for f in summary["faults"].get("internals", []) if f.get("instances")]),
    ]

    refused = []
    for name, damage, faults in cases:
        layout = db.Layout()
        layout.read(args.gds)
        gds = os.path.join(args.out, f"das_top_{name}.gds")
        planted, change = damage(layout, layout.cell("das_top"), gds)
        os.makedirs(os.path.join(args.out, name), exist_ok=True)
        code, last, summary = run_checker(args, gds, os.path.join(args.out, name))
        found = faults(summary, planted)
        print(f"{name}: {change}")
        print(f"{name}: checker exit {code}, {last}, {found[:1] or 'no fault reported'}")
        refused.append(code != 0 and last == "FAIL" and bool(found))

    if all(refused):
        print("top-lvs-bad: the open, the short and the partition metal were refused")
        return 0
    print("top-lvs-bad: a damaged GDS passed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
