#!/usr/bin/env python3
"""Copy of a level's GDS without the diodes that its DEF names by a prefix:
strip_diodes.py GDS DEF PREFIX OUT. The stricter antenna deck's self-test runs on it."""

import re
import sys

import klayout.db as db

gds, def_file, prefix, out = sys.argv[1:5]

# Diodes by master and GDS origin, in DEF units (nm, as the GDS). A cell
# flipped about its row (FS) has its origin on its upper edge, one row up.
ROW = 3780
placed = re.compile(r"^\s*-\s+(" + re.escape(prefix) + r"\d+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|FS)\b")
diodes = {}
with open(def_file) as handle:
    for line in handle:
        match = placed.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            y = int(y) + (ROW if orient == "FS" else 0)
            diodes[(master, int(x), y)] = name
if not diodes:
    sys.exit(f"FAIL  strip diodes: no component named {prefix}* in {def_file}")

layout = db.Layout()
layout.read(gds)
if abs(layout.dbu - 0.001) > 1e-9:
    sys.exit(f"FAIL  strip diodes: GDS unit {layout.dbu} um, expected 0.001 um as in the DEF")
top = layout.top_cell()
removed = []
for inst in list(top.each_inst()):
    key = (inst.cell.name, inst.trans.disp.x, inst.trans.disp.y)
    if key in diodes:
        removed.append(diodes.pop(key))
        inst.delete()
if diodes:
    sys.exit(f"FAIL  strip diodes: not found in the GDS: {', '.join(sorted(diodes.values()))}")
layout.write(out)
print(f"stripped {len(removed)} diodes from {gds}: {', '.join(sorted(removed))}")
