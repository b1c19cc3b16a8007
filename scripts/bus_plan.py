#!/usr/bin/env python3
# =============================================================================
# bus_plan.py -- bus plan of das_top from its final DEF
# =============================================================================
"""Writes the bus plan of the top from its final DEF and the flat timing
table: the stations, wires, repeaters and worst slack of every bus, and the
loads of every control net. Exits 1 when a control net does not reach a load
that the design gives it."""

import argparse
import collections
import csv
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv\w*$")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)\w*$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)\w*$")
MUX = re.compile(r"^sg13g2_mux2\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*$")
TIE = re.compile(r"^sg13g2_tie\w*$")
DIODE = re.compile(r"^sg13g2_antenna\w*$")
INPUT_PINS = ("A", "A0", "A1")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")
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
        self.die = None        # (x0, y0, x1, y1) in um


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
            if text.startswith("DIEAREA"):
                corners = [int(value) / layout.scale for value in re.findall(r"-?\d+", text)]
                layout.die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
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
        self.inverted = {}                         # net -> reached through an odd number of inverters
        self.both_senses = set()


def follow(layout, nets, through, trace):
    """Follows nets through the cells whose master matches 'through', and
    records every other load as an end."""
    queue = [(net, False) for net in nets]
    while queue:
        net, inverted = queue.pop()
        if net not in layout.nets:
            continue
        if net in trace.nets:
            if trace.inverted[net] != inverted:
                trace.both_senses.add(net)
            continue
        trace.nets.add(net)
        trace.inverted[net] = inverted
        for instance, pin in layout.nets[net]:
            if instance == "PIN":
                trace.ends["port"].add(pin)
                continue
            if pin in OUTPUT_PINS:
                continue
            master = layout.cells.get(instance, ("", 0, 0))[0]
            if through.match(master) and pin in INPUT_PINS:
                trace.repeaters.add(instance)
                for (other, other_pin), other_net in output_nets(layout, instance):
                    queue.append((other_net, inverted != bool(INVERTER.match(master))))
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
    node_output = registers_ahead(layout, r"^ring_out_")
    buses.append(("ring_out", [cells_station(layout, "u_ring_node output", node_output),
                               ports_station(layout, "ports", r"^ring_out_")],
                  follow(layout, [net for name in node_output for net in nets_of(layout, name, ["Q"])],
                         BUFFER, Trace())))

    for clock in ("clk", "ring_clk"):
        buses.append((f"clock_{clock}", [ports_station(layout, "port", rf"^{clock}$")],
                      follow(layout, port_nets(layout, rf"^{clock}$"), CLOCK_CELL, Trace())))
    return buses


#------------------------------------------------------------------------------
# Control nets
#------------------------------------------------------------------------------

# pin, flat table row, synchronizer
CONTROLS = [
    ("rst_n", "core_reset", "u_core_reset_sync"),
    ("ring_rst_n", "ring_reset", "u_ring_reset_sync"),
    ("scan_en", "scan_en", None),
    ("test_mode", "test_mode", None),
]
SYNCHRONIZER_CLOCKS = {"u_core_reset_sync": "clk", "u_ring_reset_sync": "ring_clk"}


def fail(message):
    raise SystemExit(f"bus_plan: {message}")


def partitions(layout):
    masters = {macro for macro, _ in layout.pin_offsets}
    found = sorted(name for name, (master, _, _) in layout.cells.items() if master in masters)
    if found != [f"u_fiber{index}" for index in range(4)]:
        fail(f"expected the partitions u_fiber0 to u_fiber3, found {found}")
    return found


def driver(layout, net):
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN" or pin in OUTPUT_PINS:
            return instance
    return None


def synchronizer_registers(layout, synchronizer):
    registers = matching(layout, rf"^{synchronizer}\.")
    if len(registers) != 2:
        fail(f"{synchronizer}: expected 2 registers, found {len(registers)}")
    return registers


