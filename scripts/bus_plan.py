#!/usr/bin/env python3
# =============================================================================
# bus_plan.py -- bus plan table from the flat timing run and the final DEF
# =============================================================================
"""Writes the bus plan of the top: for each bus that crosses the die, its
stations and their places, the layers of its wires, its repeaters and its
worst slack from the flat timing table. The nets of a bus are found by
following the final DEF from the bus's start through buffers, so the plan
describes the layout as built."""

import argparse
import collections
import csv
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)\w*$")
MUX = re.compile(r"^sg13g2_mux2\w*$")
ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def clean(name):
    return name.replace("\\", "")


#------------------------------------------------------------------------------
# DEF and LEF
#------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.scale = 1000.0
        self.cells = {}        # instance -> (master, x, y)
        self.ports = {}        # port -> (x, y)
        self.nets = {}         # net -> [(instance or PIN, pin)]
        self.wires = {}        # net -> {layer: length in um}
        self.net_of = {}       # (instance, pin) -> net
        self.pin_offsets = {}  # (master, pin) -> (x, y) in um


def read_def(path, layout):
    section = None
    current = None
    pending = ""
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                layout.scale = float(text.split()[3])
                continue
            head = text.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    layout.cells[clean(match.group(1))] = (
                        match.group(2), int(match.group(3)) / layout.scale, int(match.group(4)) / layout.scale)
            elif section == "PINS":
                pending += " " + text
                if text.endswith(";"):
                    name = re.match(r"\s*- (\S+)", pending)
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pending)
                    if name and placed:
                        layout.ports[clean(name.group(1))] = (
                            int(placed.group(1)) / layout.scale, int(placed.group(2)) / layout.scale)
                    pending = ""
            elif section == "NETS":
                if text.startswith("- "):
                    parts = text.split()
                    current = clean(parts[1])
                    layout.nets[current] = []
                    layout.wires[current] = collections.Counter()
                if current is None:
                    continue
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if not re.match(r"^-?\d+$|^\*$", instance):
                        key = (clean(instance), pin)
                        layout.nets[current].append(key)
                        layout.net_of[key] = current
                wire = re.search(r"(?:ROUTED|NEW) (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
                if wire:
                    layer = wire.group(1)
                    x0, y0, x1, y1 = wire.group(2), wire.group(3), wire.group(4), wire.group(5)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                    layout.wires[current][layer] += length / layout.scale
                if text.endswith(";"):
                    current = None


def read_lef_pins(path, layout):
    macro = None
    pin = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "RECT" and macro and pin and (macro, pin) not in layout.pin_offsets:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                layout.pin_offsets[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


#------------------------------------------------------------------------------
# Tracing a bus
#------------------------------------------------------------------------------

class Trace:
    def __init__(self):
        self.nets = set()
        self.repeaters = set()
        self.ends = collections.defaultdict(set)   # kind -> instances or ports


def follow(layout, nets, through, trace):
    """Follows nets through the cells whose master matches 'through', and
    records every other load as an end."""
    queue = list(nets)
    while queue:
        net = queue.pop()
        if net in trace.nets or net not in layout.nets:
            continue
        trace.nets.add(net)
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                trace.ends["port"].add(pin)
                continue
            master = layout.cells.get(instance, ("", 0, 0))[0]
            if through.match(master):
                if pin in ("A", "A0", "A1"):
                    trace.repeaters.add(instance)
                    for (other, other_pin), other_net in output_nets(layout, instance):
                        queue.append(other_net)
                continue
            trace.ends[master].add((instance, pin))
    return trace


def output_nets(layout, instance):
    for pin in ("X", "Y"):
        key = (instance, pin)
        if key in layout.net_of:
            yield key, layout.net_of[key]


def nets_of(layout, instance, pins):
    return [layout.net_of[(instance, pin)] for pin in pins if (instance, pin) in layout.net_of]


def is_register(layout, name):
    return name in layout.cells and "sdf" in layout.cells[name][0]


def matching(layout, pattern):
    """Registers whose names match, without the buffers named after them."""
    expression = re.compile(pattern)
    return sorted(name for name in layout.cells if expression.match(name) and is_register(layout, name))


def port_nets(layout, pattern):
    expression = re.compile(pattern)
    found = [net for (instance, pin), net in layout.net_of.items() if instance == "PIN" and expression.match(pin)]
    return sorted(set(found))


#------------------------------------------------------------------------------
# Stations
#------------------------------------------------------------------------------

def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return f"x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f}"


def cells_station(layout, label, names):
    points = [layout.cells[name][1:] for name in names]
    return f"{label} ({len(names)} registers): {box(points)}"


def ports_station(layout, label, pattern):
    expression = re.compile(pattern)
    points = [place for name, place in layout.ports.items() if expression.match(name)]
    edge = "west" if points and points[0][0] < 1.0 else "east"
    return f"{label} ({len(points)} ports, {edge} edge): {box(points)}"


def partition_station(layout, instance, pattern):
    master, x, y = layout.cells[instance]
    expression = re.compile(pattern)
    points = [(x + dx, y + dy) for (macro, pin), (dx, dy) in layout.pin_offsets.items()
              if macro == master and expression.match(pin)]
    return f"{instance} pins ({len(points)}): {box(points)}"


#------------------------------------------------------------------------------
# Buses
#------------------------------------------------------------------------------

def registers_behind(layout, port_pattern):
    trace = follow(layout, port_nets(layout, port_pattern), BUFFER, Trace())
    return sorted({instance for master, ends in trace.ends.items() if master != "port"
                   for instance, pin in ends if pin == "D"})


def registers_ahead(layout, port_pattern):
    """Registers whose output reaches the ports through buffers alone."""
    found = set()
    wanted = set(port_nets(layout, port_pattern))
    for name, (master, _, _) in layout.cells.items():
        if "sdf" not in master:
            continue
        trace = follow(layout, nets_of(layout, name, ["Q"]), BUFFER, Trace())
        if trace.nets & wanted:
            found.add(name)
    return sorted(found)


def plan(layout):
    buses = []

    for index in range(4):
        fiber = f"u_fiber{index}"
        sample_registers = registers_behind(layout, rf"^smp{index}_")
        trace = follow(layout, port_nets(layout, rf"^smp{index}_"), BUFFER, Trace())
        follow(layout, [net for name in sample_registers for net in nets_of(layout, name, ["Q"])], BUFFER, trace)
        buses.append((f"samples_{index}", [
            ports_station(layout, "ports", rf"^smp{index}_"),
            cells_station(layout, f"u_sample{index}", sample_registers),
            partition_station(layout, fiber, r"^smp_"),
        ], trace))

        output_registers = registers_ahead(layout, rf"^res{index}_")
        trace = follow(layout, [layout.net_of[(fiber, pin)] for (instance, pin) in layout.net_of
                                if instance == fiber and pin.startswith("res_")], BUFFER, Trace())
        capture = sorted({instance for master, ends in trace.ends.items() for instance, pin in ends
                          if is_register(layout, instance)})
        follow(layout, [net for name in output_registers for net in nets_of(layout, name, ["Q"])], BUFFER, trace)
        buses.append((f"results_{index}", [
            partition_station(layout, fiber, r"^res_"),
            cells_station(layout, f"u_result{index} capture", capture),
            cells_station(layout, f"u_result{index} output", output_registers),
            ports_station(layout, "ports", rf"^res{index}_"),
        ], trace))

    station_a = matching(layout, r"^raw_station_a\[")
    station_b = matching(layout, r"^raw_station_b\[")
    buses.append(("raw_in", [ports_station(layout, "ports", r"^raw_in\["),
                             cells_station(layout, "station A", station_a)],
                  follow(layout, port_nets(layout, r"^raw_in\["), BUFFER, Trace())))
    buses.append(("raw_a_to_b", [cells_station(layout, "station A", station_a),
                                 cells_station(layout, "station B", station_b)],
                  follow(layout, [net for name in station_a for net in nets_of(layout, name, ["Q"])],
                         BUFFER, Trace())))
    buses.append(("raw_out", [cells_station(layout, "station B", station_b),
                              ports_station(layout, "ports", r"^raw_out\[")],
                  follow(layout, [net for name in station_b for net in nets_of(layout, name, ["Q"])],
                         BUFFER, Trace())))

    def fiber_outputs(instance, prefix):
        return [layout.net_of[(instance, pin)] for (name, pin) in list(layout.net_of)
                if name == instance and pin.startswith(prefix)]

    buses.append(("ring_in", [ports_station(layout, "ports", r"^ring_in_"),
                              partition_station(layout, "u_fiber0", r"^ring_in_")],
                  follow(layout, port_nets(layout, r"^ring_in_"), BUFFER, Trace())))
    for index in range(1, 4):
        previous = f"u_fiber{index - 1}"
        buses.append((f"ring_hop_{index}", [partition_station(layout, previous, r"^ring_out_"),
                                            partition_station(layout, f"u_fiber{index}", r"^ring_in_")],
                      follow(layout, fiber_outputs(previous, "ring_out_"), BUFFER, Trace())))
    node = matching(layout, r"^u_ring_node\.")
    buses.append(("ring_return", [partition_station(layout, "u_fiber3", r"^ring_out_"),
                                  cells_station(layout, "u_ring_node", node)],
                  follow(layout, fiber_outputs("u_fiber3", "ring_out_"), BUFFER, Trace())))
    buses.append(("ring_out", [cells_station(layout, "u_ring_node", node),
                               ports_station(layout, "ports", r"^ring_out_")],
                  follow(layout, [net for name in node for net in nets_of(layout, name, ["Q"])],
                         BUFFER, Trace())))

    # A reset passes the synchronizer's test multiplexer on its way to the
    # registers of its domain.
    through_mux = re.compile(f"{BUFFER.pattern}|{MUX.pattern}")
    for bus, port, synchronizer in (("core_reset", "rst_n", "u_core_reset_sync"),
                                    ("ring_reset", "ring_rst_n", "u_ring_reset_sync")):
        trace = follow(layout, port_nets(layout, rf"^{port}$"), through_mux, Trace())
        follow(layout, [net for name in matching(layout, rf"^{synchronizer}\.") for net in nets_of(layout, name, ["Q"])],
               through_mux, trace)
        buses.append((bus, [ports_station(layout, "port", rf"^{port}$"),
                            cells_station(layout, synchronizer, matching(layout, rf"^{synchronizer}\."))], trace))
    for port in ("scan_en", "test_mode"):
        buses.append((port, [ports_station(layout, "port", rf"^{port}$")],
                      follow(layout, port_nets(layout, rf"^{port}$"), BUFFER, Trace())))
    for clock in ("clk", "ring_clk"):
        buses.append((f"clock_{clock}", [ports_station(layout, "port", rf"^{clock}$")],
                      follow(layout, port_nets(layout, rf"^{clock}$"), CLOCK_CELL, Trace())))
    return buses


#------------------------------------------------------------------------------
# Slack and output
#------------------------------------------------------------------------------

def read_table(path):
    slack = collections.defaultdict(dict)
    with open(path) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            slack[row["name"]][row["corner"]] = (row["setup_ns"], row["hold_ns"])
    return slack


def worst_text(name, slack):
    if name not in slack:
        raise SystemExit(f"bus_plan: the flat table has no row for {name}")
    rows = slack[name]
    if name.startswith("clock_"):
        return "; ".join(f"{corner} mean {values[0]}, off mean {values[1]} ns" for corner, values in sorted(rows.items(), reverse=True))
    setup = min((float(values[0]), corner) for corner, values in rows.items())
    holds = [(float(values[1]), corner) for corner, values in rows.items() if values[1] not in ("none", "static")]
    text = f"setup {setup[0]:.3f} ({setup[1]})"
    if holds:
        hold = min(holds)
        text += f", hold {hold[0]:.3f} ({hold[1]})"
    return text


def layers_text(trace, layout):
    total = collections.Counter()
    for net in trace.nets:
        total.update(layout.wires.get(net, {}))
    length = sum(total[layer] for layer in ROUTING_LAYERS)
    if not length:
        return "none"
    used = [f"{layer} {100 * total[layer] / length:.0f}%" for layer in ROUTING_LAYERS if total[layer] / length >= 0.005]
    return f"{', '.join(used)} of {length / 1000:.1f} mm"


def write_plan(buses, layout, slack, path, sources):
    lines = [
        ".. ===========================================================================",
        ".. bus_plan.rst -- bus plan of das_top from the final flat run",
        ".. ===========================================================================",
        "",
        "======================",
        "Bixbyite-DAS Bus Plan",
        "======================",
        "",
        "1. Buses",
        "========",
        "",
        "The buses of ``das_top`` run west to east between the two columns, in the",
        "lanes beside the four partitions, or through a partition's ports. This",
        "document is generated by ``scripts/bus_plan.py`` from the flat timing",
        "table of both levels and the final DEF of the top, and is not edited by",
        "hand. It was made from these files:",
        "",
        *[f"- ``{source}``" for source in sources],
        "",
        "Each bus that crosses the die is listed with its stations, the layers of",
        "its wires at the top (as a share of their length), the repeaters and other",
        "buffers on its nets at the top, and its worst flat slack over the slow and",
        "fast corners. Places are in um from the die's south-west corner.",
        "",
        "The table gives every bus.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 40 22 8 18",
        "",
        "   * - Bus",
        "     - Stations",
        "     - Layers",
        "     - Repeaters",
        "     - Worst slack (ns)",
    ]
    for name, stations, trace in buses:
        lines.append(f"   * - {name}")
        lines.append(f"     - {stations[0]}")
        for station in stations[1:]:
            lines.append("")
            lines.append(f"       {station}")
        lines.append(f"     - {layers_text(trace, layout)}")
        lines.append(f"     - {len(trace.repeaters)}")
        lines.append(f"     - {worst_text(name, slack)}")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="flat timing table (TSV)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--fiber-lef", required=True, help="abstract of the partition")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = Layout()
    read_def(arguments.def_file, layout)
    read_lef_pins(arguments.fiber_lef, layout)
    buses = plan(layout)
    slack = read_table(arguments.table)
    for name, stations, trace in buses:
        if not trace.nets:
            raise SystemExit(f"bus_plan: no net found for {name}")
    write_plan(buses, layout, slack, arguments.out, [arguments.table, arguments.def_file])
    return 0


if __name__ == "__main__":
    sys.exit(main())
