DRC of every window of the 1.3 layouts
======================================

Release 1.3 left 600 of the top's 925 windows unchecked and the top's latch-up markers
unjudged, because our own check could not finish beside or after the release command
(runs/drc_coverage_1_3.rst). For release 1.4 every window of both levels must be checked, the
top's in about 60 to 90 minutes on 6 to 8 jobs. We timed the latch-up judging and the deck on
clips of the 1.3 top, cut their cost, and then ran the whole check, ``make drc-own-windows``,
on both 1.3 layouts at four jobs (doc/checks.rst, section DRC of every window).

All runs read the GDS files of the 1.3 release build and its sign-off runs: the partition's
whole run, release run and seeds 1, 2, 3, 4, 17 and 18, and the top's whole run, release run
and seeds 1 and 2. The partition's seed runs had read an earlier build of the same commit,
whose GDS equals the release's record for record, given as ``DRC_SAME_GDS``. The machine was
shared with other jobs (load average 6 to 25 on 15 cores), and every time below is wall time.

Latch-up judging
----------------

The latch-up rule ACTIVE.LUP.1 was judged in 1.3 as it is now, per window, on a clip 31 um out
on every side that holds the rule's five layers, with the rule's two lines alone in flat mode.
On the top that clip (72 um square) of window (5, 5) took 311 s and 1.25 GB. The rule's log
shows where: each line grows the devices of one kind (16,556 NMOS and 18,819 PMOS shapes on this
clip) by 30 um and then keeps the merged areas that touch no tap, and the merge of those
overlapping squares in ``not_interacting`` took 134 s and 165 s, 97% of the run. Reading the
top's GDS took 5 s and writing a clip 2 to 3 s.

Grown by 0.5 um first, the devices of a row touch and merge, and the growth by the other 29.5 um
then starts from a few shapes (7 on that clip, against 16,556 squares before). Both forms give
the same polygons on rectilinear shapes, and the marker polygons were compared on every clip
below:

.. list-table::
   :header-rows: 1

   * - clip
     - rule as written
     - growth 0.5 um, then 29.5 um
     - markers, same polygons
   * - top window (5, 5)
     - 311 s, 1.25 GB
     - 13.2 s, 0.51 GB
     - none
   * - top window (30, 20) with all taps taken out
     - 244 s
     - 12.8 s
     - 2 (2,492 um2), yes
   * - partition window (4, 5)
     - 310 s
     - 14.7 s
     - none
   * - partition window (11, 1)
     - 272 s
     - 13.6 s
     - none
   * - partition window (16, 0)
     - 66 s
     - 11.9 s
     - none
   * - partition window (8, 1) of the negative case (taps taken out)
     - 132 s
     - 9.9 s
     - 2 (2,592 um2), yes

A first growth of 1 um or 2 um took 16 s on the top clip and 0.25 um took 29 s, so the check
grows by 0.5 um. One clip shared by the 3 by 3 windows around (5, 5) (92 um square) took 24 s
with the staged rule, against 13 s for one window's clip. We kept one clip per window, which
gives the verdicts of 1.3, since the staged rule made the clips cheap: the 1.2 top's 107 windows
with latch-up markers at 311 s each would have needed 2 h 19 min on four jobs, about where the
1.2 run was stopped, and need about 7 min now.

Deck on a top window
--------------------

The deck on a 1 um halo clip of top window (5, 5), one run at a time:

.. list-table::
   :header-rows: 1

   * - run settings
     - time
     - memory
   * - as written (hierarchical, eight threads, as the 1.3 check ran it)
     - 103.5 s
     - 0.69 GB
   * - hierarchical, one thread
     - 101.1 s
     - 0.50 GB
   * - flat, one thread (as sign-off runs it, now used)
     - 92.3 s
     - 0.45 GB
   * - hierarchical on the clip kept hierarchical, one thread
     - 124.8 s
     - 0.45 GB

The deck used one core in every form. Its time is spread over its 258 rules (the largest,
V1.M1.EN.1, took 18 s), and about 6 s of the 92 s lie outside the rules, so starting the deck
costs little. The nine windows from (4, 4) to (6, 6) took 17.9 to 92.3 s each, 627 s together,
and one 3 by 3 tile of them with the same halo took 569 s and 0.75 GB, 9% less. A tile saves
the halos that its windows share and little else, and the deck's time follows the shapes in
the clip: 20.5 s on window (20, 3), 58.0 s on (30, 20) and 84 to 92 s on dense partition
windows.

The chain on both levels
------------------------

``make drc-own-windows DRC_LEVEL=jfu_bank DRC_JOBS=4`` (with ``DRC_SAME_GDS``) and
``make drc-own-windows DRC_LEVEL=jfu_top DRC_JOBS=4``, one after the other. The reports are in
runs/drc_every_window/ (generated files).

