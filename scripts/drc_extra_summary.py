#!/usr/bin/env python3
# =============================================================================
# drc_extra_summary.py -- markers of the extra-rules run, SRAMs apart
# =============================================================================

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TABLE_FOLDERS = ("feol", "beol", "forbidden", "geometry", "pin")
SHOWN = 20


# -----------------------------------------------------------------------------
# Run completeness
# -----------------------------------------------------------------------------

def kit_parts():
    """The parts that the kit's runner starts when no table is named: each table, density and the extra deck."""
    decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    tables = []
    for folder in TABLE_FOLDERS:
        for deck in sorted((decks / folder).glob("*.drc")):
            words = deck.stem.split("_")
            tables.append("_".join(words[2:]) if len(words) >= 3 else deck.stem)
    if not tables:
        raise SystemExit(f"no rule tables found under {decks}")
    return tables + ["density", "sg13g2_maximal"]


def finished_line(part):
    if part == "density":
        return "KLayout DRC run for density table completed"
    if part == "sg13g2_maximal":
        return "KLayout DRC run for maximum ruleSet completed"
    return f"KLayout DRC run for tables '{part}' completed"


def read_run(folder):
    """GDS, top cell and GDS checksum of the run, from the file that drc_extra.sh writes."""
    lines = (folder / "run.txt").read_text().split("\n")
    gds = Path(lines[0])
    if not gds.is_absolute():
        gds = folder / gds
    return gds, lines[1], lines[3]


def run_problems(folder, stem, top):
    problems = []

    status = {}
    status_file = folder / "status.txt"
    if status_file.is_file():
        for line in status_file.read_text().splitlines():
            key, _, value = line.partition(" ")
            status[key] = value.strip()
    else:
        problems.append("status.txt missing: the run did not end by itself")
    if status and status.get("exit_status") not in ("0", "1"):
        problems.append(f"runner exit status {status.get('exit_status')} (124 is the time limit, 137 or 143 a kill)")
    if status and status.get("stopped", "no") != "no":
        problems.append(f"run stopped: {status['stopped']}")

    logs = sorted(folder.glob("drc_run_*.log"))
    if len(logs) != 1:
        problems.append(f"{len(logs)} runner logs (drc_run_*.log), 1 expected")
    else:
        text = logs[0].read_text(errors="replace")
        if "Total DRC Run time" not in text:
            problems.append(f"{logs[0].name} does not reach its end")
        for failed in re.findall(r"(\S+) generated an exception", text):
            problems.append(f"part {failed} failed in the runner")
        if "Error parsing" in text:
            problems.append(f"{logs[0].name}: a part's report did not parse and was left out of the merge")

    for part in kit_parts():
        log = folder / f"{stem}_{top}_{part}.log"
        if not log.is_file():
            problems.append(f"part {part}: log {log.name} missing")
        elif finished_line(part) not in log.read_text(errors="replace"):
            problems.append(f"part {part}: {log.name} does not reach its end")

    left = [f.name for f in folder.glob("*.lyrdb") if f.name != f"{stem}_{top}_full.lyrdb"]
    if left:
        problems.append(f"part reports left unmerged: {', '.join(sorted(left)[:5])}")
    return problems


# -----------------------------------------------------------------------------
# SRAM boxes and placements
# -----------------------------------------------------------------------------

class Hierarchy:
    def __init__(self, layout, top, sram):
        self.layout = layout
        self.top = top.cell_index()
        self.sram = layout.cell(sram).cell_index() if layout.has_cell(sram) else None
        self.called = set(top.called_cells()) | {self.top}
        self.under = {}
        self.boxes = []
        if self.sram is not None and self.sram in self.called:
            sram_box = layout.cell(self.sram).bbox()
            self.boxes = [sram_box.transformed(trans) for trans in self.placements(self.sram)]

    def placements(self, index):
        """Every transformation of a cell into the top cell, arrays included."""
        if index == self.top:
            yield db.ICplxTrans()
            return
        for parent in self.layout.cell(index).each_parent_inst():
            if parent.parent_cell_index() not in self.called:
                continue
            members = list(parent.child_inst().cell_inst.each_cplx_trans())
            for outer in self.placements(parent.parent_cell_index()):
                for member in members:
                    yield outer * member

    def under_sram(self, index):
        """True if every path from the top to the cell runs through an SRAM."""
        if index not in self.under:
            if index == self.sram:
                self.under[index] = True
            elif index == self.top or self.sram is None:
                self.under[index] = False
            else:
                parents = {parent.parent_cell_index() for parent in self.layout.cell(index).each_parent_inst()}
                parents &= self.called
                self.under[index] = bool(parents) and all(self.under_sram(parent) for parent in parents)
        return self.under[index]

    def in_sram(self, box):
        return any(box.inside(sram) for sram in self.boxes)


