Releases
========

Every release is built from a clean checkout by one release command, and its run record holds
the full figures, the verdicts and what went unchecked. Each section below gives the tag, the
run and the main figures of one release. The targets of the release in work stand in the
README.

Release 1.5
-----------

Release 1.5 readies release 1.4 for late fixes, with the function, ports, outline, pin edges,
period and RTL unchanged. Both levels carry spare cells in their base layers (31 groups of 16
cells in each partition, 41 at the top, about 2% of the standard-cell area), a metal-only ECO
stage maps a gate-level change onto them, and a trial change at each level passed sign-off's
frozen check with no cell added, removed, resized or moved (runs/eco_metal_trial.rst). The
top's clock-level drift was refitted on the first routed 1.5 top (runs/wire_rc.rst), and the
README became a short hand-off page. The record of this release is runs/release_1_5.rst.

Run ``release_1_5`` took a clean checkout of commit 699de91, which tag ``v1.5`` marks, with an
empty ``build/``, and ran the one release command from 03:56 to 06:08 (2 h 12 min). It ended
with exit status 0, SIGNOFF PASS at both levels in the whole runs (29 passed each) and in the
release runs (30 passed each), flat timing, the project checks, ``check-hold-margin`` and the
hand-off.

Release 1.4
-----------

Release 1.4 readies the hand-off of release 1.3 at the same 800 ps (1.25 GHz) grade, with the
function, ports, outline, pin edges and period unchanged. The layout flow now reads a routed
layout as sign-off does. It extracts the routed DEF with sign-off's extractor and settings,
picks the port reference registers on the extracted wires and per corner, and times routed
wires without its own term for gate inputs that switch together. On the same database its
wire capacitance equals sign-off's, and the slack of sign-off's 200 worst endpoints agrees to
about 1 ps (runs/correlation.rst). The ECO stage's hold margins are back at the repair
margins plus 1 ps, and a project check fails the release when sign-off's hold lies under a
repair margin. The estimates before routing take wire values fitted to this design's routed
layouts (runs/wire_rc.rst), and the unit bench gained a backlog run that catches the two
queue-merge mutants that survived in 1.3 (runs/unit_bench_backlog.rst). The record of this
release is runs/release_1_4.rst.

Run ``release_1_4`` took a clean checkout of commit 095f240, which tag ``v1.4`` marks, with an
empty ``build/``, and ran the one release command from 23:39 to 01:59 (2 h 20 min). It ended
with exit status 0:

.. code-block:: text

   make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

It built both levels to GDS with their ECO stage, ran the whole sign-off of each with the
record, then the release runs against that record, flat timing, the project checks, the check
of sign-off's hold against the repair margins and the hand-off. The sign-off verdicts:

.. code-block:: text

   make signoff (the whole runs, with the record):
   SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release runs:
   SIGNOFF PASS jfu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing closed in both modes at SS and FF, and every project check passed. ``make
check-hold-margin`` found sign-off's hold at FF at +6.58 ps (partition) and +4.04 ps (top)
against the repair margins of 6 and 3 ps, and ``make handoff`` wrote and checked the views of
both levels. Later commits add the records, the DRC record and the own DRC check's reports,
and none changes a layout input. Nothing stood in signoff/pending.

Targets and results
~~~~~~~~~~~~~~~~~~~

All figures come from run ``release_1_4`` at 800 ps unless the run column says otherwise.
Where a figure changed, the 1.3 figure (run ``release_1_3``) stands beside it.

