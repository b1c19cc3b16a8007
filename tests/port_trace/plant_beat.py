#!/usr/bin/env python3
# ============================================================================
# plant_beat.py -- one result beat of a port dump altered
# ============================================================================

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Flips bit 0 of one result beat's phase in a port dump.")
    parser.add_argument("--dump", required=True, type=Path)
    parser.add_argument("--beats", required=True, type=Path, help="beat list of the run")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--where", required=True, choices=("listed", "unlisted"),
                        help="the first listed beat, or the next beat of its fiber that is not listed")
    args = parser.parse_args()

    rows = args.dump.read_text().split("\n")
    names = [field.split(":")[0] for field in rows[0].split()[1:]]
    listed = [tuple(int(field) for field in row.split()[:3]) for row in args.beats.read_text().splitlines()[1:-1]]
    if not listed:
        raise SystemExit(f"plant_beat: {args.beats} lists no beat")
    fiber, _, first_edge = listed[0]
    valid = names.index(f"res{fiber}_valid") + 3
    phase = names.index(f"res{fiber}_phase") + 3
    edges = {edge for number, _, edge in listed if number == fiber}

    # A beat of edge E shows on the falling edge of cycle E - 1 and on rising edge E.
    def places(edge):
        return [index for index, row in enumerate(rows[1:], start=1)
                if row.split(" ")[:2] in ([str(edge - 1), "f"], [str(edge), "r"])]

    edge = first_edge
    if args.where == "unlisted":
        beats = sorted({int(row.split(" ")[0]) + (row.split(" ")[1] == "f")
                        for row in rows[1:] if row and not row.startswith("end")
                        and row.split(" ")[valid] == "1"})
        later = [candidate for candidate in beats if candidate > first_edge and candidate not in edges]
        if not later:
            raise SystemExit(f"plant_beat: fiber {fiber} has no unlisted beat after edge {first_edge}")
        edge = later[0]

    found = places(edge)
    if len(found) != 2:
        raise SystemExit(f"plant_beat: edge {edge} does not show on two rows of {args.dump}")
    for index in found:
        fields = rows[index].split(" ")
        if fields[valid] != "1":
            raise SystemExit(f"plant_beat: res{fiber}_valid is low at row {index + 1}")
        fields[phase] = "%08x" % (int(fields[phase], 16) ^ 1)
        rows[index] = " ".join(fields)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(rows))
    print(f"plant_beat: res{fiber}_phase bit 0 flipped at edge {edge}, cycles {edge - 1} and {edge}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
