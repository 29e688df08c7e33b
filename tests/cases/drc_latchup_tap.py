"""A layout that breaks the latch-up rule ACTIVE.LUP.1 (a device more than 30 um from a tap).

Writes a copy of IN.gds without the tap cells that touch the box X0 Y0 X1 Y1 (um), so the
devices in the middle of the box keep no tap within the rule's reach. make
drc-own-windows-negative checks a window inside the box and expects the check to refuse.
Usage: $PYTHON_EXE tests/cases/drc_latchup_tap.py OUT.gds IN.gds X0 Y0 X1 Y1
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[2])
top = layout.top_cell()
box = db.DBox(*(float(value) for value in sys.argv[3:7])).to_itype(layout.dbu)

taps = [instance for instance in top.each_touching_inst(box) if instance.cell.name.startswith("TAPCELL")]
if not taps:
    sys.exit(f"no tap cell touches {sys.argv[3:7]} in {sys.argv[2]}")
for instance in taps:
    instance.delete()
if any(instance.cell.name.startswith("TAPCELL") for instance in top.each_touching_inst(box)):
    sys.exit("tap cells are left in the box after the deletion")
layout.write(sys.argv[1])
print(f"{len(taps)} tap cells taken out of {sys.argv[3:7]}")