def test_multiplexer(layout, synchronizer):
    """The multiplexer that hands the domain reset from the synchronizer to
    the pin in test mode, found behind the synchronizer's last register."""
    registers = synchronizer_registers(layout, synchronizer)
    trace = follow(layout, [net for name in registers for net in nets_of(layout, name, ["Q"])], REPEATER, Trace())
    found = sorted({instance for master, ends in trace.ends.items() if MUX.match(master)
                    for instance, pin in ends if pin in INPUT_PINS})
    if len(found) != 1:
        fail(f"{synchronizer}: expected one test multiplexer behind it, found {found}")
    return found[0]


def clock_domains(layout):
    domain = {}
    for clock in ("clk", "ring_clk"):
        trace = follow(layout, port_nets(layout, rf"^{clock}$"), CLOCK_CELL, Trace())
        for master, ends in trace.ends.items():
            if master == "port":
                continue
            for instance, pin in ends:
                if pin == "CLK":
                    domain[instance] = clock
    return domain


def expected_loads(layout, pin, synchronizer):
    """The loads that the design gives a control pin, taken from the cells and
    the partition abstract and never from the trace of the pin itself."""
    expected = set()
    for instance in partitions(layout):
        if (layout.cells[instance][0], pin) not in layout.pin_offsets:
            fail(f"{pin}: the partition abstract has no pin {pin}")
        expected.add((instance, pin))

    if pin == "scan_en":
        expected |= {(name, "SCE") for name, (master, _, _) in layout.cells.items() if SCAN_FLOP.match(master)}
    elif pin == "test_mode":
        expected |= {(test_multiplexer(layout, name), "S") for name in SYNCHRONIZER_CLOCKS}
    else:
        # The raw stations and the sample data flops carry no reset, so
        # their reset pins are tied high and are no load of the reset.
        domain = clock_domains(layout)
        clock = SYNCHRONIZER_CLOCKS[synchronizer]
        for name, (master, _, _) in layout.cells.items():
            if not SCAN_FLOP.match(master):
                continue
            if name not in domain:
                fail(f"{pin}: register {name} is in neither clock domain")
            source = driver(layout, layout.net_of.get((name, "RESET_B")))
            if domain[name] == clock and not (source in layout.cells and TIE.match(layout.cells[source][0])):
                expected.add((name, "RESET_B"))
    return expected


def load_kind(layout, instance, pin):
    master = layout.cells[instance][0]
    if (master, pin) in layout.pin_offsets:
        return "partition pins"
    if SCAN_FLOP.match(master):
        return {"SCE": "scan enables (SCE)", "RESET_B": "register resets (RESET_B)"}.get(pin, "register data (D, SCD)")
    if MUX.match(master) and pin == "S":
        return "test multiplexer selects (S)"
    return f"{master} {pin}"


def loads_text(layout, loads):
    middle = (layout.die[0] + layout.die[2]) / 2
    kinds = collections.defaultdict(collections.Counter)
    for instance, pin in loads:
        side = "west" if layout.cells[instance][1] < middle else "east"
        kinds[load_kind(layout, instance, pin)][side] += 1
    lines = []
    for kind, sides in kinds.items():
        count = sum(sides.values())
        if kind == "partition pins":
            lines.append(f"{count} {kind}")
        else:
            lines.append(f"{count} {kind}, {sides['west']} west and {sides['east']} east")
    return sorted(lines, key=lambda line: not line.endswith("partition pins"))


def control_trace(layout, pin, synchronizer):
    """A control pin from its port through buffers and inverters, and a reset
    also through its synchronizer and the synchronizer's test multiplexer."""
    through = re.compile(f"{REPEATER.pattern}|{MUX.pattern}")
    nets = port_nets(layout, rf"^{pin}$")
    if not nets:
        fail(f"{pin}: no net on the pin")
    trace = follow(layout, nets, through, Trace())
    stations = [ports_station(layout, "port", rf"^{pin}$")]
    if synchronizer:
        registers = synchronizer_registers(layout, synchronizer)
        follow(layout, [net for name in registers for net in nets_of(layout, name, ["Q"])], through, trace)
        stations.append(cells_station(layout, synchronizer, registers))
    else:
        stations.append("no registers")
    return stations, trace


