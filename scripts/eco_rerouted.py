#!/usr/bin/env python3
# =============================================================================
# eco_rerouted.py -- nets whose wires an ECO changed, from two DEFs
# =============================================================================

import argparse
import re
import sys


def net_wires(path):
    """Net name to the text of its routing, from the NETS section of a DEF."""
    wires = {}
    inside = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(r"^NETS \d+ ;", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                parts = []
            if name is None:
                continue
            parts.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(parts)
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                wires[name] = " ".join(routing.split())
                name = None
    if not inside:
        sys.exit(f"eco_rerouted: no NETS section in {path}")
    return wires


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose routing differs between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = net_wires(args.before)
    after = net_wires(args.after)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    for name in changed:
        state = "new" if name not in before else "gone" if name not in after else "rerouted"
        print(f"{state:9s} {name}")
    print(f"eco_rerouted: {len(changed)} nets differ, of {len(after)} in {args.after}")


if __name__ == "__main__":
    main()
