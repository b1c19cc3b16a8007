#!/usr/bin/env python3
# =============================================================================
# size_table.py -- sizes per unit and level against the estimates
# =============================================================================
"""Writes the size tables as reStructuredText from the per-unit synthesis
reports and the final DEFs of both levels. Exits 1 when a
report is missing, a line of it cannot be read, its cell lines do not add up
to its total, or a DEF or LEF cannot be read."""

import argparse
import re
import sys
from pathlib import Path

BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PARTITION = "das_fiber"
PARTITIONS = 4
CELL_PREFIX = "sg13g2_"

# Unit, copies in its level, planned cells
FIBER_UNITS = [
    ("fiber_input", 1, "200"),
    ("gauge_delay", 1, "3,000"),
    ("conj_product", 1, "4,500"),
    ("spatial_avg", 1, "900"),
    ("cordic_atan", 1, "12,000"),
    ("phase_engine", 1, "5,000"),
    ("fiber_output", 1, "300"),
    ("ring_node", 1, "800 with fiber_regs"),
    ("fiber_regs", 1, None),
    ("sram_512x64", 4, None),
]
TOP_UNITS = [
    ("sample_register", 4, None),
    ("ref_subtract", 4, None),
    ("ring_node", 1, None),
    ("top_regs", 1, None),
]

# Estimates
PLANNED_FIBER_UNITS = 26_700
PLANNED_FIBER = 30_000
PLANNED_TOP = 16_000
PLANNED_BLOCK = 136_000
PLANNED_CELL_AREA = 19.0
PLANNED_PARTITION_MM2 = 1.5
PLANNED_DIE_MM2 = 6.7

TOTAL_LINE = re.compile(r"^\s*(\d+)\s+(\d+(?:\.\d+)?)\s+cells\s*$")
CELL_LINE = re.compile(r"^\s*(\d+)\s+(\d+(?:\.\d+)?)\s+(\S+)\s*$")
PORT_LINE = re.compile(r"^\s*\d+\s+-\s+port")
RESULT_LINE = re.compile(r"^(cells|registers|area)\s+(\d+(?:\.\d+)?)\s*$")


class Fault(Exception):
    pass


#------------------------------------------------------------------------------
# Synthesis reports
#------------------------------------------------------------------------------

class Synthesis:
    """Standard cells and registers of one synthesis run. Banks and boxed
    modules are left out of the figures."""

    def __init__(self, folder, top):
        self.name = str(folder)
        cells_path = folder / "cells.rpt"
        results_path = folder / "results.rpt"
        try:
            cell_lines = cells_path.read_text().splitlines()
            result_lines = results_path.read_text().splitlines()
        except OSError as error:
            raise Fault(f"{folder}: {error.strerror}: {error.filename}")

        header = f"=== {top} ==="
        if not cell_lines or cell_lines[0].strip() != header:
            raise Fault(f"{cells_path}: does not begin with '{header}'")

        total = None
        self.entries = {}
        for number, line in enumerate(cell_lines[1:], start=2):
            text = line.strip()
            if not text or PORT_LINE.match(line) or text.startswith("Chip area") \
                    or text.startswith("of which"):
                continue
            match = TOTAL_LINE.match(line)
            if match and total is None:
                total = (int(match.group(1)), float(match.group(2)))
                continue
            match = CELL_LINE.match(line)
            if not match or total is None:
                raise Fault(f"{cells_path}:{number}: unreadable line '{text}'")
            count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            if cell in self.entries:
                raise Fault(f"{cells_path}:{number}: {cell} listed twice")
            self.entries[cell] = (count, area)
        if total is None:
            raise Fault(f"{cells_path}: no total line")
        if not self.entries:
            raise Fault(f"{cells_path}: no cell lines")

        count_sum = sum(count for count, _ in self.entries.values())
        area_sum = sum(area for _, area in self.entries.values())
        if count_sum != total[0] or abs(area_sum - total[1]) > 0.001 * len(self.entries) + 0.01:
            raise Fault(f"{cells_path}: cell lines add up to {count_sum} cells, {area_sum:.3f} um2, "
                        f"against a total of {total[0]} cells, {total[1]:.3f} um2")

        results = {}
        for line in result_lines:
            match = RESULT_LINE.match(line.strip())
            if match:
                results[match.group(1)] = float(match.group(2))
        for key in ("cells", "registers", "area"):
            if key not in results:
                raise Fault(f"{results_path}: no '{key}' line")
        if int(results["cells"]) != total[0] or abs(results["area"] - total[1]) > 0.01:
            raise Fault(f"{results_path}: {int(results['cells'])} cells, {results['area']:.3f} um2 "
                        f"against {total[0]} cells, {total[1]:.3f} um2 in {cells_path}")

        standard = [(c, a) for cell, (c, a) in self.entries.items() if cell.startswith(CELL_PREFIX)]
        self.cells = sum(c for c, _ in standard)
        self.area = sum(a for _, a in standard)
        self.registers = int(results["registers"])

    def figures(self):
        return Figures(self.cells, self.registers, self.area)


