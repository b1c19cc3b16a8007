#!/usr/bin/env python3
# ============================================================================
# compare_ports.py -- port dumps of two RTL copies, bit by bit
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

DUMP_NAME = "ports.trace"
LOG_NAME = "run.log"
STATUS_NAME = "exit"
SHOWN = 3
RESULT_PORT = re.compile(r"^res(\d+)_(valid|pulse|phase)$")
LATENCY_LINE = re.compile(r"^latency (\d+) cycles")
HEX_DIGITS = set("0123456789abcdef")
BINARY_DIGITS = set("01xz")


class DumpError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_dump(path):
    if not path.is_file():
        raise DumpError(f"no dump {path}")
    try:
        text = path.read_text(encoding="ascii")
    except (OSError, UnicodeDecodeError) as error:
        raise DumpError(f"{path} is unreadable: {error}")

    rows = text.split("\n")
    if rows and rows[-1] == "":
        rows.pop()
    else:
        raise DumpError(f"{path} ends inside a line")
    if len(rows) < 2 or not rows[0].startswith("ports "):
        raise DumpError(f"{path} has no port line")

    ports = []
    for field in rows[0].split()[1:]:
        name, _, width = field.partition(":")
        if not name or not width.isdigit() or int(width) == 0:
            raise DumpError(f"{path}: port field {field!r} is not NAME:WIDTH")
        ports.append((name, int(width)))

    closing = rows[-1].split()
    if len(closing) != 2 or closing[0] != "end" or not closing[1].isdigit():
        raise DumpError(f"{path} is cut short: no closing count")
    lines = rows[1:-1]
    if int(closing[1]) != len(lines):
        raise DumpError(f"{path} closes on {closing[1]} lines but holds {len(lines)}")

    fields = 3 + len(ports)
    for number, line in enumerate(lines, start=2):
        parts = line.split(" ")
        if len(parts) != fields or parts[1] not in ("r", "f") or not parts[0].lstrip("-").isdigit():
            raise DumpError(f"{path} line {number} is malformed")
        for (name, width), value in zip(ports, parts[3:]):
            if not known_form(value, width):
                raise DumpError(f"{path} line {number}: {name} value {value!r} does not fit {width} bits")
    return ports, lines


def known_form(value, width):
    if len(value) == width and set(value) <= BINARY_DIGITS:
        return True
    return len(value) == (width + 3) // 4 and set(value) <= HEX_DIGITS


def bits(value, width):
    if len(value) == width:
        return value
    return format(int(value, 16), f"0{width}b")


def read_beats(path):
    """Beats of one run in which the two models disagree, by fiber and bench edge."""
    if not path.is_file():
        raise DumpError(f"no beat list {path}")
    rows = path.read_text().splitlines()
    if len(rows) < 2 or not re.fullmatch(r"run \S+ latency \d+", rows[0]):
        raise DumpError(f"{path} has no run line")
    closing = rows[-1].split()
    if len(closing) != 2 or closing[0] != "end" or not closing[1].isdigit() or int(closing[1]) != len(rows) - 2:
        raise DumpError(f"{path} is cut short or miscounted")

    beats = {}
    for number, row in enumerate(rows[1:-1], start=2):
        fields = row.split()
        try:
            if len(fields) != 5:
                raise ValueError
            fiber, line, edge = int(fields[0]), int(fields[1]), int(fields[2])
            old, new = model_beat(fields[3]), model_beat(fields[4])
        except ValueError:
            raise DumpError(f"{path} line {number} is malformed: {row}")
        if (fiber, edge) in beats:
            raise DumpError(f"{path} line {number} repeats fiber {fiber} edge {edge}")
        beats[(fiber, edge)] = (line, old, new)
    return int(rows[0].split()[3]), beats


def model_beat(text):
    if text == "none":
        return None
    pulse, _, phase = text.partition(":")
    if pulse not in ("0", "1") or len(phase) != 8 or not set(phase) <= HEX_DIGITS:
        raise ValueError
    return pulse, phase


