Release 1.2
===========

Release 1.2 is a speed grade of the unit: both levels are laid out and signed off at 800 ps
(1.25 GHz), the project's own target, with every other target of release 1.1 kept. The locked
limits keep 889 ps as the longest period allowed, so the layouts meet the requirements'
clock as well. The function is unchanged: the locked unit bench passes every run with the
same cycle counts, and the RTL is that of 1.1.

The release run ``release_1_2`` was made in a fresh clone of commit dbf1b25 with an empty
``build/`` (a link to a new folder under /var/cache), on a machine of 15 cores, with the one
release command:

.. code-block:: text

   make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

Make ordered the steps by their files: each level's layout, the partition's whole run with
the record, the top's whole run after the partition's report (which its levels check and
power read), the release run of each level after its own whole run and the top's after the
partition's release run, and the hand-off after the release reports. Flat timing and the
project checks ran once the layouts were there. The command started at 10:41 and ended at
12:45 (2 h 4 min); both layouts were finished, GDS included, 8 minutes after the start, and
the rest was sign-off. The extra DRC draws of runs/drc_coverage_1_2.rst ran beside
it at the lowest priority, each into a folder of its own.

What changed
------------

* Period. The functional period has one source, ``target_ns`` of the first clock in
  ``design.json`` (``sdc/jfu_clock.sdc``), which the constraints, the flow, flat timing, the
  hand-off constraints and the benches read; ``make check-period`` holds the partition's
  ``designs/jfu_bank.json`` to it. Both now give 0.8 ns.
* Partition budgets. The outside gets half the period, 400 ps, on every partition port, and
  the partition 375 ps (doc/budgets.rst). The partition's sign-off port limits in functional
  mode are now half the period (``input_pct`` and ``output_pct`` in signoff/jfu_bank.toml)
  instead of a fixed 450 ps.
* Clock tree. The partition's macro clock buffer and the top's FIFO SRAM buffer choose their
  size as well as their tree net. At the top, each partition clock pin takes, of no buffer and
  each buffer size, the choice that lies inside the clock-level window (-32 to +9 ps, in
  flow/jfu_top/settings.tcl) nearest the top register mean.
* Flat timing counts the port delays from the top register nearest the top registers' mean,
  as the top's own constraints do (doc/checks.rst, Flat timing's port reference).
* Release command. ``make release`` depends on the report files: the top's whole run on the
  partition's report, each release run on its level's whole run, and the hand-off on the
  release reports, so one ``make -j`` builds the release from a clean checkout.
* Records. Path groups by launching and capturing unit (``make jfu_bank-paths``,
  ``make jfu_top-paths``, and in flat timing), DRC window coverage over several draws
  (``make drc-seeds``, ``make drc-coverage``) and the project's own DRC of the windows no draw
  reached (``make drc-own-windows``), and the 3.34 mW SRAM figure of the lock.

No RTL or placement change was needed for timing; runs/speed_grade_800.rst gives the trials,
the worst path groups before and after, and the one RTL change that was tried and not taken.

Verdicts
--------

.. code-block:: text

   make signoff (the whole runs, with the record):
   SIGNOFF PASS jfu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release runs:
   SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing passed in both modes at SS and FF, every project check of ``make checks``
