#!/usr/bin/env python3
# ============================================================================
# check_layout_results.py -- router DRC, open nets and slack of both levels
# ============================================================================
import argparse
import glob
import os
import re
import sys

# Report files of each level, relative to the build folder
LEVELS = {
    "das_fiber": {
        "drc": "das_fiber/11_droute.drc.rpt",
        "wiring": "das_fiber/logs/12_final.log",
        "summaries": "das_fiber/reports/12_final_*_*.summary.rpt",
    },
    "das_top": {
        "drc": "das_top/7_droute.drc.rpt",
        "wiring": "das_top/logs/gds.log",
        "route_log": "das_top/logs/7_droute.log",
    },
}


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def router_markers(path):
    if not os.path.exists(path):
        return None
    return sum(1 for line in open(path) if line.strip())


def wiring_faults(path):
    if not os.path.exists(path):
        return None
    faults = None
    for line in open(path):
        match = re.search(r"check_wiring: (\d+) faults", line)
        if match:
            faults = int(match.group(1))
    return faults


def summary_slacks(pattern):
    slacks = {}
    for path in sorted(glob.glob(pattern)):
        fields = open(path).read().split()
        if "wns_ns" not in fields or "hold_ns" not in fields:
            continue
        stage = fields[fields.index("stage") + 1]
        slacks[stage + " setup"] = float(fields[fields.index("wns_ns") + 1])
        slacks[stage + " hold"] = float(fields[fields.index("hold_ns") + 1])
    return slacks


def route_log_slacks(path):
    slacks = {}
    if not os.path.exists(path):
        return slacks
    for line in open(path):
        match = re.match(r"worst slack (max|min) (-?[\d.]+)", line)
        if match:
            kind = "setup" if match.group(1) == "max" else "hold"
            slacks["detailed route " + kind] = float(match.group(2))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    misses = []
    listed = []

    for level, files in LEVELS.items():

        # Router markers
        markers = router_markers(os.path.join(arguments.build, files["drc"]))
        if markers is None:
            misses.append(f"{level}: no router DRC report {files['drc']}")
        elif markers:
            key = f"{level}_router_drc"
            (listed if key in pending else misses).append(f"{level}: {markers} router DRC lines ({key})")

        # Open nets
        faults = wiring_faults(os.path.join(arguments.build, files["wiring"]))
        if faults is None:
            misses.append(f"{level}: no check_wiring line in {files['wiring']}")
        elif faults:
            key = f"{level}_open_nets"
            (listed if key in pending else misses).append(f"{level}: {faults} wiring faults ({key})")

        # Slack
        if "summaries" in files:
            slacks = summary_slacks(os.path.join(arguments.build, files["summaries"]))
        else:
            slacks = route_log_slacks(os.path.join(arguments.build, files["route_log"]))
        if not slacks:
            misses.append(f"{level}: no slack figures found")
        for name, slack in slacks.items():
            print(f"{level:10s} {name:28s} {slack:8.3f} ns")
            if slack < 0:
                key = f"{level}_negative_slack"
                (listed if key in pending else misses).append(f"{level}: {name} {slack:.3f} ns ({key})")

    for item in listed:
        print(f"listed in pending: {item}")
    for item in misses:
        print(f"MISS: {item}")
    print("layout results:", "FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
