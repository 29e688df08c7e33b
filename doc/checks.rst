Project checks
==============

Sign-off judges timing, electrical rules, layout and the testbench. Short checks of our own
cover what it does not measure: scan shift through every chain, unknown control outputs
after reset, the floorplan and size targets of :doc:`specification` with the cell count of
each unit, the clock arrival across the two levels, the distance from the partition
ports to each sub-bank that the latency test takes its sub-banks from, and the spare cells of
both levels. Each check names the files it read, and fails when one of them is
missing or cannot be parsed, so a stage that has not run yet shows up as a failure and never
as a pass. Each has a negative target that feeds it a bad case from tests/cases/ and passes
only when the check refuses it.

.. list-table::
   :header-rows: 1

   * - check
     - make
     - negative
   * - scan shift
     - ``check-scan-bank``, ``check-scan-top``
     - ``check-scan-negative``
   * - unknowns after reset
     - ``check-x-reset``
     - ``check-x-reset-negative``
   * - targets
     - ``check-targets-placed``, ``check-targets`` (routed)
     - ``check-targets-negative``
   * - cell count by unit
     - ``check-cell-breakdown``
     - ``check-cell-breakdown-negative``
   * - clock across levels
     - ``check-clock-levels``
     - ``check-clock-levels-negative``
   * - nearest and farthest sub-banks
     - ``subbank-distance``
     - ``subbank-distance-negative``
   * - latency on the netlists of both levels
     - ``check-latency-netlists``
     - ``check-latency-netlists-negative``
   * - one functional period
     - ``check-period`` (also in CI)
     - ``check-period-negative``
   * - spare cells
     - ``check-spares-bank``, ``check-spares-top``
     - ``check-spares-negative``
   * - DRC windows covered by sign-off's draws
     - ``drc-seeds``, then ``drc-coverage`` (not in ``make checks``)
     - ``drc-coverage-negative``
   * - DRC of the whole die with the flow's deck
     - ``drc-full`` (not in ``make checks``)
     - ``drc-full-negative``
   * - DRC of every window of a level
     - ``drc-own-windows`` (not in ``make checks``)
     - ``drc-own-windows-negative``

``make checks`` runs them on the finished layouts (stage ``6_final``) and
``make checks-negative`` runs the bad cases. The simulator commands are in tools/checks.mk,
the rest in scripts/checks.mk. Work files go to build/checks/.

Scan shift
----------

tests/scan_shift_tb.sv holds ``scan_en`` high and shifts a 256-bit pattern through every
chain of a level netlist, by default the placed one (``SCAN_STAGE``, or the netlists
themselves in ``SCAN_BANK_NETLIST`` and ``SCAN_TOP_NETLIST``). The partition has four
chains. The top has eight, and each passes two partition chains, so the top run reads the
top netlist together with the partition netlist that fills its four macros. Each chain gets
its own LFSR sequence, so a link into another chain is caught as well as a cut one.

The expected length comes from the stitching rule, not from the chain itself. A level with
N scan flops (the ``SI`` pins of its netlist) and K chains gives chain c the flops from
cN/K to (c+1)N/K. A top chain c also holds partition chains 2(c mod 2) and 2(c mod 2) + 1.
A bit shifted in at edge t must appear at ``scan_out`` after edge t + L - 1, for a chain of
length L. ``SDFHx1`` has
only QN, so every stage inverts and a chain of odd length returns the complement. All 256
bits of every chain must match, and an unknown counts as a mismatch.

Spare flops are plain ``DFFHQNx1`` cells without an ``SI`` pin and stay outside the chains,
so the count is that of the stitched flops with or without spares.

The simulation starts with every flop unknown and uses the kit's cell models in place. The
models exist in RVT only, so the copy of the netlist in the build folder is renamed to RVT
cells, which have the same function. The run has no delays. It shows that the chains are
connected and of the right length and polarity. Shift timing and hold are left to
sign-off's ``shift`` mode. Note that without delays a clock tree is a chain of zero-delay
buffers, so a flop clocked many buffers later than its neighbour in the chain could take the
new value in the same edge. The placed netlists have no tree. The routed netlists, with
their trees, passed in the run ``release_1_1`` (see Results).