passed, and the hand-off wrote the views of both levels and passed its own checks on them
(largest differences 0.86 ps between views and netlists, 1.09 ps and 6.04 ps between the
written and the project's constraints in the functional and shift modes).

1.1 against 1.2
---------------

Release 1.1 figures are those of run ``release_1_1`` (runs/release_1_1.rst), at 889 ps with
3 mW per SRAM. Sign-off timing is at SS for setup and at FF and SS for hold, with the 5%
derates; flat timing links both routed levels with their extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - functional period
     - 889 ps
     - 800 ps
   * - setup at SS, sign-off partition and top
     - +125.3 and +63.1 ps
     - +82.0 and +44.0 ps
   * - hold at FF, sign-off partition and top
     - +5.8 and +2.2 ps
     - +6.3 and +1.7 ps
   * - hold at SS, sign-off partition and top
     - not recorded
     - +15.0 and +11.5 ps
   * - flat timing, setup at SS, hold at FF and at SS
     - +48.8, +3.1 and +11.8 ps
     - +44.0, +2.5 and +12.9 ps
   * - farthest sub-bank's way east (flat, SS; the packer stage)
     - +100.7 ps
     - +70.9 ps
   * - partition port budgets, outside / partition
     - 450 / 414 ps
     - 400 / 375 ps
   * - worst ports in flat timing at SS: latest input, latest output; earliest input at FF
     - 209.0, 193.3; 13.0 ps
     - 225.5 (``u_bank1``), 183.0 (``u_bank2``); 20.7 ps (``u_bank2``)
   * - SLVT, partition, top and unit
     - 2.0%, 1.6% and 1.9%
     - 2.8%, 7.3% and 4.2%
   * - placed cells, partition, top and unit
     - 15,790, 27,181 and 90,341
     - 15,374, 27,033 and 88,529
   * - flops, partition and top
     - 5,184 and 4,929
     - 5,184 and 4,929
   * - cell area as signed off, partition and top (um2)
     - 3,112 and 4,336
     - 3,100 and 4,443
   * - partition outline, die area
     - 178.632 x 94.77 um, 16,929 um2
     - the same
   * - top outline, die area
     - 369.684 x 241.92 um, 89,434 um2
     - the same
   * - partition utilization
     - 53.8%
     - 53.8%
   * - power in the workload runs, unit and partition (estimates)
     - 234.8 mW and 52.33 mW
     - 260.9 mW and 57.88 mW
   * - static IR drop, partition VDD / VSS
     - 0.140% / 0.138%
     - 0.152% / 0.153%
   * - static IR drop, top VDD / VSS
     - 1.27% / 1.46%
     - 1.40% / 1.61%
   * - hold cells, partition, top and unit
     - 277, 1,075 and 2,183
     - 256, 940 and 1,964
   * - DRC windows checked, partition and top
     - 36 of 180 and 185 of 925 (one draw each)
     - 91 of 180 (seven draws; 90% asked, unmet) and 475 of 925 (six draws; half asked);
       the other windows of both levels by the project's own check (runs/drc_coverage_1_2.rst)
   * - mutants, partition bench
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - mutants, top bench
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
   * - coverage, partition and top (lines; branches)
     - 100% and 99.7%; 100% and 99.6%
     - 100% and 99.7%; 100% and 99.6%

Power and IR drop rose with the clock and with the SRAM figure (3.34 mW against 3 mW at full
rate): the partition's SRAMs take 54.8 of its 57.88 mW. The top's share of cells in SLVT rose
from 1.6% to 7.3%: repair chose SLVT on the cones that the faster clock needs, mostly on the
east port ``out_ready`` and the compare and incrementer chains (runs/speed_grade_800.rst).

Cells by unit
-------------

``make check-cell-breakdown`` on the routed levels of both runs (doc/specification.rst,
section Cell plan, has the plan):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1
     - 1.2
   * - ingress
     - 1,561
     - 1,588
   * - hash lanes (4)
     - 7,222
     - 7,322
   * - min/max
     - 2,535
     - 2,547
   * - dispatch
     - 2,546
     - 2,522
   * - control
     - 517
     - 516
   * - packer
     - 7,180
     - 7,123
   * - FIFO
     - 1,217
     - 1,237
   * - egress
     - 1,516
     - 1,539
   * - added by the flow at the top
     - 2,887
     - 2,639
   * - ``jfu_top``
     - 27,181
     - 27,033
   * - sub-banks (8)
     - 14,030
     - 13,640
   * - port registers, result arbiter, clear engine, credit port, idle and reset
     - 256
     - 257
   * - added by the flow in the partition
     - 1,504
     - 1,477
   * - ``jfu_bank``
     - 15,790
     - 15,374

The sub-banks lost 390 cells, nearly all in the read-modify-write logic (4,707 to 4,316);
the flops are the same. The cause was not looked into.

Hold cells by class
-------------------

Counted by ``make hold-classes`` on the routed levels (runs/hold_cells.rst).

.. list-table::
   :header-rows: 1

   * - class
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - input ports
     - 177
     - 181
     - 926
     - 796
   * - partition pins at the top
     -
     -
     - 0
     - 1
   * - output ports
     - 0
     - 0
     - 0
     - 0
   * - scan shift
     - 48
     - 37
     - 60
     - 33
   * - SRAM inputs
     - 40
     - 0
     - 31
     - 56
   * - register to register
     - 12
     - 38
     - 9
     - 0
   * - mixed ends
     - 0
     - 0
     - 49
     - 54
   * - all
     - 277
     - 256
     - 1,075
     - 940

Most hold cells still delay the input ports against their hold budget of zero. The SRAM
inputs of the partition no longer need any: its SRAMs are clocked 31 to 41 ps ahead of the
register mean at SS in 1.2 (22 to 40 ps in 1.1). At the top the FIFO SRAM inputs took 56, since
the FIFO SRAMs now sit closer to the register mean (-12.2 and -5.5 ps at SS against -13.5 and
-7.1 ps). The worst hold at FF in the top's sign-off is such an input,
``u_egress.newer_word[23]`` to ``wd_in[21]`` of the high FIFO SRAM, at +1.7 ps.

Margins
-------

Setup fell by 43 ps in the partition, 19 ps at the top and 5 ps in flat timing, less than the
89 ps that the period lost, since synthesis and repair aimed at the shorter clock (at the top
with more SLVT cells, 7.3% against 1.6%). The partition's worst path is a sub-bank path into
the clock-gate enables of its queue entries; the top's is the east port ``out_ready`` into the
egress front clock-gate enables, whose 355 ps input delay is locked. Hold stays near the repair margins: +6.3 ps in the partition (margin 6 ps) and
+1.7 ps at the top at FF (margin 3 ps, so the repair left 1.3 ps of its margin unused on one
SRAM input after routing), and +2.5 ps flat at FF, on the top input ``in_last`` into
``u_ingress.s0_last``. Inside the partitions flat timing reads at least 14.8 ps of hold at FF on
their boundary paths.

The runs table (runs/runs.csv) gives the flow's own figures. Its first setup column reads
-37.9 ps for the top: the flow times with the scan enable free, so paths that only shift mode
uses are held to 800 ps there; in functional mode the flow reads +41.6 ps, and sign-off +44.0 ps.

Not checked
-----------

* SRAM figures rest on the typical-only SRAM view and are estimates, as in 1.1.
* DRC: sign-off's draws covered 50.6% of the partition's windows, under the 90% asked, and
  51.4% of the top's; the other windows of both levels had only the project's own check with
  the flow's deck, which leaves the latch-up rule unjudged there (runs/drc_coverage_1_2.rst).
* The top's hold margin at FF (+1.7 ps) is under the 3 ps that its repair aimed at; it is met,
  and no ECO was run to restore the margin.
* The queue of six entries was kept although the present credit loop leaves at most three sets
  waiting; fewer entries than credits were not tried.
* A partition hold budget above zero on its input ports, which would save delay cells at
  FF, was not tried.
