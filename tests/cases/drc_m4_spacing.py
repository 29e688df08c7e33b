"""A small layout that breaks one judged DRC rule: two M4 wires 12 nm apart (M4.S.1 asks 24 nm).

make drc-full-negative runs the flow's deck on it and expects scripts/drc_full_die.py to refuse.
Usage: $PYTHON_EXE tests/cases/drc_m4_spacing.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("drc_m4_spacing")
m4 = layout.layer(40, 0)
# Horizontal M4 wires of the kit's 24 nm width, 1 um long, one above the other.
top.shapes(m4).insert(db.Box(0, 0, 1000, 24))
top.shapes(m4).insert(db.Box(0, 36, 1000, 60))
layout.write(sys.argv[1])