Unknowns after reset
--------------------

tests/x_after_reset_tb.sv runs the RTL of ``jfu_top`` with the plain SRAM model in four
states from an all-unknown start, with no random or zero initialization. ``rst_n`` is low
for 8 cycles, two more than the deepest branch of the reset tree. The data inputs are
unknown whenever ``in_valid`` is low, as the scan engine may leave them. The rules are:

* ``in_ready`` and ``out_valid`` are known from the first edge that samples ``rst_n`` low.
* ``rsp_valid``, ``idle`` and ``crd_return`` of every partition are known from the first
  edge that samples ``rst_n`` high.
* This holds for 600 cycles after reset, and ``in_ready`` must rise within them, so the run
  is seen to pass the post-reset clear.

The specification requires the first rule. It does not say when the partition outputs
become known, so we take the end of the external reset, which the stretch at the reset
root outlasts.

Targets
-------

scripts/check_targets.py reads the DEF of both levels, the kit LEFs and the partition
abstract. ``check-targets-placed`` reads the detailed placements and ``check-targets`` the
routed DEFs (``TARGET_BANK_ROUTED``, ``TARGET_TOP_ROUTED``). A routed DEF without signal
routing fails.

.. list-table::
   :header-rows: 1

   * - target
     - level
     - limit
   * - utilization (cells, taps and macros over the core, fill left out)
     - partition
     - 54% within 5 points when placed, within 2 points when routed
   * - outline, width over height
     - top
     - from 1.4 to 1.6
   * - channel between the two partitions of a row
     - top
     - at most 12 um and no instance inside
   * - SLVT cells
     - each level, and both together
     - at most 28% of cells (taps and fill left out)
   * - placed cells
     - partition, top, all (four partitions and the top)
     - at most the plan of 16,650, 28,530 and 95,130 (first estimate 23,000, 16,000 and
       108,000, printed beside it)
   * - ``fakeram_256x64``
     - partition, top, all
     - exactly 8, 2 and 34
   * - routing layers
     - partition
     - signal wires and pins up to M5, supply up to M5
   * - routing layers
     - top
     - signal wires and pins up to M7, M8 and M9 for supply only

The cell counts are the plan's estimates, so the check reports each figure and fails only
when it is exceeded. A placed DEF carries no signal wires, so the placed check covers the
layers of pins and supply wires only.

Clock across levels
-------------------

scripts/check_clock_levels.tcl links the top netlist with the partition netlist in each
macro, reads each level's parasitics at the slow and fast corners, and propagates the clock
with the functional constraints. It reads the same files as flat timing (``FLAT_*``), and
``make checks`` points them at the finished netlists and their extraction. For
the top registers and each partition it reports the insertion delay (least, mean, most) and
the skew of the flops alone. For each partition it also reports the arrival at its root
buffer, its own insertion delay, the offset of its register mean from the top register mean,
which the port budgets take as the common reference (:doc:`budgets`), and the spread of its
port registers. The SRAM clock pins of each level are reported against that level's
register mean. Every sink of every level, clock gates included, is listed with its arrivals
in ``sinks_LEVEL.txt`` beside the log.

A level whose clock net drives registers directly has no tree, and the check fails. It also
fails on a register skew over 38 ps at either corner, on a partition mean more than 9 ps
after or 32 ps before the top mean, and on an SRAM more than 19 ps from its planned advance.
These limits are derived in the Clocking section of :doc:`floorplan`. The negative target
feeds it the placed netlists, which have no tree, and a routed partition whose root buffer
is a ``BUFx2`` and whose root net also clocks ``crd_return[5]`` and the SRAM of sub-bank 0
(tests/cases/clock_levels_root_net.sed). scripts/clock_report.tcl checks each
partition alone with its macros, and the top's own clock report takes the partition
insertion delay from the partition timing view. This check repeats the comparison with both
netlists and their parasitics, so it does not depend on the view.

Latency on the netlists
-----------------------

