#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dropped_beats.py: result beats that a cancelled beat changes
# -----------------------------------------------------------------------------

import argparse
import importlib
import importlib.util
import inspect
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FIBERS = 4
TEST_MODE_BIT = 234
CASE_FILES = ("case.txt", "ring.txt")

# The bench's test-mode test replays this case from a line of its own choosing
REPLAYED = {"test_mode": "test_mode"}


class CaseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

def load_model(root, name):
    """Imports das_model from root under its own name, so that two copies can sit side by side."""
    package = root / "das_model" / "__init__.py"
    if not package.is_file():
        raise SystemExit(f"dropped_beats: no model package at {package.parent}")
    spec = importlib.util.spec_from_file_location(name, package, submodule_search_locations=[str(package.parent)])
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return importlib.import_module(name + ".top")


class Parking:
    """Puts back the banks and home registers of a fiber on every test-mode line."""

    def __init__(self, lines):
        self.lines = lines
        self.kept = {}

    def __call__(self, fiber, line, step):
        homes = getattr(fiber, "homes", None)
        if line in self.lines:
            banks, kept_homes = self.kept[fiber.index]
            for bank, kept in zip(fiber.banks, banks):
                bank[:] = kept
            if homes is not None:
                homes[:] = kept_homes
        elif line + 1 in self.lines:
            self.kept[fiber.index] = ([list(bank) for bank in fiber.banks],
                                      list(homes) if homes is not None else None)


def replay(top, lines, ring, latency, **options):
    """Beats of each fiber, ring reads and cancelled beats of one case."""
    test = {line for line, value in enumerate(lines) if value >> TEST_MODE_BIT & 1}
    outcome = top.simulate(lines, ring, latency, "late", trace=Parking(test), **options)
    problems = [f"fiber {fiber}, line {line}: {text}" for fiber, line, text in outcome.violations]
    if problems:
        raise CaseError("the model flags " + "; ".join(problems[:3]))

    # Beats of test-mode pulses are not defined, so the cases leave them out.
    beats = [[beat for beat in outcome.beats[fiber] if beat.line not in test] for fiber in range(FIBERS)]
    reads = [(entry.line, entry.hop, entry.address, entry.data) for entry in outcome.reads]
    cancelled = [len({line for line, _ in getattr(fiber, "cancelled_channels", [])}) for fiber in outcome.fibers]
    return beats, reads, cancelled


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def data_lines(path):
    if not path.is_file():
        raise CaseError(f"no {path}")
    lines = []
    for text in path.read_text().splitlines():
        text = text.strip()
        if text and not text.startswith("#") and not text.startswith("//"):
            lines.append(text)
    return lines


def read_case(folder, top):
    try:
        lines = [int(text, 16) for text in data_lines(folder / "stimulus.hex")]
    except ValueError as error:
        raise CaseError(f"{folder}/stimulus.hex: {error}")
    ring = []
    reads = []
    for number, text in enumerate(data_lines(folder / "ring.txt"), start=1):
        fields = text.split()
        if len(fields) != 5 or fields[4] not in ("w", "r", "f"):
            raise CaseError(f"{folder}/ring.txt entry {number} unreadable: {text}")
        line, hop, address, data = int(fields[0]), int(fields[1], 16), int(fields[2], 16), int(fields[3], 16)
        kind = fields[4]
        ring.append(top.RingEntry(line, hop, address, None if kind == "r" else data, kind))
        if kind == "r":
            reads.append((line, hop, address, data))
    return lines, ring, reads


def expect_text(beats):
    return "".join("%d %08x %d\n" % (beat.pulse, beat.phase, beat.line) for beat in beats)


def folder_expects(folder):
    texts = []
    for fiber in range(FIBERS):
        path = folder / f"expect_f{fiber}.txt"
        texts.append(path.read_text() if path.is_file() else None)
    return texts


def beat_text(beat):
    return "none" if beat is None else "%d:%08x" % (beat.pulse, beat.phase)