class Figures:
    def __init__(self, cells=0, registers=0, area=0.0):
        self.cells = cells
        self.registers = registers
        self.area = area

    def times(self, copies):
        return Figures(self.cells * copies, self.registers * copies, self.area * copies)

    def __add__(self, other):
        return Figures(self.cells + other.cells, self.registers + other.registers,
                       self.area + other.area)

    def __sub__(self, other):
        return Figures(self.cells - other.cells, self.registers - other.registers,
                       self.area - other.area)


#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

def read_lefs(paths):
    """Returns {macro: (class, width, height)}."""
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Fault(f"{path}: {error.strerror}")
        name = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = ["", 0.0, 0.0]
            elif name and words[0] == "CLASS":
                macros[name][0] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                macros[name][1] = float(words[1])
                macros[name][2] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return {name: tuple(value) for name, value in macros.items()}


class Placed:
    """Component count and area of one final DEF, by kind of cell."""

    KINDS = ("logic", "filler", "tap", "antenna", "bank", "partition")

    def __init__(self, path, macros):
        self.name = path
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Fault(f"{path}: {error.strerror}")
        self.count = dict.fromkeys(self.KINDS, 0)
        self.area = dict.fromkeys(self.KINDS, 0.0)
        self.logic = {}
        self.outline = None
        declared = None
        seen = 0
        inside = False
        scale = None
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4 or scale is None:
                    raise Fault(f"{path}:{number}: unreadable DIEAREA")
                self.outline = ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise Fault(f"{path}:{number}: unreadable component line")
                master = words[2]
                if master not in macros:
                    raise Fault(f"{path}:{number}: {master} is in no LEF given")
                kind = self.kind(master, macros[master][0])
                self.count[kind] += 1
                if kind == "logic":
                    self.logic[master] = self.logic.get(master, 0) + 1
                self.area[kind] += macros[master][1] * macros[master][2]
                seen += 1
        if declared is None or inside:
            raise Fault(f"{path}: no complete COMPONENTS section")
        if seen != declared:
            raise Fault(f"{path}: {seen} components read against {declared} declared")
        if self.outline is None:
            raise Fault(f"{path}: no DIEAREA")

    @staticmethod
    def kind(master, lef_class):
        if master == PARTITION:
            return "partition"
        if master == BANK:
            return "bank"
        if lef_class == "CORE SPACER":
            return "filler"
        if lef_class == "CORE WELLTAP":
            return "tap"
        if lef_class == "CORE ANTENNACELL":
            return "antenna"
        if lef_class.startswith("CORE"):
            return "logic"
        raise Fault(f"{master}: unexpected class '{lef_class}'")

    def cells(self, with_fill):
        kinds = ("logic", "filler", "tap", "antenna") if with_fill else ("logic",)
        return sum(self.count[kind] for kind in kinds)


