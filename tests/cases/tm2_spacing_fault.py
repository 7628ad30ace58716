"""Writes a small GDS for scripts/check_tm2_spacing.py that must fail with one
marker: a 2 um line runs 3 um beside a 10 um strap for 120 um. Beside it, a
line 6 um from another strap, two narrow lines 2 um apart, and a line 3 um
from a strap over only 40 um must pass. Given a LAYOUT, the same 2 um line
is added to a copy of it instead, 3 um above the first TopMetal2 strap of
its top cell that is wider than 5 um and at least 200 um long.

usage: tm2_spacing_fault.py OUT.gds [LAYOUT.gds]
"""
import sys

import klayout.db as db

layout = db.Layout()
if len(sys.argv) > 2:
    layout.read(sys.argv[2])
    top = layout.top_cell()
    metal = layout.find_layer(134, 0)
    straps = [shape.dbbox() for shape in top.shapes(metal).each()
              if 5 < shape.dbbox().height() < shape.dbbox().width() and shape.dbbox().width() >= 200]
    if not straps:
        sys.exit("tm2_spacing_fault: no TopMetal2 strap in %s" % sys.argv[2])
    strap = straps[0]
    top.shapes(metal).insert(db.DBox(strap.left + 40, strap.top + 3, strap.left + 160, strap.top + 5))
    layout.write(sys.argv[1])
    sys.exit(0)

layout.dbu = 0.001
top = layout.create_cell("tm2_fault")
metal = layout.layer(134, 0)


def box(x0, y0, x1, y1):
    top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))


# the fault
box(0, 0, 200, 10)
box(40, 13, 160, 15)

# spaced far enough, narrow only, or too short a run
box(0, 100, 200, 110)
box(40, 116, 160, 118)
box(300, 0, 500, 2)
box(300, 4, 500, 6)
box(0, 200, 200, 210)
box(80, 213, 120, 215)

layout.write(sys.argv[1])