Sign-off's gate simulation runs the top bench on the top's netlists with each partition as
its RTL. ``check-latency-netlists`` runs the bench's ``latency`` run, the hand-over test, on
the top netlist with the partition netlist in every copy: once for the synthesized pair
(``1_synth.v`` of both levels) and once for the routed pair (``6_final.v``). The paths can be
moved with ``LATENCY_TOP_SYNTH``, ``LATENCY_BANK_SYNTH``, ``LATENCY_TOP_ROUTED`` and
``LATENCY_BANK_ROUTED``. Like the scan check, it simulates copies of the netlists with the
kit's RVT cell models and no delays, with every flop and clock-gate latch starting at 1 and
the SRAM arrays unknown. A pair passes when the run ends in BENCH PASS and prints all eight
hand-over cases. The negative target ties the result valid register of sub-bank 0 low in a
copy of the routed partition (tests/cases/latency_result_held.sed), and feeds a partition
netlist that is not there.

One functional period
---------------------

The functional period has one source, the first clock of ``design.json``: its ``target_ns``
sets the constraints' ``period`` (``sdc/jfu_clock.sdc``) and with it the partition port
budgets, and its ``period_ns`` the benches' clock. The partition's sign-off reads
``designs/jfu_bank.json``. ``scripts/set_period.sh NS`` writes both files, and
``scripts/check_period.sh`` (``make check-period``) fails unless both fields of both files
hold one value. The negative target feeds it a partition file at another period. The flow, flat timing and the hand-off constraints depend on
these files, so a new period lays both levels out again.

Spare cells
-----------

Each level carries a pool of spare groups for metal-only changes. A group ``spare_gNN`` holds
16 cells in one row, fixed and abutting: two NAND2, two NOR2, AOI22, OAI21, XOR2, AO22 (the
2:1 mux with a group inverter on its select), two inverters, ``BUFx2``, ``BUFx4``, the delay
cell ``HB4xp67``, two ``DFFHQNx1`` flops and the tie cell ``TIELOx1``, all of the L flavour.
Every gate input and flop D pin is on the group's tie net ``spare_gNN_low``, outputs are
open, and each flop's clock pin hangs on a leaf of the clock tree. The gates and the tie cell
are ``dont_touch``. The flops are not, because the tree and the scan steps must be able to
connect their pins.

``check-spares-bank`` and ``check-spares-top`` (scripts/check_spares.tcl) read a level's final
database and its database after global placement, where the groups are placed.
``SPARES_BANK`` and ``SPARES_TOP`` can point them at another build's level folder. The check
prints the number of groups and cells and fails on:

* a group that lacks a member, holds a member of another master, or is not fixed, abutting
  and in one row;
* a tie net that is not driven by the group's own tie cell alone, or that reaches a pin
  outside the group, a gate input or flop D pin off it, or a connected output;
* a spare flop whose clock pin is not on a net driven by the tree, traced back through tree
  buffers and clock gates to the clock port;
* ``dont_touch`` missing on a gate or tie cell, or set on a flop;
* a spare whose master, location or orientation changed after global placement, or that is
  missing at either stage;
* a pool share after global placement more than one group away from ``spare_share``;
* a non-spare flop farther from the center of the nearest complete group than
  ``spare_spread_limit`` (Manhattan distance);
* at the top, a third of the band (west, centre or east, taken by x since the floorplan has
  no regions) that holds no complete group;
* ``ODB-0369`` or ``ODB-0370`` in the global placement, clock tree or scan stage logs, which
  report a pin change refused on a ``dont_touch`` instance.

The area and share of the pool are reported against the standard cells of the level with
fill, taps and macros left out, both of all cells and of the cells without spares. The core
utilization is reported with and without spares. Missing databases, logs or settings fail the
check. The negative target plants three faults in a copy of the final partition with
tests/cases/spares_planted.tcl (one cell moved one site, one inverter taken out, a flop made
``dont_touch``), adds an ``ODB-0369`` line to a copy of the clock tree log, and also feeds a
final database that is not there.

Other checks treat the spares as follows:

* The floorplan checks of both levels leave spare flops out of the scan rules by name and
  print how many. Any other flop without scan still fails. Every spare must be fixed and in
  a row, and at the top inside the band. The negative cases add a spare moved to the die
  edge and a spare flop under another name (tests/cases/floorplan_spares.sed).
