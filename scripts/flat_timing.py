#!/usr/bin/env python3
# =============================================================================
# flat_timing.py -- table and verdict of the flat timing run
# =============================================================================
"""Reads the flat timing reports of the slow and fast corners, writes the
table of worst setup and hold slack per bus and corner, and judges every
figure. Exits 1 when a figure is negative, a bus, clock or reference section
is missing from a report, a figure in it cannot be read, a clock has no
hand-off reference, or a driver lacks parasitics."""

import argparse
import csv
import math
import re
import sys

BUSES = (
    [f"samples_{n}" for n in range(4)]
    + [f"results_{n}" for n in range(4)]
    + ["raw_in", "raw_a_to_b", "raw_out"]
    + ["ring_in", "ring_hop_1", "ring_hop_2", "ring_hop_3", "ring_return", "ring_out"]
    + ["core_reset", "ring_reset", "scan_en", "test_mode"]
)
CLOCKS = ["clock_clk", "clock_ring_clk"]
STATIC = {"scan_en", "test_mode"}

BUS_LINE = re.compile(r"^bus\s+(\S+)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s*$")
STAGE_LINE = re.compile(r"^stage\s+(\S+)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s*$")
CLOCK_LINE = re.compile(
    r"^clock\s+(\S+)\s+(\S+)\s+registers\s+(\d+)\s+mean\s+(\S+)\s+worst_off_mean\s+(\S+)\s*$"
)
REFERENCE_LINE = re.compile(r"^reference\s+(\S+)\s+(\S+)\s+arrival\s+(\S+)\s*$")


def number(text, allow_static, allow_none=False):
    if (allow_static and text == "static") or (allow_none and text == "none"):
        return None
    value = float(text)
    if math.isnan(value):
        raise ValueError("no path")
    return value


def read_report(path):
    """Returns corner, {bus: (setup, hold, stages)}, {clock: (count, mean, off)},
    {clock: (pin, arrival)} and a list of faults."""
    faults = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, {}, {}, {}, [f"{path}: {error}"]
    corner = None
    if lines and lines[0].startswith("corner "):
        corner = lines[0].split()[1]
    else:
        faults.append(f"{path}: no corner line")
    if "complete" not in lines:
        faults.append(f"{path}: the run did not finish")

    sections = {}
    current = None
    for line in lines[1:]:
        if line.startswith("section "):
            current = line.split()[1]
            sections[current] = []
        elif line.startswith("end "):
            if current != line.split()[1]:
                faults.append(f"{path}: section {current} ends as {line.split()[1]}")
            current = None
        elif current is not None:
            sections[current].append(line)

    buses = {}
    for name in BUSES:
        if name not in sections:
            faults.append(f"{path}: no section {name}")
            continue
        stages = []
        found = None
        for line in sections[name]:
            stage = STAGE_LINE.match(line)
            bus = BUS_LINE.match(line)
            try:
                if stage:
                    stages.append((stage.group(2), number(stage.group(3), False, True),
                                   number(stage.group(4), name in STATIC, True)))
                elif bus and bus.group(1) == name:
                    found = (number(bus.group(3), False), number(bus.group(4), name in STATIC))
            except ValueError as error:
                faults.append(f"{path}: {name}: unreadable figure ({error}) in '{line.strip()}'")
        if found is None:
            faults.append(f"{path}: {name} has no bus line")
        elif not stages:
            faults.append(f"{path}: {name} has no stage line")
        else:
            buses[name] = (found[0], found[1], stages)

    annotation = [line for line in sections.get("annotation", [])]
    counts = [int(m.group(1)) for m in (re.search(r"Found (\d+) (?:partially )?unannotated drivers", line)
                                        for line in annotation) if m]
    if len(counts) != 2:
        faults.append(f"{path}: no annotation counts")
    elif any(counts):
        faults.append(f"{path}: {counts[0]} drivers without parasitics, {counts[1]} with some")

    clocks = {}
    for name in CLOCKS:
        if name not in sections:
            faults.append(f"{path}: no section {name}")
            continue
        matched = [CLOCK_LINE.match(line) for line in sections[name]]
        matched = [m for m in matched if m]
        if len(matched) != 1:
            faults.append(f"{path}: {name} has no clock line")
            continue
        try:
            clocks[name] = (int(matched[0].group(3)), float(matched[0].group(4)), float(matched[0].group(5)))
        except ValueError:
            faults.append(f"{path}: {name}: unreadable clock line")

    references = {}
    if "reference" not in sections:
        faults.append(f"{path}: no section reference")
    else:
        for line in sections["reference"]:
            match = REFERENCE_LINE.match(line)
            if not match:
                continue
            try:
                references[match.group(1)] = (match.group(2), float(match.group(3)))
            except ValueError:
                faults.append(f"{path}: unreadable reference line '{line.strip()}'")
        for clock in [name.removeprefix("clock_") for name in CLOCKS]:
            if clock not in references:
                faults.append(f"{path}: no hand-off reference of {clock}")
    return corner, buses, clocks, references, faults