The partition passed in 13.7 min. Its deck took 12.0 min on 33 tiles, about as long as the
1.3 check's 12.3 min on 91 single windows, and the latch-up judging 0.4 min against 8.7 min in
1.3. The tiles left latch-up markers in 2 windows, where the single windows of 1.3 had shown
20 markers in 10:

.. code-block:: text

   draws alone: 89 of 180 windows, 49.4%; asked 90.0%, not met
   own check: 91 windows in 33 tiles of up to 3 x 3 windows with a halo of 1.0 um, 4 at a time, 12.0 min
   latch-up ACTIVE.LUP.1: 4 markers judged in 2 windows on clips with 31.0 um of context (the rule reaches 30.0 um); 0 remain, 4 at the clip edge, 0 only on the larger clips, 0 windows not judged; 0.4 min
   windows: 89 by the draws, 91 by the own check, 0 by both, 0 unchecked; placing 1.1 min, total 13.7 min
   DRC OWN WINDOWS PASS: 180 of 180 windows checked, 91 of them here, no marker of a judged rule, 4 latch-up markers all at the clip edge

The top's first run ended after 112 min (deck 103.5 min, latch-up 5.0 min, placing 2.4 min)
with a failure: 8 markers of a rule named ``LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner
spacing ...`` in windows (17, 10) and (19, 10), judged as a rule that is not stock. The deck's
output call of LIG.LISD.S.7 lacks the comma between the rule and its description, so the report
names the category with both joined, and sign-off lists the same markers as LIG.LISD.S.7, a
stock rule of the top. The report reader now takes the rule once. The run was repeated with
``DRC_RESUME=1``, which kept the 212 tiles of the first run, placed the draws' windows again
and judged the latch-up markers again. The report in runs/drc_every_window/jfu_top.txt is
that of a second such run, after the report's wording changed, and the partition's report
likewise keeps the tiles of its run above:

.. code-block:: text

   draws alone: 325 of 925 windows, 35.1%; asked 50.0%, not met
   own check: 600 windows in 212 tiles of up to 3 x 3 windows with a halo of 1.0 um, 4 at a time, 0.0 min; 413.3 min of deck runs in all, 212 tiles kept from an earlier run
   rule LIG.LISD.S.7 markers 8 inside the windows checked here (stock, not judged)
   latch-up ACTIVE.LUP.1: 66 markers judged in 40 windows on clips with 31.0 um of context (the rule reaches 30.0 um); 0 remain, 66 at the clip edge, 0 only on the larger clips, 0 windows not judged; 6.2 min
   windows: 325 by the draws, 600 by the own check, 0 by both, 0 unchecked; placing 2.5 min, total 9.8 min
   DRC OWN WINDOWS PASS: 925 of 925 windows checked, 600 of them here, no marker of a judged rule, 66 latch-up markers all at the clip edge

Every window of both 1.3 layouts has now been checked, and no window holds a marker of a judged
rule. All latch-up markers were clip edges: on the larger clips every device has a tap of its
kind within the rule's reach.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - windows checked by the draws alone
     - 89 of 180 (49.4%)
     - 325 of 925 (35.1%)
   * - windows checked by the own check
     - 91 in 33 tiles
     - 600 in 212 tiles (46 of one window, 6 of nine)
   * - markers of judged rules
     - 0
     - 0
   * - latch-up markers judged, remaining
     - 4 in 2 windows, 0
     - 66 in 40 windows, 0
   * - windows unchecked
     - 0
     - 0
   * - placing the draws' windows
     - 1.1 min
     - 2.4 min
   * - deck on the tiles, four jobs
     - 12.0 min (47 min of deck runs)
     - 103.5 min (413 min of deck runs, the longest tile 812 s)
   * - latch-up judging
     - 0.4 min
     - 5.0 min (5.5 and 6.2 min in the repeated runs)
   * - whole command
     - 13.7 min
     - 112 min in the first run

What the top needs in 1.4
-------------------------

The machine's load average rose from 6 to 10 at the start of the top's run to 16 to 25 at its
end, from other jobs. The tiles over the partitions' logic took 60 to 70 s a window, against 8
to 20 s over the SRAM rows. The top's deck runs took 413 min in all, so on eight free jobs the
deck takes about 52 min and on six about 69 min. With the placing (2 min) and the latch-up
judging (20 min of clips, 2.5 to 3.5 min on eight to six jobs), the top needs about 57 min on
eight jobs and 75 min on six, inside the 60 to 90 min asked, as long as its jobs have their
cores. The partition needs about 10 min on six jobs. ``DRC_TIMEOUT`` stays at 3600 s, four
times the longest tile.

Not run
-------

* No new seed was drawn. The 1.3 draws are those of the DRC record of 1.3.
* The own check ran only on the 1.3 layouts. The 1.4 layouts do not exist yet, and their record
  is runs/drc_coverage_1_4.rst.
* Only the clips named above were run with the latch-up rule as written as well as staged.