.. list-table::
   :header-rows: 1

   * - target
     - measured in 1.4
     - 1.3
     - run
   * - clock 800 ps at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty
     - setup +53.0 ps partition, +26.1 ps top (sign-off); +26.4 ps flat
     - +119.1, +63.4; +54.9
     - sign-off; ``make flat-timing``
   * - hold at SS and FF, 8 ps uncertainty, repair margins 6 ps partition and 3 ps top met at
       sign-off
     - partition +6.58 ps, top +4.04 ps at FF in both modes; flat +4.1 ps at FF, +11.1 ps at SS
     - +6.7, +4.3; +6.2, +13.7
     - sign-off; ``make check-hold-margin``; ``make flat-timing``
   * - flow against sign-off on the routed layouts: wire capacitance within 1%, the 200 worst
       endpoints within 1 ps
     - capacitance +0.00% at both levels; partition 1.002 ps (setup at the SRAM data inputs,
       **0.002 ps over**), top 0.97 ps
     - +9.0% and +10.5%; 10.4 and 22.9 ps
     - ``make correlation`` (runs/correlation.rst)
   * - ECO hold margin at the repair margin plus the flow's read above sign-off (at least 1 ps)
     - 7 ps partition, 4 ps top
     - 9, 6
     - flow settings
   * - estimate of the partition clock level at the tree stage against routed
     - within 2.3 ps (SS) and 1.4 ps (FF); the drift setting (-2.4, -1.7 ps) off by up to 4.7 ps
     - 7.7 and 3.3 ps, 12 and 8 ps allowed
     - ``make wire-rc-compare`` (runs/wire_rc.rst)
   * - scan shift at 100 MHz, full scan, clock gating
     - shift setup and hold met at every corner; 4 chains x 1,296 per partition, 8 top chains
       of 3,208 or 3,209 through two partition chains each, shifted in simulation
     -
     - sign-off; ``make checks``
   * - west inputs 355 ps, east outputs 400 ps, scan pins south
     - closed to those delays; 316 pins west and 107 east on M4, 19 south on M5
     -
     - sign-off; doc/integration.rst
   * - partition port budgets, one set for all four placements
     - inputs by 400 ps, outputs from 375 ps; worst input 209.7 ps, worst output 206.7 ps,
       earliest input +16.7 ps at FF
     - 212.1, 173.4, +18.2
     - ``make flat-timing``; doc/budgets.rst
   * - throughput 4 keys or words per cycle
     - build 4.00, merge 4.00, probe 4.00
     -
     - bench ``workload``
   * - a bitmap word within 14 cycles, farthest sub-bank included
     - 12 at the nearest (6) and farthest (0) sub-bank of every partition, 13 for the second
       word of a two-group beat, on the RTL and on the synthesized and routed netlists of both
       levels; the farthest sub-bank's way east has +68.1 ps at SS
     - +99.1 ps
     - bench ``latency``; ``make checks``; ``make flat-timing``
   * - partition utilization 54%
     - 53.7%
     - 53.9%
     - sign-off
   * - top outline about 3:2, channels at most 12 um
     - 369.684 x 241.92 um (1.53:1), channels 9.72 um and empty
     -
     - ``make checks``
   * - routing: partitions M1 to M5, top M1 to M7, M8 and M9 power
     - as stated
     -
     - ``make checks``; sign-off routing
   * - SLVT at most 28% of cells
     - 2.7% partition, 9.3% top, 4.7% in all
     - 2.8%, 10.2%, 5.1%
     - ``make checks``
   * - static IR drop 3% per rail (1% partition, 2% top), 3.34 mW per SRAM at 1.25 GHz
     - partition 0.115%, top 1.02% on the worst rail, from the bumps (estimates)
     - 0.122%, 1.02%
     - sign-off
   * - about 108,000 cells (23,000 per partition, 16,000 top)
     - 15,333 per partition, 27,033 top, 88,365 in all, against the corrected plan of 16,650,
       28,530 and 95,130
     - 15,527, 27,514, 89,622
     - ``make checks``
   * - 34 SRAMs, each clock pin on its own clock gate
     - 8 per partition, 2 at the top; every SRAM clock pin driven by a gate of its own in both
       routed levels
     -
     - ``make checks`` (``check-sram-gates``)
   * - outline frozen with the RTL
     - 16,929 um2 partition (at most 17,800), 89,434 um2 top (at most 93,400)
     -
     - sign-off goals
   * - workload power at most 1.3's plus 1% (36.83 mW partition, 168.6 mW unit; estimates)
     - 36.41 mW partition, 166.70 mW unit
     - 36.47, 166.92
     - sign-off power
   * - clock-gating coverage (flops behind a gate)
     - partition 93.8%, top 89.7%
     -
     - ``make clock-gating-coverage``
   * - hold cells
     - 192 per partition, 1,086 top, 1,854 in all
     - 385, 1,049, 2,589
     - ``make hold-classes``
   * - mutants and coverage
     - partition bench 30 of 30 and 20 of 20, 100% lines and branches; top bench 30 of 30 and
       20 of 20, 99.7% lines and 99.6% branches
     - top 29 of 30 and 19 of 20
     - sign-off
   * - every DRC window checked; by sign-off's draws alone 90% partition, half the top
     - every window checked: partition 56 of 180 by two draws (31.1%, **unmet**) and 144 by the
       own check; top 185 of 925 by one draw (20.0%, **unmet**) and 740 by the own check; no
       judged marker, every latch-up marker at a clip edge
     - 49.4% and 35.1% by draws; 600 top windows unchecked
     - ``make drc-own-windows`` (runs/drc_coverage_1_4.rst)
   * - sign-off
     - ``jfu_bank`` and ``jfu_top`` SIGNOFF PASS; release runs SIGNOFF PASS at both levels;
       release command exit 0
     - release command exit 2 (an order fault)
     - sign-off, ``make release``

Known costs and limits
~~~~~~~~~~~~~~~~~~~~~~

These stand open after release 1.4, each described in the documents named.

