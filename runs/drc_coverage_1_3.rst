DRC coverage of the 1.3 layouts
===============================

Sign-off's DRC runs the flow's KLayout deck on a draw of a level's 10 um windows: 36 of the
partition's 180 and 185 of the top's 925 on each run. As for release 1.2
(runs/drc_coverage_1_2.rst), the draws of the release runs were joined by draws with the seeds
used for 1.2, and the windows that no draw reached were given to the project's own check.

All runs below read GDS files equal, record for record apart from their dates, to those of
run ``release_1_3`` (``scripts/gds_same.py``): the extra draws ran at the lowest priority
beside the release command, on the layouts of an earlier clean run of the same commit. Each
extra draw is ``make drc-seeds DRC_LEVEL=LEVEL DRC_SEEDS=N``, and ``make drc-coverage`` joins
the windows of the level's whole run and of the seed runs (doc/checks.rst, section DRC window
coverage). The reports in runs/drc_coverage_1_3/ are generated files, written by
``scripts/drc_coverage.py`` and ``scripts/drc_own_windows.py``.

Partition: 49.4%, under the 90% asked
-------------------------------------

Seven draws: the whole run's (the release run drew the same 36 windows) and seeds 1, 2, 3, 4,
17 and 18, as in 1.2. Every draw ended with ``drc_violations`` 0, so no marker was judged and
none needed a fix. ``make drc-coverage DRC_LEVEL=jfu_bank`` (runs/drc_coverage_1_3/jfu_bank.txt):

.. code-block:: text

   jfu_bank: 36 windows, 36 not checked before, drc_violations 0
   drc_jfu_bank_seed1: 36 windows, 20 not checked before, drc_violations 0
   drc_jfu_bank_seed17: 36 windows, 10 not checked before, drc_violations 0
   drc_jfu_bank_seed18: 36 windows, 6 not checked before, drc_violations 0
   drc_jfu_bank_seed2: 36 windows, 9 not checked before, drc_violations 0
   drc_jfu_bank_seed3: 36 windows, 4 not checked before, drc_violations 0
   drc_jfu_bank_seed4: 36 windows, 4 not checked before, drc_violations 0
   union: 89 of 180 windows (18 x 10 on 178.632 x 94.77 um), 49.4%; required 90.0%
   DRC COVERAGE FAIL: the runs checked 49.4% of the windows, under 90.0%

The draws favour windows with many cells, as in 1.2: the windows over the SRAMs and along the
edges were rarely drawn, and the last two draws added four windows each. The 90% asked is not
met by sign-off's draws.

Stand-in for the windows no draw reached
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-own-windows DRC_LEVEL=jfu_bank`` ran the flow's deck on the other 91 windows, each
clipped with a 1 um halo, 4 at a time (23 min), and judged the latch-up rule ACTIVE.LUP.1
again on clips with the rule's 30 um of context plus the halo (doc/checks.rst, section DRC of
the windows that no draw reached; runs/drc_coverage_1_3/jfu_bank_own_windows.txt):

.. code-block:: text

   windows: 18 x 10; 89 checked by the sign-off runs, 91 checked here with a halo of 1.0 um; together 180 of 180
   latch-up ACTIVE.LUP.1: 20 markers judged in 10 windows on clips with 31.0 um of context (the rule reaches 30.0 um); 0 remain, 20 at the clip edge, 0 only on the larger clips; 8.7 min
   DRC OWN WINDOWS PASS: 91 windows, no marker of a judged rule, 20 latch-up markers all at the clip edge

Every one of the partition's 180 windows has now had the flow's deck, and none holds a marker
of a judged rule. All 20 latch-up markers of the small clips were clip edges: on the larger
clips every device has a tap of its kind within the rule's reach. The stock rules' markers are
left unjudged, as sign-off leaves them. The own check is ours, not sign-off's, so the 90% of
sign-off's draws asked for the partition remains unmet.

Top: 35.1%, under the half asked
--------------------------------

Three draws: the release runs' (the whole run and the release run draw the same 185 windows)
and seeds 1 and 2, run after the release command ended with five jobs each (45 min). Each
ended with ``drc_violations`` 0 (runs/drc_coverage_1_3/jfu_top.txt):

.. code-block:: text

   build/signoff/jfu_top: 185 windows, 185 not checked before, drc_violations 0 (pass)
   build/signoff/drc_jfu_top_seed1: 185 windows, 76 not checked before, drc_violations 0 (pass)
   build/signoff/drc_jfu_top_seed2: 185 windows, 64 not checked before, drc_violations 0 (pass)
   union: 325 of 925 windows (37 x 25 on 369.684 x 241.92 um), 35.1%; required 50.0%
   DRC COVERAGE FAIL: the runs checked 35.1% of the windows, under 50.0%

Seeds 7, 8 and 13 of 1.2 were not run. Beside the release command a top draw checked about
one window in three to five minutes, and the draws started there were stopped unfinished;
after it there was time for two. For the same reason the project's own check did not run on
the top's other 600 windows, and the top's latch-up markers were not judged. The half asked
for the top is not met, and those windows of the 1.3 top are unchecked.

After the release, ``make drc-own-windows DRC_LEVEL=jfu_top`` checked those 600 windows on the
same layout and judged their 66 latch-up markers, all at the clip edge, with no marker of a
judged rule (runs/drc_every_window.rst).
