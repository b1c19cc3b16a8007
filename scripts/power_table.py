#!/usr/bin/env python3
# =============================================================================
# power_table.py -- sign-off power by group and by unit
# =============================================================================

import argparse
import collections
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.01
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

BANK_CELL = re.compile(r"^RM_IHPSG13_")
REPEATER_NAME = re.compile(r"^(raw_lane|trunk)_")
SPARE_NAME = re.compile(r"^spare_")

FLOPS = "flops"
BANKS = "banks"
CLOCK_TREE = "clock tree"
REPEATERS = "bus repeaters"
OTHER = "other logic"
PARTITIONS = "partitions"
GROUP_ORDER = [REPEATERS, FLOPS, BANKS, CLOCK_TREE, OTHER, PARTITIONS]

SHARED_TREE = "clock tree (shared)"
PHYSICAL = "fill, decap and diodes"
UNPLACED = "port and partition links"


def fail(message):
    raise SystemExit(f"power_table: FAIL {message}")


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def pin_direction(self, pin):
        if pin in self.direction:
            return self.direction[pin]
        return self.direction.get(pin.split("[")[0])

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def repeats(self):
        """True for a buffer or an inverter."""
        if self.sequential or self.clock_gate:
            return False
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return False
        function = re.sub(r"[\s()\"]", "", self.functions.get(outputs[0], ""))
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^(){}]*)\)\s*\{"
    r"|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\"]*?)\s*;"
    r"|([{}])")


def read_liberty(path, cells):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value, brace = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells[name] = Cell(name)
            elif group in ("ff", "latch", "ff_bank", "latch_bank") and cell and len(stack) == 3:
                cell.sequential = True
            continue
        if brace == "{":
            stack.append(("", ""))
            continue
        if brace == "}":
            if stack:
                stack.pop()
            if len(stack) < 2:
                cell = None
            continue
        if cell is None or not stack:
            continue
        value = value.strip().strip('"')
        kind, name = stack[-1]
        if kind == "cell" and attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif kind == "cell" and attribute == "is_macro_cell" and value == "true":
            cell.macro = True
        elif kind in ("pin", "bus") and stack[-2][0] in ("cell", "bus"):
            if attribute == "direction":
                cell.direction[name] = value
            elif attribute == "clock" and value == "true":
                cell.clocks.add(name)
            elif attribute == "function":
                cell.functions[name] = value

    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = False


def libraries_of_run(run):
    """The libraries that the run's power step read, from its script."""
    script = run / "power" / "power.tcl"
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", script.read_text()) if script.is_file() else None
    if not found:
        fail(f"no library list in {script}, name the libraries with --liberty")
    return [Path(path) for path in re.findall(r'"([^"]+)"', found.group(1))]


