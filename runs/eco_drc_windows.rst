DRC of the ECO trials' windows
==============================

The metal-only trials connect spares that lie away from the logic they change, and sign-off's
draw picks a window without logic about once in 80 draws. We therefore check every window that
a trial touched, listed from the difference between the level's DEF before and after the ECO,
with the own check on the trial's GDS (doc/checks.rst, section DRC of an ECO's windows). Every
run below used 3 jobs on 3 cores, beside other work.

Runs
----

* A stand-in pair while no trial existed: the partition of run ``release_1_4`` before and after
  its hold ECO. The routed database ``5_2_detail_route.odb`` of that build was written out as
  DEF and compared with its ``6_final.def``, and the check ran on its ``6_final.gds``. That ECO
  added four hold buffers and resized one buffer (its reports/eco.txt), so the pair holds a
  real incremental reroute, though with cells that were placed by the ECO rather than spares.
* The partition trial, ``build/eco/jfu_bank_trial`` of the 1.5 ECO build (DEF sha256
  218bfad2320e, GDS 7ee23418fe86, the pair that the trial's sign-off names), against the 1.5
  base ``jfu_bank/6_final.def`` (62e6c82f049f).
* The top trial, ``build/eco/jfu_top_trial`` (DEF 79ff3e295c38, merged GDS ea66b93997d2), against
  the 1.5 base ``jfu_top/6_final.def`` (7085832585b4).
* No sign-off run of the 1.5 base had finished, so the stock rules came from the partition's
  and the top's whole sign-off runs of ``release_1_4``. The rules that a stock block breaks
  belong to the kit's cells, so the 1.4 list holds for the same cells in 1.5.
* To place the trials' markers, the own check also ran on the same windows of each level's 1.5
  base GDS, with the same tiles and stock rules (``scripts/drc_own_windows.py --only-cells
  --cells`` with the trial's windows, run by hand rather than through make).

The listings and the own check's reports are in runs/eco_drc_windows/ as generated files.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 hold ECO (stand-in)
     - 1.5 partition trial
     - 1.5 top trial
   * - nets with other wiring
     - 10 (4 added, 6 rerouted)
     - 12 (6 added, 6 rerouted)
     - 13 (8 added, 5 rerouted)
   * - of them moved by the router alone
     - 0
     - 0
     - 0
   * - instances with other connections
     - 8 (4 buffers, 4 loads)
     - 8 (6 spares, 2 loads)
     - 10 (8 spares, 2 loads)
   * - windows listed
     - 24 of 180
     - 13 of 180
     - 19 of 925
   * - of them without a logic cell
     - 4
     - 0
     - 1
   * - tiles, deck time, wall time
     - 8, 25.1 min, 9.8 min
     - 3, 16.2 min, 11.3 min
     - 4, 25.1 min, 10.1 min
   * - markers of judged rules
     - 0
     - 20 (V1.S.4 8, LIG.LISD.S.7 12)
     - 8 (V1.S.4 8)
   * - latch-up markers
     - 2, at the clip edge
     - 2, at the clip edge
     - 2, at the clip edge
   * - result
     - pass
     - fail
     - fail

The stand-in passed, first in 11.9 min and again in 9.8 min with the final scripts, whose
reports are the ones kept:

.. code-block:: text

   own check: 24 windows in 8 tiles of up to 3 x 3 windows with a halo of 1.0 um, 3 at a time, 8.8 min; 25.1 min of deck runs in all
   DRC OWN WINDOWS PASS: 24 of 24 windows checked, 24 of them here, no marker of a judged rule, 2 latch-up markers all at the clip edge
   ECO DRC WINDOWS PASS: 24 windows touched by the ECO checked, no marker of a judged rule; 9.8 min

The top's window without a logic cell, (13, 9), lies mostly over partition ``u_bank2``, whose
cells the top's DEF does not hold, so it is not a window without logic in the merged GDS.
Listing took 0.2 min on the partition and 0.4 min at the top. The nets that the partition and
top trials list are exactly those that the ECO stage reports as rerouted in its
reports/eco_metal.txt, and neither stage reports a net that the router moved on its own.

Sign-off's release draw of 1.4 had checked 5 of the stand-in's 24 windows, each with 53 to 217
logic cells, and none of the 4 without logic (runs/drc_coverage_1_4/jfu_bank_own_windows.txt).

The trials' markers with the stock rules of 1.4
-----------------------------------------------

With the stock rules of the 1.4 runs, both trials fail on markers of rules that their level's sign-off runs do not list as stock:

.. code-block:: text

   jfu_bank: DRC OWN WINDOWS FAIL: markers of rules that are not stock: LIG.LISD.S.7 12, V1.S.4 8
   jfu_top:  DRC OWN WINDOWS FAIL: markers of rules that are not stock: V1.S.4 8
   window (13, 1): V1.S.4 at (131.552, 15.291); changed nets there: _05128_
   window (14, 10): V1.S.4 at (140.948, 105.471); changed nets there: _05111_ _05112_ credit_2_4_n ...

The own check on the same windows of each 1.5 base GDS, with the same tiles, gives the same
markers at the same places (9.9 min at the top), so the ECOs added none of them. Only the counts
of stock rules moved (M4.S.5 from 136 to 134 in the partition's windows, M5.S.5 from 18 to 20
and V5.M6.AUX.2 from 3618 to 3628 in the top's). The judged markers come from the spare groups
that release 1.5 placed:

* Every V1.S.4 marker lies on a spare flop (``DFFHQNx1``), one on each flop of groups g03,
  g14, g18 and g23 in the partition and g10, g11, g22 and g28 at the top. Each lies between the
  V1 that lands on the flop's clock pin and the V1 on its D pin, which the tie net or, on a used
  spare, the ECO's net reaches. The rule asks 27 nm corner to corner between a V1 with a 5 nm
  M2 end-cap and one without, and the router left both vias in place, also where the ECO
  routed a used spare's D pin again. The 1.4 layouts, whose flops are all scan flops
  (``SDFH``), showed no V1.S.4 marker in any window.
* Every LIG.LISD.S.7 marker of the partition lies in a spare group's tie cell (``TIELOx1``). The
  top's sign-off runs of 1.4 list this rule as stock (24 markers, no violation judged), so the
  tie cell breaks it alone, but the partition's runs never saw a tie cell. At the top the rule
  is stock, and its 28 markers there were not judged.

The ECO DEFs hold 62 spare flops in the partition and 82 at the top, so the 1.5 layouts are
likely to carry such a marker at most of them. A sign-off draw that picks one of those windows
would fail the level, and the whole-level own check of 1.5 has not been run. The fix belongs to
the spare cells (another flop master, or pin access that keeps the via spacing) and is not made
here. The section below judges the same windows with the stock rules of sign-off's own runs of
the 1.5 layouts, which list both rules.

On the release build
--------------------

Both trials were made again on the build of run ``release_1_5`` (runs/eco_metal_trial.rst,
same DEF files as on the base folder above) and checked with ``make eco-drc-windows``, with the
release command's whole run of each level as the source of the stock rules and the release
build's final DEF as the base, 3 jobs each:

.. code-block:: text

   jfu_bank: windows touched within 1.0 um: 13 of 180, 0 of them without a logic cell
   jfu_bank: DRC OWN WINDOWS PASS: 13 of 13 windows checked, 13 of them here, no marker of a judged rule, 2 latch-up markers all at the clip edge
   jfu_bank: ECO DRC WINDOWS PASS: 13 windows touched by the ECO checked, no marker of a judged rule; 14.0 min
   jfu_top:  windows touched within 1.0 um: 19 of 925, 1 of them without a logic cell
   jfu_top:  DRC OWN WINDOWS PASS: 19 of 19 windows checked, 19 of them here, no marker of a judged rule, 2 latch-up markers all at the clip edge
   jfu_top:  ECO DRC WINDOWS PASS: 19 windows touched by the ECO checked, no marker of a judged rule; 13.1 min

Sign-off's drc check of the 1.5 layouts lists V1.S.4 and LIG.LISD.S.7 among the rules that a
stock block breaks, at both levels, and judged no violation, so the own check leaves their
markers unjudged as it does every stock rule (8 V1.S.4 markers in each trial's windows, 12 and
28 LIG.LISD.S.7). The reports are in runs/eco_drc_windows/ as ``LEVEL_trial_release_*.txt``.

The V1.S.4 markers are new with the spare flops: the 1.4 layouts, whose flops are all scan
flops, had none in any window, and the whole-level own check of the 1.5 partition counts 40 of
them (runs/drc_coverage_1_5.rst). We list this as a weakness of the spare flop master
(``DFFHQNx1`` with both its clock and D pins connected), although sign-off classes the rule as
stock. A spare flop of the scan master, whose pins the router reaches cleanly thousands of
times in this design, would avoid it, at the price of a scan count that must leave spares out.

Negative case
-------------

``make eco-drc-windows-negative`` on the partition of ``release_1_4`` took net ``net594``, whose
M3 wire crosses window (3, 0), a window that no logic cell reaches, wrote the base DEF without
that net's wiring, and drew a 40 nm wide M3 shape 10 nm from the wire. The listing gave 7
windows, 4 of them without logic, and the check on window (3, 0) alone refused it in 1.4 min:

.. code-block:: text

   window (3, 0): M3.S.1 at (35.699, 5.123); changed nets there: net594
   DRC OWN WINDOWS FAIL: markers of rules that are not stock: M3.S.1 1
   a spacing fault beside a rerouted net in a window without logic: refused as expected

The 1.4 own check had found no judged marker in window (3, 0). An earlier form of the case
planted the fault on the stand-in pair itself, beside the hold ECO's rerouted net ``net784`` in
window (9, 0), and was refused with M2.S.1 in 1.5 min. The case now makes its own pair, because
the partition trial crosses no window without logic.

Not run
-------

* Sign-off's draw of the partition trial on the release build passed on 36 windows, 4 of them
  among the trial's 13 (runs/eco_drc_windows/jfu_bank_trial_release_draw.txt, generated by
  scripts/drc_coverage.py). No draw of the top trial was made.
* The stand-in of the top (its 1.4 hold ECO) was written out as DEF but not checked.
* The whole-level own check of the 1.5 layouts ran after this record's first runs, on the
  release build (runs/drc_coverage_1_5.rst).
* The partition trial's GDS was written again after the check had read it (sha256
  aa910eee4900, with the same size and beside the same DEF). The new file was neither checked
  nor compared with the one that was.
