DRC coverage of the 1.2 layouts
===============================

Sign-off's DRC runs the flow's KLayout deck on a draw of a level's 10 um windows: 36 of the
partition's 180 and 185 of the top's 925 on each run. Release 1.2 asks for further draws with
other seeds until the union covers at least 90% of the partition and half of the top, for every
marker to be fixed at its cause, and for the seeds, windows and markers to be recorded here.

All runs below read the GDS of run ``release_1_2`` (runs/release_1_2.rst): the partition's
``build/jfu_bank/6_final.gds`` and the top's ``build/jfu_top/6_final.gds`` with the partitions
merged in. Each extra draw is ``make drc-seeds DRC_LEVEL=LEVEL DRC_SEEDS=N`` (sign-off's DRC
alone, ``--only drc --seed N`` into ``build/signoff/drc_LEVEL_seedN``), run beside the release
command at the lowest priority. ``make drc-coverage`` places every window of the level's whole
run and of the seed runs in the die's grid and reports the union (``scripts/drc_coverage.py``;
doc/checks.rst, section DRC window coverage).

Partition: 50.6%, under the 90% asked
-------------------------------------

Seven draws: the whole run's (the release run drew the same 36 windows) and seeds 1, 2, 3, 4,
17 and 18. Every draw ended with ``drc_violations`` 0, so no marker was judged and none needed
a fix. ``make drc-coverage DRC_LEVEL=jfu_bank`` (the report is
runs/drc_coverage_1_2/jfu_bank.txt, a generated file):

.. code-block:: text

   jfu_bank: 36 windows, 36 not checked before, drc_violations 0
   drc_jfu_bank_seed1: 36 windows, 19 not checked before, drc_violations 0
   drc_jfu_bank_seed17: 36 windows, 12 not checked before, drc_violations 0
   drc_jfu_bank_seed18: 36 windows, 7 not checked before, drc_violations 0
   drc_jfu_bank_seed2: 36 windows, 9 not checked before, drc_violations 0
   drc_jfu_bank_seed3: 36 windows, 4 not checked before, drc_violations 0
   drc_jfu_bank_seed4: 36 windows, 4 not checked before, drc_violations 0
   union: 91 of 180 windows (18 x 10 on 178.632 x 94.77 um), 50.6%; required 90.0%
   # windows checked (#), north up
   .......#..........
   ..#.#.............
   ..#.#.##..##.#.#..
   .##...##..##...#..
   .###..###..##.###.
   .################.
   #################.
   .###############..
   ..###.#.....####.#
   ...........#.###.#
   DRC COVERAGE FAIL: the runs checked 50.6% of the windows, under 90.0%

The draws do not fall evenly. The first added 36 windows and the next 19, 12, 7, 9, 4 and 4:
seven even draws of 36 from 180 would cover 79% on average, and these covered 50.6%. The
windows that no draw reached are those over the SRAMs (the upper half of the map), the margin
along the north edge, and the corners of the logic area that hold only fill and tap cells.
They are the windows with the fewest cells, and the draw favours windows with many. With the
last two draws adding four windows each, further seeds could not reach 90% within the session,
and the seed runs were stopped at seven draws (seeds 5, 6, 19 and 20 were stopped unfinished
and are not counted). The 90% asked is not met by sign-off's draws.

Stand-in for the windows no draw reached
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 fault M4.S.2 lay beside an SRAM's pins, in exactly the kind of window that the draws
miss (runs/closure_1_1.rst). Two checks of our own were written to cover those windows with the
flow's deck, the one that sign-off runs on each window, judged against the rules that sign-off
itself lists as stock (doc/checks.rst, section DRC of the whole die):

