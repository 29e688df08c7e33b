Release 1.3
===========

Release 1.3 recovers power at the 800 ps grade of release 1.2, with every target of 1.2 kept.
Each of the 34 SRAMs is clocked through a clock gate of its own, enabled from registers only,
and the top's control and packer got clock gates on three register groups that hold their
value in most workload cycles. The function, ports, outline, pin edges and period are those
of 1.2, and the locked unit bench passes every run unchanged. runs/power_recovery.rst gives
the power of 1.2 as sign-off reads it, the changes and the trials that decided them.

The release run ``release_1_3`` was made in a fresh clone of commit a72b1d9 with an empty
``build/`` (a link to a new folder under /var/cache), on a machine of 15 cores, with the one
release command:

.. code-block:: text

   make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

The command started at 18:44 and ended at 21:03 (2 h 19 min). Both layouts were finished, GDS included,
10 minutes after the start, and the rest was sign-off. The extra DRC draws ran beside it at
the lowest priority, on the layouts of an earlier clean run of the same commit whose GDS
files equal this run's record for record apart from their dates (``scripts/gds_same.py``).
That earlier run lost its top sign-off to a termination signal (make's error 143) after the
partition's whole run had passed, and was stopped; its verdicts are not used here.

What changed
------------

* RTL. ``jfu_sram`` holds the macro behind an ``ICGx3`` of its own, with a clock enable
  apart from ``ce`` and an assertion that ``ce`` implies the enable. A sub-bank's enable is
  the OR of the registers behind its ``memory_ce``; the FIFO's is a write or any stored
  entry. ``jfu_control`` gates the seed and readback registers, and ``jfu_packer`` each
  partition's return register. Two planted faults (one sub-bank's gate held off, every
  enable one cycle late) stand as ``[[fault]]`` entries of the partition's sign-off.
* Clock tree. Both levels take the SRAM gates' clock inputs off the net while the tree is
  built, then place each gate at its SRAM's clock pin and choose its feeding tree net and
  size (``ICGx2`` to ``ICGx5``) for the planned arrival with a transition under 150 ps. The
  pair buffers of 1.2 are gone. The top adds the routing drift to each partition's offset from
  the top mean and can move a partition clock pin to another tree net.
* Repair. Setup after the tree and in the ECO stage is repaired and counted in functional
  mode, with the scan enable tree held. The ECO stage repairs hold to the repair margin plus
  the 3 ps by which the flow's extraction reads above sign-off's (9 ps partition, 6 ps top).
* Checks. ``make check-sram-gates`` (part of ``make checks``) holds every SRAM clock pin of
  both routed levels to a gate of its own, and ``make clock-gating-coverage`` counts the flops
  behind a gate and the clock power per level and unit.

Verdicts
--------

.. code-block:: text

   make signoff (the whole runs, with the record):
   SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release runs:
   SIGNOFF PASS jfu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing passed in both modes at SS and FF, and the hand-off wrote the views of both levels
and passed its own checks on them. Every project check of ``make checks`` passed except the
new ``check-sram-gates``: under ``make -j`` it ran at the start of the command, before either
layout existed, and stopped on a missing database, so the command ended with make's error 2.
Its rule lacked the order on the finished layouts that the other checks have (fixed in
ff35f59, which changes no layout). Run alone on the same build afterwards it passed:

.. code-block:: text

   FLOW sram_gates_checked 8
   FLOW sram_gates_checked 2

The partition's ``faults`` check now judges the two planted SRAM-gate faults, both caught by
the partition bench, so its whole run counts 29 checks where 1.2 counted 28.

1.2 against 1.3
---------------