#------------------------------------------------------------------------------
# DEF connectivity
#------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.masters = {}                        # instance -> cell
        self.port_direction = {}                 # port -> INPUT or OUTPUT
        self.nets = {}                           # net -> [(instance or PIN, pin)]
        self.net_of = {}                         # (instance, pin) -> net


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    layout = Layout()
    section = None
    connecting = False
    net = None
    pending = ""
    with open(need(path)) as channel:
        for line in channel:
            text = line.strip()
            head = text.split(" ", 1)[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = head
                continue
            if head == "END" and text[4:] == section:
                section = None
                continue

            if section == "COMPONENTS":
                found = re.match(r"- (\S+) (\S+)", text)
                if found:
                    layout.masters[clean(found.group(1))] = found.group(2)
            elif section == "PINS":
                pending += " " + text
                if text.endswith(";"):
                    name = re.match(r"\s*- (\S+)", pending)
                    direction = re.search(r"\+ DIRECTION (\w+)", pending)
                    if name:
                        layout.port_direction[clean(name.group(1))] = direction.group(1) if direction else "INPUT"
                    pending = ""
            elif section == "NETS":
                if text.startswith("- "):
                    net = clean(text.split()[1])
                    layout.nets[net] = []
                    connecting = True
                if not connecting:
                    continue
                # Connections come first, so everything after a '+' is wiring.
                part = text.split("+", 1)[0].split(";", 1)[0]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", part):
                    key = (clean(instance), clean(pin))
                    layout.nets[net].append(key)
                    layout.net_of[key] = net
                if "+" in text or ";" in text:
                    connecting = False
    if not layout.masters:
        fail(f"no components in {path}")
    return layout


#------------------------------------------------------------------------------
# Run files
#------------------------------------------------------------------------------

def read_report(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
        power = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no readable power_mw ({error})")
    return report, power


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    rows = {}
    with open(path, newline="") as channel:
        reader = csv.reader(channel, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields instead of {len(COLUMNS)}: {row}")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number: {row}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: a power that is not finite: {row}")
            if row[0] in rows:
                fail(f"{path}:{number}: instance {row[0]} appears twice")
            rows[row[0]] = (row[1], values[3] * 1000.0)
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def file_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


class Partition:
    def __init__(self, run):
        self.run = Path(run)
        self.report, self.power = read_report(self.run)
        self.cell = self.report.get("top")
        if not self.cell:
            fail(f"{self.run / 'report.json'} names no top")
        self.hash = file_hash(self.run / "report.json")


#------------------------------------------------------------------------------
# Groups
#------------------------------------------------------------------------------

class Design:
    def __init__(self, layout, cells, rows, partitions):
        self.layout = layout
        self.cells = cells
        self.rows = rows
        self.partitions = partitions
        self.group = {}
        self.unit = {}
        self.loads = collections.defaultdict(list)    # net -> [(instance, pin)]
        self.driver = {}                              # net -> (instance, pin) or (PIN, port)
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if layout.port_direction.get(pin, "INPUT") == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                    continue
                direction = self.cell(instance).pin_direction(pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))

    def cell(self, instance):
        return self.cells[self.layout.masters[instance]]

    def input_nets(self, instance):
        return [self.layout.net_of[(instance, pin)] for pin in self.cell(instance).inputs()
                if (instance, pin) in self.layout.net_of]

    def output_nets(self, instance):
        return [self.layout.net_of[(instance, pin)] for pin in self.cell(instance).outputs()
                if (instance, pin) in self.layout.net_of]

    def is_partition(self, instance):
        return self.layout.masters[instance] in self.partitions

    def is_register(self, instance):
        cell = self.cell(instance)
        return cell.sequential or cell.clock_gate or bool(BANK_CELL.match(cell.name))


def name_unit(instance, sequential):
    if "." in instance:
        return instance.split(".", 1)[0]
    if SPARE_NAME.match(instance):
        return "spare"
    if sequential:
        return instance.split("[", 1)[0]
    return None


def clock_tree(design):
    """Buffers, inverters and clock gates between a clock source and the
    clock pins of registers, banks and partitions."""
    tree = set()
    queue = []
    for instance in design.layout.masters:
        cell = design.cell(instance)
        for pin in cell.clocks:
            if (instance, pin) in design.layout.net_of:
                queue.append(design.layout.net_of[(instance, pin)])
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        source, _ = design.driver.get(net, ("PIN", None))
        if source == "PIN":
            continue
        cell = design.cell(source)
        if cell.clock_gate:
            tree.add(source)
            queue.extend(design.layout.net_of[(source, pin)] for pin in cell.clocks
                         if (source, pin) in design.layout.net_of)
        elif cell.repeats():
            tree.add(source)
            queue.extend(design.input_nets(source))
    return tree


def tree_units(design, tree, unit_of):
    """Each tree cell goes to the unit of every sink it drives when there is
    one such unit, else to the shared row."""
    sinks = {}

    def reach(instance):
        if instance in sinks:
            return sinks[instance]
        sinks[instance] = set()
        found = set()
        for net in design.output_nets(instance):
            for load, pin in design.loads[net]:
                if load == "PIN" or design.is_partition(load):
                    found.add(None)
                elif load in tree and pin in design.cell(load).clocks:
                    found |= reach(load)
                elif load in tree:
                    found.add(None)
                else:
                    found.add(unit_of.get(load))
        if design.cell(instance).clock_gate and name_unit(instance, True):
            found = {name_unit(instance, True)}
        sinks[instance] = found
        return found

    units = {}
    for instance in sorted(tree):
        found = reach(instance)
        units[instance] = next(iter(found)) if len(found) == 1 and None not in found else SHARED_TREE
    return units


def bus_repeaters(design, tree):
    """Repeaters named for the buses, and every buffer or inverter chained
    to them through its input or output net, each under the name of the
    repeaters that it was reached from."""
    found = {}
    for instance in sorted(design.layout.masters):
        named = REPEATER_NAME.match(instance)
        if named and instance not in tree and design.cell(instance).repeats():
            found[instance] = f"{named.group(1)}_* repeaters"
    queue = collections.deque(sorted(found))
    while queue:
        instance = queue.popleft()
        neighbours = []
        for net in design.input_nets(instance):
            source, _ = design.driver.get(net, ("PIN", None))
            if source != "PIN":
                neighbours.append(source)
        for net in design.output_nets(instance):
            neighbours.extend(load for load, _ in design.loads[net] if load != "PIN")
        for other in neighbours:
            if other not in found and other not in tree and design.cell(other).repeats():
                found[other] = found[instance]
                queue.append(other)
    return found


def nearest_units(design, logic, seeds, forward):
    """Labels each logic cell with the unit of the nearest register in its
    fan-out (forward False) or fan-in (forward True). Where several units
    are equally near, the one with the most pins at that distance wins, and
    then the first by name."""
    label = {instance: unit for instance, unit in seeds if instance in logic}
    frontier = seeds
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance, unit in frontier:
            if forward:
                nets = design.output_nets(instance)
                neighbours = [load for net in nets for load, _ in design.loads[net]]
            else:
                neighbours = []
                for net in design.input_nets(instance):
                    source, _ = design.driver.get(net, ("PIN", None))
                    neighbours.append(source)
            for other in neighbours:
                if other in logic and other not in label:
                    votes[other][unit] += 1
        frontier = []
        for instance, counter in votes.items():
            unit = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
            label[instance] = unit
            frontier.append((instance, unit))
    return label


def classify(design):
    masters = design.layout.masters
    sequential = {instance for instance in masters if design.cell(instance).sequential}
    banks = {instance for instance in masters if BANK_CELL.match(masters[instance])}
    tree = clock_tree(design)
    repeaters = bus_repeaters(design, tree)

    unit_of = {}
    for instance in masters:
        unit = name_unit(instance, instance in sequential or instance in banks)
        if unit:
            unit_of[instance] = unit
    tree_unit = tree_units(design, tree, unit_of)

    # Logic feeding a bank is left to the registers behind it, so that the
    # bank rows hold the macros alone.
    logic = {instance for instance in masters
             if instance not in sequential and instance not in banks and instance not in tree
             and not design.is_partition(instance) and design.cell(instance).outputs()}
    sinks = collections.defaultdict(collections.Counter)
    for instance in masters:
        if instance in banks or not design.is_register(instance):
            continue
        if instance not in unit_of and instance not in tree_unit:
            continue
        unit = unit_of.get(instance) or tree_unit[instance]
        cell = design.cell(instance)
        for pin in cell.inputs():
            if pin in cell.clocks or (instance, pin) not in design.layout.net_of:
                continue
            source, _ = design.driver.get(design.layout.net_of[(instance, pin)], ("PIN", None))
            if source in logic:
                sinks[source][unit] += 1
    seeds = []
    for instance, counter in sinks.items():
        seeds.append((instance, sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]))
    by_fanout = nearest_units(design, logic, seeds, forward=False)

    # Cells with no register ahead, such as port drivers, take their fan-in's.
    rest = logic - set(by_fanout)
    sources = [(instance, unit_of[instance]) for instance in masters
               if instance in unit_of and (instance in sequential or instance in banks)]
    sources += sorted(by_fanout.items())
    by_fanin = nearest_units(design, rest, sources, forward=True)

    for instance in design.rows:
        cell = design.cell(instance)
        if design.is_partition(instance):
            group, unit = PARTITIONS, instance
        elif instance in banks:
            group, unit = BANKS, unit_of[instance]
        elif instance in sequential:
            group, unit = FLOPS, unit_of[instance]
        elif instance in tree:
            group, unit = CLOCK_TREE, unit_of.get(instance) or tree_unit[instance]
        elif instance in repeaters:
            group, unit = REPEATERS, repeaters[instance]
        elif not cell.outputs():
            group, unit = OTHER, PHYSICAL
        else:
            group = OTHER
            unit = unit_of.get(instance) or by_fanout.get(instance) or by_fanin.get(instance) or UNPLACED
        design.group[instance] = group
        design.unit[instance] = unit


