Hold cells of the routed 1.0 layouts
====================================

The routed 1.0 partition holds 742 hold cells and the routed top 2,833, so with four copies
of the partition 5,801 of the unit's 113,614 placed cells only delay data for hold. We sorted
them by the path they serve, timed each class before repair, and reran the later stages of
both levels to see which of them go without any loss of hold margin.

Counting
--------

Hold repair names every cell it inserts ``holdN``, and the name is the only mark that all of
them carry: at the top's clock tree stage the setup repair also repairs hold while the delay
cells are still barred, and it left 778 plain ``BUFx2`` and ``BUFx4`` cells. The 55 port
buffers of the partition that repair resized into delay cells keep their ``input`` names and
are not counted. scripts/hold_classes.tcl traces each hold cell back to the registers, SRAMs,
partitions or ports that launch its value and forward to the endpoints it delays. It runs in
OpenROAD on a routed DEF (``HOLD_DEF``), with the kit's LEFs in ``HOLD_LEFS`` and the level's
settings in ``HOLD_SETTINGS``. On the 1.0 partition:

.. code-block:: text

   HOLD class=scan cells=221 area_um2=12.99 endpoints=187
   HOLD class=sram cells=318 area_um2=19.26 endpoints=257
   HOLD class=all cells=742 area_um2=48.04 most_in_series=3

At the top the partition abstract is added to ``HOLD_LEFS``, and a partition pin at either
end makes a crossing. In the partition the crossings are its input ports, counted as
``input_port``. The script was seen to fail on a placement without hold cells, on a missing
DEF and on a missing variable.

