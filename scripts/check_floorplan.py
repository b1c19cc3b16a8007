#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py: placed partition against its floorplan targets
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_settings(path):
    """Plain 'set name value' lines of the flow's settings file; braces may nest."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[name] = text[start + 1:end]
        else:
            settings[name] = text[start:].split()[0]
    return settings


def glob(pattern):
    """A Tcl port pattern, whose brackets are plain characters, as a regular expression."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def pin_groups(value):
    """name {low high} {patterns} triples."""
    words = re.findall(r"\{[^{}]*\}|\S+", value)
    groups = []
    for index in range(0, len(words), 3):
        name, span, patterns = words[index:index + 3]
        low, high = (float(number) for number in span.strip("{}").split())
        groups.append((name, low, high, [glob(p) for p in patterns.strip("{}").split()]))
    return groups


def read_lef(paths):
    """Size and pin directions of each macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "outputs": set(), "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units, count_y))
    design["rows"] = rows

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / units,
                         y=int(place.group(3)) / units, orient=place.group(4))
        components[name.replace("\\", "")] = entry
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.M | re.S):
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            layers = set(re.findall(r"\+ LAYER (\S+)", rest))
            pins[name] = {"special": True, "layers": layers}
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {
            "special": False,
            "layers": {layer.group(1)} if layer else set(),
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }
    design["pins"] = pins

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append([int(v) / units for v in match.groups()])
    design["blockages"] = blockages

    nets = {}
    wired_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            name, rest = match.groups()
            members = re.findall(r"\( (\S+) (\S+) \)", rest)
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in members]
            wired_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
    design["nets"] = nets
    design["wired_layers"] = wired_layers
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def check_utilization(design, masters, settings, report, low, high):
    row_height = float(settings["row_height"])
    left = min(x for x, y, width, rows in design["rows"])
    bottom = min(y for x, y, width, rows in design["rows"])
    right = max(x + width for x, y, width, rows in design["rows"])
    top = max(y + rows * row_height for x, y, width, rows in design["rows"])
    core_area = (right - left) * (top - bottom)
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.result(False, f"no LEF size for {component['master']}")
            return
        width, height = master["size"]
        if master["block"]:
            macro_area += width * height
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    report.result(low <= utilization <= high,
                  f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2 over a core of "
                  f"{core_area:.0f} um2 less {macro_area:.0f} um2 of macros), "
                  f"allowed {low:.1f}% to {high:.1f}%")


def check_macros(design, masters, settings, report):
    die_left, die_bottom, die_right, die_top = design["die"]
    banks = sorted((name, component) for name, component in design["components"].items()
                   if masters.get(component["master"], {}).get("block"))
    report.result(len(banks) == 4, f"{len(banks)} banks")
    if len(banks) != 4:
        return
    orientation = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}[settings["bank_orientation"]]
    halo = float(settings["bank_halo"])
    east_gap = float(settings["bank_east_gap"])
    lefts = []
    for index, (name, bank) in enumerate(banks):
        width, height = masters[bank["master"]]["size"]
        report.result(f"u_bank{index}" in name, f"{name} is bank {index} in name order")
        report.result(bank["orient"] == orientation,
                      f"{name} orientation {bank['orient']} (wanted {orientation}, pins facing south)")
        report.result(bank["status"] in ("FIXED", "FIRM"), f"{name} status {bank['status']}")
        report.result(abs(bank["y"] + height - die_top) < 0.01,
                      f"{name} top edge at {bank['y'] + height:.2f} um, north edge at {die_top:.2f} um")
        lefts.append((bank["x"], bank["x"] + width, name))
    report.result(lefts == sorted(lefts), "banks 0 to 3 run west to east")
    strip_left = min(left for left, right, name in lefts)
    strip_right = max(right for left, right, name in lefts)
    gap = die_right - strip_right
    report.result(abs(gap - east_gap) <= 1.0,
                  f"strip ends {gap:.2f} um from the east edge (wanted {east_gap:.2f} um)")

    width, height = masters[banks[0][1]["master"]]["size"]
    keep_out = (strip_left - halo, die_top - height - halo, min(strip_right + halo, die_right), die_top)
    covered = any(b[0] <= keep_out[0] + 0.01 and b[1] <= keep_out[1] + 0.01 and
                  b[2] >= keep_out[2] - 0.01 and b[3] >= keep_out[3] - 0.01 for b in design["blockages"])
    report.result(covered, f"placement blockage over strip and {halo:.0f} um halo")

    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["x"] is None:
            continue
        cell_width, cell_height = master["size"]
        if (component["x"] < keep_out[2] and component["x"] + cell_width > keep_out[0] and
                component["y"] < keep_out[3] and component["y"] + cell_height > keep_out[1]):
            intruders.append(name)
    report.result(not intruders, f"{len(intruders)} cells inside the strip or its halo"
                  + (f" (such as {intruders[0]})" if intruders else ""))


def check_pins(design, settings, report):
    die_left, die_bottom, die_right, die_top = design["die"]
    height = die_top - die_bottom
    layer = settings["pin_layer"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    claimed = set()
    for edge, groups in (("west", settings["west_pin_groups"]), ("east", settings["east_pin_groups"])):
        edge_x = die_left if edge == "west" else die_right
        for group, low, high, patterns in pin_groups(groups):
            names = [name for name in signal_pins if any(p.match(name) for p in patterns)]
            claimed.update(names)
            wrong = [name for name in names
                     if signal_pins[name]["x"] is None
                     or abs(signal_pins[name]["x"] - edge_x) > 1.0
                     or not (low * height - 1.0 <= signal_pins[name]["y"] <= high * height + 1.0)
                     or signal_pins[name]["layers"] != {layer}]
            report.result(names and not wrong,
                          f"{len(names)} {group} pins on the {edge} edge on {layer}, "
                          f"{low * height:.0f} to {high * height:.0f} um"
                          + (f"; wrong: {' '.join(wrong[:4])}" if wrong else ""))
    loose = sorted(set(signal_pins) - claimed)
    report.result(not loose, "every signal pin in a group" + (f"; not: {' '.join(loose[:4])}" if loose else ""))
    supplies = {name: pin for name, pin in design["pins"].items() if pin["special"]}
    report.result(supplies and all(pin["layers"] == {"TopMetal1"} for pin in supplies.values()),
                  f"supply pins {' '.join(sorted(supplies))} on TopMetal1")


def check_layers(design, settings, report):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top = settings["max_routing_layer"]
    signal_top = settings["signal_layers"].split("-")[-1]
    report.result(top == "Metal5" and signal_top == "Metal5",
                  f"signal routing up to {signal_top} (max_routing_layer {top})")
    above = sorted(layer for layer in design["wired_layers"] if layer in order
                   and order.index(layer) > order.index("Metal5"))
    report.result(not above, "no signal wire above Metal5" + (f"; found {' '.join(above)}" if above else ""))


def check_chains(design, masters, settings, report):
    components = design["components"]
    flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net

    def sinks(net, depth=0):
        """Pins that a net reaches, through buffers and inverters that repair put in."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            master = components.get(inst, {}).get("master", "")
            if inst != "PIN" and master.startswith(BUFFERS) and pin == "A" and depth < 16:
                output = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                found.extend(sinks(output, depth + 1) if output else [])
            else:
                found.append((inst, pin))
        return found

    chains = re.findall(r"(\d+)\s+(\S+)", settings["scan_chains"])
    seen = set()
    for index, clock in chains:
        net = f"scan_in[{index}]"
        length = 0
        ended = False
        while net is not None and length <= len(flops):
            reached = sinks(net)
            if ("PIN", f"scan_out[{index}]") in reached:
                ended = True
                break
            following = [inst for inst, pin in reached if pin == "SCD"]
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            length += 1
            net = net_of.get((following[0], "Q"))
        report.result(ended and length > 1,
                      f"chain {index} ({clock}) runs from scan_in[{index}] through {length} flops to scan_out[{index}]")
    missing = flops - seen
    report.result(bool(flops) and not missing,
                  f"{len(seen)} of {len(flops)} scan flops on a chain"
                  + (f"; not: {sorted(missing)[0]}" if missing else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed das_fiber DEF against the floorplan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slack", type=float, default=10.0,
                        help="points of utilization that placement repair may add to the target")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    report = Report()
    target = 100.0 * float(settings["target_utilization"])
    try:
        check_utilization(design, masters, settings, report, target - 1.0, target + arguments.slack)
        check_macros(design, masters, settings, report)
        check_pins(design, settings, report)
        check_layers(design, settings, report)
        check_chains(design, masters, settings, report)
    except (KeyError, ValueError, IndexError) as error:
        report.result(False, f"check stopped: {error!r}")

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
