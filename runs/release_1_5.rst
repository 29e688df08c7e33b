Release 1.5
===========

Release 1.5 readies release 1.4 for late fixes. The function, ports, outline, pin edges and
period are those of 1.4, and the RTL is unchanged. Both levels now carry a pool of spare cells
in their base layers, a metal-only ECO stage maps a gate-level change onto them, and one trial
change at each level qualified the pool and the stage under sign-off's frozen check. The top's
clock-level drift was refitted on the first routed 1.5 top, and the README was cut to a
hand-off page. The plan was reviewed as E1 to E5 (doc/design_review.rst).

The release run ``release_1_5`` was made in a fresh clone of commit 699de91 with an empty
``build/`` (a link to a new folder under /var/cache), on a machine of 15 cores, with the one
release command:

.. code-block:: text

   make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

The command started at 03:56 and ended at 06:08 (2 h 12 min) with exit status 0. Both layouts
were finished, GDS included, about 12 minutes after the start, and the rest was sign-off,
beside the trials and the DRC runs below (load 10 to 17 on 15 cores).

Tag ``v1.5`` marks commit 699de91. The commits after it merge the ECO stage, the trials and
their DRC check, and add the records; none changes a stage of the released layouts. The
layouts of the run equal those of the build on which the spares were first judged, DEF for
DEF byte for byte and GDS record for record.

What changed
------------

* Spare cells. The placement stage creates groups of 16 cells after the second global
  placement (flow/spares.tcl): two NAND2, two NOR2, AOI22, OAI21, XOR2, an AO22 as 2:1 mux, two
  inverters, BUFx2, BUFx4, the hold delay cell, two plain flops and a tie cell, in the mix that a
  count of the synthesized functions gives (doc/specification.rst, section Spare cells). The
  pool is 2% of the standard-cell area at placement. Group centers are picked among the flops,
  each next one farthest from those picked, and each group takes the nearest free row span.
  Inputs are tied low by the group's tie cell, outputs are open, the flops hang on the clock
  net so that the tree clocks them, and the gates are dont_touch.
* Checks. ``make check-spares`` (part of ``make checks``) holds each level's groups, ties,
  clocks, places since placement, share, utilization and spread; the floorplan checks leave the
  spare flops out of the scan rules by name, and the cell breakdown counts spares as a unit of
  their own (runs/spare_checks.rst).
* Metal-only ECO stage. flow/eco_metal.tcl maps a change in eco/ onto the nearest free spares,
  reroutes the touched nets, extracts and times as sign-off does, and repairs only by rewiring
  further spares (doc/integration.rst, section Metal-only ECOs; runs/eco_metal_trial.rst).
* Drift. The top's clock-level drift is -1.2 ps (SS) and -0.9 ps (FF), the mean fall measured
  on the first routed 1.5 top, in place of -2.4 and -1.7 ps from 1.3 (runs/wire_rc.rst).
* README. The hand-off page keeps the design, the picture, the targets, build and test, tools
  and open items; the release history moved to runs/releases.rst and the make targets and
  stages to doc/flow.rst.

Verdicts
--------

.. code-block:: text

   make signoff (the whole runs, with the record):
   SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release runs:
   SIGNOFF PASS jfu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing passed in both modes at SS and FF, every project check of ``make checks`` passed
(``check-spares`` among them), ``make check-hold-margin`` passed, and the hand-off wrote the
views of both levels and passed its own checks on them:

.. code-block:: text

   jfu_bank func hold at FF +6.34 ps, repair margin 6 ps: met (build/signoff/jfu_bank_release)
   jfu_bank shift hold at FF +6.34 ps, repair margin 6 ps: met (build/signoff/jfu_bank_release)
   jfu_top func hold at FF +4.48 ps, repair margin 3 ps: met (build/signoff/jfu_top_release)
   jfu_top shift hold at FF +4.48 ps, repair margin 3 ps: met (build/signoff/jfu_top_release)
   HOLD MARGIN PASS
   HANDOFF jfu_bank sign-off verdict PASS (build/signoff/jfu_bank_release/report.json)
   HANDOFF jfu_top sign-off verdict PASS (build/signoff/jfu_top_release/report.json)

