First clean run of release 1.1
==============================

Run ``closure_1_1`` was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
ddaac26 with an empty ``build/``. The partition passed, and so did its release run. The top
failed two checks:

.. code-block:: text

   SIGNOFF PASS jfu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL jfu_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

   FAIL  drc          3 of 4 items passed, 4783 s
           fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (29.38, 43.84) in jfu_top, ...
           note: the deck ran on 185 of the die's 925 windows; --seed draws others

``make signoff`` stopped at the top, so flat timing and the project checks did not run in
this build folder. They ran on the same layouts, identical byte for byte, in the trial build
of the same commit, and passed there.

IR drop
-------

The static drop analysis stopped before it started: some feed points of the top's bumps lay on
no strap of their net (``['M9', 369.63, 3.99] lies on no wire of VSS``). The points in
signoff/jfu_top.toml were still those of the 1.0 die, 378.324 x 246.78 um, and several of them
now lie beyond the ends of the M9 straps or beside them. ``make jfu_top-bumps`` wrote the
points for the 1.1 die: 11 x 7 bumps, 39 of VDD and 38 of VSS.

DRC
---

All 20 markers sit 0.024 to 0.058 um to the right of the pin edge of the SRAM of sub-bank 1,
in the copies ``u_bank2`` and ``u_bank3`` that the sampled windows covered. In the partition
that SRAM stands at x = 28.026 um, and its pins end at 28.050 um. The M5 straps stood every
2.16 um from x = 2.16 um, so one of them began at 28.08 um, 54 nm inside the SRAM, and its vias
onto the SRAM's M4 supply bars began at 28.084 um: 34 nm from the M4 wires that end on the
pins, where the deck asks for 40 nm tip to tip. The SRAM is a black box for the router, whose
own check passed. The partition's own DRC sample (36 of 180 windows) missed the spot.

The 1.0 partition is likely to hold the same fault where no window looked. There a strap ended
46 nm before the pin edge of sub-bank 6's SRAM, which leaves its vias about 26 nm from the pin
wires if the router reached those pins as it does elsewhere. No DRC of 1.0 covered that spot,
and it was not checked further.

The grid script now chooses the strap offset on the M5 track grid that keeps the vias farthest
from every SRAM pin edge: 0.528 um from the core edge, which leaves 0.636 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure_1_1``
     - after the fix
   * - strap offset from the core edge
     - 1.08 um
     - 0.528 um
   * - nearest via to an SRAM pin edge
     - 0.054 um
     - 0.636 um
   * - bump feed points, VDD and VSS
     - 192 and 192 (1.0 die)
     - 156 and 152

Both fixes change the layouts, so the release was run again from a clean checkout
(runs/release_1_1.rst).
