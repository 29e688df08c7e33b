First sign-off runs of the top
==============================

Whole runs of ``signoff run signoff/jfu_top.toml`` judged the routed top of
runs/top_route_first.rst, with the partition at its views and its own GDS merged in. The
partition came from its final database of 182.952 x 97.20 um with port buffers. Its whole run
said OPEN at first, and SIGNOFF PASS on the same database once its bench was complete
(runs/bank_first_signoff.rst).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed checks
   * - ``top_final_port_buffers``
     - M8 and M9 mesh at 10.8 um
     - SIGNOFF FAIL
     - gatesim, ir, drc, levels, record
   * - ``top_mesh_halved``
     - mesh at 5.4 um
     - stopped after ir passed
     - gatesim (the rest not run)
   * - ``top_final_stack_rows``
     - mesh at 5.4 um, stacks from M5 to M8 of eight cut rows
     - SIGNOFF FAIL
     - gatesim, levels (against the OPEN partition run)
   * - ``top_levels_partition_pass``
     - the same layout, against the partition's passing run
     - SIGNOFF OPEN
     - gatesim (in signoff/pending)

An earlier run on a GDS whose mirrored partitions stood on their origins failed ``lvs``
(gds/cells) and ``equiv`` (macros), and was stopped. Both are mended in the flow and the
configuration (runs/top_route_first.rst, and below).

IR drop
-------

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 2.362 % (at most 2), 16.5 mV at u_bank1 (284.928, 197.039)

Sign-off counts each partition at the 52.47 mW of its own workload run, and the whole top at
236 mW. The worst point lies inside the north-east partition, where the mesh carries the
partition current from the bumps to its M5 pins. The flow's estimate had read 0.41%, because
the kit gives M8 and M9 a far lower resistance than sign-off takes, so the flow's figure only
compares grids.

M8 and M9 allow straps of at most 2.0 um, and a strap over 1.8 um needs two cuts in every
via, so we kept the 1.6 um straps and halved their pitch to 5.4 um. The bumps stay on their
32.4 um checkerboard and land on the nearest strap of their net.

.. list-table::
   :header-rows: 1

   * - mesh
     - VDD
     - VSS
   * - 1.6 um at 10.8 um
     - 2.36%
     - under 2% (passed)
   * - 1.6 um at 5.4 um
     - 1.21%
     - 1.04%
   * - 1.6 um at 5.4 um, eight cut rows in each stack
     - 1.41%
     - 1.28%

With the partition's own 0.13% each rail stays under the 3% of the two levels together.

DRC
---

.. code-block:: text

   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 1641 of 'Max. vertical width of M6 : 640nm' at (150.12, 127.98) ...
           fail rule/V7.M7.EN.1: 298 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Both come from the supply stacks between the M5 straps and the M8 mesh. The grid generator
filled the whole crossing of an M5 strap with a 1.6 um M8 strap with cuts, so the M6 pad of
each stack stood 1.536 um tall against the 0.64 um that M6 allows, and where the V7 array had
one row more than the V6 array below it, its outer cut had no M7 above and below. Each such
stack now has at most eight rows of cuts: its M6 pad is 0.600 um, which is also no multiple of
the 64 nm minimum width that rule M6.W.3 bars, and both cut arrays have eight rows, so M7
encloses every V7 cut by 11 nm above and below. The drop rose by 0.2 points with the fewer
cuts. In the third run ``drc`` passed with no marker in a rule that stock blocks keep, and
the GDS held every cell, wire and via of the database.

Gate simulation
---------------

.. code-block:: text

   FAIL  gatesim      0 of 16 items passed
           fail synth/test=workload: fails from seed3, ones: BENCH FAIL, after: ERROR workload edge 2:
                in_ready 1 out_valid 0 after an edge with rst_n low
           fail final/test=workload: fails from seed3, ones: BENCH FAIL, after: ERROR workload edge 2:
                in_ready 0 out_valid 1 after an edge with rst_n low

Every test fails in the same way on the synthesized and on the routed netlist, from the third
random start and from the all-ones start, while the RTL bench passes all 11 runs. The
specification holds ``in_ready`` and ``out_valid`` low from the first edge that samples
``rst_n`` low. In the netlists one of them is still high after that edge when the registers
start at random, so some register that drives it is not cleared at that edge. The fault is
the same before layout, so it is for the RTL and its reset, not for the flow. It stands in
signoff/pending.

Levels
------

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail jfu_bank: build/flowA2b/signoff/jfu_bank/report.json says OPEN, but changed since:
                rtl/jfu_subbank.sv, rtl/jfu_dispatch.sv, rtl/jfu_packer.sv

The partition's whole run was OPEN (gate simulation and mutants), and its RTL had changed
since that run. The check needs a PASS of the partition on the same GDS and RTL. The
partition's third run passed on the same database (the same GDS, byte for byte) and the
current RTL, and with that run the check passed (``--only levels``, then the last whole
run). The row left signoff/pending. The last whole run ended:

.. code-block:: text

   SIGNOFF OPEN jfu_top (not signed off): 29 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults

Other checks
------------

In the third run the timing checks passed in both modes at SS, TT and FF with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - worst
     - where
   * - setup, func, SS
     - +50.4 ps
     - ``u_minmax.low1[1]`` to ``u_minmax.low2[22]``
   * - hold, func, FF
     - +9.7 ps
     - ``u_control.core_stage_n`` to ``u_packer.rb_word_q[59]`` (SI)
   * - port registers against the mean clock, SS
     - 7.0 ps
     - ``u_egress.out_valid``, 44.5 ps allowed
   * - clock slew, TT
     - 26.6 ps
     - 60 ps allowed

No slew, capacitance or fanout limit was missed. Routing, LVS, equivalence, crossings, grid,
power (236 mW), the bench with its goals (4 keys per cycle, 13 cycles of latency against 14),
coverage and mutants passed. The ``record`` check failed in the first run only because
runs/signoff.csv had no row for the top. The third run was made with ``--record`` and wrote
29 figures there.

Equivalence at first failed on the partition scan inputs, which the RTL ties low and the
flow stitches into the chains:

.. code-block:: text

   fail macros: 16 of 534 macro inputs differ from the synthesised netlist: u_bank3/scan_in[0], ...

The top configuration now holds ``jfu_bank/scan_in*`` at 0 beside ``scan_en`` for the
comparison, with its reason, and equivalence passed.

Not run or not checked
----------------------

* The deck ran on 190 of the die's 950 windows of 10 um in each run, as it does for a die of
  this size. The windows it left out were not checked.
* Gate simulation of the top still fails from two random starts (above). It stands in
  signoff/pending with its figure.
