#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# topmetal2_close_bar.py : adds a wide TopMetal2 bar beside the core ring
# ---------------------------------------------------------------------------
# Deliberate test bug: a 10 um TopMetal2 bar, 100 um long, is drawn 3 um
# below the south core ring in a copy of the GDS, so that the TopMetal2
# check must fail at one place.
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
topmetal2 = layout.layer(134, 0)

# The lowest TopMetal2 shape that spans most of the die is the south ring
merged = db.Region(top.begin_shapes_rec(topmetal2)).merged()
width = top.dbbox().width()
rings = [polygon.to_dtype(layout.dbu).bbox() for polygon in merged.each()
         if polygon.to_dtype(layout.dbu).bbox().width() > 0.5 * width
         and polygon.to_dtype(layout.dbu).bbox().height() < 20.0]
if not rings:
    sys.exit("no core ring on TopMetal2 in %s" % source)
ring = min(rings, key=lambda box: box.bottom)

middle = (ring.left + ring.right) / 2
bar = db.DBox(middle - 50.0, ring.bottom - 13.0, middle + 50.0, ring.bottom - 3.0)
top.shapes(topmetal2).insert(bar)
layout.write(target)
print("bar at %s, 3 um below the ring at %s" % (bar, ring))
