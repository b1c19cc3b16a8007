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
PHASE_PORT = re.compile(r"^(res\d+)_phase$")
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


def run_problem(folder):
    """Returns why a run does not count, or None for a passing bench."""
    status = folder / STATUS_NAME
    if status.is_file() and status.read_text().strip() != "0":
        return f"the simulator exited with {status.read_text().strip()}"
    log = folder / LOG_NAME
    if not log.is_file():
        return f"no log {log}"
    found = None
    for line in log.read_text(errors="replace").splitlines():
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


def compare_run(name, reference, candidate):
    """Prints what one run found, and returns its differences, errors and edges compared."""
    differences = 0
    errors = 0
    for folder in (reference, candidate):
        problem = run_problem(folder)
        if problem:
            print(f"ERROR {name}: the bench on {folder.parent.name} did not pass: {problem}")
            errors += 1

    dumps = []
    for folder in (reference, candidate):
        try:
            dumps.append(read_dump(folder / DUMP_NAME))
        except DumpError as error:
            print(f"ERROR {name}: {error}")
            errors += 1
    if len(dumps) < 2:
        return differences, errors, 0
    (reference_ports, reference_lines), (candidate_ports, candidate_lines) = dumps
    if reference_ports != candidate_ports:
        print(f"ERROR {name}: the two dumps list different ports")
        return differences, errors + 1, 0

    # A result phase is shown with its valid, which tells whether the bench
    # judged it.
    names = [port for port, _ in reference_ports]
    widths = [width for _, width in reference_ports]
    ports = []
    for port in names:
        match = PHASE_PORT.match(port)
        valid = match.group(1) + "_valid" if match else None
        ports.append(Port(port, names.index(valid) if valid in names else None))
    old_name = reference.parent.name
    new_name = candidate.parent.name

    for reference_line, candidate_line in zip(reference_lines, candidate_lines):
        if reference_line == candidate_line:
            continue
        old = reference_line.split(" ")
        new = candidate_line.split(" ")
        if old[:3] != new[:3]:
            print(f"DIFF  {name}: the edges lose step, cycle {old[0]} {old[1]} at {old[2]} ns in {old_name} "
                  f"against cycle {new[0]} {new[1]} at {new[2]} ns in {new_name}")
            differences += 1
            break
        for index, (old_value, new_value) in enumerate(zip(old[3:], new[3:])):
            if old_value == new_value:
                continue
            old_bits = bits(old_value, widths[index])
            new_bits = bits(new_value, widths[index])
            # The reference leaves some registers without reset, so a bit
            # that is X there and known here is noted but not counted.
            differ = False
            resolved = False
            for old_bit, new_bit in zip(old_bits, new_bits):
                if old_bit == new_bit:
                    continue
                if old_bit == "x" and new_bit in "01":
                    resolved = True
                else:
                    differ = True
            port = ports[index]
            if not differ:
                port.resolved += resolved
                continue
            port.cycles += 1
            note = ""
            if port.valid is not None:
                old_valid = old[3 + port.valid]
                new_valid = new[3 + port.valid]
                port.valid_high += old_valid == "1" or new_valid == "1"
                note = f", {names[port.valid]} {old_valid} and {new_valid}"
            if len(port.shown) < SHOWN:
                edge = "rising" if old[1] == "r" else "falling"
                port.shown.append(f"DIFF  {name}: {port.name} at cycle {old[0]} ({edge} edge, {old[2]} ns): "
                                  f"{old_value} in {old_name}, {new_value} in {new_name}{note}")

    if len(reference_lines) != len(candidate_lines):
        last_reference = reference_lines[-1].split(" ")[0] if reference_lines else "none"
        last_candidate = candidate_lines[-1].split(" ")[0] if candidate_lines else "none"
        print(f"DIFF  {name}: {old_name} ends at cycle {last_reference}, {new_name} at cycle {last_candidate}")
        differences += 1

    edges = min(len(reference_lines), len(candidate_lines))
    for port in ports:
        if port.cycles:
            for line in port.shown:
                print(line)
            extra = ""
            if port.valid is not None:
                extra = f", {port.valid_high} of them with {names[port.valid]} high"
            print(f"DIFF  {name}: {port.name} differs at {port.cycles} of {edges} edges{extra}")
            differences += port.cycles
        if port.resolved:
            print(f"NOTE  {name}: {port.name} is known where {old_name} has X at {port.resolved} edges")
    return differences, errors, edges


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the port dumps of two RTL copies run by run.")
    parser.add_argument("--reference", required=True, type=Path, help="folder of the reference runs")
    parser.add_argument("--candidate", required=True, type=Path, help="folder of the candidate runs")
    parser.add_argument("runs", nargs="+", help="run folders present in both")
    args = parser.parse_args()

    failed = 0
    for run in args.runs:
        differences, errors, edges = compare_run(run, args.reference / run, args.candidate / run)
        if differences or errors:
            print(f"FAIL  {run}: differing port values {differences}, errors {errors}")
            failed += 1
        else:
            print(f"PASS  {run}: every port equal at {edges} edges")
    print(f"{len(args.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
