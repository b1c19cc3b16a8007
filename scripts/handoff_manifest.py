#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py -- file list of the hand-off set
# =============================================================================

import argparse
import hashlib
import os
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def level_files(level):
    """{relative path: (view, corner or mode)} that one level hands off."""
    files = {
        f"{level}/{level}.gds": ("layout", "-"),
        f"{level}/{level}.lef": ("abstract", "-"),
        f"{level}/{level}.v": ("netlist", "-"),
    }
    for corner in CORNERS:
        files[f"{level}/{level}_{corner}.lib"] = ("timing", corner)
        files[f"{level}/{level}_{corner}.spef"] = ("parasitics", corner)
    for mode in MODES:
        files[f"{level}/{level}_{mode}.sdc"] = ("constraints", mode)
    return files


def expected():
    """{relative path: (level, view, corner or mode)} of the whole set."""
    files = {}
    for level in ("das_top", "das_fiber"):
        for path, (view, condition) in level_files(level).items():
            files[path] = (level, view, condition)
    files["port_budgets.tsv"] = ("das_top", "port budgets", "-")
    files["port_budgets.rst"] = ("das_top", "port budgets", "-")
    files["bus_plan.rst"] = ("das_top", "bus plan", "-")
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The manifest cannot list its own sum, so it is the one file left out.
    manifest = os.path.relpath(os.path.abspath(arguments.out), os.path.abspath(arguments.root))
    found = set()
    for folder, _, names in os.walk(arguments.root):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), arguments.root)
            if path != manifest:
                found.add(path)

    wanted = expected()
    faults = [f"missing {path}" for path in sorted(set(wanted) - found)]
    faults += [f"not part of the set: {path}" for path in sorted(found - set(wanted))]
    faults += [f"empty {path}" for path in sorted(found & set(wanted))
               if os.path.getsize(os.path.join(arguments.root, path)) == 0]
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"handoff_manifest: {arguments.root} is not the hand-off set, {len(faults)} faults")
        sys.exit(1)

    rows = []
    for path in sorted(wanted, key=lambda item: (item.count("/") == 0, item)):
        full = os.path.join(arguments.root, path)
        level, view, condition = wanted[path]
        rows.append((path, level, view, condition, str(os.path.getsize(full)), digest(full)))
    temporary = arguments.out + ".part"
    with open(temporary, "w") as handle:
        handle.write("file\tlevel\tview\tcorner_or_mode\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(temporary, arguments.out)
    total = sum(int(row[4]) for row in rows)
    print(f"handoff_manifest: {len(rows)} files, {total / 1e6:.1f} MB, listed in {arguments.out}")


if __name__ == "__main__":
    main()
