"""Copies a DEF with the first placed standard cell of its COMPONENTS moved east by one
site (the step of its first row), and prints the cell and both places. The copy must
fail scripts/check_top_def.py.

usage: top_def_move.py FINAL.def OUT.def
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as layout:
    lines = layout.readlines()

site = None
moved = None
inside = False
for index, line in enumerate(lines):
    if site is None:
        row = re.match(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", line)
        if row:
            site = int(row.group(1))
    if line.startswith("COMPONENTS "):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    entry = re.match(r"(\s*- (\S+) (sg13g2_\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \).*)$", line, re.S)
    if inside and site and entry and not re.match(r"sg13g2_(fill|decap|antenna)", entry.group(3)):
        x = int(entry.group(4))
        lines[index] = "%s%d %s%s" % (entry.group(1), x + site, entry.group(5), entry.group(6))
        moved = (entry.group(2), entry.group(3), x, x + site, entry.group(5))
        break

if moved is None:
    sys.exit("top_def_move: no placed standard cell in the COMPONENTS of %s" % source)
with open(target, "w") as layout:
    layout.writelines(lines)
print("top_def_move: %s (%s) moved from (%d %s) to (%d %s)" % (moved[0], moved[1], moved[2], moved[4], moved[3], moved[4]))
