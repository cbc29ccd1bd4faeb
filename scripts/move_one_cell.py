#!/usr/bin/env python3
# Copy of a layout with one standard cell moved

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Move one standard cell of a layout by one site")
parser.add_argument("source", help="GDS to copy")
parser.add_argument("output", help="GDS to write")
parser.add_argument("--top", default="pchd")
parser.add_argument("--shift", type=float, default=0.48, help="move in x, in um")
arguments = parser.parse_args()

# Read the layout
print(f"Reading {arguments.source}")
layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.source} has no cell {arguments.top}")

# Pick the lowest, leftmost logic cell
# Fill, decap, tap and antenna cells are passed over because they hold little or no device.
skipped = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tiehi", "sg13g2_tielo", "sg13g2_antenna")
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not name.startswith(skipped) and not instance.is_regular_array():
        candidates.append((instance.trans.disp.y, instance.trans.disp.x, name, instance))
if not candidates:
    sys.exit(f"No standard cell placed in {arguments.top}")
y, x, name, instance = min(candidates, key=lambda candidate: candidate[:3])

# Move it and write the copy
instance.transform(db.DTrans(arguments.shift, 0.0))
print(f"Moved one {name} from ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) "
      f"by {arguments.shift:.3f} um in x, out of {len(candidates)} candidates")
layout.write(arguments.output)
print(f"Wrote {arguments.output}")