def worst_negative(values):
    """The lowest of the figures below zero, or None if there is none."""
    below = [value for value in values if value is not None and value < 0]
    return min(below) if below else None


def figure(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="summary report of each corner")
    parser.add_argument("--tsv", help="table for the bus plan")
    arguments = parser.parse_args()

    faults = []
    results = {}
    for path in arguments.reports:
        corner, buses, clocks, references, found = read_report(path)
        faults.extend(found)
        if corner is not None:
            results[corner] = (buses, clocks, references)
    for corner in ("slow", "fast"):
        if corner not in results:
            faults.append(f"no report of the {corner} corner")

    rows = []
    failing = []
    print(f"{'bus':<14} {'corner':<6} {'setup_ns':>9} {'hold_ns':>9}  verdict")
    for name in BUSES:
        for corner, (buses, _, _) in sorted(results.items(), reverse=True):
            if name in buses:
                setup, hold, stages = buses[name]
                worst = {"setup": worst_negative([setup] + [stage[1] for stage in stages]),
                         "hold": worst_negative([hold] + [stage[2] for stage in stages])}
                found = [(name, corner, check, value) for check, value in worst.items() if value is not None]
                failing.extend(found)
                verdict = "FAIL" if found else "PASS"
                print(f"{name:<14} {corner:<6} {figure(setup):>9} {figure(hold):>9}  {verdict}")
                rows.append([name, corner, figure(setup), figure(hold),
                             ";".join(f"{label}:{figure(s)}:{figure(h)}" for label, s, h in stages), verdict])
    print()
    print(f"{'clock':<16} {'corner':<6} {'registers':>9} {'mean_ns':>8} {'off_mean_ns':>11}")
    for name in CLOCKS:
        for corner, (_, clocks, _) in sorted(results.items(), reverse=True):
            if name in clocks:
                count, mean, off = clocks[name]
                print(f"{name:<16} {corner:<6} {count:>9} {mean:>8.3f} {off:>11.3f}")
                rows.append([name, corner, f"{mean:.3f}", f"{off:.3f}", f"registers:{count}", "report"])
    print()
    print(f"{'reference':<10} {'corner':<6} {'arrival_ns':>10}  pin")
    for corner, (_, _, references) in sorted(results.items(), reverse=True):
        for clock, (pin, time) in sorted(references.items()):
            print(f"{clock:<10} {corner:<6} {time:>10.3f}  {pin}")
    print()

    if arguments.tsv and not faults:
        with open(arguments.tsv, "w", newline="") as channel:
            writer = csv.writer(channel, delimiter="\t")
            writer.writerow(["name", "corner", "setup_ns", "hold_ns", "stages", "verdict"])
            writer.writerows(rows)

    for name, corner, check, value in failing:
        print(f"FAIL {name} {corner} {check} {value:.3f}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"flat-timing: FAIL ({len(failing)} figures negative, {len(faults)} faults)")
    elif failing:
        print(f"flat-timing: FAIL ({len(failing)} figures negative)")
    else:
        print("flat-timing: PASS")
    return 1 if faults or failing else 0


if __name__ == "__main__":
    sys.exit(main())