CI (``.ci/run`` on a clean clone with an empty HOME) passed its seven steps on commit 699de91
in about 12 min, and again on commit b0fa5e8, which holds the ECO stage and the checks merged
after the tag, in about 20 min beside the release command's sign-off.

Spare pool
----------

From ``make check-spares`` in the release command:

.. code-block:: text

   SPARES jfu_bank groups 31 complete 31 cells 496
   SPARES kept since global placement: 496 of 496
   SPARES area 58.76 um2 (1.895 um2 a group) of 3195.02 um2 standard cells; share 1.84% of all, 1.87% of the rest
   SPARES share after global placement 2.02% of 2910.01 um2 without spares, target 2.0% within 0.07
   SPARES utilization 54.34% with spares, 53.98% without (cells, taps and macros over 16343.07 um2 of core)
   SPARES spread 18.82 um over 5184 flops, limit 30.0 um, set by crd_return[14]$_SDFF_PP0_
   SPARES PASS jfu_bank
   SPARES jfu_top groups 41 complete 41 cells 656
   SPARES kept since global placement: 656 of 656
   SPARES area 77.71 um2 (1.895 um2 a group) of 4365.73 um2 standard cells; share 1.78% of all, 1.81% of the rest
   SPARES share after global placement 1.98% of 3931.10 um2 without spares, target 2.0% within 0.05
   SPARES utilization 83.44% with spares, 83.36% without (cells, taps and macros over 88117.55 um2 of core)
   SPARES spread 18.25 um over 4929 flops, limit 30.0 um, set by u_packer.ret_bit[0]$_DFF_P_
   SPARES band thirds: west 13, centre 17, east 11
   SPARES PASS jfu_top

No log of the scan swap, placement or clock tree stage holds ODB-0369 or ODB-0370. The share is
2% of the area at placement and 1.8% of the final area, which the tree, repair and hold cells
raise by about 10%.

Trials
------

Both trials ran on this run's build (runs/eco_metal_trial.rst). The partition's sub-bank 7
returns its credits one cycle late, and the top's dispatch counts the credits of partition 2,
sub-bank 2 one cycle late; each takes two spare flops, two NOR2 and two or four inverters,
where the spares lie farthest from the logic (19.5 um and 16.8 um from the nearest group).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off (frozen, equiv, rtl, structure, routing, lvs, parasitics, slack, electrical)
     - 9 passed
     - 9 passed
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted; other nets the router moved
     - 12; 0
     - 13; 0
   * - setup at SS, before and after
     - +134.6 and +134.7 ps
     - +33.0 and +31.3 ps
   * - hold at FF, before and after
     - +6.34 and +6.34 ps
     - +4.48 and +4.70 ps
   * - stage wall time
     - 57.8 s
     - 67.3 s
   * - DRC of every touched window (own check)
     - 13 windows, pass
     - 19 windows, pass

The trials are not released: the released layouts carry every spare unused.

1.4 against 1.5
---------------

