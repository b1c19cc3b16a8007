#!/usr/bin/env python3
#------------------------------------------------------------------------------
# port_budgets.py: partition port budgets against the flat timing
#------------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import math
import os
import re
import sys
import textwrap
import tomllib

CORNERS = ("slow", "fast")
SIDES = (("latest", "slow"), ("earliest", "fast"))

# Mode in which each port group is measured, and why the other mode is not.
# scan_en and test_mode are held by case analysis in both modes.
FUNCTIONAL = ("shift", "scan_en is held at 1 in shift mode, so every register takes its scan input "
                       "and the functional paths carry no data")
SCAN = ("func", "scan_en is held at 0 in func mode, so the chains do not shift and the timer's "
                "checks at the scan data pins have no meaning")
MEASURED_IN = {
    "smp*":      ("func", *FUNCTIONAL),
    "res*":      ("func", *FUNCTIONAL),
    "ring_in*":  ("func", *FUNCTIONAL),
    "ring_out*": ("func", *FUNCTIONAL),
    "scan_in*":  ("shift", *SCAN),
    "scan_out*": ("shift", *SCAN),
}

MEAN_LINE = re.compile(r"^mean (\S+) (\S+) registers (\d+) mean (\S+) clock_pin (\S+)$")
PIN_LINE = re.compile(r"^pin (\S+) (\S+) (input|output) (\S+) early (\S+) late (\S+) drivers (\d+) loads (\d+)$")
UNTIMED_LINE = re.compile(r"^untimed (\S+) (\S+) (input|output) drivers (\d+) loads (\d+)$")
PERIOD_LINE = re.compile(r"^period (\S+) (\S+)$")
ANNOTATION_LINE = re.compile(r"^annotation Found (\d+) (partially )?unannotated drivers\.$")


# -----------------------------------------------------------------------------
# Budgets
# -----------------------------------------------------------------------------

def read_budgets(path):
    """Returns the mode names and a list of (ports, direction, modes,
    [min, max]), in the order of the configuration. An entry without modes
    holds in every mode."""
    with open(path, "rb") as channel:
        config = tomllib.load(channel)
    modes = [mode["name"] for mode in config.get("mode", [])]
    budgets = []
    for entry in config.get("timing", {}).get("port", []):
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in entry:
                low, high = (float(value) for value in entry[key])
                budgets.append((entry["name"], direction, tuple(entry.get("modes", modes)), (low, high)))
    return modes, budgets


def binding(budgets, ports, direction, mode):
    """The first entry of a port group that holds in the mode, as the
    sign-off command takes it, or None."""
    for name, found, modes, limits in budgets:
        if name == ports and found == direction and mode in modes:
            return limits
    return None


# -----------------------------------------------------------------------------
# Session reports
# -----------------------------------------------------------------------------

def number(text):
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