def differing(old, new):
    """(fiber, line, old beat, new beat) wherever the two models disagree."""
    found = []
    for fiber in range(FIBERS):
        old_lines = {beat.line: beat for beat in old[fiber]}
        new_lines = {beat.line: beat for beat in new[fiber]}
        for line in sorted(set(old_lines) | set(new_lines)):
            before = old_lines.get(line)
            after = new_lines.get(line)
            if before is None or after is None or (before.pulse, before.phase) != (after.pulse, after.phase):
                found.append((fiber, line, before, after))
    return found


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def run_case(run, case, arguments, current, old):
    folder = arguments.cases / case
    lines, ring, ring_reads = read_case(folder, current)

    # Current model against the case's own files
    new_beats, new_reads, _ = replay(current, lines, ring, arguments.latency)
    for fiber, text in enumerate(folder_expects(folder)):
        if text != expect_text(new_beats[fiber]):
            raise CaseError(f"the current model does not give {folder}/expect_f{fiber}.txt")
    if new_reads != ring_reads:
        raise CaseError(f"the current model does not give the reads of {folder}/ring.txt")

    # Old model against its own folder of the same stimulus
    old_beats, old_reads, cancelled = replay(old, lines, ring, arguments.latency, cancel=True)
    old_folder = arguments.old_cases / case
    checked = "no folder of the old model with this stimulus"
    stimulus = old_folder / "stimulus.hex"
    if stimulus.is_file() and stimulus.read_bytes() == (folder / "stimulus.hex").read_bytes():
        for fiber, text in enumerate(folder_expects(old_folder)):
            if text != expect_text(old_beats[fiber]):
                raise CaseError(f"the old model does not give {old_folder}/expect_f{fiber}.txt")
        checked = "old model gives its own folder byte for byte"
    if old_reads != new_reads:
        raise CaseError("the two models return different ring reads")

    # Folder of the old model for the reference run
    reference = arguments.reference_cases / case
    reference.mkdir(parents=True, exist_ok=True)
    for name in CASE_FILES:
        shutil.copyfile(folder / name, reference / name)
    target = reference / "stimulus.hex"
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to((folder / "stimulus.hex").resolve())
    for fiber in range(FIBERS):
        (reference / f"expect_f{fiber}.txt").write_text(expect_text(old_beats[fiber]))

    found = differing(old_beats, new_beats)
    if found and run != case:
        raise CaseError(f"{len(found)} beats of the replayed case {case} differ, and only the bench knows "
                        f"the line it replays them from")
    return found, cancelled, checked


def write_beats(path, run, latency, found):
    rows = [f"run {run} latency {latency}"]
    for fiber, line, before, after in found:
        rows.append(f"{fiber} {line} {line + latency} {beat_text(before)} {beat_text(after)}")
    rows.append(f"end {len(found)}")
    path.write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Lists the result beats in which the model with cancelled "
                                                 "beats and the current model disagree.")
    parser.add_argument("--old-model", required=True, type=Path, help="folder holding the old das_model")
    parser.add_argument("--old-cases", required=True, type=Path, help="case folders that the old model wrote")
    parser.add_argument("--cases", default=ROOT / "tests" / "cases", type=Path)
    parser.add_argument("--latency", required=True, type=int, help="clk cycles from a beat's line to its edge")
    parser.add_argument("--reference-cases", required=True, type=Path,
                        help="where the old model's folders for the reference runs go")
    parser.add_argument("--out", required=True, type=Path, help="folder of the beat lists, one per run")
    parser.add_argument("runs", nargs="+", help="case names, or test_NAME for the bench's own tests")
    arguments = parser.parse_args()

    current = load_model(ROOT / "model", "current_model")
    old = load_model(arguments.old_model, "old_model")
    if "cancel" not in inspect.signature(old.simulate).parameters:
        raise SystemExit(f"dropped_beats: the model in {arguments.old_model} has no cancel rule")
    arguments.out.mkdir(parents=True, exist_ok=True)

    failed = 0
    for run in arguments.runs:
        (arguments.out / f"{run}.beats").unlink(missing_ok=True)
        case = REPLAYED.get(run[len("test_"):]) if run.startswith("test_") else run
        try:
            if case is None:
                found, note = [], "no case of the model"
            else:
                found, cancelled, checked = run_case(run, case, arguments, current, old)
                note = f"{sum(cancelled)} beats cancelled {cancelled}, {checked}"
        except CaseError as error:
            print(f"ERROR {run}: {error}")
            failed += 1
            continue
        write_beats(arguments.out / f"{run}.beats", run, arguments.latency, found)
        per_fiber = [sum(1 for item in found if item[0] == fiber) for fiber in range(FIBERS)]
        print(f"BEATS {run}: {len(found)} differ {per_fiber}, {note}")

    if failed:
        print(f"dropped_beats: {failed} of {len(arguments.runs)} runs failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
