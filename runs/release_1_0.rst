Release 1.0
===========

Release 1.0 of Sombor-JFU is the layouts of run ``closure_clean`` (runs/closure_clean.rst):
``make signoff`` from a clean checkout at commit a197b0d, whose layout inputs are those of
commit 0862245, followed by ``make release`` and ``make handoff`` on the same build. The
release commit carries the tag ``v1.0``.

.. code-block:: text

   make signoff   SIGNOFF PASS jfu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                  SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make release   SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                  SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing, scan shift through every chain, the four-state reset check, the targets, the
cell breakdown, the clock across levels, the sub-bank distances and the latency run on the
netlists of both levels all passed in the same run. signoff/pending is empty.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - measured
     - run
   * - clock 889 ps at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty
     - setup +88.5 ps partition, +50.4 ps top (sign-off); +42.6 ps flat
     - sign-off; ``make flat-timing``
   * - hold at SS and FF, 8 ps uncertainty
     - partition +10.4 ps, top +9.7 ps at FF; flat +10.1 ps at FF, +24.3 ps at SS
     - sign-off; ``make flat-timing``
   * - scan shift at 100 MHz, full scan, clock gating
     - shift setup +5.2 ns and hold met at every corner; 4 chains x 1,480 per partition, 8 top chains of 3,576 or 3,577 through two partition chains each, shifted in simulation
     - sign-off; ``make checks``
   * - west inputs 355 ps, east outputs 400 ps, scan pins south
     - closed to those delays; 316 pins west and 107 east on M4, 19 south on M5
     - sign-off; doc/integration.rst
   * - partition port budgets, one set for all four placements
     - inputs by 450 ps, outputs from 414 ps; worst input 196.7 ps, worst output 197.8 ps, earliest input +17.2 ps at FF
     - ``make flat-timing``; doc/budgets.rst
   * - throughput 4 keys or words per cycle
     - build 4.00, merge 4.00, probe 4.00
     - bench ``workload``
   * - a bitmap word within 14 cycles, farthest sub-bank included
     - 12 at the nearest (6) and farthest (0) sub-bank of every partition and at every sub-bank, 13 for the second word of a two-group beat, on the RTL and on the synthesized and routed netlists of both levels; the farthest sub-bank's way east has +87.7 ps at SS
     - bench ``latency``; ``make checks``; ``make flat-timing``
   * - partition utilization 54%
     - 54.1%
     - sign-off
   * - top outline about 3:2, channels at most 12 um
     - 378.324 x 246.78 um (1.53:1), channels 9.72 um and empty
     - ``make checks``
   * - routing: partitions M1 to M5, top M1 to M7, M8 and M9 power
     - as stated
     - ``make checks``; sign-off routing
   * - SLVT at most 28% of cells
     - 0.3% partition, 2.9% top, 1.0% in all
     - ``make checks``
   * - static IR drop 3% per rail (1% partition, 2% top), 3 mW per SRAM
     - partition 0.135%; top 1.42% VDD, 1.28% VSS from the bumps (estimates)
     - sign-off
   * - about 108,000 cells (23,000 per partition, 16,000 top)
     - 21,162 per partition, 28,966 top, 113,614 in all, against the corrected plan of 22,270, 30,470 and 119,550
     - ``make checks``
   * - 34 SRAMs
     - 8 per partition, 2 at the top, 34 in all
     - ``make checks``
   * - outline frozen with the RTL
     - 17,783 um2 partition (at most 17,800), 93,363 um2 top (at most 93,400)
     - sign-off goals
   * - mutants and coverage
     - partition bench 30 of 30 and 20 of 20, 100% lines and branches; top bench 27 of 30 and 17 of 20, 99.7% and 99.6%
     - sign-off
   * - sign-off
     - ``jfu_bank`` and ``jfu_top`` SIGNOFF PASS; release runs SIGNOFF PASS at both levels (29 and 30 checks)
     - sign-off, ``make release``

Hand-off
--------

``make handoff`` wrote build/handoff/jfu_bank/ and build/handoff/jfu_top/, each with the
routed database, DEF, GDS, final netlist, LEF abstract, Liberty at the slow, typical and
fast corners, SPEF under each corner's name (one extraction, since the kit has one set of
rules) and the SDC of the functional and shift modes, with a README.txt of checksums and
checks. None of it is committed.

Open
----

Nothing is pending. The known costs and unchecked items are those of the README and of
runs/closure_clean.rst, section Open and unchecked.