def read_report(path, faults):
    """Returns (mode, corner, periods, means, pins) of one session, or None."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"{path}: {error}")
        return None
    if len(lines) < 2 or not lines[0].startswith("corner ") or not lines[1].startswith("mode "):
        faults.append(f"{path}: no corner and mode lines")
        return None
    corner = lines[0].split()[1]
    mode = lines[1].split()[1]
    if lines[-1] != "complete":
        faults.append(f"{path}: the session did not finish")

    periods = {}
    means = {}
    pins = {}
    annotations = []
    for line in lines[2:-1]:
        try:
            if match := PIN_LINE.match(line):
                inst, port, direction, clock, early, late = match.groups()[:6]
                pins.setdefault((inst, port), (direction, {}))[1][clock] = (
                    None if early == "none" else number(early),
                    None if late == "none" else number(late))
            elif match := UNTIMED_LINE.match(line):
                pins.setdefault((match.group(1), match.group(2)), (match.group(3), {}))
            elif match := MEAN_LINE.match(line):
                means[(match.group(1), match.group(2))] = number(match.group(4))
            elif match := PERIOD_LINE.match(line):
                periods[match.group(1)] = number(match.group(2))
            elif match := ANNOTATION_LINE.match(line):
                annotations.append(int(match.group(1)))
            elif line.startswith("falling "):
                if int(line.split()[1]):
                    faults.append(f"{path}: {line.split()[1]} times come from a falling clock edge")
            elif line.startswith("nomean "):
                faults.append(f"{path}: {line.split()[1]} has no register on {line.split()[2]}")
            elif line.startswith("annotation "):
                continue
            else:
                faults.append(f"{path}: unreadable line '{line}'")
        except ValueError:
            faults.append(f"{path}: unreadable figure in '{line}'")
    if len(annotations) != 2:
        faults.append(f"{path}: no parasitic annotation counts")
    elif any(annotations):
        faults.append(f"{path}: {annotations[0]} drivers without parasitics, {annotations[1]} with some")
    return mode, corner, periods, means, pins


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def outside(direction, side, time, mean, period):
    """Delay outside the partition, counted from the instance's mean clock
    arrival: an input's arrival at the pin, an output's time before the
    capturing edge (setup) or after the launching edge (hold)."""
    if direction == "input":
        return time - mean
    if side == "latest":
        return period + mean - time
    return mean - time


def measure(session, inst, ports, direction, side):
    """Worst figure of a port group on one side, as (figure, pin, clock),
    or a reason why there is none."""
    _, _, periods, means, pins = session
    index = 1 if side == "latest" else 0
    matched = [port for (name, port), (found, _) in pins.items()
               if name == inst and found == direction and fnmatch.fnmatchcase(port, ports)]
    if not matched:
        return f"no {direction} pin matches {ports}"
    worst = None
    for port in sorted(matched):
        clocks = pins[(inst, port)][1]
        if not clocks:
            return f"no timed path at {inst}/{port}"
        for clock, times in sorted(clocks.items()):
            if times[index] is None:
                return f"no {'setup' if index else 'hold'} path at {inst}/{port}"
            if (inst, clock) not in means or clock not in periods:
                return f"no mean arrival of {clock} at {inst}"
            value = outside(direction, side, times[index], means[(inst, clock)], periods[clock])
            if worst is None or (value > worst[0] if index else value < worst[0]):
                worst = (value, port, clock)
    return worst


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def bound(row):
    low, high = row["budget"]
    return high if row["side"] == "latest" else low


def write_tsv(path, rows):
    with open(path, "w", newline="") as channel:
        writer = csv.writer(channel, delimiter="\t", lineterminator="\n")
        writer.writerow(["instance", "ports", "direction", "mode", "side", "corner", "clock", "pin",
                         "figure_ns", "budget_ns", "margin_ns", "status"])
        for row in rows:
            writer.writerow([row["instance"], row["ports"], row["direction"], row["mode"], row["side"],
                             row["corner"], row["clock"] or "none", row["pin"] or "none",
                             "none" if row["figure"] is None else f"{row['figure']:.3f}",
                             f"{bound(row):.3f}",
                             "none" if row["margin"] is None else f"{row['margin']:.3f}",
                             row["status"]])


def write_rst(path, rows, skipped, made_by):
    """One line for each instance and port group, in the mode it is measured in."""
    lines = {}
    for row in rows:
        entry = lines.setdefault((row["instance"], row["ports"]), {"row": row, "status": "pass"})
        entry[row["side"]] = row
        if row["status"] != "pass":
            entry["status"] = "FAIL"

    def cells(entry, side):
        row = entry[side]
        if row["figure"] is None:
            return ["none", "none"]
        return [f"{row['figure']:.3f}", f"{row['margin']:.3f}"]

    header = ["Instance", "Ports", "Mode", "Budget (ns)", "Latest, slow (ns)", "Margin (ns)",
              "Earliest, fast (ns)", "Margin (ns)", "Result"]
    body = []
    for (inst, ports), entry in lines.items():
        low, high = entry["row"]["budget"]
        body.append([f"``{inst}``", f"``{ports}``", entry["row"]["mode"], f"{low:.1f} to {high:.1f}",
                     *cells(entry, "latest"), *cells(entry, "earliest"), entry["status"]])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    text = textwrap.wrap(f"The table was made by ``{made_by}`` from the final netlists and parasitics "
                         "of both levels. The margin is the distance inside the budget, and a negative "
                         "margin lies outside it.", 78)
    text += ["", rule, line(header), rule, *(line(values) for values in body), rule, ""]

    # Groups left out of a mode for the same reason share one sentence.
    notes = {}
    for ports, (mode, reason) in skipped.items():
        notes.setdefault((mode, reason), []).append(f"``{ports}``")
    for (mode, reason), names in notes.items():
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        verb = "is" if len(names) == 1 else "are"
        text += textwrap.wrap(f"{listed} {verb} not measured in {mode} mode, because {reason}.", 78) + [""]
    with open(path, "w") as channel:
        channel.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="session report of each mode and corner")
    parser.add_argument("--budgets", required=True, help="sign-off configuration of the partition")
    parser.add_argument("--tsv")
    parser.add_argument("--rst")
    parser.add_argument("--made-by", default="make port-budgets")
    arguments = parser.parse_args()

    for path in (arguments.tsv, arguments.rst):
        if path and os.path.exists(path):
            os.remove(path)

    faults = []
    modes, budgets = read_budgets(arguments.budgets)
    if not modes:
        faults.append(f"{arguments.budgets}: no mode")
    if not budgets:
        faults.append(f"{arguments.budgets}: no port budget")
    for ports, _, entry_modes, _ in budgets:
        if set(entry_modes) - set(modes):
            faults.append(f"{arguments.budgets}: an entry of {ports} names a mode that the configuration lacks")
        if ports not in MEASURED_IN:
            faults.append(f"{arguments.budgets}: no mode is set for the port group {ports}")
        elif {MEASURED_IN[ports][0], MEASURED_IN[ports][1]} - set(modes):
            faults.append(f"{arguments.budgets}: the modes of {ports} are not those of the configuration")

    sessions = {}
    for path in arguments.reports:
        session = read_report(path, faults)
        if session is not None:
            if session[:2] in sessions:
                faults.append(f"{path}: a second report of {session[0]} at {session[1]}")
            sessions[session[:2]] = session
    for mode in modes:
        for corner in CORNERS:
            if (mode, corner) not in sessions:
                faults.append(f"no report of {mode} mode at the {corner} corner")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"budgets: 0 passed, {len(faults)} failed")
        return 1

    rows = []
    skipped = {}
    instances = sorted({inst for session in sessions.values() for inst, _ in session[3]})
    if not instances:
        print("FAIL no instance has a mean clock arrival")
        return 1
    groups = list(dict.fromkeys((ports, direction) for ports, direction, _, _ in budgets))
    for ports, direction in groups:
        if binding(budgets, ports, direction, MEASURED_IN[ports][0]) is None:
            print(f"FAIL {ports}: no budget holds in {MEASURED_IN[ports][0]} mode, in which the group is measured")
            return 1
    for inst in instances:
        for ports, direction in groups:
            mode, other, reason = MEASURED_IN[ports]
            low, high = binding(budgets, ports, direction, mode)
            skipped[ports] = (other, reason)
            for side, corner in SIDES:
                found = measure(sessions[(mode, corner)], inst, ports, direction, side)
                row = {"instance": inst, "ports": ports, "direction": direction, "mode": mode,
                       "side": side, "corner": corner, "budget": (low, high),
                       "figure": None, "margin": None, "pin": "", "clock": ""}
                if isinstance(found, str):
                    row["status"] = found
                else:
                    figure, port, clock = found
                    margin = high - figure if side == "latest" else figure - low
                    row.update(figure=figure, margin=margin, pin=f"{inst}/{port}", clock=clock,
                               status="pass" if margin >= 0 else "outside the budget")
                rows.append(row)
                rows.append({**row, "mode": other, "figure": None, "margin": None, "pin": "",
                             "clock": "", "status": f"untimed by design: {reason}"})

    measured = [row for row in rows if not row["status"].startswith("untimed by design")]
    if arguments.tsv:
        write_tsv(arguments.tsv, rows)
    if arguments.rst:
        write_rst(arguments.rst, measured, skipped, arguments.made_by)

    failed = [row for row in measured if row["status"] != "pass"]
    for row in failed:
        if row["figure"] is None:
            print(f"FAIL {row['instance']} {row['ports']} {row['mode']} {row['side']}: {row['status']}")
        else:
            print(f"FAIL {row['instance']} {row['ports']} {row['mode']} {row['side']}: {row['figure']:.3f} ns "
                  f"at {row['pin']} ({row['clock']}, {row['corner']}) against {bound(row):.1f} ns, "
                  f"margin {row['margin']:.3f} ns")
    for ports, (mode, reason) in skipped.items():
        print(f"UNTIMED {ports} {mode}: {reason}")
    print(f"budgets: {len(measured) - len(failed)} passed, {len(failed)} failed, "
          f"{len(rows) - len(measured)} untimed by design")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
