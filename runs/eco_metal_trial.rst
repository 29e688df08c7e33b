Metal-only ECO trials (release 1.5)
===================================

Release 1.5 adds spare cells to both levels and a metal-only ECO stage, flow/eco_metal.tcl
(doc/integration.rst, section Metal-only ECOs). We tried the stage with one change at each
level, each the size of a late fix, and signed each result off with its own configuration.
The changes are trials only. They are not in the specification and are not released.

The trials were first made on the routed 1.5 databases with spares, copied into a base
folder before the release build (here called **eco_base**), and then again on the build of
run ``release_1_5`` (``ECO_BASE`` pointed at that build folder, which the stage only reads).
The final DEFs of both levels are equal byte for byte in the two folders, and so are the
trials' DEF and Verilog files, so the stage figures below hold for both. The sign-off lines
of section Release build are from the runs on the release build:

.. code-block:: text

   make jfu_bank-eco-trial-signoff ECO_BASE=<build of release_1_5> THREADS=4
   make jfu_top-eco-trial-signoff ECO_BASE=<build of release_1_5> THREADS=4

Bases
-----

.. list-table::
   :header-rows: 1

   * - level
     - placed cells (final stage)
     - complete spare groups
     - setup SS, functional
     - hold FF
   * - ``jfu_bank``
     - 16,061
     - 31
     - +134.6 ps
     - +7.1 ps
   * - ``jfu_top``
     - 27,419
     - 41
     - +31.7 ps
     - +4.7 ps

Setup and hold are the final stage's own figures on eco_base. A group is complete when all
16 of its cells are present and unused.

Where the trials go
-------------------

The trials go where the spares lie farthest from the logic. ``make LEVEL-spare-distance``
measures, for every logic cell of the base, the Manhattan distance from the cell's center to
the center of the nearest complete spare group (build/eco/LEVEL_spare_distance.txt).

* Partition. The farthest register is ``crd_return[14]``, the credit port register of
  sub-bank 7, 19.49 um from ``spare_g18``. Only the scan input buffers at the pin edge lie
  farther (45.09 um), and no late fix of the function touches them. The trial therefore delays
  the credit return of sub-bank 7.
* Top. The farthest registers are the bit index of a partition's return register in the
  packer (``u_packer.ret_bit[0]``, 18.92 um from ``spare_g14``). We found no late fix of one
  flop and a few gates that is sensible there, since the bit index feeds a 64-way decode. The
  trial takes the next family of the list, the dispatch's credit counters, and the query
  (``SPARES_CANDIDATES='u_dispatch.credit*'``) ranks the counter of partition 2, sub-bank 2
  (bits ``credit[54]`` to ``credit[56]``) farthest, 16.79 um from ``spare_g30``. It is the
  twelfth register of the whole top list.

Changes
-------

.. list-table::
   :header-rows: 1

   * - level
     - RTL patch
     - gates on spares
     - spares used (span)
   * - ``jfu_bank``
     - eco/jfu_bank_trial.patch: sub-bank 7 returns its credits (``crd_return[15:14]``) one
       cycle late
     - 2 flops, 2 inverters, 2 NOR2 (eco/jfu_bank_trial.eco)
     - all from ``spare_g18``: inverters 11.8 and 12.3 um, flops 1.7 and 2.9 um, NOR2 20.8
       and 15.7 um
   * - ``jfu_top``
     - eco/jfu_top_trial.patch: the dispatch counts the credits of partition 2, sub-bank 2
       (``crd_return[2][5:4]``) one cycle late
     - 2 flops, 4 inverters, 2 NOR2 (eco/jfu_top_trial.eco)
     - ``spare_g10``: inverters 13.1 and 13.2 um; ``spare_g22``: NOR2 48.5 and 48.2 um, flops
       4.4 and 5.2 um, inverters 18.1 and 24.5 um

The span is the Manhattan distance from the spare to the farthest pin that it connects. The
top's NOR gates reach 48 um because one of their inputs is ``rst_core_n``, whose register sits
in the control logic. The stage took the top's first two inverters from ``spare_g10``, nearer to
the partition's credit pins than ``spare_g30``, and the rest from ``spare_g22``.