Release 1.4 figures are those of run ``release_1_4`` (runs/release_1_4.rst). Power is
sign-off's power check on the workload run of each level at 800 ps; the unit is the top's run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - power in the workload runs, partition and unit (estimates; at most 36.77 and 168.4 mW)
     - 36.41 and 166.70 mW
     - 36.66 and 167.83 mW
   * - partition power: internal / switching / leakage
     - 7.46 / 1.16 / 1.07 mW
     - 7.61 / 1.26 / 1.07 mW
   * - partition power: clock / sequential / combinational / macro
     - 1.03 / 1.37 / 0.65 / 33.36 mW
     - 1.14 / 1.49 / 0.67 / 33.36 mW
   * - unit power: internal / switching / leakage (the top's own cells and FIFO SRAMs)
     - 8.03 / 6.01 / 0.33 mW
     - 8.07 / 6.12 / 0.32 mW
   * - unit power: clock / sequential / combinational / macro
     - 2.72 / 5.79 / 5.60 / 152.59 mW
     - 2.75 / 5.84 / 5.67 / 153.57 mW
   * - setup at SS, sign-off partition and top
     - +53.0 and +26.1 ps
     - +134.6 and +33.0 ps
   * - hold at FF, sign-off partition and top (repair margins 6 and 3 ps)
     - +6.58 and +4.04 ps
     - +6.34 and +4.48 ps
   * - hold at SS, sign-off partition and top
     - +20.0 and +11.1 ps
     - +18.8 and +15.3 ps
   * - flat timing, setup at SS, hold at FF and at SS
     - +26.4, +4.1 and +11.1 ps
     - +31.7, +4.7 and +15.1 ps
   * - farthest sub-bank's way east (flat, SS)
     - +68.1 ps
     - +90.7 ps
   * - worst ports in flat timing at SS: latest input, latest output; earliest input at FF
     - 209.7 (``u_bank1``), 206.7 (``u_bank3``); 16.7 ps (``u_bank2``)
     - 220.0 (``u_bank1``), 176.5 (``u_bank2``); 21.6 ps (``u_bank2``)
   * - clock level of the partitions against the top register mean, flat, SS and FF
     - -9.0 to -0.5 ps and -0.2 to +4.5 ps
     - -8.7 to -7.7 ps and +0.4 to +0.8 ps (window -32 to +9)
   * - partition SRAM clocks ahead of the register mean, flat, SS and FF (planned 25 ps)
     - 24.3 to 32.0 ps and 8.4 to 21.3 ps
     - 20.5 to 31.5 ps and 7.3 to 18.3 ps
   * - FIFO SRAM clocks against the top register mean, flat, SS and FF (planned 0)
     - -8.4 to -3.9 ps and -8.0 to -6.6 ps
     - -11.5 to -1.1 ps and -7.1 to -3.7 ps
   * - SLVT, partition, top and unit
     - 2.7%, 9.3% and 4.7%
     - 2.7%, 8.9% and 4.5%
   * - placed cells, partition, top and unit
     - 15,333, 27,033 and 88,365
     - 16,061, 27,419 and 91,663
   * - spare cells, partition, top and unit
     - none
     - 496, 656 and 2,640 (31, 41 and 165 groups)
   * - cell area as signed off, partition and top (um2)
     - 3,098 and 4,322
     - 3,195 and 4,366 (spares 58.8 and 77.7)
   * - partition utilization, with and without spares
     - 53.7%
     - 54.3% and 54.0%
   * - top utilization of its core, with and without spares (partitions as macros)
     - 
     - 83.4% and 83.4%
   * - static IR drop, partition and top (worst rail)
     - 0.115% and 1.02%
     - 0.103% and 1.02%
   * - hold cells, partition and top
     - 192 and 1,086
     - 344 and 846
   * - ECO cells added, partition and top
     - 4 and 3
     - 13 and 2
   * - top clock-level drift setting, SS / FF
     - -2.4 / -1.7 ps (from 1.3)
     - -1.2 / -0.9 ps (from the first routed 1.5 top)
   * - flow against sign-off on the routed layouts: wire capacitance; largest slack difference over the 200 worst endpoints
     - 0.0% and 0.0%; 1.00 and 0.97 ps
     - 0.0% and 0.0%; 1.51 and 1.42 ps (setup at the input ports, the flow below)
   * - DRC windows checked, partition and top
     - 56 of 180 by two draws, 144 by the own check; 185 of 925 by one draw, 740 by the own check
     - 36 of 180 by one draw (20.0%; 90% asked, unmet), 144 by the own check; 185 of 925 by one draw (20.0%; half asked, unmet), 740 by the own check; every window checked
   * - mutants, partition bench and top bench
     - 30 of 30 and 20 of 20; 30 of 30 and 20 of 20
     - the same
   * - coverage, partition and top (lines; branches)
     - 100% and 99.7%; 100% and 99.6%
     - the same

Setup rose by 82 ps in the partition and 7 ps at the top. The partition's functional setup
after the tree stage was +126 ps, where 1.4 had +38 ps (the fall that runs/wire_rc.rst noted
in 1.4); the paths were not compared one by one. Power rose by
0.25 mW in the partition and 1.13 mW in the unit, within the ceilings of 1.4 plus 1%. Of the
partition's rise, 0.11 mW is the clock tree and 0.12 mW the sequential cells, which the 62
clocked spare flops and the tree's extra sinks account for in part; the hold cells, up from 192
to 344, add the rest. The unit's rise is the four partitions' (4 x 0.25 mW) and 0.1 mW of the
top's own. The spare gates switch nothing, since their inputs are tied.

Hold cells by class
-------------------

Counted by ``make hold-classes`` on the routed levels.

.. list-table::
   :header-rows: 1

   * - class
     - partition 1.4
     - partition 1.5
     - top 1.4
     - top 1.5
   * - input ports
     - 92
     - 180
     - 934
     - 685
   * - scan shift
     - 34
     - 54
     - 33
     - 39
   * - SRAM inputs
     - 25
     - 58
     - 65
     - 69
   * - register to register
     - 41
     - 51
     - 0
     - 0
   * - mixed ends
     - 0
     - 1
     - 54
     - 53
   * - all
     - 192
     - 344
     - 1,086
     - 846

The partition's hold cells at the input ports doubled and the top's fell by a quarter. The
clock trees, which now have 62 and 82 more sinks, changed at both levels, and the input hold
budgets count from the tree's register mean; we did not trace the cells one by one, so that
cause is not shown.

Clock levels
------------

The tree stage's estimate of each clock level against the routed level, from ``make
wire-rc-compare`` on the first routed 1.5 layouts, whose DEF files equal this run's
(runs/wire_rc.rst):

.. list-table:: Largest difference, tree-stage estimate less routed, ps
   :header-rows: 1

   * - figure, SS / FF
     - 1.4 layouts
     - 1.5 layouts
   * - partition clock level at the top
     - 2.3 / 1.4
     - 1.3 / 0.9
   * - partition SRAM clock arrival
     - 15.5 / 9.0
     - 7.0 / 3.2
   * - partition SRAM offset from the register mean
     - 6.3 / 4.5
     - 3.0 / 2.1
   * - top FIFO SRAM clock arrival
     - 15.1 / 9.6
     - 10.2 / 9.7
   * - top FIFO SRAM offset from the register mean
     - 8.2 / 7.4
     - 7.2 / 7.7

With the drift of 1.4, the tree's prediction of the partition levels was off by up to 1.3 ps
(SS) and 0.9 ps (FF). The refitted drift left the layout unchanged, so the final clock check
of this run reads the same levels.

Correlation
-----------

runs/correlation.rst gives the tables. The extraction equals sign-off's at both levels, and
hold lies within 1 ps (0.91 ps in the partition, 0.96 ps at the top). Setup at the input ports
misses the 1 ps bar at both levels, 1.51 ps and 1.42 ps with the flow below sign-off. Setting
sign-off's port reference register in the flow by hand brings an endpoint to within 0.001 ps,
so the cause is the pick of the reference among registers that lie within hundredths of a
picosecond of the mean.

DRC
---

Every 10 um window of both GDS files of this run was checked (runs/drc_coverage_1_5.rst). The
release's draws took 36 of the partition's windows and 185 of the top's, and the own check ran
the flow's deck on the other 144 and 740, with no marker of a judged rule; the 14 and 51
latch-up markers all lay at the edges of their 31 um clips. The partition's own check ran on a
GDS equal to this run's record for record, the top's on this run's GDS. Sign-off's draws alone
covered 20.0% of each level, under the 90% and half asked.

Not checked
-----------

* Sign-off's draws alone covered 20.0% of the partition's windows (one draw; 90% asked) and
  20.0% of the top's (one draw; half asked); the own check took every other window.
* The correlation misses 1 ps on setup at the input ports of both levels (above). The flow reads
  less slack there than sign-off.
* The spare flops (``DFFHQNx1``, both clock and D pins connected) carry V1.S.4 markers between
  those pins' vias, which the 1.4 layouts did not have. Sign-off's runs list V1.S.4 as a rule
  that a stock block breaks, so neither sign-off nor the own check judges them
  (runs/eco_drc_windows.rst).
* A spare flop taken into use by an ECO is not scanned; each trial loses scan on two registers.
* The trials' DRT-1231 recovery and the setup repair by a spare buffer did not fire; the hold
  repair by spare delay cells was forced once (``make check-eco-repair``) and not signed off.
* SRAM figures rest on the typical-only SRAM view and are estimates, as in 1.4.