* The cell breakdown counts the spares as a unit of their own, by group, with their area.
* The clock-gating coverage leaves spare flops out of the coverage and the unit figures and
  prints them, with their power, on their own lines.
* The hold classes count the spare delay cells on their own line.

DRC window coverage
-------------------

Sign-off's DRC runs the deck on a draw of a level's 10 um windows: 36 of the partition's 180
and 185 of the top's 925, leaving each window it checked as ``drc/windowN.gds`` in its output
folder. ``make drc-seeds DRC_LEVEL=LEVEL DRC_SEEDS="1 2 3"`` runs sign-off's DRC alone again
with each seed, each into ``build/signoff/drc_LEVEL_seedN``. ``make drc-coverage`` places
every window of the level's whole run, its release run and the seed runs (``DRC_RUNS``) in the
die's grid (``scripts/drc_coverage.py``: the grid cell that holds the largest area of the
window's shapes, each taken by its bounding box), prints per run the windows it checked, the
windows no earlier run had checked and its judged markers, draws the union as a map and fails
under ``DRC_MIN_PCT`` (90% for the partition, 50% for the top). A run folder without windows
or without a report, a window that cannot be placed, two windows of one run in one grid cell
or a run on another die fail. The negative target feeds it a run folder without windows and
holds one draw to 100%.

What the draws choose
~~~~~~~~~~~~~~~~~~~~~

``signoff help decks`` says only that a die of more than 36 windows is checked on 36 of them
or a fifth, whichever is more, and ``--seed`` gives another draw. The window lists of the draws
of 1.2 and 1.3 show how it chooses. ``make drc-draws DRC_LEVEL=LEVEL`` writes them
(``scripts/drc_draws.py``): each window with its logic cells and how many distinct draws of
``DRC_RUNS`` chose it, and with ``DRC_EARLIER_RUNS`` how many windows each seed chose again on
an earlier layout. The whole run and the release run of a layout draw the same windows, so
the partition had seven distinct draws in each release, and the top six in 1.2 and three in
1.3.

* A seed draws nearly the same windows on a changed layout. On the 1.3 partition the release
  draw and the seeds of 1.2 chose 34 to 36 of the 36 windows they had chosen on the 1.2
  partition, and at the top 175 to 178 of 185. Running the same seeds on a new layout adds
  what they added before.
* A window with logic cells is drawn far more often than one without. The table counts the
  standard cells (fill and tap cells left out) whose centre lies in each window of the 1.3
  layouts, and gives how often a window of each class was drawn per draw in 1.3
  (runs/drc_every_window/draws_jfu_bank.txt and draws_jfu_top.txt).

.. list-table::
   :header-rows: 1

   * - logic cells in the window
     - partition windows
     - drawn per draw
     - top windows
     - drawn per draw
   * - none (over the SRAMs, margins, channels)
     - 58
     - 1.2%
     - 324
     - 8.3%
   * - 1 to 20
     - 32
     - 3.1%
     - 134
     - 11.9%
   * - 21 to 60
     - 20
     - 12.9%
     - 73
     - 21.5%
   * - 61 to 120
     - 10
     - 17.1%
     - 55
     - 27.3%
   * - 121 to 200
     - 19
     - 39.1%
     - 95
     - 23.2%
   * - over 200
     - 41
     - 55.1%
     - 244
     - 36.6%

On the partition a window without logic is drawn about once in 80 draws, and a window with
more than 120 cells in 40 to 55% of the draws. A new seed therefore mostly draws the
dense windows again: the seven draws of 1.3 added 36, 20, 10, 6, 9, 4 and 4 windows in turn.
With the rates of the table, the expected union of the partition's draws is 50% after 7 draws,
as seen in 1.2 and 1.3, 64% after 20 and 90% only after about 100. One partition draw took 25
to 77 min in 1.3. The 90% asked of the draws alone is therefore out of reach by further seeds,
and the windows that the draws leave are checked by our own check below. The top's draws favour
its logic less, and six draws covered half of the top in 1.2.

DRC of every window
-------------------

``make drc-own-windows DRC_LEVEL=LEVEL DRC_JOBS=N`` checks every window of a level in one
command (``scripts/drc_own_windows.py``). It places the windows of the draws in ``DRC_RUNS`` and
runs the flow's deck, the one that sign-off runs on each window, on every other window. Rules
are judged against the stock list as in the whole-die check (section DRC of the whole die).