#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

def rst_table(header, rows, title):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, value in enumerate(row):
            parts.append(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column]))
        return "  ".join(parts).rstrip()

    text = [title, "", rule, line(cells[0]), rule]
    text += [line(row) for row in cells[1:]]
    text += [rule, ""]
    return "\n".join(text)


def mw(value):
    return f"{value:.2f}"


def count(value):
    return f"{value:,}"


def build_tables(design, power, figures, partition_power):
    present = set(design.group.values())
    groups = [group for group in GROUP_ORDER if group in present]
    power_by = collections.defaultdict(float)
    cells_by = collections.Counter()
    flops_by = collections.Counter()
    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    unit_flops = collections.Counter()

    for instance, (_, total) in design.rows.items():
        group, unit = design.group[instance], design.unit[instance]
        if group == PARTITIONS:
            total = partition_power[instance]
        power_by[group] += total
        unit_power[unit][group] += total
        if design.cell(instance).outputs() or group == PARTITIONS:
            cells_by[group] += 1
            unit_cells[unit] += 1
        if group == FLOPS:
            flops_by[group] += 1
            unit_flops[unit] += 1
    whole = sum(power_by.values())
    own = whole - power_by.get(PARTITIONS, 0.0)

    reference = {FLOPS: "sequential_power_mw", BANKS: "macro_power_mw", CLOCK_TREE: "clock_power_mw",
                 PARTITIONS: "macro_power_mw"}
    group_rows = []
    for group in groups:
        figure = reference.get(group)
        if group == BANKS and PARTITIONS in groups:
            figure = None
        if group == OTHER and REPEATERS not in groups:
            figure = "combinational_power_mw"
        shown = mw(figures[figure]) if figure in figures else ""
        group_rows.append([group, count(cells_by[group]), count(flops_by[group]) if group == FLOPS else "",
                           mw(power_by[group]), f"{100.0 * power_by[group] / whole:.1f}", shown])
    if PARTITIONS in groups:
        group_rows.insert(len(group_rows) - 1, ["top's own part", count(sum(
            cells_by[group] for group in groups if group != PARTITIONS)), "", mw(own),
            f"{100.0 * own / whole:.1f}", ""])
    group_rows.append(["total", count(sum(cells_by.values())), count(flops_by[FLOPS]), mw(whole), "100.0",
                       mw(power)])
    group_header = ["group", "cells", "flops", "mW", "share %", "report mW"]

    partition_units = sorted(unit for unit in unit_power if PARTITIONS in unit_power[unit])
    shared = [SHARED_TREE, UNPLACED, PHYSICAL]
    repeater_units = sorted(unit for unit in unit_power if REPEATERS in unit_power[unit])
    units = sorted((unit for unit in unit_power
                    if unit not in partition_units and unit not in shared and unit not in repeater_units),
                   key=lambda unit: (-sum(unit_power[unit].values()), unit))
    units += repeater_units + [unit for unit in shared if unit in unit_power]
    columns = [group for group in groups if group != PARTITIONS]
    unit_header = ["unit", "flops", "cells"] + [f"{group} mW" for group in columns] + ["total mW", "share %"]

    def unit_row(unit):
        total = sum(unit_power[unit].values())
        return [unit, count(unit_flops[unit]), count(unit_cells[unit])] + [
            mw(unit_power[unit][group]) if group in unit_power[unit] else "" for group in columns] + [
            mw(total), f"{100.0 * total / whole:.1f}"]

    unit_rows = [unit_row(unit) for unit in units]
    if partition_units:
        unit_rows.append(["top's own part", count(sum(unit_flops[unit] for unit in units)),
                          count(sum(unit_cells[unit] for unit in units))]
                         + [mw(power_by[group]) for group in columns] + [mw(own), f"{100.0 * own / whole:.1f}"])
        for unit in partition_units:
            unit_rows.append([f"{unit} (own run)", "", ""] + [""] * len(columns)
                             + [mw(unit_power[unit][PARTITIONS]), f"{100.0 * unit_power[unit][PARTITIONS] / whole:.1f}"])
    unit_rows.append(["total", count(flops_by[FLOPS]), count(sum(unit_cells.values()))]
                     + [mw(power_by[group]) for group in columns] + [mw(whole), "100.0"])
    return whole, (group_header, group_rows), (unit_header, unit_rows)