#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

def family(cell):
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return "buffers and inverters"
    if cell.startswith("sg13g2_dlygate"):
        return "delay cells"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    return "other cells"


FAMILIES = ("buffers and inverters", "delay cells", "tie cells", "other cells")


def growth(synthesis, placed):
    """Placed logic cells less synthesized standard cells, by family."""
    change = dict.fromkeys(FAMILIES, 0)
    for cell, (count, _) in synthesis.entries.items():
        if cell.startswith(CELL_PREFIX):
            change[family(cell)] -= count
    for cell, count in placed.logic.items():
        change[family(cell)] += count
    return change


def lef_area(synthesis, macros, scan):
    """Standard-cell area by the LEF outlines. With scan, every flop counts
    as the scan flop that replaces it in layout (dfrbpq to sdfrbpq)."""
    area = 0.0
    for cell, (count, _) in synthesis.entries.items():
        if not cell.startswith(CELL_PREFIX):
            continue
        if scan and cell.startswith("sg13g2_df"):
            cell = "sg13g2_s" + cell[len(CELL_PREFIX):]
        if cell not in macros:
            raise Fault(f"{synthesis.name}: {cell} is in no LEF given")
        area += count * macros[cell][1] * macros[cell][2]
    return area


def whole(number):
    return f"{number:,.0f}"


def signed(number):
    return f"{number:+,.0f}"


def percent(part, base):
    return f"{100.0 * part / base:+.1f}%"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def figures_row(label, copies, planned, figures):
    return [label, copies, planned or "none", whole(figures.cells), whole(figures.registers),
            whole(figures.area)]


def level_rows(reports, level, units, planned_units, planned_level, planned_name):
    rows = []
    added = Figures()
    for unit, copies, planned in units:
        figures = Synthesis(reports / level / unit, unit).figures().times(copies)
        added = added + figures
        rows.append(figures_row(f"``{unit}``", str(copies), planned, figures))
    own = Synthesis(reports / level / "own", level).figures()
    added = added + own
    rows.append(figures_row(f"``{level}`` own logic", "1", None, own))
    level_whole = Synthesis(reports / level / "whole", level)
    whole_figures = level_whole.figures()
    difference = whole_figures - added
    rows.append(figures_row(f"{planned_name}, units added up", "", planned_units, added))
    rows.append(figures_row(f"{planned_name}, synthesized whole", "", planned_level, whole_figures))
    rows.append([f"{planned_name}, whole less units", "", "",
                 f"{signed(difference.cells)} ({percent(difference.cells, added.cells)})",
                 signed(difference.registers),
                 f"{signed(difference.area)} ({percent(difference.area, added.area)})"])
    return rows, level_whole