* Each draw must have read the GDS being checked. Its ``report.json`` gives the hash of the
  level's GDS it read, which must be that of the file, or that of a file in ``DRC_SAME_GDS``
  whose records equal the level's GDS apart from their dates (``scripts/gds_same.py``). Draws
  made on another build of the same layout therefore count, and a draw of another layout fails
  the check.
* The windows that no draw checked are grouped into rectangles of up to ``DRC_TILE`` by
  ``DRC_TILE`` windows (3 by 3) that hold only such windows. Each tile is cut out of the GDS
  with a 1 um halo, flattened and checked, ``DRC_JOBS`` tiles at a time. A marker counts for
  the window that holds its centre, and markers in the halo are dropped.
* The flow's deck asks for a hierarchical run on eight threads in tiles of 1 mm. The check
  runs a copy in its work folder in which those four lines are replaced by a flat run on one
  thread, as sign-off runs the deck on its windows. Every rule line is the deck's.
* A deck run that fails, writes no report or does not finish within ``DRC_TIMEOUT`` (3600 s)
  leaves its windows unchecked.

The latch-up rule ACTIVE.LUP.1 grows every device by 30 um and marks the merged area when it
holds no tap of the right kind (a p-tap outside the n-well for NMOS, an n-tap inside it for
PMOS). The halo cuts most taps away, so every window whose tile shows latch-up markers is
clipped a second time, 31 um out on every side (the rule's reach and the halo), with only the
five layers that the rule reads (n-well, gate, active, n-select and p-select), and the rule's
two lines, read from the deck at run time, run on that clip in flat mode
(``scripts/drc_latchup.py``). A marker remains when a marker of the larger clip covers it
inside the window, and fails the check. The others are clip-edge markers: every device of the
window has its full 30 um on the larger clip, so the deck would not give them on the whole die
either. A marker of the larger clip inside the window that covers no marker of the tile also
fails.

The rule's lines grow each device by 30 um at once, and the merge of thousands of overlapping
60 um squares took most of the rule's time (5 min on one top clip). The check grows them by
0.5 um and then by 29.5 um. After the first growth the devices of a row touch and merge, so the
second has a few shapes to merge. The layers are drawn with right angles only, and a growth of
such a shape adds a square at every corner, so the two growths give the same polygons as one.
A clip that holds any other shape gets the rule's lines as written.

A tile holds no tap that the die does not, so a device without a tap in the rule's reach on
the whole die shows a marker on its tile, and that marker is judged on the window's 31 um clip
as in 1.3. What a tile clears are markers that the 1 um halo made at an edge where the tile
holds the neighbouring window whole. A tile of 3 by 3 windows reaches at most 21 um beyond any
of its windows, inside the window's 31 um clip, so it clears only markers that this clip would
clear too. The check refuses tiles that would reach beyond the rule's 30 um (more than 4
windows a side).

The report (``build/checks/drc_own_LEVEL.txt``) lists the draws with the GDS each read, the
share of windows checked by the draws alone against ``DRC_MIN_PCT`` (printed, not judged
here), the deck settings, the markers per rule, every tile with its time, every window with
the draws and the tile that checked it, and every latch-up marker with its verdict and its
clip. The check fails on a marker of a rule that is not stock, a latch-up marker that remains
or could not be judged, a tile that was not checked and any window that is left unchecked. A
run stopped part way can go on with ``DRC_RESUME=1``: a tile whose report was written for the
same layout, box and deck is not run again, also on an equal rebuild in another session.
``DRC_OWN_CELLS`` holds a run to a few windows for a second look, and then fails on the windows
it leaves.

On the 1.3 layouts at four jobs the partition took 13.7 min and the top 112 min, 104 min of it
on the deck and 5 min on latch-up (runs/drc_every_window.rst). The top's tiles took 413 min of
deck runs in all, so the top needs about an hour on eight jobs and 75 min on six, when its jobs
have their cores. The draws of a level can run beside the release command, and its own check
starts once they end.

Compared with the check of release 1.3, the own check changed in these points:

