Release 1.1
===========

Release 1.1 narrows the port contract of the partition ``jfu_bank`` to the orders that
dispatch sends, removes the logic that only the wider contract needed, shrinks both levels
around the smaller partition, and signs both off again at the targets of 1.0. The function of
the unit is unchanged: the locked unit bench passes every run with the same figures.

The release run ``release_1_1`` was made in a fresh clone of commit f042beb with an empty
``build/``, on four to eight threads a run. It ran the steps of ``make signoff SIGNOFF_FLAGS=--record``,
``make release`` and ``make handoff``, but side by side rather than one after the other, so
that they fitted the session:

.. code-block:: text

   make jfu_bank-final jfu_top-final
   make flat-timing; make checks
   make jfu_bank-signoff SIGNOFF_FLAGS=--record
   make release-bank
   make handoff-jfu_bank                       # after the partition's whole run
   signoff run -j 8 --out build/signoff/jfu_top --record signoff/jfu_top.toml
   signoff run -j 6 --release --out build/signoff/jfu_top_release signoff/jfu_top.toml

The sixth line is the recipe of ``make jfu_top-signoff`` without its dependence on the
partition's run, and the last that of ``make release-top``, with more cores. The top's levels check, which reads the partition's whole run, comes last in
the top's run and found it finished. The first clean run of the release, ``closure_1_1``,
failed at the top on IR drop and DRC (runs/closure_1_1.rst); the two fixes changed both
layouts, so every figure below comes from ``release_1_1``.

What changed
------------

* Contract. The partition takes only sets or only tests at a time, with a drain between the
  kinds, so a test always issues as it arrives and results are never held (interface, section
  Port contract). The queues lost their test bit and tag, each sub-bank keeps one hit
  register, and the result arbiter is an OR. A request that meets the partition's reset is
  dropped at the port register.
* Checks. Assertions on the partition ports (``rtl/jfu_bank_contract.sv``) run in every
  partition in every simulation of the RTL, and in the partition bench on its netlist. The
  partition bench keeps the contract, and ``make bank-contract-negative`` (in CI) drives
  eight orders outside it and three faults at the ports: all eleven trip their rule. The
  protocol models follow the contract, and ``make model`` passes its 18 runs.
* Outline. The partition is 178.632 x 94.77 um (182.952 x 97.20 in 1.0), which keeps its
  macro pairs, channels, pin corner, grid, scan and clock structure. The top follows at
  369.684 x 241.92 um.
* Hold repair. Repair adds delay only where an endpoint misses its margin, hold is repaired
  before setup at the top's tree and not at all at detailed placement, and the margins are
  6 ps in the partition and 3 ps at the top (runs/hold_cells.rst).
* Grid. The partition's M5 straps take the offset on the track grid that keeps their vias
  onto the SRAM supply bars farthest from the SRAM pin edges (0.636 um), and the top's bump
  feed points are those of the 1.1 die (runs/closure_1_1.rst).
* Setup repair on global routes holds the scan enable at 0, as the tree stage does. With the
  enable free it had buffered paths that only shift mode uses, at 10 ns.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS jfu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make release:
   SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing passed in both modes at SS and FF, and every project check of ``make checks``
passed. ``make handoff`` wrote the views of both levels and passed its own checks on them.

The partition's whole run first stopped before it began, in a race between the makes that
started side by side over the stamp files of the build folder, and ran again 13 minutes
later. The top's first whole run and release run, started at the same time, read the
partition's report before it existed and stopped on power and IR drop; both were run again
once the partition's run had ended. Only the runs named above count.

1.0 against 1.1
---------------

Release 1.0 figures are those of run ``closure_clean`` (runs/closure_clean.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - placed cells, partition
     - 21,162
     - 15,790
   * - placed cells, top
     - 28,966
     - 27,181
   * - placed cells, unit
     - 113,614
     - 90,341
   * - flops, partition and top
     - 5,920 and 4,929
     - 5,184 and 4,929
   * - flops, unit
     - 28,609
     - 25,665
   * - cell area as signed off, partition and top (um2)
     - 3,610 and 4,529
     - 3,112 and 4,336
   * - partition outline, die area
     - 182.952 x 97.20 um, 17,783 um2
     - 178.632 x 94.77 um, 16,929 um2
   * - top outline, die area
     - 378.324 x 246.78 um, 93,363 um2
     - 369.684 x 241.92 um, 89,434 um2
   * - partition utilization
     - 54.1%
     - 53.8%
   * - power in the workload runs, unit and partition (estimates)
     - 236.8 mW and 52.67 mW
     - 234.8 mW and 52.33 mW
   * - setup at SS, sign-off partition and top
     - +88.5 and +50.4 ps
     - +125.3 and +63.1 ps
   * - hold at FF, sign-off partition and top
     - +10.4 and +9.7 ps
     - +5.8 and +2.2 ps
   * - flat timing, setup at SS, hold at FF and at SS
     - +42.6, +10.1 and +24.3 ps
     - +48.8, +3.1 and +11.8 ps
   * - hold cells, partition, top and unit
     - 742, 2,833 and 5,801
     - 277, 1,075 and 2,183
   * - mutants, partition bench
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - mutants, top bench
     - 27 of 30 and 17 of 20
     - 29 of 30 and 19 of 20, 99.7% lines and 99.6% branches
   * - coverage, partition and top (lines)
     - 100% and 99.7%
     - 100% and 99.7%

The unit lost 23,273 cells (20%). The partitions account for 21,488 of them, most in their
units (specification section Partition) and the rest in hold cells that the flow no longer
adds. The top lost 1,785 cells, and its hold cells fell by 1,758.

Hold cells by class
-------------------

Counted by ``make hold-classes`` on the routed levels (runs/hold_cells.rst).

.. list-table::
   :header-rows: 1

   * - class
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
   * - input ports
     - 94
     - 177
     - 1,800
     - 926
   * - partition pins at the top
     -
     -
     - 243
     - 0
   * - output ports
     - 0
     - 0
     - 6
     - 0
   * - scan shift
     - 221
     - 48
     - 230
     - 60
   * - SRAM inputs
     - 318
     - 40
     - 217
     - 31
   * - register to register
     - 94
     - 12
     - 216
     - 9
   * - mixed ends
     - 15
     - 0
     - 121
     - 49
   * - all
     - 742
     - 277
     - 2,833
     - 1,075

Margins
-------

Setup improved at both levels and in flat timing. Hold at sign-off fell by 4.6 ps in the
partition and by 7.5 ps at the top, and flat hold at FF by 7.0 ps, all less than
10 ps. In 1.0 the hold repair padded endpoints that already met their margin, which left
those figures above the margins that the flow asked for (2 ps and 0). In 1.1 the margins are
6 ps and 3 ps and are kept without padding, so the signed-off hold slack now lies close to
them. The partition's input ports take more hold cells than in 1.0 (177 against 94), which was
not looked into further.

The ECO stage found hold misses on the routed databases of both levels, down to +0.4 ps in
the partition and +1.1 ps at the top at FF against margins of 6 and 3 ps, and mended them with
3 and 9 delay cells. Detailed routing moves a few endpoints after
the last repair on global routes, which is what the ECO stage is for.

Not checked
-----------

* SRAM figures rest on the typical-only SRAM view and are estimates, as in 1.0.
* The DRC deck ran on 185 of the 925 of the top's windows.
* The queue of six entries was kept although the present credit loop leaves at most three sets
  waiting; fewer entries than credits were not tried.
* A partition hold budget above zero on its input ports, which would save delay cells at
  FF, was not tried.