def check_control(layout, pin, trace, expected):
    reached = {(instance, load_pin) for master, ends in trace.ends.items()
               if master != "port" and not DIODE.match(master) for instance, load_pin in ends}
    if not reached:
        fail(f"{pin}: no load found behind the pin")
    missing = sorted(expected - reached,
                     key=lambda load: (load_kind(layout, *load) != "partition pins", load))
    if missing:
        named = ", ".join(f"{instance}/{load_pin}" for instance, load_pin in missing[:4])
        if len(missing) > 4:
            named += f" and {len(missing) - 4} more"
        fail(f"{pin}: {len(missing)} of {len(expected)} expected loads not reached: {named}")
    inverted = sorted(f"{instance}/{load_pin}" for instance, load_pin in expected
                      if trace.inverted[layout.net_of[(instance, load_pin)]])
    wrong = inverted + sorted(trace.both_senses)
    if wrong:
        fail(f"{pin}: {len(wrong)} loads or nets reached inverted or in both senses, first {', '.join(wrong[:4])}")
    if not wire_length(trace, layout)[1]:
        fail(f"{pin}: no routed wire on its nets")
    return reached


def controls(layout):
    rows = []
    for pin, row, synchronizer in CONTROLS:
        stations, trace = control_trace(layout, pin, synchronizer)
        reached = check_control(layout, pin, trace, expected_loads(layout, pin, synchronizer))
        repeaters = [name for name in trace.repeaters if REPEATER.match(layout.cells[name][0])]
        rows.append((pin, row, stations, trace, repeaters, loads_text(layout, reached)))
    return rows


#------------------------------------------------------------------------------
# Slack and output
#------------------------------------------------------------------------------

def read_table(path):
    slack = collections.defaultdict(dict)
    try:
        with open(path) as channel:
            for row in csv.DictReader(channel, delimiter="\t"):
                slack[row["name"]][row["corner"]] = (row["setup_ns"], row["hold_ns"])
    except (OSError, KeyError) as error:
        fail(f"cannot read the flat table {path}: {error}")
    return slack


def worst_text(name, slack):
    if name not in slack:
        fail(f"the flat table has no row for {name}")
    rows = slack[name]
    if name.startswith("clock_"):
        return "; ".join(f"{corner} mean {values[0]}, off mean {values[1]} ns" for corner, values in sorted(rows.items(), reverse=True))
    setup = min((float(values[0]), corner) for corner, values in rows.items())
    holds = [(float(values[1]), corner) for corner, values in rows.items() if values[1] not in ("none", "static")]
    text = f"setup {setup[0]:.3f} ({setup[1]})"
    if holds:
        hold = min(holds)
        text += f", hold {hold[0]:.3f} ({hold[1]})"
    else:
        text += ", no hold check"
    return text


def wire_length(trace, layout):
    total = collections.Counter()
    for net in trace.nets:
        total.update(layout.wires.get(net, {}))
    return total, sum(total[layer] for layer in ROUTING_LAYERS)


def shares_text(trace, layout):
    total, length = wire_length(trace, layout)
    return ", ".join(f"{layer} {100 * total[layer] / length:.0f}%" for layer in ROUTING_LAYERS
                     if total[layer] / length >= 0.005)


def layers_text(trace, layout):
    _, length = wire_length(trace, layout)
    if not length:
        return "none"
    return f"{shares_text(trace, layout)} of {length / 1000:.1f} mm"


def cell(lines, first, items):
    lines.append(f"{first} {items[0]}")
    for item in items[1:]:
        lines.append("")
        lines.append(f"       {item}")