def run_problem(folder, latency):
    """Returns why a run does not count, or None for a passing bench."""
    status = folder / STATUS_NAME
    if status.is_file() and status.read_text().strip() != "0":
        return f"the simulator exited with {status.read_text().strip()}"
    log = folder / LOG_NAME
    if not log.is_file():
        return f"no log {log}"
    found = None
    for line in log.read_text(errors="replace").splitlines():
        match = LATENCY_LINE.match(line)
        if match and int(match.group(1)) != latency:
            return f"the bench measured a latency of {match.group(1)} cycles, and the beat list assumes {latency}"
        if line.startswith("BENCH "):
            found = line.strip()
    if found is None:
        return f"no verdict in {log}"
    if not found.startswith("BENCH PASS"):
        return found
    return None


# ----------------------------------------------------------------------------
# Comparing
# ----------------------------------------------------------------------------

class Port:
    def __init__(self, name, valid):
        self.name = name
        self.valid = valid
        self.cycles = 0
        self.valid_high = 0
        self.resolved = 0
        self.shown = []


def differs(old_value, new_value, width):
    """Whether two values differ, and whether the only change is an X of the reference made known.

    The reference leaves some registers without reset, so a bit that is X
    there and known here is noted but not counted.
    """
    differ = False
    resolved = False
    for old_bit, new_bit in zip(bits(old_value, width), bits(new_value, width)):
        if old_bit == new_bit:
            continue
        if old_bit == "x" and new_bit in "01":
            resolved = True
        else:
            differ = True
    return differ, resolved


def held(row, before, fiber):
    """A phase with its valid low may change only in the state after a beat."""
    return before is not None and (row[fiber.phase] == before[fiber.phase] or before[fiber.valid] == "1")


def model_problem(row, before, fiber, beat):
    """Why a dumped beat does not show what its model gives, or None."""
    if beat is None:
        if row[fiber.valid] != "0" or row[fiber.pulse] != "0":
            return fiber.valid if row[fiber.valid] != "0" else fiber.pulse, "no beat"
        if not held(row, before, fiber):
            return fiber.phase, "no beat and the phase held"
        return None
    pulse, phase = beat
    for index, want in ((fiber.valid, "1"), (fiber.pulse, pulse), (fiber.phase, phase)):
        if row[index] != want:
            return index, f"pulse {pulse} phase {phase}"
    return None


class Fiber:
    def __init__(self, number, valid, pulse, phase):
        self.number = number
        self.valid = valid
        self.pulse = pulse
        self.phase = phase
        self.after_changed = False