Release 1.2 figures are those of run ``release_1_2`` (runs/release_1_2.rst). Power is sign-off's
power check on the workload run of each level at 800 ps, at the typical corner; the unit is
the top's run, which counts each partition at its own run's figure. Sign-off timing is at SS
for setup and at FF and SS for hold, with the 5% derates; flat timing links both routed levels
with their extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - power in the workload runs, partition and unit (estimates)
     - 57.88 and 260.88 mW
     - 36.47 and 166.92 mW
   * - partition power: internal / switching / leakage
     - 28.82 / 1.27 / 1.07 mW
     - 7.48 / 1.19 / 1.07 mW
   * - partition power: clock / sequential / combinational / macro
     - 1.07 / 1.37 / 0.65 / 54.78 mW
     - 1.05 / 1.39 / 0.67 / 33.36 mW
   * - unit power: internal / switching / leakage (the top's own cells and FIFO SRAMs)
     - 15.91 / 6.47 / 0.32 mW
     - 8.08 / 5.97 / 0.33 mW
   * - unit power: clock / sequential / combinational / macro
     - 2.98 / 6.76 / 5.98 / 245.17 mW
     - 2.80 / 5.63 / 5.69 / 152.80 mW
   * - SRAM clock, share of the workload's cycles: partition SRAMs and FIFO SRAMs
     - every cycle (accessed in 20.6% and 0.01%)
     - 20.6% and one cycle of 7,238
   * - clock-gating coverage (flops behind a gate), partition and top
     - 93.8% and 85.2%
     - 93.8% and 89.7%
   * - clock gates, partition and top (the SRAM gates included)
     - 65 and 50
     - 73 and 58
   * - setup at SS, sign-off partition and top
     - +82.0 and +44.0 ps
     - +119.1 and +63.4 ps
   * - hold at FF, sign-off partition and top (repair margins 6 and 3 ps)
     - +6.3 and +1.7 ps
     - +6.7 and +4.3 ps
   * - hold at SS, sign-off partition and top
     - +15.0 and +11.5 ps
     - +20.9 and +14.8 ps
   * - flat timing, setup at SS, hold at FF and at SS
     - +44.0, +2.5 and +12.9 ps
     - +54.9, +6.2 and +13.7 ps
   * - farthest sub-bank's way east (flat, SS)
     - +70.9 ps
     - +99.1 ps
   * - partition port budgets, outside / partition
     - 400 / 375 ps
     - 400 / 375 ps
   * - worst ports in flat timing at SS: latest input, latest output; earliest input at FF
     - 225.5 (``u_bank1``), 183.0 (``u_bank2``); 20.7 ps (``u_bank2``)
     - 212.1 (``u_bank1``), 173.4 (``u_bank2``); 18.2 ps (``u_bank0``)
   * - SLVT, partition, top and unit
     - 2.8%, 7.3% and 4.2%
     - 2.8%, 10.2% and 5.1%
   * - placed cells, partition, top and unit
     - 15,374, 27,033 and 88,529
     - 15,527, 27,514 and 89,622
   * - flops, partition and top
     - 5,184 and 4,929
     - 5,184 and 4,929
   * - cell area as signed off, partition and top (um2)
     - 3,100 and 4,443
     - 3,127 and 4,347
   * - partition and top outline
     - 178.632 x 94.77 um and 369.684 x 241.92 um
     - the same
   * - partition utilization
     - 53.8%
     - 53.9%
   * - static IR drop, partition VDD / VSS
     - 0.152% / 0.153%
     - 0.111% / 0.122%
   * - static IR drop, top VDD / VSS
     - 1.40% / 1.61%
     - 0.88% / 1.02%
   * - hold cells, partition, top and unit
     - 256, 940 and 1,964
     - 385, 1,049 and 2,589
   * - DRC windows checked, partition and top
     - 91 of 180 (seven draws) and 475 of 925 (six draws); the rest by the project's own check
     - 89 of 180 (seven draws; 90% asked, unmet), the other 91 by the project's own check; 325 of 925 (three draws; half asked, unmet), the other 600 unchecked
   * - mutants, partition bench and top bench
     - 30 of 30 and 20 of 20; 29 of 30 and 19 of 20
     - the same
   * - coverage, partition and top (lines; branches)
     - 100% and 99.7%; 100% and 99.6%
     - the same

Power fell by 21.4 mW per partition and 94.0 mW for the unit, nearly all of it in the kit's
clock energy of SRAMs that were not accessed (runs/power_recovery.rst). Setup rose at both
levels, by 37 ps in the partition and 19 ps at the top; the paths were not compared one by
one, so the cause is not known. The top's share of SLVT cells rose from 7.3% to 10.2%,
still far under 28%. Hold at FF is back at or above the repair margins at both levels, since
the ECO stage now covers the gap between the flow's extraction and sign-off's; this cost
hold cells: the partition's ECO added 55 delay cells and the top's 69.


Hold cells by class
-------------------

Counted by ``make hold-classes`` on the routed levels (runs/hold_cells.rst).

.. list-table::
   :header-rows: 1

   * - class
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - input ports
     - 181
     - 179
     - 796
     - 806
   * - partition pins at the top
     -
     -
     - 1
     - 12
   * - output ports
     - 0
     - 0
     - 0
     - 0
   * - scan shift
     - 37
     - 69
     - 33
     - 100
   * - SRAM inputs
     - 0
     - 65
     - 56
     - 69
   * - register to register
     - 38
     - 69
     - 0
     - 11
   * - mixed ends
     - 0
     - 3
     - 54
     - 51
   * - all
     - 256
     - 385
     - 940
     - 1,049

The partition's SRAM inputs took 65 cells where 1.2 needed none. Their clocks now come from the
gates, 25.3 to 39.2 ps ahead of the register mean at SS (30.8 to 41.4 ps with 1.2's pair
buffers), and the ECO's wider margin of 9 ps reaches the write-data paths, which sign-off read
at +4.2 ps in the trial before it. The scan and register-to-register classes grew for the
same margin. At the top the input ports still take most cells.


Not checked
-----------

* DRC (runs/drc_coverage_1_3.rst): sign-off's draws covered 49.4% of the partition's windows,
  under the 90% asked, and the project's own check took the other 91, with the latch-up rule
  judged there on larger clips. The top had three draws (the release's and seeds 1 and 2), 35.1% of its windows, under
  the half asked; seeds 7, 8 and 13 and its own check were not run for lack of time, so 600
  of the top's windows were not checked for DRC in this release, and its latch-up markers
  were not judged.

* SRAM figures rest on the typical-only SRAM view and are estimates, as in 1.2; so do the
  SRAM clock gates' savings.
* The clock-gate enables of the top's new gates were timed by sign-off like every other
  endpoint; no separate report of them was kept.
* The queue of six entries was kept although the present credit loop leaves at most three sets
  waiting; fewer entries than credits were not tried.