def write_plan(buses, control_rows, layout, slack, path, sources):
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
        "document is written by ``make bus-plan`` (``scripts/bus_plan.py``) from the",
        "final DEF of the top, the partition abstract and the flat timing table of",
        "``make flat-timing``, and is not edited by hand. It was made from these",
        "files:",
        "",
        *[f"- ``{source}``" for source in sources],
        "",
        "Each bus that crosses the die is listed with its stations, the layers of",
        "its wires at the top (as a share of their length), the repeaters and other",
        "buffers on its nets at the top, and its worst flat slack over the slow and",
        "fast corners. A port's delay counts from the reference register of the",
        "hand-off SDCs (Bixbyite-DAS Integration Notes, section 6.1). Places are in",
        "um from the die's south-west corner. A bus is followed from its start",
        "through buffers only, because an inverter on a data net is logic rather",
        "than a repeater.",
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
        cell(lines, "     -", stations)
        lines.append(f"     - {layers_text(trace, layout)}")
        lines.append(f"     - {len(trace.repeaters)}")
        lines.append(f"     - {worst_text(name, slack)}")

    lines += [
        "",
        "2. Control Nets",
        "===============",
        "",
        "The two resets and the two test pins enter on the west edge and reach",
        "all four partitions. ``rst_n``, ``ring_rst_n`` and ``scan_en`` also reach",
        "registers in both columns, and ``test_mode`` reaches the test multiplexer",
        "of both reset synchronizers in the west column. Each pin is followed",
        "through every buffer and inverter to its loads. A reset is also followed",
        "through its synchronizer, whose two registers are its only stations, and",
        "through the synchronizer's test multiplexer, which passes the pin straight",
        "to the domain in test mode.",
        "",
        "The length sums every routed piece of the buffered net at the top and",
        "leaves out the wiring inside the partitions. The repeaters are the buffers",
        "and inverters on the net, with the inverters also given apart. Loads of",
        "the top's own cells are split west and east at the middle of the die. The",
        "antenna diodes that the router placed at the partition pins are not",
        "counted as loads. The outputs of a synchronizer also feed its own second",
        "register and the scan chain, which the reset rows give as register data.",
        "",
        "The plan is refused (exit 1, with the net named) when a control net",
        "misses a load that the design gives it, reaches one inverted, or has no",
        "routed wire. These loads are taken from the cells of the DEF and the",
        "partition abstract, never from the trace:",
        "",
        "- every net: the pin of the same name on each of ``u_fiber0`` to ``u_fiber3``",
        "- ``scan_en``: the SCE pin of every scan flop of the top",
        "- ``test_mode``: the select of the test multiplexer of both synchronizers",
        "- ``rst_n`` and ``ring_rst_n``: the RESET_B pin of every register of the",
        "  domain (by its clock tree) whose reset is not tied off",
        "",
        "``make bus-plan-fails`` removes the driver of ``u_fiber1/scan_en`` from a",
        "copy of the DEF and passes only when the plan is refused.",
        "",
        "``scan_en`` and ``test_mode`` are held by case analysis in both modes of",
        "the constraints, so no mode times them. Their slack is that of the flat",
        "run's settle check, which frees each pin in shift mode and times it from",
        "the pin against one 40 ns shift cycle with no hold check. The reset slack",
        "covers the pin (bounded to one core period, no hold check) and the",
        "synchronized reset (recovery and removal).",
        "",
        "The table gives every control net.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 9 25 7 18 7 20 14",
        "",
        "   * - Net",
        "     - Stations",
        "     - Length (mm)",
        "     - Layers",
        "     - Repeaters",
        "     - Loads",
        "     - Worst slack (ns)",
    ]
    for pin, row, stations, trace, repeaters, loads in control_rows:
        _, length = wire_length(trace, layout)
        lines.append(f"   * - {pin}")
        cell(lines, "     -", stations)
        lines.append(f"     - {length / 1000:.1f}")
        lines.append(f"     - {shares_text(trace, layout)}")
        inverters = sum(1 for name in repeaters if INVERTER.match(layout.cells[name][0]))
        lines.append(f"     - {len(repeaters)} ({inverters} inverters)" if inverters else f"     - {len(repeaters)}")
        cell(lines, "     -", loads)
        lines.append(f"     - {worst_text(row, slack)}")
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
    if layout.die is None:
        fail(f"{arguments.def_file} has no DIEAREA")

    # The control nets are checked first, so a broken tree is named before
    # anything is read from the flat table.
    control_rows = controls(layout)
    buses = plan(layout)
    for name, stations, trace in buses:
        if not trace.nets:
            fail(f"no net found for {name}")

    slack = read_table(arguments.table)
    write_plan(buses, control_rows, layout, slack, arguments.out,
               [arguments.table, arguments.def_file, arguments.fiber_lef])
    return 0


if __name__ == "__main__":
    sys.exit(main())