* The deck runs flat on one thread instead of hierarchical on eight threads, with the same rules.
* Windows are checked in tiles of up to 3 by 3 windows instead of one by one. The edges of a
  tile keep the 1 um halo, and a window inside a tile sees its neighbours whole.
* The latch-up rule's growth is staged, with the same polygons, and is judged per window on
  the same 31 um clip, now for the windows whose tile shows a marker.
* The draws must have read the same layout, the release run's draw is counted, a deck run has
  a time limit, and a window left unchecked fails the check.

The negative target reads the partition's draws and checks one window at a time. On the 1.3
partition it refused all four cases, and ``drc-coverage-negative`` and ``drc-full-negative``
refused theirs with the changed window placement and report reader:

.. list-table::
   :header-rows: 1

   * - case
     - refused with
   * - tests/cases/drc_m4_spacing.py drawn into window (0, 9) of a copy of the partition's GDS
     - markers of rules that are not stock: M4.S.1
   * - tests/cases/drc_latchup_tap.py (the tap cells within 35 um of window (8, 1) taken out)
     - latch-up markers remain on clips with 31.0 um of context
   * - window (0, 9) with one second for the deck
     - the deck did not finish, window (0, 9) not checked
   * - tests/cases/drc_other_layout.py (a draw whose report names another GDS)
     - the draw read another GDS of jfu_bank

DRC of an ECO's windows
-----------------------

A metal-only ECO connects spare cells that lie away from the logic they serve, and the router
rewires the changed nets and moves some wires beside them. Sign-off's draw seldom reaches
windows without logic (section What the draws choose), so ``make eco-drc-windows`` checks every
window that the ECO touched (``scripts/eco_drc_windows.py``) with the own check.

* The level's DEF before the ECO (``ECO_DRC_BASE_DEF``, by default the final DEF) and the ECO's
  DEF (``ECO_DRC_DEF``, by default the DEF in ``ECO_DRC_DIR``, build/eco/LEVEL_trial) are
  compared net by net. A net counts as changed when its wires, vias and patches differ as a
  set, whether the ECO named it or the router moved it, and also when it was added or removed.
* An instance counts when its pin connections differ (a used spare), or when it has connections
  and its master or place differs. Fill and tap cells that were added, moved or removed are
  counted in the listing but place no window, because a metal-only ECO leaves them in place.
* A window is listed when a shape of a changed net in the ECO's DEF, or the box of a counted
  instance, comes within ``ECO_DRC_MARGIN`` (1 um) of it. A marker between a changed shape and
  its neighbour therefore lies in a listed window on whichever side its centre falls. The grid
  is the own check's (the GDS die in 10 um windows).
* The listed windows of the ECO's GDS (``ECO_DRC_GDS``) are checked by
  ``scripts/drc_own_windows.py --only-cells``, with the flow's deck, tiles and latch-up judging
  as in section DRC of every window. Sign-off runs of the level (``ECO_DRC_RUNS``, by
  default those of the build) give the stock rules alone. They must have read
  ``ECO_DRC_RUNS_GDS`` (by default the GDS beside the base DEF) or a GDS shown equal to it
  (``DRC_SAME_GDS``), and their windows do not count for the ECO's layout.

The check fails when either DEF cannot be parsed, when the two differ in design, units or die,
when they hold the same wiring, and on every failure of the own check in a listed window. The
listing, with the logic cells, changed nets and instances of each window, is
``build/checks/eco_drc_LEVEL.txt``, and the own check's report is
``build/checks/eco_drc_LEVEL/own_windows.txt``. A logic cell there is an instance with a
signal connection, counted in the window that holds its centre, so at the top a partition
counts once and the windows over it show few or none.

The negative target makes its own pair from the partition's final layout, because a trial
need not cross a window without logic. It takes a window that no logic cell reaches and a net
whose M2 or M3 wire crosses it, writes a copy of the DEF without that net's wiring as the base,
and draws a 40 nm wide shape 10 nm beside the wire in a copy of the GDS
(tests/cases/eco_drc_spacing.py). The listing must hold that window, and the own check, run on
that window alone, must refuse it with a spacing rule of the layer named in the window. It
takes about two minutes and is part of ``make checks-negative``. The runs are recorded in
runs/eco_drc_windows.rst.

