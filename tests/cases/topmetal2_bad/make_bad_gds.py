#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_bad_gds.py: final GDS with two close wide TopMetal2 lines
# ----------------------------------------------------------------------

import sys

import klayout.db as db

good, bad, top = sys.argv[1:4]
layout = db.Layout()
layout.read(good)
cell = layout.cell(top)
if cell is None:
    sys.exit(f"make_bad_gds: {good} has no cell {top}")

# 6 um wide, 60 um long, 3 um apart in the lower left of the outline
box = cell.bbox()
metal = layout.layer(134, 0)
micron = round(1 / layout.dbu)
left, bottom = box.left + 20 * micron, box.bottom + 20 * micron
cell.shapes(metal).insert(db.Box(left, bottom, left + 60 * micron, bottom + 6 * micron))
cell.shapes(metal).insert(db.Box(left, bottom + 9 * micron, left + 60 * micron, bottom + 15 * micron))
layout.write(bad)