.. list-table:: Hold cells of the 1.0 layouts
   :header-rows: 1

   * - class
     - partition cells
     - partition area (um2)
     - top cells
     - top area (um2)
   * - input ports (the partition's crossings)
     - 94
     - 9.4
     - 1,800
     - 138.2
   * - partition pins at the top
     - none
     - none
     - 243
     - 16.9
   * - output ports
     - 0
     - 0
     - 6
     - 0.4
   * - scan shift (``QN`` to ``SI``)
     - 221
     - 13.0
     - 230
     - 13.7
   * - SRAM inputs
     - 318
     - 19.3
     - 217
     - 14.8
   * - functional, register to register
     - 94
     - 5.5
     - 216
     - 12.9
   * - mixed ends
     - 15
     - 0.9
     - 121
     - 9.7
   * - all
     - 742
     - 48.0
     - 2,833
     - 206.6

The partition took 290 of its cells at the clock tree and 452 at global routing. The top took
186 at detailed placement, 1,386 at the clock tree (975 of them in the setup repair) and
1,261 at global routing.

Before repair
-------------

We reran the clock tree stage of both levels on the 1.0 placements with a census just ahead
of its repairs, listing every endpoint within 30 ps of hold at each corner with scan enable
free, held low and held high:

.. list-table:: Endpoints under the level's margin before the clock tree stage repairs (FF / SS)
   :header-rows: 1

   * - class
     - partition
     - partition WNS (ps)
     - top
     - top WNS (ps)
   * - input ports
     - 91 / 91
     - -22.2 / -27.6
     - 557 / 435
     - -25.9 / -32.8
   * - scan shift
     - 7 / 2
     - -7.0 / -6.1
     - 7 / 0
     - -3.9 / +10.2
   * - SRAM inputs
     - 0 / 0
     - +8.0 / over 30
     - 17 / 0
     - -19.4 / +17.5
   * - partition pins at the top
     - none
     - none
     - 0 / 0
     - +9.1 / +25.9
   * - functional
     - 0 / 0
     - +9.3 / +21.1
     - 0 / 0
     - +7.9 / over 30

The three modes gave the same endpoints and slacks, and shift has the same 8 ps of hold
uncertainty as ``func``, so a repair that timed shift paths in their own mode would change
nothing. At global routing no endpoint of the partition was under its 2 ps margin, and six of
the top missed by at most 2.6 ps.

Causes
------

Padding. The router's hold repair does not stop at the margin it is given. It also pads
endpoints that meet it narrowly, against coupling and variation that no sign-off check asks
for (its message is in tools/logs/jfu_top_route.txt). That gave all 452 cells of the
partition's global route, nearly all 1,259 of the top's, and at the tree one delay cell on
each partition SRAM input that had 8 to 15 ps of slack. runs/bank_clock_tree.rst put the
global-route cells down to leaf arrivals moved by routing, but no endpoint was under the
margin there. Padding accounts for every SRAM, functional and mixed cell of the partition,
most scan cells of both levels and all crossing cells of the top. It is also why
1.0 signed off with 10.4 ps of hold slack at FF in the partition and 9.7 ps at the top, where
the margins are 2 ps and 0.

Input ports. Every input port has a hold budget of zero from the register mean
(``at_mean_arrival``), and the top's is locked. The launch then takes the early arrival of the
reference register and the capture the late arrival of the port register, each with its 5%
derate and no common path to credit, and the port registers sit behind clock gates that put
them 6 to 11 ps after the mean. A partition port at FF:

.. code-block:: text

   137.9   reference register clock, early          159.1   port_data[19] clock, late
     0.0   input delay (-min 0)                        8.0   hold uncertainty
    14.4   port buffer                                 5.1   library hold time
   152.3   arrival without hold cells                172.3   required, 20 ps short

The top's skid registers (behind ``u_ingress.g_lane[3].u_gate_skid``) capture 31.6 ps after
the reference at FF, so an input needs about 46 ps from its port. In 1.0 the setup repair of
the tree stage supplied most of it with plain buffers, up to seven in series, before the hold
repair ran with the delay cells. The misses are real under the locked budget, and only the
way they are mended can change.

Scan shift. The reordered chains keep 5,450 of the partition's 5,784 links and 3,914 of the
top's 4,267 within one clock leaf, and none of these had less than 10.9 ps of slack. Only
the hand-overs from one leaf group to the next that cross into another clock gate's branch
miss: 313 links in the partition (WNS -7.0 ps) and 262 at the top (-3.9 ps). They see up to
24 and 30 ps of skew, against a clock to ``QN`` of 27 ps or more at FF, 6 ps of hold time and
8 ps of uncertainty.

SRAM inputs. The partition's SRAMs, clocked 13 to 24 ps ahead of the register mean at FF,
need no hold cell. The top's two FIFO SRAMs are clocked at the mean, and 17 of their inputs
missed by up to 19.4 ps at the tree. The top's placement stage had already put 186 plain
buffers on those inputs, because it repairs hold against ideal clocks.

Partition pins. No crossing at the top was under the margin before repair, and the flat
timing of 1.0 read 38 to 50 ps of hold slack across the partition boundaries at FF. Neither
the partition views nor the zero hold budgets of the partition ports cause hold cells at the
top.

Runs
----

Each run redid the stages from the clock tree to the final database on the 1.0 placement,
in a build folder of its own. Sign-off ran ``--only slack,electrical`` and passed on every
run it was given. Flat timing joined each top run with the partition of ``P6``, whose views
the top runs read.

* ``P2``, ``P6``: the hold repairs of the tree, global-route and ECO stages keep nothing
  beyond the level's margin, which stays 2 ps or becomes 6 ps.
* ``P2S``: ``P2``, with the leaf groups of each chain in order of falling clock arrival, so
  that every hand-over goes from a later clock to an earlier one.
* ``T1``: the same for the top, with a margin of 3 ps.
* ``T3``: ``T1``, and hold repaired with the delay cells before the setup repair of the tree.
* ``T4``: ``T3``, from detailed placement, with no hold repair there.

.. list-table:: Partition
   :header-rows: 1

   * - run
     - hold cells
     - area (um2)
     - placed cells
     - hold at FF (ps)
     - setup at SS (ps)
   * - 1.0
     - 742
     - 48.0
     - 21,162
     - +10.4
     - +88.5
   * - ``P2``
     - 110
     - 10.5
     - 20,530
     - +2.1
     - +147.4
   * - ``P6``
     - 135
     - 12.0
     - 20,555
     - +5.9
     - +84.5
   * - ``P2S``
     - 93
     - 9.4
     - 20,514
     - +4.1 in the flow
     - not run

.. list-table:: Top, sign-off and flat timing
   :header-rows: 1

   * - run
     - hold cells
     - area (um2)
     - placed cells
     - hold at FF (ps)
     - setup at SS (ps)
     - flat hold at FF (ps)
     - flat setup at SS (ps)
   * - 1.0
     - 2,833
     - 206.6
     - 28,966
     - +9.7
     - +50.4
     - +10.1
     - +42.6
   * - ``T1``
     - 1,747
     - 139.7
     - 27,880
     - +2.8
     - +93.4
     - +3.2
     - +67.3
   * - ``T3``
     - 1,178
     - 95.6
     - 27,311
     - +2.7
     - +91.0
     - +3.7
     - +67.3
   * - ``T4``
     - 1,018
     - 83.9
     - 27,169
     - +2.1
     - +52.9
     - +3.2
     - +40.3

``P6`` keeps 91 cells on input ports, 40 on scan links and 4 on SRAM inputs. ``T4`` keeps 903
on input ports, 50 on SRAM inputs, 16 on scan links and 49 with mixed ends. In flat timing
the partition's own worst hold path read 6.2 ps, as it did alone, so the loss that the 2 ps
margin was set for did not appear in 1.0 or here. Margins of 6 ps and 3 ps are proposed all
the same: in three partition runs detailed routing left one scan input with -5 to -10 ps of
hold slack at SS (twice the head of chain 1, fed from ``scan_in[1]``), and each time the ECO
stage mended it with one or two cells.

Ordering the leaf groups by arrival (``P2S``) took every scan cell out of the partition but
lengthened the routed wire by 3.4% (178,084 um against 172,153 um), so it is not proposed.
The partition without hold repair at detailed placement came out as ``P6`` did (136 cells,
6.1 ps at FF in the flow).

Fix for 1.1
-----------

* The hold repairs of the tree, global-route and ECO stages keep nothing beyond the level's
  margin. The repair's own setting for it stands in tools/.
* Hold margin 6 ps in the partition and 3 ps at the top.
* At the top's tree, hold is repaired with the delay cells before setup.
* No hold repair at detailed placement, where the clocks are ideal.

``P6`` and ``T4`` together bring the 1.0 unit from 5,801 hold cells to 1,558
(4 x 135 + 1,018) with positive sign-off and flat timing.

We then applied these changes to the narrowed partition of commit bb11a7f and built both
levels from synthesis, once as committed and once with the changes, each in a build folder
of its own:

.. list-table:: Narrowed partition, as committed and with the changes
   :header-rows: 1

   * - figure
     - partition as committed
     - partition changed
     - top as committed
     - top changed
   * - hold cells
     - 923
     - 285
     - 2,317
     - 982
   * - hold cell area (um2)
     - 58.6
     - 21.4
     - 173.8
     - 78.5
   * - placed cells
     - 16,450
     - 15,809
     - 28,288
     - 27,123
   * - hold at FF, sign-off (ps)
     - +9.0
     - +5.8
     - +9.2
     - +2.1
   * - setup at SS, sign-off (ps)
     - +163.8
     - +153.5
     - +54.6
     - +60.8

Flat timing of both levels read +9.3 ps of hold at FF and +47.6 ps of setup at SS as
committed, and +2.9 ps and +52.7 ps with the changes. The unit goes from 6,009 hold cells to
2,122. The changed partition keeps 177 cells on its 90 input ports, 51 on scan links, 41 on
SRAM inputs and 16 on register paths, and the changed top 823 on input ports and 159
elsewhere.

What remains is set by the zero hold budgets of the input ports. A partition budget of 10 ps
would still be met at the top (its earliest input came 14.3 ps after the mean at FF in
``T4``) and would halve the delay these ports need at FF, but they would keep a cell each for
SS. It was not tried.

1.1 figures
-----------

The routed layouts of ``release_1_1``, classed by ``make hold-classes``, with the slacks of
their sign-off runs:

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - area (um2)
     - hold at FF (ps)
     - setup at SS (ps)
   * - partition
     - 277
     - 20.8
     - +5.8
     - +125.3
   * - top
     - 1,075
     - 86.0
     - +2.2
     - +63.1

.. list-table:: Hold cells by class, 1.0 and 1.1
   :header-rows: 1

   * - class
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
   * - input ports
     - 94
     - 177
     - 1,800
     - 926
   * - partition pins at the top
     - none
     - none
     - 243
     - 0
   * - output ports
     - 0
     - 0
     - 6
     - 0
   * - scan shift
     - 221
     - 48
     - 230
     - 60
   * - SRAM inputs
     - 318
     - 40
     - 217
     - 31
   * - functional, register to register
     - 94
     - 12
     - 216
     - 9
   * - mixed ends
     - 15
     - 0
     - 121
     - 49
   * - all
     - 742
     - 277
     - 2,833
     - 1,075

The unit holds 4 x 277 + 1,075 = 2,183 hold cells in 1.1, against 5,801 in 1.0.

Not checked
-----------

* The 1.0 runs started from the 1.0 placements and skipped synthesis and the placement
  stages, but for ``T4``. The top runs read the views of ``P6``.
* No run went through DRC, LVS, antennas, IR drop, the benches or a whole sign-off. Sign-off
  ran its slack and electrical checks alone.
* ``P2S`` and the 1.0 partition without placement hold repair had no sign-off run.
* SRAM figures rest on the typical-only SRAM view and are estimates.
