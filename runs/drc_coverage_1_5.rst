DRC of every window, release 1.5
================================

Every 10 um window of both GDS files of run ``release_1_5`` was checked, by sign-off's draws
or by the own check (doc/checks.rst, section DRC of every window), as in release 1.4.

Runs
----

* The draws are the release command's whole run and release run of each level, which take
  the same windows (36 of the partition's 180, 185 of the top's 925). No seed was drawn.
* The partition's own check ran on the GDS of the build on which the spares were first
  judged, with that build's whole sign-off run (``jfu_bank_try1``) as the draw, 3 jobs, 37.5
  min, started before the release command. That GDS equals the release's record for record
  (``scripts/gds_same.py``: 4,544,798 records each, equal apart from dates), and the draw took
  the same 36 windows as the release's two runs.
* The top's own check ran on the release's GDS itself, with the release's whole run as the
  draw: 66 tiles at 5 jobs beside the release command, then stopped and resumed on the kept
  tiles at 12 jobs once the command had ended (30.9 min of the second run, 632.7 min of deck
  runs in all).
* The reports are in runs/drc_coverage_1_5/ as generated files: ``LEVEL.txt`` from
  ``scripts/drc_coverage.py`` (the draws alone) and ``LEVEL_own_windows.txt`` from
  ``scripts/drc_own_windows.py``.

Results
-------

.. code-block:: text

   DRC OWN WINDOWS PASS: 180 of 180 windows checked, 144 of them here, no marker of a judged rule, 14 latch-up markers all at the clip edge
   DRC OWN WINDOWS PASS: 925 of 925 windows checked, 740 of them here, no marker of a judged rule, 51 latch-up markers all at the clip edge

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.4
     - partition 1.5
     - top 1.4
     - top 1.5
   * - windows by the draws
     - 56 (two draws)
     - 36 (one draw)
     - 185
     - 185
   * - share by the draws (asked)
     - 31.1% (90%)
     - 20.0% (90%)
     - 20.0% (50%)
     - 20.0% (50%)
   * - windows by the own check
     - 144 (20 of them also drawn by seed 1)
     - 144
     - 740
     - 740
   * - markers of judged rules
     - 0
     - 0
     - 0
     - 0
   * - latch-up markers, all at the clip edge
     - 14
     - 14
     - 66
     - 51

Sign-off's runs of 1.5 list V1.S.4 and LIG.LISD.S.7 among the rules that stock blocks break,
at both levels, so their markers are not judged. The own check counts 40 V1.S.4 and 80
LIG.LISD.S.7 markers in the partition's 144 windows and 227 and 478 in the top's 740. In the
windows that the ECO trials touch, every V1.S.4 marker lies on a spare flop and every
partition LIG.LISD.S.7 marker in a spare tie cell (runs/eco_drc_windows.rst). The other
markers were not placed one by one.

Not met
-------

Sign-off's draws alone covered 20.0% of each level, under the 90% (partition) and half (top)
asked; the partition seed that 1.4 added was not drawn. The own check covered every other
window.
