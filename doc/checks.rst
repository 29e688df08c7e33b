Project checks
==============

Sign-off judges timing, electrical rules, layout and the testbench. Four short checks of our
own cover what it does not measure: scan shift through every chain, unknown control outputs
after reset, the floorplan and size targets of :doc:`specification`, and the clock arrival
across the two levels. Each check names the files it read, and fails when one of them is
missing or cannot be parsed, so a stage that has not run yet shows up as a failure and never
as a pass. Each has a negative target that feeds it a bad case from tests/cases/ and passes
only when the check refuses it.

.. list-table::
   :header-rows: 1

   * - check
     - make
     - negative
   * - scan shift
     - ``check-scan-bank``, ``check-scan-top``
     - ``check-scan-negative``
   * - unknowns after reset
     - ``check-x-reset``
     - ``check-x-reset-negative``
   * - targets
     - ``check-targets-placed``, ``check-targets`` (routed)
     - ``check-targets-negative``
   * - clock across levels
     - ``check-clock-levels``
     - ``check-clock-levels-negative``

``make checks`` runs the four on the finished layouts (stage ``6_final``) and
``make checks-negative`` runs the bad cases. The simulator commands are in tools/checks.mk,
the rest in scripts/checks.mk. Work files go to build/checks/.

Scan shift
----------

tests/scan_shift_tb.sv holds ``scan_en`` high and shifts a 256-bit pattern through every
chain of a level netlist, by default the placed one (``SCAN_STAGE``, or the netlists
themselves in ``SCAN_BANK_NETLIST`` and ``SCAN_TOP_NETLIST``). The partition has four
chains. The top has eight, and each passes two partition chains, so the top run reads the
top netlist together with the partition netlist that fills its four macros. Each chain gets
its own LFSR sequence, so a link into another chain is caught as well as a cut one.

The expected length comes from the stitching rule, not from the chain itself. A level with
N scan flops (the ``SI`` pins of its netlist) and K chains gives chain c the flops from
cN/K to (c+1)N/K. A top chain c also holds partition chains 2(c mod 2) and 2(c mod 2) + 1.
A bit shifted in at edge t must appear at ``scan_out`` after edge t + L - 1, for a chain of
length L. ``SDFHx1`` has
only QN, so every stage inverts and a chain of odd length returns the complement. All 256
bits of every chain must match, and an unknown counts as a mismatch.

The simulation starts with every flop unknown and uses the kit's cell models in place. The
models exist in RVT only, so the copy of the netlist in the build folder is renamed to RVT
cells, which have the same function. The run has no delays. It shows that the chains are
connected and of the right length and polarity. Shift timing and hold are left to
sign-off's ``shift`` mode. Note that without delays a clock tree is a chain of zero-delay
buffers, so a flop clocked many buffers later than its neighbour in the chain could take the
new value in the same edge. The placed netlists have no tree, and the routed ones have not
yet been run.

Unknowns after reset
--------------------

tests/x_after_reset_tb.sv runs the RTL of ``jfu_top`` with the plain SRAM model in four
states from an all-unknown start, with no random or zero initialization. ``rst_n`` is low
for 8 cycles, two more than the deepest branch of the reset tree. The data inputs are
unknown whenever ``in_valid`` is low, as the scan engine may leave them. The rules are:

* ``in_ready`` and ``out_valid`` are known from the first edge that samples ``rst_n`` low.
* ``rsp_valid``, ``idle`` and ``crd_return`` of every partition are known from the first
  edge that samples ``rst_n`` high.
* This holds for 600 cycles after reset, and ``in_ready`` must rise within them, so the run
  is seen to pass the post-reset clear.

The specification requires the first rule. It does not say when the partition outputs
become known, so we take the end of the external reset, which the stretch at the reset
root outlasts.

Targets
-------

scripts/check_targets.py reads the DEF of both levels, the kit LEFs and the partition
abstract. ``check-targets-placed`` reads the detailed placements and ``check-targets`` the
routed DEFs (``TARGET_BANK_ROUTED``, ``TARGET_TOP_ROUTED``). A routed DEF without signal
routing fails.