def build(arguments):
    """Returns the text of both tables, or raises Fault."""
    fiber_rows, fiber_synth = level_rows(arguments.reports, "das_fiber", FIBER_UNITS,
                                         whole(PLANNED_FIBER_UNITS), whole(PLANNED_FIBER), "Partition")
    fiber = fiber_synth.figures()
    free = Synthesis(arguments.reports / "das_fiber" / "whole_free", PARTITION).figures()
    kept = fiber - free
    fiber_rows.append(["Partition, registers left free", "", "", whole(free.cells),
                       whole(free.registers), whole(free.area)])
    fiber_rows.append(["Partition, added by the keep", "", "",
                       f"{signed(kept.cells)} ({percent(kept.cells, free.cells)})",
                       signed(kept.registers), f"{signed(kept.area)} ({percent(kept.area, free.area)})"])
    top_rows, top_synth = level_rows(arguments.reports, "das_top", TOP_UNITS, None,
                                     whole(PLANNED_TOP), "Top")
    top = top_synth.figures()
    block = fiber.times(PARTITIONS) + top

    if arguments.flow_report:
        flow = Synthesis(arguments.flow_report.parent, PARTITION)
        if (flow.cells, round(flow.area, 3)) != (fiber.cells, round(fiber.area, 3)):
            raise Fault(f"{arguments.flow_report}: the flow's partition has {flow.cells} cells, "
                        f"{flow.area:.3f} um2, the whole run {fiber.cells}, {fiber.area:.3f} um2")

    macros = read_lefs(arguments.lef)
    fiber_placed = Placed(arguments.fiber_def, macros)
    top_placed = Placed(arguments.top_def, macros)
    if top_placed.count["partition"] != PARTITIONS:
        raise Fault(f"{arguments.top_def}: {top_placed.count['partition']} partitions placed, "
                    f"not {PARTITIONS}")

    width, height = fiber_placed.outline
    die_width, die_height = top_placed.outline
    partition_mm2 = width * height / 1e6
    die_mm2 = die_width * die_height / 1e6
    fiber_growth = growth(fiber_synth, fiber_placed)
    top_growth = growth(top_synth, top_placed)

    def level(label, partition, own, fmt=whole):
        """One row: a partition, the top's own, and the block of both."""
        block_value = None if partition is None or own is None else partition * PARTITIONS + own
        return [label] + [("none" if value is None else fmt(value))
                          for value in (partition, own, block_value)]

    def mm2(value):
        return f"{value:.3f}"

    layout_rows = [
        ["Cells, estimate", whole(PLANNED_FIBER), whole(PLANNED_TOP), whole(PLANNED_BLOCK)],
        level("Cells, synthesized", fiber.cells, top.cells),
        level("Cells, placed, no filler or antenna", fiber_placed.cells(False), top_placed.cells(False)),
    ]
    for name in FAMILIES:
        layout_rows.append(level(f"Added in layout, {name}", fiber_growth[name], top_growth[name], signed))
    for kind in ("filler", "tap", "antenna"):
        layout_rows.append(level(f"{kind.capitalize()} cells", fiber_placed.count[kind], top_placed.count[kind]))
    layout_rows += [
        level("Cells, placed, all", fiber_placed.cells(True), top_placed.cells(True)),
        level("Banks", fiber_placed.count["bank"], top_placed.count["bank"]),
        ["Cell area, estimate (um2)", whole(PLANNED_FIBER * PLANNED_CELL_AREA), "none", "none"],
        level("Cell area, synthesized (um2)", fiber.area, top.area),
        level("Cell area, LEF (um2)", lef_area(fiber_synth, macros, False),
              lef_area(top_synth, macros, False)),
        level("Cell area, LEF, scan flops in (um2)", lef_area(fiber_synth, macros, True),
              lef_area(top_synth, macros, True)),
        level("Cell area, placed (um2)", fiber_placed.area["logic"], top_placed.area["logic"]),
        ["Outline, estimate (mm2)", f"{PLANNED_PARTITION_MM2:.3f}",
         f"{PLANNED_DIE_MM2 - PARTITIONS * PLANNED_PARTITION_MM2:.3f}", f"{PLANNED_DIE_MM2:.3f}"],
        ["Outline (mm2)", mm2(partition_mm2), mm2(die_mm2 - PARTITIONS * partition_mm2), mm2(die_mm2)],
    ]

    header = ["Unit or level", "Copies", "Estimated cells", "Cells", "Registers", "Cell area (um2)"]
    levels = ["Figure", "Partition, one copy", "Top, own", f"Block, {PARTITIONS} partitions and top"]
    return f"{table(header, fiber_rows + top_rows)}\n\n{table(levels, layout_rows)}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--fiber-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow-report", type=Path,
                        help="the partition's cells.rpt of the flow, which the whole run must match")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = build(arguments)
    except Fault as fault:
        print(f"FAIL {fault}")
        return 1
    Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
