Speed grade 800 ps
==================

Release 1.2 closes the unit at 800 ps (1.25 GHz), the project's own target, with the
locked limits (889 ps the longest period allowed) unchanged. This record gives the trials
that decided it, the worst path groups before and after, and the fix chosen for each group.

Period and trials
-----------------

The functional period has one source, the first clock of ``design.json``
(``sdc/jfu_clock.sdc`` reads its ``target_ns``; the benches run at its ``period_ns``;
``scripts/set_period.sh`` writes both files and ``make check-period`` holds them equal). The
partition's port budgets follow it: half the period to the outside on every port
(:doc:`../doc/budgets`). Each trial ran in a clone of its own with ``scripts/set_period.sh
0.8`` and a build folder of its own:

.. list-table::
   :header-rows: 1

   * - trial
     - change against the committed tree of its day
     - what it showed
   * - ``speed_800_a``
     - period 800 ps only (commit 2c39026); the partition's macro clock buffer was then
       given a choice of sizes (f95c256), since the first attempt stopped on the partition's
       own clock check (SRAMs of sub-banks 0 and 1 44.3 ps ahead of the register mean, bound
       44 ps)
     - both levels and flat timing close at 800 ps with the present RTL
   * - ``speed_800_b``
     - a + a tree compare in ``u_minmax`` (trial_b_tree_compare.patch)
     - the min/max group gains 57.7 ps, the top's worst slack does not move
   * - ``speed_800_c``
     - a + the top tree's partition clock pins and FIFO SRAM buffer aimed at the clock-level
       window (67d7707), after the first release run failed ``make check-clock-levels``
     - clock levels pass; flat hold at SS misses by 0.8 ps against the helper's all-register
       mean, and passes at +12.9 ps against the top registers' mean (dbf1b25)

Trial ``speed_800_a`` is the first placed trial of both levels. Its
sign-off timing (``signoff run --only slack,electrical``) on the routed layouts:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
   * - ``jfu_bank``
     - +82.0 ps
     - +6.3 ps
   * - ``jfu_top``
     - +49.7 ps
     - +3.3 ps
   * - flat (``make flat-timing``)
     - +35.8 ps
     - +4.9 ps (+13.6 ps at SS)

The farthest sub-bank's way east had +77.7 ps at SS (flat timing, the packer stage).

Worst path groups before: the placed trial
------------------------------------------

``make jfu_bank-paths`` and ``make jfu_top-paths`` with ``PATHS_STAGE=3_2_detail_place``,
and flat timing on the placed netlists with estimated parasitics and ideal clocks, group the
worst setup path of each endpoint (5,000 endpoints, functional mode, SS) by the unit that
launches it and the unit that captures it. Each group gives its worst slack, its number of
endpoints, the logic depth and wire share of its worst path, and the cells on that path.
The reports are in ``runs/speed_grade_800/placed_*.txt`` (generated files). Flat timing
leaves out 1,024 endpoints whose start or end the timer names no pin for, all with more than
112 ps of slack and inside the partitions, whose own report covers them.

Partition, placed (the first 20 of 41 groups): every group has 140 ps or more. The worst are
the scan outputs (140.5 and 146.7 ps, three cells), the sub-bank pipeline (152.2 ps, 11
levels, 742 endpoints) and the SRAM inputs (160.5 ps, 10 levels). No group needs a fix.

Top and flat, placed (the first 20 groups; the top alone and flat agree to 0.1 ps, since no
path of these crosses a partition):