.. list-table::
   :header-rows: 1

   * - target
     - level
     - limit
   * - utilization (cells, taps and macros over the core, fill left out)
     - partition
     - 54% within 5 points when placed, within 2 points when routed
   * - outline, width over height
     - top
     - from 1.4 to 1.6
   * - channel between the two partitions of a row
     - top
     - at most 12 um and no instance inside
   * - SLVT cells
     - each level, and both together
     - at most 28% of cells (taps and fill left out)
   * - placed cells
     - partition, top, all (four partitions and the top)
     - at most 23,000, 16,000 and 108,000
   * - ``fakeram_256x64``
     - partition, top, all
     - exactly 8, 2 and 34
   * - routing layers
     - partition
     - signal wires and pins up to M5, supply up to M5
   * - routing layers
     - top
     - signal wires and pins up to M7, M8 and M9 for supply only

The cell counts are the plan's estimates, so the check reports each figure and fails only
when it is exceeded. A placed DEF carries no signal wires, so the placed check covers the
layers of pins and supply wires only.

Clock across levels
-------------------

scripts/check_clock_levels.tcl links the top netlist with the partition netlist in each
macro, reads each level's parasitics at the slow and fast corners, and propagates the clock
with the functional constraints. It reads the same files as flat timing (``FLAT_*``), and
``make checks`` points them at the finished netlists and their extraction. For
the top registers and each partition it reports the insertion delay (least, mean, most) and
the skew. For each partition it also reports the arrival at its root buffer, its own
insertion delay, and the offset of its register mean from the top register mean, which the
port budgets take as the common reference (:doc:`budgets`).

A level whose clock net drives registers directly has no tree, and the check fails. The
skew of each level, and the offset of each partition from the top, must be within 40 ps
(``clock_skew_limit`` of the partition settings). scripts/clock_report.tcl checks each
partition alone with its macros, and the top's own clock report takes the partition
insertion delay from the partition timing view. This check repeats the comparison with both
netlists and their parasitics, so it does not depend on the view.

Results
-------

The figures below come from the placed databases of both levels, before any clock tree.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - scan shift, partition
     - four chains of 1,136
     - pass
   * - scan shift, top
     - eight chains of 2,878 or 2,879 (two partition chains and 606 or 607 top flops)
     - pass
   * - unknowns after reset
     - every output known, ``in_ready`` high 282 cycles after reset
     - pass
   * - partition utilization, placed
     - 50.3% of 16,515 um2
     - pass
   * - top outline
     - 364.284 x 246.78 um, 1.48
     - pass
   * - channels
     - 10.26 um, empty
     - pass
   * - SLVT
     - 2.4% partition, 6.0% top, 3.6% together
     - pass
   * - placed cells
     - 13,633 partition, 25,076 top, 79,608 in all
     - top over its plan of 16,000
   * - SRAMs
     - 8, 2 and 34
     - pass
   * - layers, placed
     - partition pins on M5 and supply on M1 to M5, top pins on M4 and M5
     - pass
   * - routed targets
     - no routed DEF at either level
     - fail
   * - clock across levels
     - no tree at either level
     - fail

Every negative target refused its bad case:

.. list-table::
   :header-rows: 1

   * - case
     - refused with
   * - tests/cases/scan_broken_link.sed (the first chain link inside the partition tied low)
     - chain 2 wrong in 138 of 256 bits
   * - tests/cases/x_reset_removed.sed (``rsp_valid`` keeps its value in reset)
     - ``rsp_valid`` unknown in every partition from the first checked cycle
   * - tests/cases/targets_doubled_cells.sed (every placed partition cell twice)
     - 27,266 cells, 66.2% utilization, 134,140 cells in all
   * - tests/cases/targets_bad_top.def (square die, 20 um channels with a cell, one SRAM,
       SLVT cells, a wire and a pin on M8)
     - all nine faults
   * - a routed DEF that does not exist
     - no DEF
   * - the placed netlists of both levels
     - no clock tree in the top or in any partition

Not yet checked
---------------

The routed targets, the scan shift on routed netlists and the clock comparison across
levels wait for the clock trees and routing of both levels. Until then ``check-targets``
and ``check-clock-levels`` fail. The skew and offset limits of the clock check have not yet
been seen to fail on a design with a tree. The top is over its cell plan by 9,076 cells;
the total stays under its plan.
