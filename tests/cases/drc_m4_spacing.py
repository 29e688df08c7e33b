"""A layout that breaks one judged DRC rule: two M4 wires 12 nm apart (M4.S.1 asks 24 nm).

With OUT.gds alone it writes a small layout of just the two wires; with IN.gds X Y it writes a
copy of IN.gds with the two wires added to its top cell, the lower one starting at (X, Y) um.
make drc-full-negative and drc-own-windows-negative run the flow's deck on them and expect the
checks to refuse.
Usage: $PYTHON_EXE tests/cases/drc_m4_spacing.py OUT.gds [IN.gds X Y]
"""
import sys

import klayout.db as db

layout = db.Layout()
if len(sys.argv) == 5:
    layout.read(sys.argv[2])
    top = layout.top_cell()
    x, y = round(float(sys.argv[3]) / layout.dbu), round(float(sys.argv[4]) / layout.dbu)
else:
    layout.dbu = 0.001
    top = layout.create_cell("drc_m4_spacing")
    x = y = 0
m4 = layout.layer(40, 0)
nm = round(0.001 / layout.dbu)
# Horizontal M4 wires of the kit's 24 nm width, 1 um long, one above the other.
top.shapes(m4).insert(db.Box(x, y, x + 1000 * nm, y + 24 * nm))
top.shapes(m4).insert(db.Box(x, y + 36 * nm, x + 1000 * nm, y + 60 * nm))
layout.write(sys.argv[1])