DRC of the whole die
--------------------

``make drc-full DRC_LEVEL=LEVEL`` runs the flow's deck once on the level's whole GDS, and
``scripts/drc_full_die.py`` reads its report. A rule counts as stock when a sign-off run of the
same level (``DRC_RUNS``) listed its markers in ``drc/violations.txt`` and judged no
violation; every marker of any other rule fails the check, and stock markers are counted per
rule, with how many lie in windows that no sign-off run checked, and left unjudged as sign-off
leaves them. A missing or unreadable report, a report of fewer than 200 rules, a sign-off run
whose DRC did not pass or a run without its listing fail. The negative target runs the deck on
a small layout with two M4 wires 12 nm apart (tests/cases/drc_m4_spacing.py; M4.S.1 asks 24
nm), which the check refuses, and gives it a report that is not there. The deck runs the die as
one tile on one thread, and on the partition it had not left the front-end rules after 1 h 38
min (runs/drc_coverage_1_2.rst), so it serves small dies only.

Flat timing's port reference
----------------------------

The top's constraints count its port delays from the mean clock arrival at its registers
(``at_mean_arrival``). In a flat session that helper would average over the partitions'
registers too, four fifths of all flops. ``scripts/flat_timing.tcl`` therefore first finds
the top register whose clock arrival lies nearest the mean of the top registers alone and
hands it to the constraints as ``::top_port_reference``; every other session, sign-off's
included, keeps the helper. Before this, flat timing at 800 ps read a hold miss of 0.8 ps at
SS on ``in_key[34]`` that the top's own sign-off did not see (runs/speed_grade_800.rst, trial
c): that run is the check seen failing on a bad reference.

Results
-------

The figures below come from ``make checks`` on the finished layouts of both levels in the
run ``release_1_2`` at 800 ps, built from a clean checkout by the release command. Every check
passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - scan shift, partition
     - four chains of 1,296, all 256 bits out as shifted in
     - pass
   * - scan shift, top
     - eight chains of 3,208 or 3,209 (two partition chains and 616 or 617 top flops)
     - pass
   * - unknowns after reset
     - every control output known for 608 cycles, ``in_ready`` high 282 cycles after reset
     - pass
   * - partition utilization, routed
     - 53.8% of 16,343 um2
     - pass
   * - top outline
     - 369.684 x 241.92 um, 1.53
     - pass
   * - channels
     - 9.72 um, empty
     - pass
   * - SLVT
     - 2.8% partition, 7.3% top, 4.2% together
     - pass
   * - placed cells
     - 15,374 partition, 27,033 top, 88,529 in all
     - pass
   * - SRAMs
     - 8, 2 and 34
     - pass
   * - layers, routed
     - partition signal wires on M1 to M5, pins on M5, supply on M1 to M5; top signal wires on
       M1 to M7, pins on M4 and M5, supply on M1 to M9
     - pass
   * - cell count by unit, partition
     - 13,897 cells in units, 446 clock tree, 256 hold, 648 repair and 127 port buffers
     - pass
   * - cell count by unit, top
     - 24,394 cells in units, 514 clock tree, 940 hold, 739 repair and 433 port buffers,
       13 tie cells
     - pass
   * - clock across levels, register skew
     - top 11.5 ps at SS and 10.6 ps at FF, each partition 26.8 ps and 17.9 ps
     - pass
   * - clock across levels, partition mean after the top mean
     - -3.1 to -2.9 ps at SS, +5.4 to +5.8 ps at FF
     - pass
   * - clock across levels, SRAMs against the register mean
     - partition -41.4 to -30.8 ps at SS and -26.2 to -17.1 ps at FF (planned -25);
       top -12.2 to -5.5 ps and -10.9 to -4.7 ps (planned 0)
     - pass
   * - clock across levels, partition port registers against their partition mean
     - -14.1 to +9.1 ps at SS, -8.5 to +8.0 ps at FF
     - no limit
   * - sub-bank distance
     - nearest sub-bank 6 and farthest sub-bank 0 in every copy, longest path 654.51 um
       (``u_bank0``, sub-bank 0)
     - pass
   * - latency, synthesized netlists
     - 12 cycles in all eight hand-over cases, 13 for the second word of a two-group beat
     - pass
   * - latency, routed netlists
     - the same
     - pass

