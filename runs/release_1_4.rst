Release 1.4
===========

Release 1.4 readies the hand-off of release 1.3 at the same 800 ps grade. The function, ports,
outline, pin edges and period are those of 1.3, and the RTL is unchanged. The layout flow now
reads a routed layout as sign-off reads it, the ECO stage repairs hold to the repair margins
plus 1 ps, the estimates before routing take wire values fitted to this design's routed
layouts, every DRC window of both layouts was checked, and the unit bench catches the two
queue-merge mutants that survived in 1.3. The plan was reviewed as H1 to H5
(doc/design_review.rst).

The release run ``release_1_4`` was made in a fresh clone of commit 095f240 with an empty
``build/`` (a link to a new folder under /var/cache), on a machine of 15 cores, with the one
release command:

.. code-block:: text

   make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

The command started at 23:39 and ended at 01:59 (2 h 20 min) with exit status 0. Both layouts
were finished, GDS included, about 15 minutes after the start, and the rest was sign-off. Tag
``v1.4`` marks commit 095f240; the commits after it add this record, the DRC record and the
reports of the own DRC check, and change no layout input.

A first start of the same command at 23:20, from commit 6ab14da (the same flow), was stopped by
a termination signal sent by mistake to its top clock-tree stage and was discarded; the run
above started again from an empty ``build/``.

What changed
------------

* Routed extraction. The ECO and final stages write the routed DEF and extract it with
  OpenROAD's extractor exactly as sign-off's parasitics step does (flow/extract.tcl). The
  layout tool's own extractor, used up to 1.3, read 10.5% more wire capacitance than sign-off's
  on the same DEF with the same rules and options (runs/correlation.rst).
* Routed timing. The constraints are read again once the routed wires are in, so that the port
  reference register is picked on them; with both corners loaded the late budgets count from
  the slow corner's register nearest the mean and the early ones from the fast corner's
  (sdc/jfu_port_reference.sdc; one corner, as in sign-off, is unchanged). Routed wires are
  timed without the layout tool's term for gate inputs that switch together, which sign-off's
  timer does not have (tools/routed_timing.tcl).
* Margins. The ECO stage repairs hold to 7 ps in the partition and 4 ps at the top, the
  repair margins plus the most by which the flow read hold above sign-off on the 1.3 layouts,
  at least 1 ps (1.3: 9 and 6 ps). ``make check-hold-margin``, part of the release command,
  fails when sign-off's hold at FF in either mode lies under a repair margin; it fails on
  release 1.2's top (+1.73 ps against 3 ps).
* Estimates. Every stage before routing takes per-level wire values fitted to the 1.3 routed
  layouts and sign-off's extraction of them (flow/LEVEL/wire_rc.tcl, made by ``make wire-rc``),
  and the top's tree takes a clock-level drift of -2.4 ps (SS) and -1.7 ps (FF) from that fit
  in place of 12 and 8 ps (runs/wire_rc.rst).
* Unit bench. A ``backlog`` run drives rounds of sets to words A, A, B, C, D and E at one
  sub-bank of every partition, and holds the rounds to exactly 10 edges apart, a rate that the
  specification now states (section Credits). ``tb/jfu_tb.sv`` changed by additions only, 55
  lines against v1.3 (runs/unit_bench_backlog.rst).
* DRC. ``make drc-own-windows`` checks every window that no draw reached, in tiles, and judges
  the latch-up rule on clips with its 30 um of context in a twentieth of 1.3's time
  (runs/drc_every_window.rst).

Verdicts
--------

.. code-block:: text

   make signoff (the whole runs, with the record):
   SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release runs:
   SIGNOFF PASS jfu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing passed in both modes at SS and FF, every project check of ``make checks`` passed,
``make check-hold-margin`` passed (below), and the hand-off wrote the views of both levels and
passed its own checks on them:

.. code-block:: text

   jfu_bank func hold at FF +6.58 ps, repair margin 6 ps: met (build/signoff/jfu_bank_release)
   jfu_bank shift hold at FF +6.58 ps, repair margin 6 ps: met (build/signoff/jfu_bank_release)
   jfu_top func hold at FF +4.04 ps, repair margin 3 ps: met (build/signoff/jfu_top_release)
   jfu_top shift hold at FF +4.04 ps, repair margin 3 ps: met (build/signoff/jfu_top_release)
   HOLD MARGIN PASS

CI (``.ci/run`` on a clean clone with an empty HOME) passed its seven steps on commit 088be65,
in 18.9 min beside the release command's sign-off (load about 20 on 15 cores); the commits
after it change records, documents and the DRC scripts, none on the CI path.

1.3 against 1.4
---------------

