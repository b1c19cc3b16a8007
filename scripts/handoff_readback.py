#!/usr/bin/env python3
# =============================================================================
# handoff_readback.py -- das_top hand-off views against the flat run
# =============================================================================

import argparse
import csv
import math
import os
import re
import sys

# A port figure of the view may differ from the flat run's by this much.
# The ports see ideal edges, so the view's tables are read at their first
# index, exactly, except the 10 fF output load, which falls between the
# 0.5 fF and 23 fF points. Ports that reach into a partition also pass
# through the partition's own view, a second table read between its points.
# Both together gave at most 8 ps, and a wrong arc is off by far more.
TOLERANCE = 0.020

CORNERS = ("slow", "typ", "fast")
UNGROUPED = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"}
MUST_OBSTRUCT = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"handoff_readback: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# -----------------------------------------------------------------------------
# LEF and Liberty
# -----------------------------------------------------------------------------

def lef_macro(path, name):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\b", text, re.S | re.M)
    if not macro:
        fail(f"{path}: no MACRO {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: MACRO {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = (direction.group(1) if direction else None,
                              use.group(1) if use else "SIGNAL")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, layers


def liberty_pins(path):
    text = read_text(path)
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))


# -----------------------------------------------------------------------------
# Wrapper
# -----------------------------------------------------------------------------