The cell counts stay within the plan. The top is above its first estimate of 16,000, which
the check prints beside the plan, and the partition and the whole unit are below theirs.

The negative targets are not part of ``make signoff`` or of the release command. They were
run on the layouts of ``release_1_2`` once the release command had ended (``make
checks-negative drc-full-negative drc-coverage-negative`` in the release clone), and every
bad case was refused:

.. list-table::
   :header-rows: 1

   * - case
     - refused with
   * - tests/cases/scan_broken_link.sed (the first chain link inside the placed partition
       tied low)
     - one of four chains wrong
   * - tests/cases/x_reset_removed.sed (``rsp_valid`` keeps its value in reset)
     - 84 unknown control outputs after reset
   * - tests/cases/targets_doubled_cells.sed on the placed partition (every cell twice)
     - 29,216 placed cells, over the plan of 16,650
   * - the same on the placed top
     - 52,236 top cells, over the plan of 28,530
   * - tests/cases/targets_bad_top.def (square die, 13 um channels with a cell, one SRAM,
       SLVT cells, a wire and a pin on M8)
     - its faults, first 66.7% SLVT cells
   * - a routed DEF that does not exist
     - no DEF
   * - the routed partition with its retire count registers renamed
     - registers that match no unit
   * - the placed netlists of both levels
     - no clock tree in the top (its clock net drives 730 registers directly)
   * - tests/cases/clock_levels_root_net.sed
     - a partition register skew of 263.6 ps at SS, over 38 ps, among others
   * - tests/cases/distance_no_sram.sed (the SRAM of sub-bank 5 taken out)
     - no SRAM for sub-bank 5
   * - tests/cases/distance_no_partition.sed (``u_bank2`` taken out of the top)
     - no partition ``u_bank2``
   * - tests/cases/latency_result_held.sed (the result valid register of sub-bank 0 tied
       low in the routed partition)
     - BENCH FAIL: no transfer for 1,001 edges with one word pending
   * - a partition netlist that does not exist
     - no netlist
   * - a partition file whose ``target_ns`` is 0.7 against the top's 0.8
     - PERIOD FAIL
   * - tests/cases/drc_m4_spacing.py (two M4 wires 12 nm apart) through the flow's deck
     - markers of a rule that is not stock: M4.S.1
   * - a deck report that does not exist
     - no report
   * - tests/cases/drc_m4_spacing.py drawn into window (0, 9) of the partition's GDS
     - markers of a rule that is not stock: M4.S.1
   * - tests/cases/drc_latchup_tap.py (351 tap cells within 35 um of window (8, 1) of the
       partition taken out)
     - latch-up markers remain on clips with 31.0 um of context: 1
   * - a DRC run folder without windows
     - no windows
   * - one draw held to every window
     - 20.0% of the windows, under 100%

The latency case no longer matched the 1.1 partition netlist, whose result register lost its
index; it was rewritten for release 1.2 and is now seen to fail.

Not yet checked
---------------

Every check passed on the layouts of ``release_1_2``. What they leave out:

* The scan and latency runs simulate the netlists without delays. They show that the gates
  are connected and count the right cycles, and leave timing to sign-off and flat timing.
* The scan run holds ``scan_en`` high throughout, so capture is not simulated.
* The latency run starts every flop at 1 and leaves the SRAM arrays unknown. It does not
  repeat the random starts of sign-off's gate simulation, which keeps the partitions as RTL.
* The unknowns check runs on the RTL only.
* The scan negative case cuts a link in the placed partition netlist, not in the routed one.
* The DRC checks are not part of ``make checks``. Their results are in the DRC records of each
  release (runs/drc_coverage_1_3.rst, runs/drc_coverage_1_4.rst), and the check of every
  window of the 1.3 layouts in runs/drc_every_window.rst. On the 1.4 layouts sign-off's draws
  alone covered 31.1% of the partition and 20.0% of the top, under the 90% and half asked, and
  the own check took every other window.