def write_csv(path, table):
    header, rows = table
    with open(path, "w", newline="") as channel:
        writer = csv.writer(channel)
        writer.writerow(header)
        for row in rows:
            writer.writerow([value.replace(",", "") if re.match(r"^[\d,]+$", value) else value for value in row])


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power by group and by unit from one sign-off run.")
    parser.add_argument("run", type=Path, help="the run's folder, holding report.json and power/instances.tsv")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the level's final DEF")
    parser.add_argument("--partition", type=Path, action="append", default=[],
                        help="run folder of a partition placed in this level, counted at its own power_mw")
    parser.add_argument("--liberty", type=Path, action="append", default=[],
                        help="libraries for pin directions (default: those the run's power step read)")
    parser.add_argument("--rst", type=Path, help="write the tables here as well as to the screen")
    parser.add_argument("--csv", type=Path, help="also write PREFIX_groups.csv and PREFIX_units.csv")
    args = parser.parse_args()

    report, power = read_report(args.run)
    figures = report.get("figures", {})
    rows = read_instances(args.run)
    level = report.get("top", args.run.name)

    partitions = {}
    for folder in args.partition:
        partition = Partition(folder)
        partitions[partition.cell] = partition
        hashes = {value for key, value in report.get("inputs", {}).items() if key.endswith("report.json")}
        if hashes and partition.hash not in hashes:
            fail(f"{folder / 'report.json'} is not the partition run that {args.run} was signed off with")

    cells = {}
    for library in args.liberty or libraries_of_run(args.run):
        read_liberty(library, cells)
    layout = read_def(args.def_file)

    # Instances and cells must be the same in the table and the DEF
    only_table = sorted(set(rows) - set(layout.masters))
    only_layout = sorted(set(layout.masters) - set(rows))
    if only_table or only_layout:
        fail(f"{args.def_file} does not match the run: {len(only_table)} instances only in instances.tsv "
             f"(first {only_table[:3]}), {len(only_layout)} only in the DEF (first {only_layout[:3]})")
    changed = sorted(instance for instance, (cell, _) in rows.items() if layout.masters[instance] != cell)
    if changed:
        fail(f"{len(changed)} instances have another cell in the DEF, first {changed[:3]}")
    unknown = sorted({cell for cell, _ in rows.values()} - set(cells))
    if unknown:
        fail(f"no library holds the cells {unknown[:5]}")

    partition_power = {}
    for instance, (cell, total) in rows.items():
        if cell in partitions:
            if total != 0.0:
                fail(f"partition {instance} has {total:.3f} mW of its own in instances.tsv, so it would count twice")
            partition_power[instance] = partitions[cell].power
        elif cells[cell].macro and not BANK_CELL.match(cell) and total == 0.0:
            fail(f"{instance} ({cell}) has no power in instances.tsv, give its own run with --partition")
    placed = collections.Counter(rows[instance][0] for instance in partition_power)
    for cell, number in placed.items():
        print(f"{number} x {cell} counted at {partitions[cell].power:.2f} mW, "
              f"from {partitions[cell].run / 'report.json'}", file=sys.stderr)

    design = Design(layout, cells, rows, partitions)
    classify(design)
    whole, groups, units = build_tables(design, power, figures, partition_power)

    title = f"{level} ({args.run})"
    text = rst_table(*groups, f"Power by group of {title}.") + "\n" + rst_table(*units, f"Power by unit of {title}.")
    print(text)

    # Check before writing, so that no record is left of a table that fails
    if abs(whole - power) > TOLERANCE_MW:
        fail(f"the table's total {whole:.3f} mW differs from the report's power_mw {power:.3f} mW "
             f"by {whole - power:+.3f} mW (limit {TOLERANCE_MW} mW)")

    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        args.rst.write_text(text)
    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        write_csv(f"{args.csv}_groups.csv", groups)
        write_csv(f"{args.csv}_units.csv", units)
    print(f"power_table: PASS total {whole:.2f} mW, report power_mw {power:.2f} mW", file=sys.stderr)


if __name__ == "__main__":
    main()