def write_wrapper(arguments):
    _, pins, _ = lef_macro(arguments.lef, arguments.name)
    buses = {}
    for pin, (direction, use) in pins.items():
        if use != "SIGNAL":
            continue
        if direction not in ("INPUT", "OUTPUT"):
            fail(f"{arguments.lef}: signal pin {pin} has direction {direction}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            fail(f"{arguments.lef}: bus {base} mixes directions")
        if index is not None:
            entry[1].append(index)
    lines = [f"module {arguments.name}_wrapper ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        if indices and sorted(indices) != list(range(max(indices) + 1)):
            fail(f"{arguments.lef}: bus {base} has gaps")
        width = f" [{max(indices)}:0]" if indices else ""
        lines.append(f"    {direction.lower()}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"    {arguments.name} u_block ({connections});")
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_readback: wrapper of {len(buses)} ports written to {arguments.out}")


# -----------------------------------------------------------------------------
# Damaged copy
# -----------------------------------------------------------------------------

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def damage(arguments):
    text = read_text(arguments.liberty)
    pin = re.search(rf'^\s*pin\("{re.escape(arguments.pin)}"\)', text, re.M)
    if not pin:
        fail(f"{arguments.liberty}: no pin {arguments.pin}")
    pin_end = group_end(text, pin.start())
    position = pin.start()
    while True:
        timing = re.compile(r"timing\(\)\s*\{").search(text, position, pin_end)
        if not timing:
            fail(f"{arguments.liberty}: pin {arguments.pin} has no {arguments.type} arc")
        end = group_end(text, timing.start())
        body = text[timing.start():end]
        if f"timing_type : {arguments.type};" in body and "sdf_cond" not in body:
            break
        position = end
    if arguments.drop:
        damaged = ""
    else:
        def scale(values):
            numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                             lambda number: f"{float(number.group(0)) * arguments.scale:.5f}",
                             values.group(2))
            return values.group(1) + numbers + values.group(3)
        damaged = re.sub(r'(values\()([^)]*)(\))', scale, body)
    with open(arguments.out, "w") as handle:
        handle.write(text[:timing.start()] + damaged + text[end:])
    action = "dropped" if arguments.drop else f"scaled by {arguments.scale}"
    print(f"handoff_readback: {arguments.type} arc of {arguments.pin} {action} in {arguments.out}")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def corner_files(items, what):
    files = {}
    for item in items:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            fail(f"--{what} takes CORNER=FILE, not {item}")
        files[corner] = path
    missing = [corner for corner in CORNERS if corner not in files]
    if missing:
        fail(f"--{what} lacks {', '.join(missing)}")
    return files


def read_figures(path, corner, faults):
    """{port: (group, clock, late, early)} from one session's table."""
    text = read_text(path).splitlines()
    if not text or text[-1].strip() != "complete":
        faults.append(f"{path}: the session did not finish")
    figures = {}
    for row in csv.reader(text[1:], delimiter="\t"):
        if row == ["complete"]:
            continue
        if len(row) != 6 or row[0] != corner:
            faults.append(f"{path}: unparsed line {row}")
            continue
        _, group, port, clock, late, early = row
        try:
            values = (float(late), float(early))
        except ValueError:
            values = (math.nan, math.nan)
        figures[port] = (group, clock) + values
    if not figures:
        faults.append(f"{path}: no port figures")
    return figures


def read_session_lef(path, faults):
    size, pins, layers = None, {}, set()
    for row in csv.reader(read_text(path).splitlines(), delimiter="\t"):
        if row[0] == "size" and len(row) == 3:
            size = (float(row[1]), float(row[2]))
        elif row[0] == "pin" and len(row) == 4:
            pins[row[1]] = (row[2], row[3])
        elif row[0] == "obstruction" and len(row) == 2:
            layers.add(row[1])
        else:
            faults.append(f"{path}: unparsed line {row}")
    return size, pins, layers


def check_abstract(lef, name, sessions, liberties, faults):
    size, pins, layers = lef_macro(lef, name)
    signals = {pin for pin, (_, use) in pins.items() if use == "SIGNAL"}
    for supply, use in SUPPLIES.items():
        if pins.get(supply, (None, None))[1] != use:
            faults.append(f"{lef}: no supply pin {supply} with USE {use}")
    for layer in MUST_OBSTRUCT:
        if layer not in layers:
            faults.append(f"{lef}: no obstruction on {layer}")
    for corner, path in sessions.items():
        session_size, session_pins, session_layers = read_session_lef(path, faults)
        if session_size is None or any(abs(a - b) > 1e-3 for a, b in zip(session_size, size)):
            faults.append(f"{path}: the session read size {session_size}, the LEF says {size}")
        if set(session_pins) != set(pins):
            faults.append(f"{path}: the session read {len(session_pins)} pins, the LEF holds {len(pins)}")
        turned = [pin for pin in set(session_pins) & set(pins) if session_pins[pin][0] != pins[pin][0]]
        if turned:
            faults.append(f"{path}: the session read other directions for {sorted(turned)[:3]}")
        for supply, use in SUPPLIES.items():
            if session_pins.get(supply, (None, None))[1] != use:
                faults.append(f"{path}: the session read {supply} as {session_pins.get(supply)}")
        if session_layers != layers:
            faults.append(f"{path}: the session read obstructions on {sorted(session_layers)}")
    for corner, path in liberties.items():
        cell_pins = liberty_pins(path) - set(SUPPLIES)
        if cell_pins != signals:
            extra = sorted(cell_pins - signals)[:3]
            lacking = sorted(signals - cell_pins)[:3]
            faults.append(f"{path}: pins differ from the LEF (only here {extra}, only in the LEF {lacking})")
    return size, pins, layers


def compare(arguments):
    flat_files = corner_files(arguments.flat, "flat")
    view_files = corner_files(arguments.readback, "readback")
    liberty_files = corner_files(arguments.liberty, "liberty")
    faults = []
    size, pins, layers = check_abstract(
        arguments.lef, arguments.name, {corner: os.path.splitext(path)[0] + ".lef.tsv" for corner, path in view_files.items()},
        liberty_files, faults)
    signals = {pin for pin, (_, use) in pins.items() if use == "SIGNAL"}

    rows = []
    failed_ports = 0
    for corner in CORNERS:
        flat = read_figures(flat_files[corner], corner, faults)
        view = read_figures(view_files[corner], corner, faults)
        grouped = set(flat)
        if grouped != signals - UNGROUPED:
            faults.append(f"{corner}: the port groups hold {len(grouped)} ports, "
                          f"the LEF {len(signals - UNGROUPED)} besides clocks, resets and test controls")
        if set(view) != grouped:
            faults.append(f"{corner}: the read-back session timed other ports than the flat run")
        groups = {}
        for port, (group, clock, late, early) in flat.items():
            groups.setdefault((group, clock), []).append(port)
        for (group, clock), ports in groups.items():
            inputs = pins.get(ports[0], (None,))[0] == "INPUT"
            figures = ("setup", "hold") if inputs else ("late", "early")
            summary = [corner, group, clock, str(len(ports))]
            group_failed = False
            for column, figure in enumerate(figures):
                pairs = []
                for port in ports:
                    flat_value = flat[port][2 + column]
                    view_value = view.get(port, (None, None, math.nan, math.nan))[2 + column]
                    if math.isnan(flat_value) or math.isnan(view_value):
                        faults.append(f"{corner} {group} {port}: no {figure} figure "
                                      f"(flat {flat_value}, view {view_value})")
                        group_failed = True
                        continue
                    difference = view_value - flat_value
                    pairs.append((flat_value, view_value, difference))
                    if abs(difference) > TOLERANCE:
                        faults.append(f"{corner} {group} {port}: {figure} {view_value:.4f} ns in the view, "
                                      f"{flat_value:.4f} ns flat, off by {difference:+.4f} ns")
                        group_failed = True
                        failed_ports += 1
                if not pairs:
                    summary += [figure, "NaN", "NaN", "NaN", "NaN"]
                    continue
                pick = min if figure == "early" else max
                summary += [figure,
                            f"{pick(pair[0] for pair in pairs):.3f}",
                            f"{pick(pair[1] for pair in pairs):.3f}",
                            f"{min(pair[2] for pair in pairs):+.3f}",
                            f"{max(pair[2] for pair in pairs):+.3f}"]
            summary.append("FAIL" if group_failed else "PASS")
            rows.append(summary)

    header = ["corner", "group", "clock", "ports",
              "figure", "flat_ns", "view_ns", "diff_min_ns", "diff_max_ns",
              "figure", "flat_ns", "view_ns", "diff_min_ns", "diff_max_ns", "result"]
    if arguments.table:
        with open(arguments.table, "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)

    print(f"LEF {arguments.name}: {size[0]} x {size[1]} um, {len(signals)} signal pins, "
          f"supplies {', '.join(SUPPLIES)}, obstructions on {', '.join(sorted(layers))}")
    print(f"{'corner':6} {'group':14} {'ports':>5}  {'figure':6} {'flat':>7} {'view':>7} {'diff':>15}"
          f"  {'figure':6} {'flat':>7} {'view':>7} {'diff':>15}  result")
    for row in rows:
        corner, group, clock, ports = row[:4]
        parts = []
        for start in (4, 9):
            figure, flat_value, view_value, low, high = row[start:start + 5]
            parts.append(f"{figure:6} {flat_value:>7} {view_value:>7} {low:>7}..{high:>7}")
        print(f"{corner:6} {group:14} {ports:>5}  {parts[0]}  {parts[1]}  {row[-1]}")
    for fault in faults:
        print(f"FAIL {fault}")
    passed = sum(1 for row in rows if row[-1] == "PASS")
    print(f"{passed} passed, {len(rows) - passed} failed")
    if faults:
        print(f"handoff_readback: {len(faults)} faults ({failed_ports} port figures beyond "
              f"{TOLERANCE * 1000:.0f} ps)")
        sys.exit(1)
    print(f"handoff_readback: every port figure of {len(rows)} groups within "
          f"{TOLERANCE * 1000:.0f} ps of the flat run")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--lef", required=True)
    wrapper.add_argument("--name", default="das_top")
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    damaged = commands.add_parser("damage")
    damaged.add_argument("--liberty", required=True)
    damaged.add_argument("--pin", required=True)
    damaged.add_argument("--type", default="rising_edge")
    damaged.add_argument("--scale", type=float, default=1.0)
    damaged.add_argument("--drop", action="store_true")
    damaged.add_argument("--out", required=True)
    damaged.set_defaults(run=damage)

    compared = commands.add_parser("compare")
    compared.add_argument("--lef", required=True)
    compared.add_argument("--name", default="das_top")
    compared.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    compared.add_argument("--flat", nargs="+", required=True, metavar="CORNER=FILE")
    compared.add_argument("--readback", nargs="+", required=True, metavar="CORNER=FILE")
    compared.add_argument("--table")
    compared.set_defaults(run=compare)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
