#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan_top.py: placed top against its floorplan targets
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from check_floorplan import Report, read_settings

MAX_CHANNEL = 40.0
MIN_MARGIN = 20.0
MIN_COLUMN = 80.0
ASPECT_TOLERANCE = 0.01
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}

WEST_PORTS = [r"clk", r"rst_n", r"ring_clk", r"ring_rst_n", r"scan_en", r"test_mode",
              r"smp[0-3]_(valid|pulse|iq\[\d+\])", r"raw_in\[\d+\]",
              r"ring_in_(data\[\d+\]|frame)", r"scan_in\[\d+\]"]
EAST_PORTS = [r"res[0-3]_(valid|pulse|phase\[\d+\])", r"raw_out\[\d+\]",
              r"ring_out_(data\[\d+\]|frame)", r"scan_out\[\d+\]"]


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    """Routing layers in their order, and the size of each block."""
    layers, blocks = [], {}
    for path in paths:
        name, routing = None, False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                layer, routing = words[1], False
            elif words[:3] == ["TYPE", "ROUTING", ";"] and name is None:
                routing = True
                layers.append(layer)
            elif words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                blocks[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return layers, blocks


def segments(rest, units, signal_width=0.0):
    """Wire rectangles of a routed net, {layer: [(x0, y0, x1, y1)]}, vias left out.
    A regular net's wires carry no width in the DEF and are drawn at signal_width."""
    shapes = {}
    for part in re.split(r"\b(?:ROUTED|NEW)\b", rest)[1:]:
        head = part.split()
        if len(head) < 2:
            continue
        if re.match(r"^\d+$", head[1]):
            layer, width = head[0], int(head[1]) / units
        else:
            layer, width = head[0], signal_width
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
        if len(points) < 2 or width == 0:
            continue
        x, y = (int(value) / units for value in points[0])
        for point in points[1:]:
            nx = x if point[0] == "*" else int(point[0]) / units
            ny = y if point[1] == "*" else int(point[1]) / units
            half = width / 2
            if nx == x:
                box = (x - half, min(y, ny), x + half, max(y, ny))
            else:
                box = (min(x, nx), y - half, max(x, nx), y + half)
            shapes.setdefault(layer, []).append(box)
            x, y = nx, ny
    return shapes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "placement_blockages": [],
              "layer_blockages": [], "special": {}, "wires": {}}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            design["components"][name.replace("\\", "")] = {
                "master": master, "x": int(place.group(2)) / units,
                "y": int(place.group(3)) / units, "orient": place.group(4)}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.M | re.S):
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name.replace("\\", "")] = {
            "special": "+ SPECIAL" in rest, "layers": set(layers),
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (PLACEMENT|LAYER (\S+))([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1)):
            box = [int(v) / units for v in match.groups()[3:]]
            if match.group(2):
                design["layer_blockages"].append((match.group(2), box))
            elif "+ SOFT" not in match.group(3) and "+ PARTIAL" not in match.group(3):
                design["placement_blockages"].append(box)

    for kind, key in (("SPECIALNETS", "special"), ("NETS", "wires")):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.M | re.S)
        if not section:
            continue
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            name, rest = match.groups()
            for layer, boxes in segments(rest, units, 0.2 if key == "wires" else 0.0).items():
                design[key].setdefault(layer, []).extend((name, box) for box in boxes)
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def check_partitions(design, blocks, settings, report):
    """Four identical rows of the partition, south to north, and the die around them."""
    fiber = settings["fiber"]
    found = sorted((name, part) for name, part in design["components"].items() if part["master"] == fiber)
    names = [name for name, part in found]
    report.result(names == [f"u_fiber{index}" for index in range(4)], f"partitions {', '.join(names) or 'none'}")
    if fiber not in blocks or len(found) != 4:
        report.result(False, f"no LEF size for {fiber}, or not four partitions")
        return []
    width, height = blocks[fiber]
    boxes = []
    wanted = ORIENTATIONS[settings["fiber_orient"]]
    for name, part in found:
        report.result(part["orient"] == wanted, f"{name} orientation {part['orient']} (wanted {wanted})")
        boxes.append((part["x"], part["y"], part["x"] + width, part["y"] + height))
    report.result(len({box[0] for box in boxes}) == 1, f"partitions share one x ({sorted({box[0] for box in boxes})})")
    report.result(all(boxes[i][1] < boxes[i + 1][1] for i in range(3)), "partitions stand south to north in fiber order")

    left, bottom, right, top = design["die"]
    for index in range(3):
        channel = boxes[index + 1][1] - boxes[index][3]
        report.result(0.0 < channel <= MAX_CHANNEL,
                      f"channel {index} between u_fiber{index} and u_fiber{index + 1}: {channel:.2f} um "
                      f"(at most {MAX_CHANNEL:.0f})")
    for name, margin in (("south", boxes[0][1] - bottom), ("north", top - boxes[3][3])):
        report.result(margin >= MIN_MARGIN, f"{name} margin {margin:.2f} um (at least {MIN_MARGIN:.0f})")
    for name, column in (("west", boxes[0][0] - left), ("east", right - boxes[0][2])):
        report.result(column >= MIN_COLUMN, f"{name} column {column:.2f} um (at least {MIN_COLUMN:.0f})")
    aspect = (right - left) / (top - bottom)
    target = float(settings["die_aspect"])
    report.result(abs(aspect / target - 1) <= ASPECT_TOLERANCE,
                  f"die {right - left:.2f} x {top - bottom:.2f} um, aspect {aspect:.4f} (wanted {target} within "
                  f"{100 * ASPECT_TOLERANCE:.0f}%)")
    return boxes