def compare_run(name, reference, candidate, beats_path):
    """Prints what one run found, and returns its counts."""
    counts = {"differences": 0, "errors": 0, "equal": 0, "changed": 0, "held": 0, "listed": 0}

    try:
        latency, beats = read_beats(beats_path)
    except DumpError as error:
        print(f"ERROR {name}: {error}")
        counts["errors"] += 1
        return counts

    for folder in (reference, candidate):
        problem = run_problem(folder, latency)
        if problem:
            print(f"ERROR {name}: the bench on {folder.parent.name} did not pass: {problem}")
            counts["errors"] += 1

    dumps = []
    for folder in (reference, candidate):
        try:
            dumps.append(read_dump(folder / DUMP_NAME))
        except DumpError as error:
            print(f"ERROR {name}: {error}")
            counts["errors"] += 1
    if len(dumps) < 2:
        return counts
    (reference_ports, reference_lines), (candidate_ports, candidate_lines) = dumps
    if reference_ports != candidate_ports:
        print(f"ERROR {name}: the two dumps list different ports")
        counts["errors"] += 1
        return counts

    # Result ports by fiber. A result phase is shown with its valid, which
    # tells whether the bench judged it.
    names = [port for port, _ in reference_ports]
    widths = [width for _, width in reference_ports]
    found = {}
    for index, port in enumerate(names):
        match = RESULT_PORT.match(port)
        if match:
            found.setdefault(int(match.group(1)), {})[match.group(2)] = index
    fibers = {}
    for number, fields in found.items():
        if len(fields) != 3:
            print(f"ERROR {name}: fiber {number} lacks a result port in the dump")
            counts["errors"] += 1
            return counts
        fibers[number] = Fiber(number, fields["valid"] + 3, fields["pulse"] + 3, fields["phase"] + 3)
    for fiber, _ in beats:
        if fiber not in fibers:
            print(f"ERROR {name}: the beat list names fiber {fiber}, which has no result ports")
            counts["errors"] += 1
            return counts
    result_index = {index for fiber in fibers.values() for index in (fiber.valid, fiber.pulse, fiber.phase)}
    valid_of = {fiber.phase: fiber.valid for fiber in fibers.values()}
    test_mode = names.index("test_mode") + 3 if "test_mode" in names else None

    ports = []
    for index, port in enumerate(names):
        ports.append(Port(port, valid_of.get(index + 3)))
    old_name = reference.parent.name
    new_name = candidate.parent.name

    recorded = []

    def record(index, old, new, text=""):
        recorded.append(index)
        port = ports[index - 3]
        port.cycles += 1
        note = text
        if port.valid is not None:
            port.valid_high += old[port.valid] == "1" or new[port.valid] == "1"
            note += f", {names[port.valid - 3]} {old[port.valid]} and {new[port.valid]}"
        if test_mode is not None and (old[test_mode] == "1" or new[test_mode] == "1"):
            note += ", test_mode high"
        if len(port.shown) < SHOWN:
            edge = "rising" if old[1] == "r" else "falling"
            port.shown.append(f"DIFF  {name}: {port.name} at cycle {old[0]} ({edge} edge, {old[2]} ns): "
                              f"{old[index]} in {old_name}, {new[index]} in {new_name}{note}")

    # A beat credited to bench edge E is registered at rising edge E - 1, so
    # it shows on the falling edge of cycle E - 1 and as rising edge E arrives.
    seen = set()
    changed = set()
    cycles = {}
    old_before = new_before = None
    for reference_line, candidate_line in zip(reference_lines, candidate_lines):
        old = reference_line.split(" ")
        new = candidate_line.split(" ")
        if old[:3] != new[:3]:
            print(f"DIFF  {name}: the edges lose step, cycle {old[0]} {old[1]} at {old[2]} ns in {old_name} "
                  f"against cycle {new[0]} {new[1]} at {new[2]} ns in {new_name}")
            counts["differences"] += 1
            break
        cycle = int(old[0])
        edge = cycle + 1 if old[1] == "f" else cycle
        recorded.clear()
        accepted = False
        kept = False

        if reference_line != candidate_line:
            for index in range(3, len(old)):
                if old[index] == new[index] or index in result_index:
                    continue
                differ, resolved = differs(old[index], new[index], widths[index - 3])
                if differ:
                    record(index, old, new)
                else:
                    ports[index - 3].resolved += resolved

        for fiber in fibers.values():
            indices = (fiber.valid, fiber.pulse, fiber.phase)
            entry = beats.get((fiber.number, edge))
            if entry is not None:
                line, old_beat, new_beat = entry
                seen.add((fiber.number, edge))
                fiber.after_changed = True
                checks = [(old, old_before, old_beat, old_name, "with cancelled beats"),
                          (new, new_before, new_beat, new_name, "of the current RTL")]
                faults = 0
                for row, before, beat, trace, model in checks:
                    problem = model_problem(row, before, fiber, beat)
                    if problem:
                        index, want = problem
                        record(index, old, new, f" (beat of line {line}: {trace} shows {row[index]}, "
                                                f"the model {model} gives {want})")
                        faults += 1
                if not faults and any(old[index] != new[index] for index in indices):
                    changed.add((fiber.number, edge))
                    accepted = True
                continue

            if old[fiber.valid] == "1" or new[fiber.valid] == "1":
                fiber.after_changed = False
            for index in indices:
                if old[index] == new[index]:
                    continue
                differ, resolved = differs(old[index], new[index], widths[index - 3])
                if not differ:
                    ports[index - 3].resolved += resolved
                    continue

                # Between beats each side holds the phase of its own last
                # beat, which differs after a beat that the change altered.
                if (index == fiber.phase and fiber.after_changed and old[fiber.valid] == "0"
                        and new[fiber.valid] == "0" and held(old, old_before, fiber)
                        and held(new, new_before, fiber)):
                    kept = True
                    continue
                record(index, old, new)

        state = cycles.setdefault(cycle, {"equal": True, "held": False})
        state["equal"] = state["equal"] and not recorded and not accepted and not kept
        state["held"] = state["held"] or kept
        old_before, new_before = old, new

    if len(reference_lines) != len(candidate_lines):
        last_reference = reference_lines[-1].split(" ")[0] if reference_lines else "none"
        last_candidate = candidate_lines[-1].split(" ")[0] if candidate_lines else "none"
        print(f"DIFF  {name}: {old_name} ends at cycle {last_reference}, {new_name} at cycle {last_candidate}")
        counts["differences"] += 1

    missing = sorted(set(beats) - seen)
    if missing:
        fiber, edge = missing[0]
        print(f"ERROR {name}: {len(missing)} listed beats lie outside the dumps, the first of fiber {fiber} "
              f"at edge {edge}")
        counts["errors"] += 1

    edges = min(len(reference_lines), len(candidate_lines))
    for port in ports:
        if port.cycles:
            for line in port.shown:
                print(line)
            extra = ""
            if port.valid is not None:
                extra = f", {port.valid_high} of them with {names[port.valid - 3]} high"
            print(f"DIFF  {name}: {port.name} differs at {port.cycles} of {edges} edges{extra}")
            counts["differences"] += port.cycles
        if port.resolved:
            print(f"NOTE  {name}: {port.name} is known where {old_name} has X at {port.resolved} edges")

    counts["equal"] = sum(1 for state in cycles.values() if state["equal"])
    counts["held"] = sum(1 for state in cycles.values() if state["held"])
    counts["changed"] = len(changed)
    counts["listed"] = len(beats)
    return counts


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def verdict(run, counts):
    if counts["differences"] or counts["errors"]:
        return False, (f"FAIL  {run}: {counts['differences']} port values differ that no dropped beat explains, "
                       f"errors {counts['errors']}")
    if not counts["listed"]:
        return True, f"PASS  {run}: {counts['equal']} cycles equal, no result beat differs"
    text = (f"PASS  {run}: {counts['equal']} cycles equal, {counts['changed']} result beats differ, "
            f"all from dropped beats")
    if counts["held"]:
        text += f", and the phase of such a beat held in {counts['held']} more cycles"
    return True, text


def main():
    parser = argparse.ArgumentParser(description="Compare the port dumps of two RTL copies run by run.")
    parser.add_argument("--reference", required=True, type=Path, help="folder of the reference runs")
    parser.add_argument("--candidate", required=True, type=Path, help="folder of the candidate runs")
    parser.add_argument("--beats", required=True, type=Path,
                        help="folder of RUN.beats, the beats in which the two models disagree")
    parser.add_argument("runs", nargs="+", help="run folders present in both")
    args = parser.parse_args()

    failed = 0
    for run in args.runs:
        counts = compare_run(run, args.reference / run, args.candidate / run, args.beats / f"{run}.beats")
        passed, text = verdict(run, counts)
        print(text)
        failed += not passed
    print(f"{len(args.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