Release 1.3 figures are those of run ``release_1_3`` (runs/release_1_3.rst). Power is
sign-off's power check on the workload run of each level at 800 ps; the unit is the top's run.
Sign-off timing is at SS for setup and at FF and SS for hold; flat timing links both routed
levels with their extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - power in the workload runs, partition and unit (estimates)
     - 36.47 and 166.92 mW
     - 36.41 and 166.70 mW
   * - partition power: internal / switching / leakage
     - 7.48 / 1.19 / 1.07 mW
     - 7.46 / 1.16 / 1.07 mW
   * - partition power: clock / sequential / combinational / macro
     - 1.05 / 1.39 / 0.67 / 33.36 mW
     - 1.03 / 1.37 / 0.65 / 33.36 mW
   * - unit power: internal / switching / leakage (the top's own cells and FIFO SRAMs)
     - 8.08 / 5.97 / 0.33 mW
     - 8.03 / 6.01 / 0.33 mW
   * - unit power: clock / sequential / combinational / macro
     - 2.80 / 5.63 / 5.69 / 152.80 mW
     - 2.72 / 5.79 / 5.60 / 152.59 mW
   * - setup at SS, sign-off partition and top
     - +119.1 and +63.4 ps
     - +53.0 and +26.1 ps
   * - hold at FF, sign-off partition and top (repair margins 6 and 3 ps)
     - +6.7 and +4.3 ps
     - +6.6 and +4.0 ps
   * - hold at SS, sign-off partition and top
     - +20.9 and +14.8 ps
     - +20.0 and +11.1 ps
   * - flat timing, setup at SS, hold at FF and at SS
     - +54.9, +6.2 and +13.7 ps
     - +26.4, +4.1 and +11.1 ps
   * - farthest sub-bank's way east (flat, SS)
     - +99.1 ps
     - +68.1 ps
   * - partition port budgets, outside / partition
     - 400 / 375 ps
     - 400 / 375 ps
   * - worst ports in flat timing at SS: latest input, latest output; earliest input at FF
     - 212.1 (``u_bank1``), 173.4 (``u_bank2``); 18.2 ps (``u_bank0``)
     - 209.7 (``u_bank1``), 206.7 (``u_bank3``); 16.7 ps (``u_bank2``)
   * - clock level of the partitions against the top register mean, flat, SS and FF
     - -13.6 to -13.5 ps and -1.8 to -1.7 ps
     - -9.0 to -0.5 ps and -0.2 to +4.5 ps (window -32 to +9)
   * - partition SRAM clocks ahead of the register mean, flat, SS and FF (planned 25 ps)
     - 25.3 to 39.2 ps and 11.4 to 30.9 ps
     - 24.3 to 32.0 ps and 8.4 to 21.3 ps
   * - FIFO SRAM clocks against the top register mean, flat, SS and FF (planned 0)
     - -10.3 to -0.6 ps and -10.6 to +0.9 ps
     - -8.4 to -3.9 ps and -8.0 to -6.6 ps
   * - SLVT, partition, top and unit
     - 2.8%, 10.2% and 5.1%
     - 2.7%, 9.3% and 4.7%
   * - placed cells, partition, top and unit
     - 15,527, 27,514 and 89,622
     - 15,333, 27,033 and 88,365
   * - flops, partition and top
     - 5,184 and 4,929
     - 5,184 and 4,929
   * - cell area as signed off, partition and top (um2)
     - 3,127 and 4,347
     - 3,098 and 4,322
   * - partition utilization
     - 53.9%
     - 53.7%
   * - static IR drop, partition and top (worst rail)
     - 0.122% and 1.02%
     - 0.115% and 1.02%
   * - hold cells, partition, top and unit
     - 385, 1,049 and 2,589
     - 192, 1,086 and 1,854
   * - ECO cells added, partition and top
     - 55 and 69
     - 4 and 3
   * - flow against sign-off on the routed layouts: wire capacitance; largest slack difference over the 200 worst endpoints
     - +9.0% and +10.5%; 10.4 and 22.9 ps
     - 0.0% and 0.0%; 1.00 and 0.97 ps
   * - DRC windows checked, partition and top
     - 89 of 180 by seven draws, the other 91 by the own check; 325 of 925 by three draws, the other 600 unchecked at the release (checked later, runs/drc_every_window.rst)
     - 56 of 180 by two draws (31.1%; 90% asked, unmet), 144 by the own check; 185 of 925 by one draw (20.0%; half asked, unmet), 740 by the own check; every window checked
   * - mutants, partition bench and top bench
     - 30 of 30 and 20 of 20; 29 of 30 and 19 of 20
     - 30 of 30 and 20 of 20; 30 of 30 and 20 of 20
   * - coverage, partition and top (lines; branches)
     - 100% and 99.7%; 100% and 99.6%
     - the same

Setup fell at both levels, by 66 ps in the partition and 37 ps at the top, and stays met. Two
changes act together. Placement and the clock tree now repair on estimates whose wire
capacitance matches the routed wires in total (the platform's values read 16% more at the top),
so they size fewer cells up; the partition's worst path, a queue entry's clock-gate enable,
carries an ``INVx1`` of 12 loads where 1.3 had an ``INVx2``. The partition's routed clock tree
also came out about 10 ps shorter (register mean 259.2 against 269.5 ps at SS). The paths were
not compared one by one beyond that.
Power moved by 0.2 mW in the unit: fewer hold cells and smaller cells on one side, the same
SRAMs, flops and clock gates on the other. The hold cells fell by a half in the partition,
where the tree stage now predicts the routed hold well enough that the ECO added 4 cells.

Hold cells by class
-------------------

Counted by ``make hold-classes`` on the routed levels (runs/hold_cells.rst).

.. list-table::
   :header-rows: 1

   * - class
     - partition 1.3
     - partition 1.4
     - top 1.3
     - top 1.4
   * - input ports
     - 179
     - 92
     - 806
     - 934
   * - partition pins at the top
     -
     -
     - 12
     - 0
   * - output ports
     - 0
     - 0
     - 0
     - 0
   * - scan shift
     - 69
     - 34
     - 100
     - 33
   * - SRAM inputs
     - 65
     - 25
     - 69
     - 65
   * - register to register
     - 69
     - 41
     - 11
     - 0
   * - mixed ends
     - 3
     - 0
     - 51
     - 54
   * - all
     - 385
     - 192
     - 1,049
     - 1,086

The scan and register-to-register classes of the partition, which grew from 37 and 38 to 69
each in 1.3 for the ECO's 3 ps over the repair margin, fell to 34 and 41. At the top the input
ports took 128 more cells, placed at the clock-tree stage, whose hold repair now works on the
lower fitted estimates.

Correlation and margins
-----------------------

runs/correlation.rst gives the tables by path class, on the 1.3 layouts before and after and on
these layouts. On these layouts the flow's extraction equals sign-off's, and over sign-off's
200 worst endpoints the flow's slack lies within 1.002 ps (partition setup at the SRAM data
inputs, the flow below sign-off) and 0.97 ps (top hold at the input ports, the flow above).
Sign-off's hold at FF, +6.58 ps and +4.04 ps in both modes, meets the repair margins of 6 and
3 ps (``make check-hold-margin`` in the release command).

Clock levels
------------

The tree stage's estimate of each partition's clock level against the routed level
(runs/wire_rc.rst):

.. list-table:: Largest difference, tree-stage estimate less routed, ps
   :header-rows: 1

   * - figure, SS / FF
     - 1.3 layouts, platform values
     - 1.4 layouts, fitted values
   * - partition clock level at the top
     - 7.7 / 3.3 (allowed 12 / 8)
     - 2.3 / 1.4
   * - partition SRAM clock arrival
     - 21.7 / 12.2
     - 15.5 / 9.0
   * - partition SRAM offset from the register mean
     - 4.2 / 2.2
     - 6.3 / 4.5
   * - top FIFO SRAM clock arrival
     - 26.7 / 18.9
     - 15.1 / 9.6
   * - top FIFO SRAM offset from the register mean
     - 8.3 / 8.6
     - 8.2 / 7.4

DRC
---

Every 10 um window of both GDS files of this run was checked (runs/drc_coverage_1_4.rst). The
release's draws took 36 of the partition's windows and 185 of the top's, a partition seed added
20, and the own check ran the flow's deck on the 144 and 740 windows outside the release draws,
on the GDS files of this run, at 4 and 6 jobs beside the release command (23.0 and 93.8 min).
No window holds a marker of a judged rule; the 14 and 66 latch-up markers of the own check all
lay at the edges of their 31 um clips. The top's first judging failed on a reader fault for
``LIG.LISD.S.7`` (fixed in 782ac08) and passed when run again on the checked tiles. Sign-off's
draws alone covered 31.1% of the partition and 20.0% of the top, under the 90% and half
asked.

Not checked
-----------

* Sign-off's draws alone covered 31.1% of the partition's windows (two draws) and 20.0% of the top's (one draw), under the 90% and half asked; the own check took
  every other window (above).
* The correlation misses the 1 ps by 0.002 ps on the partition's setup at the SRAM data inputs,
  where the flow reads less slack than sign-off (runs/correlation.rst). The top's input ports
  read hold 0.97 ps above sign-off because the two timers pick different port reference
  registers among near ties; the 1 ps above the repair margin covers it on this layout only by
  0.03 ps, and ``make check-hold-margin`` stands behind it.
* The top's clock-level drift was left at the value fitted on the 1.3 tree (-2.4 ps at SS,
  -1.7 ps at FF) while the 1.4 layout rose by +1.1 to +2.3 ps and +1.0 to +1.4 ps; the final
  clock check passed with the routed levels inside the window (runs/wire_rc.rst).
* SRAM figures rest on the typical-only SRAM view and are estimates, as in 1.3.