.. list-table::
   :header-rows: 1

   * - rank
     - group (start unit to end unit)
     - slack (ps)
     - depth
     - wire
     - cells on the worst path
     - fix chosen
   * - 1
     - port ``out_ready`` to ``u_egress``
     - 18.0
     - 12
     - 4.3%
     - FAx1, buffers, AO21
     - none: the locked 355 ps input delay leaves 420 ps; repair meets it (+62.5 ps routed)
   * - 2
     - ``u_egress`` to ``u_egress`` (``row_group`` increment)
     - 23.6
     - 21
     - 1.6%
     - 14 OR2, 5 OR3
     - none: a chain of the synthesized incrementer that the tree repair shortens (+93.4 ps routed)
   * - 3
     - ``u_ingress`` lanes to ``g_hash``
     - 39.1
     - 8
     - 2.2%
     - AO32, FAx1
     - none (+90.8 ps routed)
   * - 4
     - port ``out_ready`` to ``u_packer``
     - 43.5
     - 13
     - 12.6%
     - buffers, AO21, AO31
     - none, as rank 1 (+58.5 ps routed, flat)
   * - 5
     - port ``rst_n`` to ``u_egress``
     - 55.2
     - 7
     - 31.5%
     - buffers, AO331
     - none: the reset comes from the south pin across the band; met routed
   * - 6
     - ``u_minmax`` to ``u_minmax`` (running minimum)
     - 55.5
     - 22
     - 1.3%
     - 7 OA332, OA331, OA21 (SLVT)
     - tried a tree compare (trial b); not taken, see below
   * - 7
     - ``u_control`` (seed) to ``g_hash``
     - 55.5
     - 8
     - 1.4%
     - AO32, FAx1, XOR
     - none
   * - 8
     - ``u_egress`` to port ``scan_out``
     - 56.8
     - 5
     - 14.9%
     - buffers
     - none: a scan path, timed in functional mode
   * - 9
     - ``u_packer`` to ``u_packer``
     - 58.1
     - 15
     - 0.4%
     - 6 FAx1, OR2
     - none (+80.3 ps routed)
   * - 10
     - port ``rst_n`` to ``u_ingress``
     - 77.7
     - 7
     - 26.7%
     - buffers, OR4
     - none
   * - 11
     - port ``out_ready`` to ``u_egress`` front entries
     - 82.4
     - 8
     - 8.5%
     - buffers, AO21, AO32
     - none
   * - 12
     - ``u_ingress`` lanes to ``u_minmax``
     - 82.7
     - 21
     - 5.5%
     - 5 AO332, OA331 (SLVT)
     - none; trial b also gained here
   * - 13
     - ``u_packer`` to its slots
     - 86.0
     - 12
     - 5.3%
     - FAx1, OR2, NAND2
     - none
   * - 14
     - ``u_dispatch`` to ``u_dispatch``
     - 87.0
     - 16
     - 2.8%
     - OR, OA211, OA332
     - none
   * - 15
     - ``u_packer`` to ``u_egress`` front entries
     - 87.5
     - 14
     - 6.7%
     - OR2, AO32
     - none
   * - 16
     - ``u_ingress`` to ``u_ingress``
     - 93.7
     - 15
     - 5.6%
     - OR2, FAx1, AND2
     - none
   * - 17
     - ``u_dispatch`` to ``u_packer``
     - 94.0
     - 17
     - 2.7%
     - OR2, AO21, OA211
     - none
   * - 18
     - FIFO SRAM read to ``u_egress``
     - 99.2
     - 10
     - 3.1%
     - FAx1, OR2
     - none (typical-only SRAM view, derated 10%)
   * - 19
     - port ``rst_n`` to ``u_control``
     - 100.8
     - 8
     - 13.6%
     - AO21, OA211
     - none
   * - 20
     - FIFO SRAM read to the other FIFO SRAM's enable
     - 106.3
     - 9
     - 7.0%
     - FAx1, AND2
     - none

Every group met 800 ps at placement, with the clock ideal and the wires estimated, and every
group met it again once routed. The usual order of fixes (RTL, then placement,
then cells) was therefore applied only where a change paid: the clock tree, which the first
release run showed to be off its own window, and the flat check's reference. No RTL or
placement change was needed for timing.

The groups that bind at 800 ps are the ports of the east interface: ``out_ready`` arrives
355 ps after the mean clock (the locked input delay) and fans out through two buffer levels
into the output register's, the front buffer's and the packer's load enables and clock-gate
enables. A further change there would evaluate those enables for both values of
``out_ready`` and choose last; it was not made, since the group meets its slack.

Attempt b: a tree compare in the min/max unit
---------------------------------------------