The late credit registers have no reset in the partition, where ``retired`` is zero throughout
a reset, and take ``rst_core_n`` at the top like the counters they feed. Delaying a credit
is safe at both levels because a credit that arrives late only holds a send back for a cycle.

Each trial takes two spare flops. These are plain DFFHQNx1 outside the scan chains, so the
two late credit registers of each level are not scanned, and full scan is lost for 2 of the
partition's registers and 2 of the top's. The chains themselves are intact. The project's scan
shift check passed on both trial netlists, the top's with the base partition netlist:

.. code-block:: text

   make check-scan-bank SCAN_BANK_NETLIST=build/eco/jfu_bank_trial/6_final.v
   SCAN PASS: 4 chains                  (1296 flops each)
   make check-scan-top SCAN_TOP_NETLIST=build/eco/jfu_top_trial/6_final.v SCAN_BANK_NETLIST=<eco_base>/jfu_bank/6_final.v
   SCAN PASS: 8 chains                  (3208 flops each, 3209 in chain 7)

Stage results
-------------

The stage ran on eco_base with ``make jfu_bank-eco-trial`` and ``make jfu_top-eco-trial``,
four threads each. No endpoint fell under setup 0 or under the hold margin, so no spare was
taken for a repair, and the router moved no wire beyond the nets whose wires the stage
removed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``jfu_bank`` before
     - ``jfu_bank`` after
     - ``jfu_top`` before
     - ``jfu_top`` after
   * - functional setup SS
     - +134.58 ps
     - +134.65 ps
     - +31.67 ps
     - +31.38 ps
   * - functional setup FF
     - +264.53 ps
     - +264.18 ps
     - +199.21 ps
     - +198.18 ps
   * - functional hold SS
     - +18.83 ps
     - +18.83 ps
     - +15.00 ps
     - +15.41 ps
   * - functional hold FF
     - +7.07 ps
     - +7.07 ps
     - +4.72 ps
     - +4.72 ps
   * - shift setup SS
     - +9334.58 ps
     - +9334.65 ps
     - +5215.12 ps
     - +5214.84 ps
   * - shift setup FF
     - +9464.53 ps
     - +9464.18 ps
     - +5326.44 ps
     - +5327.06 ps
   * - shift hold SS
     - +18.83 ps
     - +18.83 ps
     - +15.00 ps
     - +15.41 ps
   * - shift hold FF
     - +7.07 ps
     - +7.07 ps
     - +4.72 ps
     - +4.72 ps
   * - slew, capacitance, fanout violations
     - 0
     - 0
     - 0
     - 0
   * - nets rerouted
     -
     - 12
     -
     - 13
   * - other nets the router moved
     -
     - 0
     -
     - 0
   * - wall time of the stage
     -
     - 30.5 s
     -
     - 54.0 s

Each figure is the stage's own, on wires extracted as sign-off extracts them, each mode with
its own constraints. The worst paths of both levels lie elsewhere, so the worst slack barely
moves. The changed paths themselves, in the functional mode:

.. code-block:: text

   jfu_bank                          setup SS    hold FF
   crd_return[14]/D                   589.31      28.88
   crd_return[15]/D                   589.21      31.11
   spare_g18_flop_0/D                 662.05      25.13
   spare_g18_flop_1/D                 660.53      25.53

   jfu_top (counter inputs are timed through)
   _43624_/CI                         414.73      50.45
   _43626_/A                          449.08      57.13
   spare_g22_flop_0/D                 548.40      33.34
   spare_g22_flop_1/D                 564.14      33.29

Runs of the stage, all on eco_base:

* Partition, first run (30.7 s).
* Top, first run (57.8 s). It stopped with ``the ECO leaves no timed path to _43624_/CI, no
  timed path to _43626_/A``: the counter pins that the change moved lie inside the logic, where
  no path ends, and the stage only looked for paths ending at them. The same run also took the
  two inverters that read the partition's credit pins from ``spare_g04``, 71 um away, because it
  placed a macro pin at the macro's center. The stage now times such pins through, and places
  every pin by its own shapes.