* DRC windows by sign-off's draws, unmet at both levels. Sign-off's DRC checks a draw of 36 of
  the partition's 180 windows of 10 um and 185 of the top's 925, and a seed draws nearly the
  same windows on every layout, favouring windows with logic. On the 1.4 layouts the draws
  covered 31.1% of the partition (the release's and seed 1, 90% asked) and 20.0% of the top
  (the release's, half asked). Our own check (``make drc-own-windows``) ran the flow's deck on
  every other window, 144 and 740, judged the latch-up rule on clips with its 30 um of context,
  and found no marker of a judged rule, so every window of both layouts was checked
  (runs/drc_coverage_1_4.rst). The own check does not replace sign-off's draws.
* The partition is built only for the orders that dispatch sends (interface, section Port
  contract). Assertions on the partition ports hold every simulation of the unit and of the
  partition to that contract, and ``make bank-contract-negative`` shows each excluded order
  tripping them. A later change to dispatch that sends another order needs a new partition
  (design review, case S6).
* The flow and sign-off still differ by up to about 1 ps on a few endpoints of the routed
  layouts. The layout tool's timer takes 9% less effective load on each partition SRAM's clock
  net (up to 0.9 ps of hold at the SRAM data inputs, and 1.002 ps of setup on the 1.4
  partition). Where several registers lie within hundredths of a picosecond of the mean clock
  arrival, the two timers can pick different port reference registers (the top's input ports
  read 0.97 ps above sign-off on the 1.4 layout). The ECO stage's 1 ps above the repair margin
  covers both, and ``make check-hold-margin`` holds sign-off's result to the repair margin
  (runs/correlation.rst).
* The clock-level window between a partition's registers and the top's (-32 to +9 ps) is met
  with an allowance for the rise of that offset from the tree's estimate to the routed layout
  of -2.4 ps at SS and -1.7 ps at FF, the mean rise with the fitted wire values on the 1.3
  layouts. On the 1.4 layout the routed offsets lay within 3.8 ps (SS) and 2.0 ps (FF) of the
  estimate (runs/wire_rc.rst). A larger rise would show in the flow's final clock check and in
  ``make check-clock-levels``.
* With estimates fitted to the routed layouts, placement and the tree stage repair less than
  with the platform's values, which read 16% more wire capacitance at the top. Setup at SS is
  met with +53.0 ps (partition) and +26.1 ps (top) where 1.3 had +119.1 and +63.4 ps, and the
  hold cells fell (runs/release_1_4.rst).
* The queue of each sub-bank keeps six entries for six credits, although the present credit
  loop leaves at most three sets waiting (protocol models, section Results). Fewer entries
  than credits would need a proof of the loop's timing, and were not tried.
* The cell counts are below the requirements' first estimate (23,000, 16,000 and 108,000),
  and the plan was corrected from a per-unit count of the routed levels (specification,
  section Cell plan). ``QUEUE_DEPTH`` 6 is the largest accepted depth, so it stays.
* The kit gives only a typical timing view of ``fakeram_256x64``, derated by 10%. Every figure
  that touches the SRAMs, power and IR drop among them, is an estimate.
* The locked size limit of sign-off is twice each level's estimate (46,000 and 32,000
  synthesized cells), as a ceiling for synthesis settings. The project's own target check
  holds the placed cells to the plan.
* The unit bench's backlog run checks the rate of a set backlog at one sub-bank, which the
  specification states exactly for one pattern of words (section Credits). Other backlog
  patterns are checked only through the partition bench's exact credit check.
* Release 1.0's views are likely to hold an M4 spacing fault next to sub-bank 6's SRAM pins,
  where no DRC window looked. Release 1.1 fixed its cause, and the views of 1.1 to 1.3 replace
  those of 1.0 (runs/closure_1_1.rst, doc/integration.rst).
* The latency check on the netlists runs without delays. The ECO stage's setup, slew and
  antenna branches have not met a real miss (runs/eco_stage.rst).

Release 1.3
-----------

Release 1.3 recovers power at the 800 ps grade of release 1.2. Each of the 34 SRAMs sits behind
a clock gate of its own, and three register groups of the top's control and packer got clock
gates. Tag ``v1.3`` marks commit ff06b9d, whose RTL, constraints, flow and sign-off
configuration are those of commit a72b1d9. It still builds from its own checkout.

Run ``release_1_3`` took a clean checkout of a72b1d9 and ran the same release command from
18:44 to 21:03 (2 h 19 min). Every sign-off run ended SIGNOFF PASS (29 checks in the whole
runs, 30 in the release runs). The command ended with make's error 2 because
``check-sram-gates`` ran before either layout existed, an order fault fixed in ff35f59. Run
alone on the same build afterwards, the check passed. The record is runs/release_1_3.rst, and
the power recovery is in runs/power_recovery.rst.

.. list-table::
   :header-rows: 1

   * - figure (run ``release_1_3``)
     - 1.3
   * - setup at SS, partition and top; flat
     - +119.1 and +63.4 ps; +54.9 ps
   * - hold at FF, partition and top; flat at FF and SS
     - +6.7 and +4.3 ps; +6.2 and +13.7 ps
   * - flow against sign-off: wire capacitance; largest slack difference
     - +9.0% and +10.5%; 10.4 and 22.9 ps
   * - ECO hold margin, partition and top
     - 9 and 6 ps
   * - partition clock level, tree-stage estimate against routed (SS, FF)
     - 7.7 and 3.3 ps, with 12 and 8 ps allowed
   * - worst ports in flat timing: latest input, latest output; earliest input at FF
     - 212.1 and 173.4 ps; +18.2 ps
   * - farthest sub-bank's way east (flat, SS)
     - +99.1 ps
   * - partition utilization
     - 53.9%
   * - SLVT, partition, top and unit
     - 2.8%, 10.2% and 5.1%
   * - static IR drop, partition and top (worst rail)
     - 0.122% and 1.02%
   * - placed cells, partition, top and unit
     - 15,527, 27,514 and 89,622
   * - workload power, partition and unit (estimates)
     - 36.47 and 166.92 mW
   * - hold cells, partition, top and unit
     - 385, 1,049 and 2,589
   * - mutants, top bench
     - 29 of 30 and 19 of 20
   * - DRC windows by sign-off's draws, partition and top
     - 49.4% and 35.1%, the top's other 600 windows unchecked at the release

Release 1.2
-----------

Release 1.2 is the 800 ps (1.25 GHz) speed grade of release 1.1, with the RTL of 1.1. Tag
``v1.2`` marks commit 2f76630. Run ``release_1_2`` took a clean checkout of commit dbf1b25 and
ran the release command from 10:41 to 12:45 (2 h 4 min). Every sign-off run ended SIGNOFF
PASS, and flat timing and every project check passed. The record is runs/release_1_2.rst, and
the trials of the speed grade are in runs/speed_grade_800.rst.

.. list-table::
   :header-rows: 1

   * - figure (run ``release_1_2``)
     - 1.2
   * - setup at SS, partition and top; flat
     - +82.0 and +44.0 ps; +44.0 ps
   * - hold at FF, partition and top; flat at FF and SS
     - +6.3 and +1.7 ps; +2.5 and +12.9 ps
   * - placed cells, partition, top and unit
     - 15,374, 27,033 and 88,529
   * - partition utilization
     - 53.8%
   * - workload power, partition and unit (estimates)
     - 57.88 and 260.88 mW

Release 1.1
-----------

Release 1.1 narrows the partition's port contract to the orders that dispatch sends and shrinks
both levels around the smaller partition, at 889 ps. Tag ``v1.1`` marks commit 312f5f4. Run
``release_1_1`` took a clean checkout of commit f042beb and ran the steps of the release side
by side. Every sign-off run ended SIGNOFF PASS. The record is runs/release_1_1.rst, and the
first clean run that failed, ``closure_1_1``, is in runs/closure_1_1.rst.

.. list-table::
   :header-rows: 1

   * - figure (run ``release_1_1``)
     - 1.1
   * - setup at SS, partition and top; flat
     - +125.3 and +63.1 ps; +48.8 ps
   * - hold at FF, partition and top; flat at FF and SS
     - +5.8 and +2.2 ps; +3.1 and +11.8 ps
   * - placed cells, partition, top and unit
     - 15,790, 27,181 and 90,341
   * - partition and top outline
     - 178.632 x 94.77 um and 369.684 x 241.92 um
   * - workload power, partition and unit (estimates)
     - 52.33 and 234.8 mW

Release 1.0
-----------

Release 1.0 is the layouts of run ``closure_clean``, a ``make signoff`` from a clean checkout of
commit a197b0d (whose layout inputs are those of commit 0862245) at 889 ps, followed by ``make release`` and ``make handoff`` on the same build.
Tag ``v1.0`` marks commit 9025c6c. Both levels ended SIGNOFF PASS. The records are
runs/release_1_0.rst and runs/closure_clean.rst. Its views are replaced by those of 1.1 and
later (see Release 1.4, Known costs and limits).

.. list-table::
   :header-rows: 1

   * - figure (run ``closure_clean``)
     - 1.0
   * - setup at SS, partition and top; flat
     - +88.5 and +50.4 ps; +42.6 ps
   * - hold at FF, partition and top; flat at FF and SS
     - +10.4 and +9.7 ps; +10.1 and +24.3 ps
   * - placed cells, partition, top and unit
     - 21,162, 28,966 and 113,614
   * - partition utilization
     - 54.1%
   * - partition and top outline
     - 182.952 x 97.20 um and 378.324 x 246.78 um
   * - workload power, partition and unit (estimates)
     - 52.67 and 236.8 mW