The plan of this grade named the running minimum of ``u_minmax`` (a 32-bit compare of ``low2`` with
``run_low`` written as ``<``) as the top's worst path at 889 ps. At 800 ps synthesis builds
that compare for the tighter clock, and the group comes sixth at placement (55.5 ps, 22
levels of AO/OA cells, most of them SLVT) and fourth once routed (73.9 ps, 19 levels). Trial
``speed_800_b`` wrote every compare of the unit as a function that joins groups of bits in
five levels (``trial_b_tree_compare.patch``). Routed, against trial a:

.. list-table::
   :header-rows: 1

   * - figure
     - trial a
     - trial b
   * - ``u_minmax`` to ``u_minmax``
     - +73.9 ps, 19 levels, SLVT
     - +131.6 ps, 12 levels, LVT
   * - ``u_ingress`` lanes to ``u_minmax``
     - +85.7 ps
     - +123.0 ps
   * - top, worst group (``out_ready``)
     - +47.8 ps (flow), +49.7 ps (sign-off)
     - +46.7 ps (flow), +47.8 ps (sign-off)
   * - top hold at FF (sign-off)
     - +3.3 ps
     - +0.6 ps
   * - top bench mutants (sign-off)
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

The compare gained 57.7 ps on its own group and nothing on the level, whose worst group is
``out_ready``. It also brought two mutants that the locked unit bench does not catch, both
inside the new compare tree: a lost term in the combination of two bit groups (mutant 16)
and one bit of an equality stuck at 1 (mutant 110). Random keys almost never share their
upper bits, so the lower groups of the tree decide a compare only in rare cycles. The change
was therefore not taken: the written compare stays, and so does a group that meets 800 ps by
73.9 ps. Trial b's routed top groups are in ``runs/speed_grade_800/trial_b_routed_jfu_top.txt``.

Trial c: the clock levels
-------------------------

The first release run (a clean clone of 4099bd3) was stopped after its project checks: the
top tree had left each partition's registers 10.7 ps (SS) and 13.6 ps (FF) after the top
register mean, outside the window of -32 to +9 ps that the clock-level check derives from
the partition's port hold margins (:doc:`../doc/floorplan`, section Clocking), and one FIFO
SRAM 21.1 ps ahead of its register mean (bound 19 ps). The tree builder had left the
partitions 8.9 ps early; the flow then put a delay buffer before each partition clock pin,
of the size with the least offset, which came 11.1 ps late. The window now lives in the top
settings and the tree stage keeps the choice, no buffer or a buffer size, that lies inside it
nearest the top mean; the FIFO SRAM buffer takes its size as well as its tree net.

With the partitions now a little early at SS, flat timing read a hold miss of 0.8 ps at SS on
``in_key[34]`` into ``u_ingress``. The top's own sign-off had +11.5 ps on the same path. The
difference was the port reference: the top's constraints count its port delays from the
mean clock arrival at its registers, and in a flat session the sign-off helper takes the
partitions' registers into that mean too (four fifths of all flops), so its reference
register lay 12.4 ps earlier at SS than the top's. Flat timing now finds the top register
nearest the mean of the top registers and gives it to the constraints; the helper still sets
the reference in every other session, sign-off's included. This is the reference that the
top's hand-off constraints name, and against it flat timing met hold by +12.9 ps at SS and
+2.5 ps at FF on trial c's layouts.

Worst path groups after: the release
------------------------------------

The release run ``release_1_2`` (runs/release_1_2.rst) built both levels from a clean
checkout at 800 ps, with the RTL of trial a and the tree and reference fixes of trial c. Its
routed layouts were grouped again: ``make jfu_bank-paths`` and ``make jfu_top-paths`` on stage
``6_final`` with the flow's extracted parasitics and the built tree, and ``make flat-timing``,
which writes the same report for the linked levels with their extracted parasitics
(``runs/speed_grade_800/release_routed_*.txt``, generated files).

Partition, routed: the worst group is the sub-bank's arrival word into the clock-gate enables
of its queue entries (+71.1 ps, 9 levels, 48 endpoints), then the SRAM inputs (+115.3 ps) and
the scan output of a queue entry (+124.7 ps, a shift path timed in ``func``). Every other group
has 126 ps or more. Sign-off, with its own extraction, reads +82.0 ps on the same path.

Top and flat, routed (the first 20 groups of flat timing; the top alone agrees within 2.4 ps on
every group that does not cross a partition):

