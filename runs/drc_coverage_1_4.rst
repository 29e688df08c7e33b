DRC coverage of the 1.4 layouts
===============================

Every 10 um window of the partition's and the top's final GDS is checked, either by one of
sign-off's DRC draws or by our own check with the flow's deck, and every latch-up marker of the
own check is judged on a clip with the rule's 30 um of context (doc/checks.rst, sections DRC
window coverage and DRC of every window). This record is written from the layouts of run
``release_1_4``. It holds the 1.3 figures beside the rows that 1.4 fills in.

Runs
----

* The draws are the release command's whole run and release run of each level (one draw, since
  both take the same windows), and for the partition seed 1
  (``signoff run --only drc --seed 1`` in the release build, as ``make drc-seeds`` runs it),
  started once the release's partition was signed off, at the lowest priority beside the
  release command. A second partition seed was stopped unfinished to give its cores to the top's
  own check and is not counted; no top seed was drawn.
* Each level was then checked by the own check, ``scripts/drc_own_windows.py`` as
  ``make drc-own-windows`` runs it, on the GDS of run ``release_1_4`` itself, with the release's
  whole run as the draw. The partition ran at 4 jobs, the top at 6, both beside the release
  command's sign-off (load 10 to 22 on 15 cores).
* The reports are in runs/drc_coverage_1_4/ as generated files: ``LEVEL.txt`` from
  ``scripts/drc_coverage.py`` (the draws alone) and ``LEVEL_own_windows.txt`` from
  ``scripts/drc_own_windows.py``.

Results
-------

Every window of both GDS files was checked: the partition's 180 by one draw (36 windows) and
the own check (144), the top's 925 by one draw (185) and the own check (740). No window holds a
marker of a judged rule, and every latch-up marker of the own check lay at the edge of its
31 um clip. The 1.3 figures of the own check come from the complete check of the 1.3 layouts
after that release (runs/drc_every_window.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.3
     - partition 1.4
     - top 1.3
     - top 1.4
   * - windows
     - 180
     - 180
     - 925
     - 925
   * - draws (distinct)
     - 7
     - 2 (release, seed 1)
     - 3
     - 1 (release)
   * - windows checked by the draws alone
     - 89 (49.4%)
     - 56 (31.1%)
     - 325 (35.1%)
     - 185 (20.0%)
   * - asked of the draws alone
     - 90%
     - 90%, not met
     - 50%
     - 50%, not met
   * - windows checked by the own check
     - 91
     - 144 (all outside the release draw; 20 of them also in seed 1)
     - 600
     - 740
   * - windows unchecked
     - 0
     - 0
     - 0
     - 0
   * - markers of judged rules
     - 0
     - 0
     - 0
     - 0
   * - latch-up markers judged, remaining
     - 4 in 2 windows, 0
     - 14 in 7 windows, 0 (all at the clip edge)
     - 66 in 40 windows, 0
     - 66 in 37 windows, 0 (all at the clip edge)
   * - own check, jobs and time
     - 4 jobs, 13.7 min
     - 4 jobs, 23.0 min
     - 4 jobs, 112 min
     - 6 jobs, 93.8 min (532 min of deck runs)

The top's first judging failed: 28 markers of ``LIG.LISD.S.7`` were read under a category name
that repeats the rule, which the own check took for a rule that is not stock. The reader's
fault was fixed in commit 782ac08 (the deck's output line lacks a comma; sign-off lists the rule
as stock), and the judging was run again on the 184 tiles already checked (``--resume``,
5.4 min), which passed:

.. code-block:: text

   windows: 185 by the draws, 740 by the own check, 0 by both, 0 unchecked; placing 0.8 min, total 5.4 min
   DRC OWN WINDOWS PASS: 925 of 925 windows checked, 740 of them here, no marker of a judged rule, 66 latch-up markers all at the clip edge

The partition:

.. code-block:: text

   windows: 36 by the draws, 144 by the own check, 0 by both, 0 unchecked; placing 0.2 min, total 23.0 min
   DRC OWN WINDOWS PASS: 180 of 180 windows checked, 144 of them here, no marker of a judged rule, 14 latch-up markers all at the clip edge

What limits the draws
---------------------

A seed draws nearly the same windows on a changed layout, and the draw favours windows with
logic cells (doc/checks.rst, section What the draws choose). On the 1.3 partition the release
draw and the seeds of 1.2 chose 34 to 36 of the 36 windows they had chosen on the 1.2
partition, and a window without logic cells (58 of the 180, over the SRAMs, margins and
channels) was drawn 1.2% of the time per draw against 55.1% for one with over 200 cells. At
those rates the partition's draws reach about 50% after seven draws, as in 1.2 and 1.3, 64%
after twenty and 90% only after about a hundred, at 25 to 77 min a draw. Sign-off's draws alone
missed the 90% asked a third time, and the half asked of the top as well, with one draw here
against three in 1.3. The item stays listed. Every window not drawn was checked by the own
check, which is ours and not sign-off's.