* Partition, second run (30.5 s), and top, second run (54.0 s), with those fixes. The
  partition's DEF and Verilog equal those of its first run byte for byte. Sign-off judged the
  top's layout from this run.
* Both levels again (30.0 s and 49.1 s) with the stage as committed, after the repair search
  lost its limit of 200 endpoints a group. Both DEF and Verilog files equal those of the second
  runs byte for byte, and sign-off judged the partition's layout from this run. The figures
  above come from the second runs, whose reports give the changed paths.

Sign-off
--------

Each trial was signed off with ``make LEVEL-eco-trial-signoff``, which runs the checks
``frozen, equiv, rtl, structure, routing, lvs, parasitics, slack, electrical`` with
``-D build=`` on eco_base and ``-D trial=`` on the trial's folder. The function group (bench,
coverage, mutants, gatesim) was left out, because the trial changes are not in the
specification and the benches check the specified function. The ``[frozen]`` start is the
base's final DEF: sign-off's reader refused the layout database with ``incompatible database
schema revision 0.139 > 0.129``, as a first try on a scratch copy showed.

Partition, run ``build/signoff/jfu_bank_eco_trial``, on the layout of the stage as committed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 60 s
   PASS  frozen       4 of 4 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  routing      6 of 6 items passed, 510 s
   PASS  rtl          6 of 6 items passed, 511 s
   PASS  electrical   13 of 13 items passed, 538 s
   PASS  parasitics   3 of 3 items passed, 540 s
   PASS  slack        36 of 36 items passed, 540 s
   SIGNOFF PARTIAL jfu_bank_eco_trial (not signed off): 9 passed; not run: lock, design, bench, ...

An earlier run on the first run's layout, the same DEF, had passed the same nine checks with the
same figures. We ran it again because the GDS had been streamed anew since, and two streams of
one DEF differ in record order.

Top, run ``build/signoff/jfu_top_eco_trial``:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  frozen       4 of 4 items passed, 283 s
   PASS  electrical   13 of 13 items passed, 750 s
   PASS  parasitics   3 of 3 items passed, 755 s
   PASS  slack        36 of 36 items passed, 756 s
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  routing      6 of 6 items passed, 858 s
   PASS  rtl          6 of 6 items passed, 862 s
   SIGNOFF PARTIAL jfu_top_eco_trial (not signed off): 9 passed; not run: lock, design, bench, ...

Both verdicts are PARTIAL only because ``--only`` leaves the other checks out; every check that
ran passed. The top's equivalence and RTL checks took the partitions as the views of the base,
and its LVS traced the GDS to the partitions' pins without checking inside them.

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - ``jfu_bank``
     - ``jfu_top``
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets_rerouted
     - 12
     - 13
   * - setup, functional SS
     - +134.69 ps
     - +31.30 ps
   * - hold, functional FF
     - +6.34 ps
     - +4.70 ps
   * - hold, functional SS
     - +18.84 ps
     - +15.02 ps

Sign-off's worst hold at FF in the partition (+6.34 ps) lies at the write data of sub-bank 3's
SRAM, outside the change, 0.7 ps under the stage's own figure. The flow and sign-off are known
to differ by up to about 1 ps at the SRAM data inputs (runs/correlation.rst). No changed path is
among the worst hold paths that sign-off reports at either level.

Release build
-------------

On the build of run ``release_1_5``, the stage took 57.8 s (partition) and 67.3 s (top) beside
the release command's sign-off, and wrote the same DEF and Verilog as on eco_base. Sign-off,
runs ``build/signoff/jfu_bank_eco_trial`` and ``build/signoff/jfu_top_eco_trial`` with ``-D
build=`` on the release build:

.. code-block:: text

   jfu_bank_eco_trial
   PASS  structure    7 of 7 items passed, 104 s
   PASS  frozen       4 of 4 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  rtl          6 of 6 items passed, 386 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  routing      6 of 6 items passed, 557 s
   PASS  electrical   13 of 13 items passed, 599 s
   PASS  parasitics   3 of 3 items passed, 601 s
   PASS  slack        36 of 36 items passed, 602 s
   SIGNOFF PARTIAL jfu_bank_eco_trial (not signed off): 9 passed; not run: lock, design, bench, ...

   jfu_top_eco_trial
   PASS  structure    6 of 6 items passed, 81 s
   PASS  frozen       4 of 4 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 438 s
   PASS  parasitics   3 of 3 items passed, 544 s
   PASS  electrical   13 of 13 items passed, 545 s
   PASS  slack        36 of 36 items passed, 547 s
   PASS  lvs          7 of 7 items passed, 651 s
   PASS  routing      6 of 6 items passed, 703 s
   PASS  rtl          6 of 6 items passed, 707 s
   SIGNOFF PARTIAL jfu_top_eco_trial (not signed off): 9 passed; not run: lock, design, bench, ...

The frozen figures are the same as on eco_base: cells added, removed, resized and moved 0, 0, 0
and 0 at both levels, 12 nets rerouted in the partition and 13 at the top. Setup at SS is
+134.69 ps (partition) and +31.30 ps (top) after the change, against +134.6 and +33.0 ps for
the released layouts without it; hold at FF is +6.34 and +4.70 ps, the released layouts'
+6.34 and +4.48 ps. The top's worst setup and hold endpoints changed by the trial's rerouted
nets were not traced one by one.

Repair by spares
----------------

Neither trial needed a repair. ``make check-eco-repair`` runs the partition trial with the hold
margin raised to 40 ps (tests/cases/eco_metal_hold_margin.tcl), above its new flop inputs. The
stage took four spare delay cells, one from each of four groups since a group has one
(42.6 s):

.. code-block:: text

   FLOW eco_metal repair spare_g18_flop_0/D with spare_g18_delay_0
   FLOW eco_metal repair spare_g18_flop_1/D with spare_g07_delay_0
   FLOW eco_metal repair port_data[62]$_DFF_P_/SI with spare_g03_delay_0
   FLOW eco_metal repair rsp_tag[4]$_DFF_P_/SI with spare_g23_delay_0
   FLOW eco_metal path spare_g18_flop_0/D setup_slow 596.91 hold_fast 58.44
   FLOW eco_metal path spare_g18_flop_1/D setup_slow 535.49 hold_fast 84.56

Both new flop inputs ended above the margin. The moved ``crd_return`` inputs stayed under it
(28.9 and 30.1 ps), as the stage repairs only an endpoint that was over the bar in the base or
lost more than 1 ps. The two scan inputs had held the margin in the base and fell under it (34.4 and 35.8 ps) after
the route. We did not trace which wires moved them. The second delay cell lies 20.6 um from
its flop, because ``spare_g18`` had given its own to the first. This case was not
signed off.

Negative cases
--------------

``make check-eco-negative`` on eco_base refused all three bad inputs:

.. code-block:: text

   eco_unknown_net: FLOW FAIL: tests/cases/eco_unknown_net.eco: idle_next_missing is no net of the base and no new gate drives it
   eco_unknown_function: FLOW FAIL: tests/cases/eco_unknown_function.eco:2: no spare function and2
   no spares: SPARES FAIL: no complete spare group in 2_3_power_grid.odb

DRC
---

Sign-off's drc check was not part of the nine-check runs. A draw of the partition trial was
made afterwards on the release build (``signoff run --only drc`` with the trial's
configuration, 3 threads, 1,083 s): ``PASS  drc  3 of 3 items passed``, 36 windows, 4 of
them among the 13 that the trial touches ((12, 2), (14, 0), (14, 1) and (14, 2)). The top
trial's draw, which takes about an hour, was not run. The trials' DRC is the own window check on every window that a rerouted net or a used spare
touches, listed from the DEF difference (runs/eco_drc_windows.rst). On the release build it
passed at both levels: 13 of 180 windows in the partition (14.0 min) and 19 of 925 at the top
(13.1 min), no marker of a judged rule, the latch-up markers at the clip edge. Its negative
case, a spacing fault beside a rerouted net in a window without logic, is refused.

Not tried
---------

* The DRT-1231 recovery and the setup buffer were not needed by either trial and have not run.
  The repair by delay cells ran only in the forced case above.
* The function checks, gate-level simulation and the power and IR checks were not run.
