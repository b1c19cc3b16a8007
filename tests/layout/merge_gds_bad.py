#!/usr/bin/env python3
# ============================================================================
# merge_gds_bad.py -- partition GDS copy the top merge must refuse
# ============================================================================
import argparse
import os
import subprocess
import sys

import klayout.db as db

MERGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "top", "merge_gds.py")

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# One kit cell of the partition gets an extra Metal1 square
layout = db.Layout()
layout.read(args.block)
cell = next(cell for cell in layout.each_cell() if cell.name.startswith("sg13g2_") and cell.name != "sg13g2_fill_1")
cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100, 100))
bad_block = os.path.join(args.out, "das_fiber_changed_cell.gds")
layout.write(bad_block)

result = subprocess.run([sys.executable, MERGE, "--top", args.top, "--block", bad_block, "--name", "das_fiber",
                         "--output", os.path.join(args.out, "merged.gds")], capture_output=True, text=True)
message = (result.stdout + result.stderr).strip().splitlines()
print(f"changed {cell.name}: exit {result.returncode}, {message[-1] if message else 'no output'}")
if result.returncode == 0 or f"differs from the top" not in "\n".join(message) or cell.name not in "\n".join(message):
    sys.exit("merge_gds_bad: the merge took a partition whose kit cell differs from the kit's")
print("PASS")
