DRC coverage of the 1.4 layouts
===============================

Every 10 um window of the partition's and the top's final GDS is checked, either by one of
sign-off's DRC draws or by our own check with the flow's deck, and every latch-up marker of the
own check is judged on a clip with the rule's 30 um of context (doc/checks.rst, sections DRC
window coverage and DRC of every window). This record is written from the layouts of run
``release_1_4``. It holds the 1.3 figures beside the rows that 1.4 fills in.

Runs
----

* The draws are the release command's whole run and release run of each level, and the seed
  runs of ``make drc-seeds DRC_LEVEL=LEVEL DRC_SEEDS="..."``, started as soon as the final
  layouts exist, with their own cores.
* Each level is then checked by one command, ``make drc-own-windows DRC_LEVEL=LEVEL
  DRC_JOBS=N``, on a build whose GDS equals the release's record for record
  (``scripts/gds_same.py``). Where the draws ran in another build, ``DRC_SAME_GDS`` names that
  build's GDS, and the check holds every draw to it. A run that was stopped goes on with
  ``DRC_RESUME=1`` on an equal build.
* The reports are copied into runs/drc_coverage_1_4/ as generated files.

Results
-------

The 1.3 figures of the own check come from the complete check of the 1.3 layouts after the
release (runs/drc_every_window.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.3
     - partition 1.4
     - top 1.3
     - top 1.4
   * - windows
     - 180
     -
     - 925
     -
   * - draws (distinct)
     - 7
     -
     - 3
     -
   * - windows checked by the draws alone
     - 89 (49.4%)
     -
     - 325 (35.1%)
     -
   * - asked of the draws alone
     - 90%
     - 90%
     - 50%
     - 50%
   * - windows checked by the own check
     - 91
     -
     - 600
     -
   * - windows unchecked
     - 0
     -
     - 0
     -
   * - markers of judged rules
     - 0
     -
     - 0
     -
   * - latch-up markers judged, remaining
     - 4 in 2 windows, 0
     -
     - 66 in 40 windows, 0
     -
   * - own check, jobs and time
     - 4 jobs, 13.7 min
     -
     - 4 jobs, 112 min
     -

What limits the draws
---------------------

A seed draws nearly the same windows on a changed layout, and the draw favours windows with
logic cells (doc/checks.rst, section What the draws choose). The partition's draws alone missed
the 90% asked in 1.2 and 1.3, and the item stays listed when they miss it again.