* ``make drc-full`` runs the deck once on the whole GDS. On the partition it ran 1 h 38 min
  and had not left the front-end rules (line 192 of the deck's 561) when it was stopped: the
  deck runs the die as one tile, single-threaded. It stays for small dies, and was not used
  for a result.
* ``make drc-own-windows`` clips each grid cell that no draw reached out of the GDS with a 1 um
  halo, flattens it, runs the deck on the clips seven at a time and keeps the markers whose
  centre lies inside the cell. On the partition:

.. code-block:: text

   windows: 18 x 10; 91 checked by the sign-off runs, 89 checked here with a halo of 1.0 um; together 180 of 180
   stock rules (listed by sign-off runs that judged no violation): GATE.S.1 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 V0.S.1 V2.M3.AUX.2 V4.M5.AUX.2
   rule ACTIVE.LUP.1 markers 17 inside the windows checked here (not judged here: it needs more context than the halo)
   rule GATE.S.1 markers 33 inside the windows checked here (stock, not judged)
   rule LIG.S.4-5 markers 158 inside the windows checked here (stock, not judged)
   rule M1.S.2 markers 179 inside the windows checked here (stock, not judged)
   rule M4.S.3 markers 5 inside the windows checked here (stock, not judged)
   rule M4.S.4 markers 2 inside the windows checked here (stock, not judged)
   rule M4.S.5 markers 58 inside the windows checked here (stock, not judged)
   rule V2.M3.AUX.2 markers 5374 inside the windows checked here (stock, not judged)
   rule V4.M5.AUX.2 markers 20967 inside the windows checked here (stock, not judged)
   DRC OWN WINDOWS PASS: 89 windows, no marker of a judged rule

(runs/drc_coverage_1_2/jfu_bank_own_windows.txt, a generated file.) Together with the draws,
every one of the partition's 180 windows has had the flow's deck, and no window holds a marker
of a rule that sign-off judges. The stock rules' markers are left unjudged, as sign-off leaves
them. The 17 markers of the latch-up rule ACTIVE.LUP.1 lie in eight windows at the lower edge
of the logic and beside the SRAM row; the rule looks 30 um for a tap, which the 1 um halo of a
clip does not hold, so they were not judged in this run (see the section on the latch-up rule
below, which judged them on larger clips). Sign-off's LVS check ``wells``,
which holds every n-well to a tap, passed on the whole partition. The own check is ours, not
sign-off's: it stands in for the windows, and the 90% of sign-off's own draws asked for the
partition remains unmet.

Top: 51.4%, over the half asked
-------------------------------

Six draws: the whole run's (the release run drew the same windows) and seeds 1, 2, 7, 8 and 13.
Every draw ended with ``drc_violations`` 0. ``make drc-coverage DRC_LEVEL=jfu_top``
(runs/drc_coverage_1_2/jfu_top.txt):

.. code-block:: text

   jfu_top: 185 windows, 185 not checked before, drc_violations 0
   drc_jfu_top_seed1: 185 windows, 74 not checked before, drc_violations 0
   drc_jfu_top_seed13: 185 windows, 65 not checked before, drc_violations 0
   drc_jfu_top_seed2: 185 windows, 55 not checked before, drc_violations 0
   drc_jfu_top_seed7: 185 windows, 51 not checked before, drc_violations 0
   drc_jfu_top_seed8: 185 windows, 45 not checked before, drc_violations 0
   union: 475 of 925 windows (37 x 25 on 369.684 x 241.92 um), 51.4%; required 50.0%
   # windows checked (#), north up
   .......#....#....#.#.##.#.####.##.##.
   ..#########.....#####..#..#...#.##..#
   ...##.##.....##.#.##.##.#...#..##.##.
   #.##...##...####..###.##..#...#...#..
   ...#.#...#....##.#...#.##.#....#.#.#.
   ..#.....##.#...##..#..#..#.#.#.......
   ...#...##.###.##.###..###...###..#.##
   .#........#.##..#.#....#..#.....#####
   ...#.##.#..#..###..##..#####.####...#
   ...#.####..#.###.#..#.##.......##..#.
   #...#.#######################...#####
   ###########################...###....
   ##########################.##.######.
   ###########################..####.#.#
   #.###.###################.....#######
   .#...#.#.....#####.#.##..##...#.##.#.
   #####..#...#......#.#..#..#....#.#..#
   ...#.#...#.##...###....#.#.#.......##
   .#...#....#...#.....##.#....#.##....#
   ..####.#...##.##..#.#.#.###.#..#...##
   #.###...#....##........##...#....##..
   #....#..#.##..#..#.#.###.##..########
   .....#...#......#..#......##.....##..
   .#.###..##.##..#.#.####..#.###.#####.
   ##....##.#..###...###.##....##.#..##.
   DRC COVERAGE PASS: 51.4% of 925 windows

The top's draws also favour the band, where the top's own logic is: its rows of windows were
nearly all reached by the second draw, and the partitions' areas fill more slowly. The seed
runs 3, 9, 10 and 14 were stopped unfinished once the union passed half, and are not counted.

After the release record was committed, ``make drc-own-windows DRC_LEVEL=jfu_top`` ran the
flow's deck on the top's other 450 windows, 13 at a time, in 47 minutes
(runs/drc_coverage_1_2/jfu_top_own_windows.txt):

.. code-block:: text

   windows: 37 x 25; 475 checked by the sign-off runs, 450 checked here with a halo of 1.0 um; together 925 of 925
   stock rules (listed by sign-off runs that judged no violation): GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V7.M8.AUX.2
   rule ACTIVE.LUP.1 markers 211 inside the windows checked here (not judged here: it needs more context than the halo)
   rule GATE.S.1 markers 374 inside the windows checked here (stock, not judged)
   rule LIG.S.4-5 markers 12510 inside the windows checked here (stock, not judged)
   rule M1.S.2 markers 13487 inside the windows checked here (stock, not judged)
   rule M4.S.3 markers 199 inside the windows checked here (stock, not judged)
   rule M4.S.4 markers 105 inside the windows checked here (stock, not judged)
   rule M4.S.5 markers 3836 inside the windows checked here (stock, not judged)
   rule M5.S.5 markers 4 inside the windows checked here (stock, not judged)
   rule V0.S.1 markers 121 inside the windows checked here (stock, not judged)
   rule V2.M3.AUX.2 markers 43918 inside the windows checked here (stock, not judged)
   rule V4.M5.AUX.2 markers 117266 inside the windows checked here (stock, not judged)
   rule V5.M6.AUX.2 markers 56625 inside the windows checked here (stock, not judged)
   rule V7.M8.AUX.2 markers 56522 inside the windows checked here (stock, not judged)
   DRC OWN WINDOWS PASS: 450 windows, no marker of a judged rule

No window holds a marker of a judged rule. The 211 markers of the latch-up rule were left
unjudged for the reason given for the partition, and are judged in the next section.

Latch-up rule on larger clips
-----------------------------

The deck's ACTIVE.LUP.1 grows every NMOS device (active under a gate, in n-select) by 30 um,
merges the grown shapes and marks each merged area that touches no p-tap (active in p-select
outside the n-well), and does the same for PMOS devices with n-taps inside the n-well. The tap
cells stand in rows, so a 1 um halo leaves a window's devices without one at its edges.

``make drc-own-windows`` now clips every window that holds a latch-up marker a second time, 31 um
out on every side (the rule's 30 um and the 1 um halo), with only the five layers that the
rule reads, and runs the rule's two lines, read from the deck, on that clip. A marker remains
when a marker of the larger clip covers it inside the window, and the check then fails
(doc/checks.rst, section DRC of the windows that no draw reached). The whole deck is
hierarchical, and on the larger clip of partition window (8, 1) it took 24 min and 7 GB, 21 min
of it in the rule's two ``not_interacting`` steps. The rule's lines alone in flat mode took
2.5 min and 0.8 GB. Both gave no marker on that clip, and both gave the same two markers (the
same area, no difference between them) on the clip of the negative case below.

Both levels were run again on the GDS of ``release_1_2`` with four jobs on four cores:

.. list-table::
   :header-rows: 1

   * - level
     - windows run
     - windows with latch-up markers
     - markers judged
     - remain
     - at the clip edge
     - time
   * - partition
     - all 89 that no draw reached
     - 8
     - 17
     - 0
     - 17
     - 38 min, 14.2 min of it on the larger clips
   * - top
     - the 107 that held latch-up markers in 1.2
     - 107
     - none: stopped unfinished
     - not judged
     - not judged
     - stopped after about 2 h 20 min

The partition's result line (runs/drc_coverage_1_2/jfu_bank_latchup.txt):

.. code-block:: text

   latch-up ACTIVE.LUP.1: 17 markers judged in 8 windows on clips with 31.0 um of context (the rule reaches 30.0 um); 0 remain, 17 at the clip edge, 0 only on the larger clips; 14.2 min
   DRC OWN WINDOWS PASS: 89 windows, no marker of a judged rule, 17 latch-up markers all at the clip edge

The other rules gave the same counts in the partition's 89 windows as in the first run.

The top's run on its 107 windows was stopped unfinished, to leave the cores to the release
run of 1.3. Its larger clips hold far more cells than the partition's, and at four jobs it had
not ended after more than two hours. The top's 211 latch-up markers of release 1.2 therefore
stay unjudged, for the reason given above.

A copy of the partition's GDS without the 351 tap cells within 35 um of window (8, 1)
(tests/cases/drc_latchup_tap.py, ``make drc-own-windows-negative``) is refused:

.. code-block:: text

   latch-up ACTIVE.LUP.1: 1 markers judged in 1 windows on clips with 31.0 um of context (the rule reaches 30.0 um); 1 remain, 0 at the clip edge, 0 only on the larger clips; 3.3 min
   DRC OWN WINDOWS FAIL: latch-up markers remain on clips with 31.0 um of context: 1; see build/checks/drc_full_negative/own_latchup.txt

A first version handed the rule to KLayout by a relative path, and the rule failed on that
clip. The check then failed with ``the latch-up rule failed on the context clip of window (8, 1)
(status 1), so its markers are not judged``, so a marker that cannot be judged is not passed.

Markers
-------

No draw of either level, and no window of either level's own check, holds a marker of a rule
that sign-off judges, so nothing was fixed. The stock rules that sign-off lists and does not
judge were the same in every draw of a level: nine in the partition (V4.M5.AUX.2, V2.M3.AUX.2,
M1.S.2, LIG.S.4-5, M4.S.5, V0.S.1, M4.S.3, GATE.S.1, M4.S.4) and thirteen at the top (those and
V5.M6.AUX.2, V7.M8.AUX.2, M5.S.5, LIG.LISD.S.7; runs of the whole top). Window placement: the
first placement by shape centres put two windows of one top draw in one grid cell, beside the
FIFO SRAMs; the area placement now in use placed every window of all 13 draws uniquely, and
gave the partition the same map as before.