def check_keepouts(design, boxes, report):
    for index, box in enumerate(boxes):
        report.result(any(covers(blockage, box) for blockage in design["placement_blockages"]),
                      f"u_fiber{index} under a hard placement blockage")
        report.result(any(layer == "TopMetal1" and covers(blockage, box)
                          for layer, blockage in design["layer_blockages"]),
                      f"u_fiber{index} under a TopMetal1 routing blockage")


def check_pins(design, boxes, settings, report):
    left, bottom, right, top = design["die"]
    layers = set(settings["lane_pin_layers"].split()) | {settings["pin_layer"]}
    wrong_side, wrong_layer, loose, unplaced = [], [], [], []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        if any(re.fullmatch(pattern, name) for pattern in WEST_PORTS):
            edge = left
        elif any(re.fullmatch(pattern, name) for pattern in EAST_PORTS):
            edge = right
        else:
            loose.append(name)
            continue
        if abs(pin["x"] - edge) > 2.0:
            wrong_side.append(name)
        if not pin["layers"] <= layers:
            wrong_layer.append(name)
    missing = [pattern for pattern in WEST_PORTS + EAST_PORTS
               if not any(re.fullmatch(pattern, name) for name in design["pins"])]
    report.result(not missing, f"every kind of port present {missing[:5]}")
    count = sum(not pin["special"] for pin in design["pins"].values())
    report.result(not unplaced, f"{count - len(unplaced)} of {count} ports placed {unplaced[:5]}")
    report.result(not loose, f"every port has an edge {loose[:5]}")
    report.result(not wrong_side, f"every port on its edge {wrong_side[:5]}")
    report.result(not wrong_layer, f"every port on {' or '.join(sorted(layers))} {wrong_layer[:5]}")

    if len(boxes) != 4:
        return
    astray = []
    for name, pin in design["pins"].items():
        match = (re.fullmatch(r"(?:smp|res)([0-3])_.*", name)
                 or re.fullmatch(r"scan_(?:in|out)\[([0-7])\]", name))
        if not match or pin["y"] is None:
            continue
        fiber = int(match.group(1)) // (2 if name.startswith("scan") else 1)
        if not boxes[fiber][1] <= pin["y"] <= boxes[fiber][3]:
            astray.append(name)
    report.result(not astray, f"samples, results and partition chains level with their own partition {astray[:5]}")


def check_top_metal(design, boxes, report):
    for kind, label in (("special", "stripes"), ("wires", "signal wires")):
        over = sorted({name for name, box in design[kind].get("TopMetal1", [])
                       if any(overlap(box, fiber) for fiber in boxes)})
        report.result(not over, f"no TopMetal1 {label} over a partition {over[:5]}")
    report.result(bool(design["special"].get("TopMetal1")), "TopMetal1 stripes in the columns, channels and margins")
    supply = [name for name, pin in design["pins"].items() if pin["special"]]
    report.result(bool(supply) and all(design["pins"][name]["layers"] == {"TopMetal2"} for name in supply),
                  f"supply pins on TopMetal2 only ({', '.join(sorted(supply)) or 'none'})")


def check_layers(design, layers, settings, report):
    for key in ("signal_layers", "clock_layers"):
        low, _, high = settings.get(key, "").partition("-")
        report.result((low, high) == ("Metal2", "TopMetal1"), f"{key} {settings.get(key)} (wanted Metal2-TopMetal1)")
    allowed = set(layers[layers.index("Metal2"):layers.index("TopMetal1") + 1]) if "TopMetal1" in layers else set()
    used = set(design["wires"])
    report.result(used <= allowed, f"signal wires on {', '.join(sorted(used)) or 'no layer yet'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layers, blocks = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    report = Report()

    boxes = check_partitions(design, blocks, settings, report)
    check_keepouts(design, boxes, report)
    check_pins(design, boxes, settings, report)
    check_top_metal(design, boxes, report)
    check_layers(design, layers, settings, report)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of the floorplan targets missed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