def marker_box(item, dbu):
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_path():
            box += value.path().bbox()
    return None if box.empty() else box.to_itype(dbu)


def classify(item, cell, hierarchy, dbu):
    """Where a marker lies: "inside" (every placement in an SRAM instance) or "rest", with its reason."""
    name = cell.layout_name() or cell.name()
    layout = hierarchy.layout
    if not layout.has_cell(name) or layout.cell(name).cell_index() not in hierarchy.called:
        return "rest", f"cell {cell.qname()} not placed in the GDS"
    index = layout.cell(name).cell_index()
    if hierarchy.under_sram(index):
        return "inside", ""

    # A variant cell's markers may be drawn in a transformed frame, so only
    # a marker of a plain cell is placed by the GDS.
    if cell.variant():
        return "rest", f"in cell variant {cell.qname()}"
    box = marker_box(item, dbu)
    if box is None:
        return "rest", f"no shape, cell {cell.qname()}"
    for trans in hierarchy.placements(index):
        placed = box.transformed(trans)
        if not hierarchy.in_sram(placed):
            return "rest", f"{placed.to_dtype(dbu)} in {cell.qname()}"
    return "inside", ""


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Summary of a drc_extra.sh run, markers in the kit's SRAMs apart.")
    parser.add_argument("folder", type=Path, help="output folder of drc_extra.sh")
    parser.add_argument("--sram", default=SRAM, help=f"SRAM cell (default {SRAM})")
    parser.add_argument("--rules", action="store_true", help="list every rule run")
    args = parser.parse_args()
    folder = args.folder.resolve()

    try:
        gds, top_name, checksum = read_run(folder)
    except (OSError, IndexError) as error:
        print(f"FAIL  {folder}: no readable run.txt ({error})")
        return 1
    stem = gds.name.split(".")[0]
    problems = run_problems(folder, stem, top_name)

    # Layout
    if not gds.is_file():
        print(f"FAIL  GDS {gds} missing")
        return 1
    if hashlib.md5(gds.read_bytes()).hexdigest() != checksum.split()[0]:
        problems.append(f"{gds} changed after the run (MD5 {checksum.split()[0]} in run.txt)")
    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(top_name):
        print(f"FAIL  {gds} has no cell {top_name}")
        return 1
    hierarchy = Hierarchy(layout, layout.cell(top_name), args.sram)

    # Report
    report_file = folder / f"{stem}_{top_name}_full.lyrdb"
    report = rdb.ReportDatabase("")
    try:
        report.load(str(report_file))
    except Exception as error:
        problems.append(f"{report_file.name} missing or unreadable: {str(error).splitlines()[0]}")
        report = None
    if report is not None and report.top_cell_name != top_name:
        problems.append(f"{report_file.name} is a report on {report.top_cell_name}, not {top_name}")

    # Markers by rule
    rules = {}
    rest = []
    if report is not None:
        for category in report.each_category():
            rules.setdefault(category.name(), {"inside": 0, "rest": 0})
        for item in report.each_item():
            rule = report.category_by_id(item.category_id()).name()
            cell = report.cell_by_id(item.cell_id())
            where, reason = classify(item, cell, hierarchy, layout.dbu)
            rules.setdefault(rule, {"inside": 0, "rest": 0})[where] += 1
            if where == "rest":
                rest.append(f"{rule}: {reason}")

    print(f"Report       {report_file}")
    print(f"Layout       {gds} ({top_name})")
    print(f"SRAMs        {len(hierarchy.boxes)} instances of {args.sram}")
    print(f"Rules run    {len(rules)}")
    print()
    marked = {rule: counts for rule, counts in rules.items() if counts["inside"] or counts["rest"]}
    if marked:
        print(f"{'Rule':<32}{'In SRAM':>10}{'Rest':>10}")
        for rule in sorted(marked):
            print(f"{rule:<32}{marked[rule]['inside']:>10}{marked[rule]['rest']:>10}")
        print()
    if args.rules:
        print("Rules: " + " ".join(sorted(rules)))
        print()
    inside = sum(counts["inside"] for counts in rules.values())
    print(f"Markers      {inside} inside SRAMs, {len(rest)} elsewhere")
    for line in rest[:SHOWN]:
        print(f"  rest  {line}")
    if len(rest) > SHOWN:
        print(f"  rest  ... {len(rest) - SHOWN} more")
    for problem in problems:
        print(f"  error {problem}")

    if problems or rest:
        print(f"FAIL  {len(rest)} markers outside the SRAMs, {len(problems)} run errors")
        return 1
    print("PASS  no marker outside the SRAMs, every part complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
