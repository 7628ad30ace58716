"""Holds a GDS to the kit's TM2.bR: a TopMetal2 line wider than 5.0 um keeps
5.0 um from any TopMetal2 shape that runs beside it for over 50 um. Supply
rings, straps and pins count like signal wires.

usage: check_tm2_spacing.py LAYOUT.gds [TOP_CELL]

Prints the number of wide lines and each marker, and exits 1 on a marker or
on a layout without TopMetal2.
"""
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[2]) if len(sys.argv) > 2 else layout.top_cell()
if top is None:
    sys.exit("check_tm2_spacing: FAIL no such top cell")
dbu = layout.dbu
layer = layout.find_layer(*TOP_METAL2)
if layer is None:
    sys.exit("check_tm2_spacing: FAIL no TopMetal2 shapes")

metal = db.Region(top.begin_shapes_rec(layer)).merged()
if metal.is_empty():
    sys.exit("check_tm2_spacing: FAIL no TopMetal2 shapes")

# wide parts: what survives shrinking by just over half the width limit
half = int(round(WIDE_UM / 2 / dbu)) + 1
wide = metal.sized(-half).sized(half) & metal

# spacings under 5 um whose sides face each other over more than 50 um, kept
# where one side lies on a wide part
space = int(round(SPACE_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
near = metal.space_check(space, False, db.Metrics.Projection, None, run, None)
markers = []
for pair in near.each():
    sides = db.Edges([pair.first, pair.second])
    if not sides.interacting(wide).is_empty():
        markers.append(pair)

print(f"check_tm2_spacing: {wide.count()} wide TopMetal2 shapes, {near.count()} close parallel runs")
for pair in markers[:20]:
    box = pair.bbox()
    print(f"check_tm2_spacing: marker {pair.distance() * dbu:.3f} um apart at "
          f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
if markers:
    print(f"check_tm2_spacing: FAIL {len(markers)} markers")
    sys.exit(1)
print("check_tm2_spacing: PASS")