.. list-table::
   :header-rows: 1

   * - rank
     - group (start unit to end unit)
     - slack (ps)
     - depth
     - wire
     - placed, flat (trial a)
   * - 1
     - port ``out_ready`` to ``u_egress`` front clock-gate enables
     - 44.0
     - 8
     - 6.9%
     - 82.4 (with the front entries)
   * - 2
     - ``u_dispatch`` valid to ``u_ingress`` skid lanes
     - 44.4
     - 19
     - 3.7%
     - 166.9
   * - 3
     - ``u_dispatch`` to ``u_dispatch``
     - 49.2
     - 17
     - 2.4%
     - 87.0
   * - 4
     - port ``out_ready`` to ``u_egress`` (``front_count``)
     - 57.6
     - 14
     - 4.6%
     - 18.0
   * - 5
     - ``u_dispatch`` valid to the ingress skid clock gates
     - 61.5
     - 14
     - 5.2%
     - not among the first 40 (over 184)
   * - 6
     - ``u_ingress`` lanes to ``u_minmax``
     - 62.8
     - 17
     - 3.1%
     - 82.7
   * - 7
     - port ``out_ready`` to ``u_packer``
     - 63.5
     - 14
     - 9.3%
     - 43.5
   * - 8
     - ``u_dispatch`` to the hash stage-2 clock gates
     - 67.3
     - 15
     - 2.7%
     - not among the first 40 (over 184)
   * - 9
     - ``u_minmax`` to ``u_minmax`` (``low1`` to ``low2``)
     - 67.5
     - 19
     - 1.4%
     - 55.5
   * - 10
     - ``u_dispatch`` valid to the ingress stage-0 clock gates
     - 70.9
     - 14
     - 4.1%
     - not among the first 40 (over 184)
   * - 11
     - ``u_packer`` to ``u_egress`` (``row_group``, the way east)
     - 70.9
     - 18
     - 6.2%
     - 87.5
   * - 12
     - partition: arrival word to the queue-entry clock gates
     - 71.1
     - 9
     - 1.4%
     - 184.4
   * - 13
     - ``u_egress`` to ``u_egress`` (``row_group`` increment)
     - 73.8
     - 20
     - 1.8%
     - 23.6
   * - 14
     - port ``out_ready`` to the output register's clock gate
     - 75.7
     - 7
     - 9.0%
     - 82.4
   * - 15
     - ``u_dispatch`` to its request clock gates
     - 79.4
     - 14
     - 1.4%
     - not among the first 40 (over 184)
   * - 16
     - ``u_dispatch`` to the hash stage-1 clock gates
     - 81.6
     - 14
     - 3.4%
     - not among the first 40 (over 184)
   * - 17
     - port ``out_ready`` to the ``u_egress`` front entries
     - 84.9
     - 9
     - 7.9%
     - 82.4
   * - 18
     - ``u_packer`` to ``u_packer``
     - 87.7
     - 17
     - 0.6%
     - 58.1
   * - 19
     - ``u_ingress`` to port ``in_ready``
     - 89.7
     - 4
     - 6.4%
     - 112.2
   * - 20
     - ``u_egress`` to port ``out_bitmap``
     - 91.2
     - 3
     - 8.4%
     - 167.2

The binding groups moved from placement to routing. At placement, with ideal clocks, the
east port ``out_ready`` and the ``row_group`` incrementer led; the flow's repair on the tree and
on global routes sized and buffered both, and they gained 40 to 50 ps. The groups from the
dispatch valid registers to the ingress and hash enables (the back pressure that stalls the
lanes) lost about 40 ps from placement to routing: they start on registers that the tree
clocks late and end on clock-gate enables, whose gates take the clock ahead of their
registers. At placement, with ideal clocks, the enables of clock gates were timed like any
register input, so those groups were not among the first 40. All 20 groups meet 800 ps by 44 ps or more, and the worst path of the unit at SS is
44.0 ps in flat timing and in the top's own sign-off.


Not tried
---------

* Choosing both values of ``out_ready`` ahead of it in the egress and packer enables (the
  binding group at the top and flat).
* Fewer hold buffers at the partition's input ports by a hold budget above zero.
