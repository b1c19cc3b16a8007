#!/usr/bin/env python3
# =============================================================================
# handoff_abstract.py -- das_top abstract held against its final DEF
# =============================================================================

import argparse
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# DEF orientations as (x, y) -> (x', y') on a shape about its placement point.
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    return match.group(1) if match else ""


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]

    pins = {}
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+) (?:\+ \w+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                a = ORIENT[orient](int(x0), int(y0))
                b = ORIENT[orient](int(x1), int(y1))
                shapes.append((layer, box(a[0] + px, a[1] + py, b[0] + px, b[1] + py)))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)

    # Layers that carry wires, from the routed nets and the grid.
    used = set()
    stripes = {}
    for body in (section(text, "NETS"), section(text, "SPECIALNETS")):
        used.update(re.findall(r"(?:ROUTED|NEW) (\S+)", body))
    net = None
    for line in section(text, "SPECIALNETS").splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if wire and net:
            layer, width, x0, y0, x1, y1 = wire.groups()
            width, x0, y0 = int(width), int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = width // 2
            if y0 == y1:
                rect = box(x0, y0 - half, x1, y1 + half)
            else:
                rect = box(x0 - half, y0, x1 + half, y1)
            stripes.setdefault(net, set()).add((layer, rect))
    return units, die, pins, used, stripes


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(path, name, units):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\b", text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)

    def rects(block):
        found = []
        layer = None
        for line in block.splitlines():
            layer_line = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_line:
                layer = layer_line.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect:
                found.append((layer, box(*(round(float(value) * units) for value in rect.groups()))))
        return found

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        ports = "".join(re.findall(r"^\s*PORT\n(.*?)^\s*END\s*$", pin.group(2), re.S | re.M))
        pins[pin.group(1)] = (direction.group(1) if direction else None,
                              use.group(1) if use else "SIGNAL", rects(ports))
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    obstructions = rects(obstruction.group(1)) if obstruction else []
    return {
        "size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) if size else None,
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructions": obstructions,
    }


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check(lef_path, def_path, name):
    faults = []
    units, die, def_pins, used, stripes = read_def(def_path)
    lef = read_lef(lef_path, name, units)
    if lef is None:
        return [f"{lef_path}: no MACRO {name}"], {}

    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != [0, 0] or lef["origin"] != (0.0, 0.0):
        faults.append(f"the die does not start at the origin ({die[:2]}, LEF ORIGIN {lef['origin']})")
    if lef["size"] != (width, height):
        faults.append(f"SIZE {lef['size']} differs from the die {width} x {height}")

    signals = {pin for pin, entry in def_pins.items() if entry[1] == "SIGNAL"}
    lef_signals = {pin for pin, entry in lef["pins"].items() if entry[1] == "SIGNAL"}
    for pin in sorted(signals - lef_signals):
        faults.append(f"signal pin {pin} of the DEF is missing")
    for pin in sorted(lef_signals - signals):
        faults.append(f"signal pin {pin} is not in the DEF")
    edges = {"west": 0, "east": 0}
    for pin in sorted(signals & lef_signals):
        direction, _, shapes = lef["pins"][pin]
        def_direction, _, def_shapes = def_pins[pin]
        if direction != def_direction:
            faults.append(f"{pin} is {direction}, {def_direction} in the DEF")
        if sorted(shapes) != sorted(def_shapes):
            faults.append(f"{pin} has {shapes}, placed at {def_shapes} in the DEF")
            continue
        for _, (x0, _, x1, _) in shapes:
            if x0 == die[0]:
                edges["west"] += 1
            elif x1 == die[2]:
                edges["east"] += 1
            else:
                faults.append(f"{pin} lies on neither the west nor the east edge")

    for supply, use in SUPPLIES.items():
        entry = lef["pins"].get(supply)
        if entry is None:
            faults.append(f"supply pin {supply} is missing")
            continue
        direction, lef_use, shapes = entry
        if lef_use != use:
            faults.append(f"{supply} has USE {lef_use}, not {use}")
        if not shapes or {layer for layer, _ in shapes} != {"TopMetal2"}:
            faults.append(f"{supply} has shapes on {sorted({layer for layer, _ in shapes})}, not TopMetal2 alone")
        def_shapes = def_pins.get(supply, (None, None, []))[2]
        straps = {shape for shape in stripes.get(supply, set()) if shape[0] == "TopMetal2"}
        if set(shapes) != set(def_shapes):
            faults.append(f"{supply} holds {len(shapes)} shapes, the DEF pin {len(def_shapes)}, or they differ")
        if set(shapes) != straps:
            faults.append(f"{supply} holds {len(shapes)} shapes, the DEF's TopMetal2 straps {len(straps)}, "
                          f"or they differ")

    closed = {layer for layer, rect in lef["obstructions"] if rect == (die[0], die[1], die[2], die[3])}
    for layer in sorted(used | {"Metal1"}):
        if layer not in closed:
            faults.append(f"no obstruction over the whole die on {layer}, which the block uses")

    facts = {
        "size": f"{width / units} x {height / units} um",
        "signal pins": f"{len(lef_signals)} ({edges['west']} west, {edges['east']} east)",
        "supply straps": ", ".join(f"{supply} {len(lef['pins'].get(supply, (0, 0, []))[2])}" for supply in SUPPLIES),
        "obstructions": ", ".join(sorted({layer for layer, _ in lef["obstructions"]})),
        "layers in use": ", ".join(sorted(used | {"Metal1"})),
    }
    return faults, facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--name", default="das_top")
    arguments = parser.parse_args()
    try:
        faults, facts = check(arguments.lef, arguments.def_file, arguments.name)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL handoff_abstract: cannot read the abstract or the DEF: {error!r}")
        sys.exit(1)
    for key, value in facts.items():
        print(f"{key:14} {value}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"handoff_abstract: {arguments.lef} refused, {len(faults)} faults")
        sys.exit(1)
    print(f"handoff_abstract: {arguments.lef} matches {arguments.def_file}")


if __name__ == "__main__":
    main()
