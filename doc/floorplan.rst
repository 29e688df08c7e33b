Floorplan and clocking
======================

The unit is built in two levels. Four copies of the hardened partition ``jfu_bank`` stand
in two rows, and a horizontal band between the rows holds all top logic in data-flow order:
keys enter at the west end, cross the crossbar at the center and leave as bitmap words at the
east end. Each partition is turned so that its ports meet the band at the inner corner, next
to the crossbar. The function behind the floorplan is in :doc:`specification`, and the
partition outline and port budgets are derived in :doc:`budgets`.

.. image:: images/jfu_top.png
   :width: 100%

Sizes
-----

The top is sized from the partition outline, not the other way round. We take the routed
partition as its runs left it, then add the channel, the band and a pin margin.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - partition
     - 178.632 x 94.77
     - routed area at 54% utilization (:doc:`budgets`)
   * - channel between the partitions of a row
     - 10.26 planned, 9.72 as placed
     - under the 12 um limit; the partitions move onto the top's tracks (see Partitions)
   * - band
     - 50.22
     - 186 rows: one FIFO SRAM (42 um) with 4.1 um of rows above and below it
   * - margin on every side
     - 1.08
     - room for the top pins outside the core
   * - die width
     - 369.684
     - 2 x 1.08 + 2 x 178.632 + 10.26
   * - die height
     - 241.92
     - 2 x 1.08 + 2 x 94.77 + 50.22

The die is 1.53 times as wide as it is tall, which keeps the 3:2 outline. The plan's
figure of about 395 x 262 um assumed partitions of 190 x 105 um.

The partition outline is fixed in ``flow/jfu_top/settings.tcl``, and the floorplan stops
when the partition abstract has another size. A new partition outline therefore needs a new
top floorplan, and this note changes with it.

Partitions
----------

``u_bank0`` is drawn as the reference, with its ports on its south edge in the quarter next
to the channel. The other copies are mirrored so that their ports also face the band.

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - origin (um)
     - ports on
   * - ``u_bank0``
     - north-west
     - R0
     - 1.296, 146.007
     - south edge, east quarter
   * - ``u_bank1``
     - north-east
     - MY
     - 189.648, 146.007
     - south edge, west quarter
   * - ``u_bank2``
     - south-west
     - MX
     - 1.296, 1.111
     - north edge, east quarter
   * - ``u_bank3``
     - south-east
     - R180
     - 189.648, 1.111
     - north edge, west quarter

All four port groups lie on the band edge within 44.6 um of the channel, so the wire from
the crossbar to each copy is the same length. The port budgets rely on this.

The copies are not flush with the core corners, for two reasons that the router showed
(runs/top_route_first.rst):

* The partition pins lie on the partition's own M5 tracks, and the router reaches a pin
  only from a top track. Each copy therefore moves towards the channel in steps of the
  placement site until its pins fall on the top's M5 tracks: 0.216 um for the west copies and
  0.324 um for the east ones. This narrows the channel from 10.26 to 9.72 um.
* The router lands on a partition pin with a via from M6, and that via covers 27 nm of M5 on
  each side of its center. Where it crosses the inner end of the pin it meets the partition
  obstruction. Each copy therefore moves towards the band, by less than one M6 track, until
  a track lies 27 nm inside the inner end of its pins: 0.031 um up for the south row and
  0.063 um down for the north row. The y halo of 1.0 um keeps the band rows where they were.

Inside a partition
------------------

Drawn as ``u_bank0``, with the band to the south, the partition has eight SRAMs in a row at
its north edge in four facing pairs, the queues and the read-modify-write control below them,
and the port registers in the south-east corner. It routes on M1 to M5, and its M5 straps
are its supply pins. The outline derivation and the figures of the routed partition are in
:doc:`budgets`.

The partition grid has M1 and M2 rails along the rows and pairs of M5 straps every 2.16 um,
which land on the M4 supply bars of the SRAMs. The straps start 0.528 um from the core edge.
The grid script takes, of the offsets on the M5 track grid, the one that keeps the strap vias
farthest from every SRAM pin edge, here 0.636 um. A via nearer than 40 nm to the M4 wires on
the pins breaks the M4 tip-to-tip spacing (``M4.S.2``), and the router cannot see this
because the SRAM is a black box (runs/closure_1_1.rst).

Band
----

The band runs between the two partition rows. A halo of 1.0 um keeps rows away from the
partition edges, and 178 rows of cells remain (17,663 um2). From west to east the band holds:

* ingress, the four hash lanes and min/max, at the west pins;
* dispatch, control and the clock root, at the channel;
* the packer, the egress and the two FIFO SRAMs, at the east pins.

The placer finds this order from the pins and the partition ports. We add no regions or
fences, because the placement already shows it (runs/top_first_placement.rst).

The two FIFO SRAMs stand side by side at the east end, both in R0, so that their pins face
west towards the egress. The eastern SRAM stands on the core edge, and a gap of 5.4 um in
front of its pins separates it from the western one. Both are centred in the band height and
then moved up 36 nm, onto the M4 tracks of their pins (y = 99.936 um).

The routed band holds 4,379 um2 of cells and taps, 24.8% of its rows. The low figure leaves
room for the 316 west pins to fan into the hash lanes, and for the crossbar wires to the four
port groups.

Channels
--------

The channel between the partitions of a row is plain: it holds no rows and no cells. The x
halo of the macros is 5.4 um, more than half the channel, so the rows cut around the two
partitions meet and nothing is left between them. This also avoids rows too short for a tap.

The southern channel carries the clock trunk and the scan, reset and scan enable wires from
the south pins up to the band. The northern channel carries only the supply mesh.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - span (um)
     - layer
   * - west
     - ``in_*`` and ``in_ready``
     - 316
     - the band height
     - M4
   * - east
     - ``out_*`` and ``out_ready``
     - 107
     - the band height
     - M4
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - the southern channel, x 179.928 to 189.648
     - M5

The supply pins are the M9 straps of the mesh.

Routing layers
--------------

Top signals use M2 to M7, and M1 only inside cells. The partition abstract closes M1 to M5
over its whole outline, so every top wire that crosses a partition does so on M6 or M7, and
every partition pin is reached from M6. M8 and M9 carry only the supply mesh.

Power grid
----------

The top grid has two parts: rails and straps in the band, and a mesh over the whole die.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the band rows
     - 0.018
     - 0.27
   * - M5
     - straps over the band and the SRAMs
     - 0.12
     - 2.16
   * - M8
     - mesh, horizontal
     - 1.6
     - 5.4
   * - M9
     - mesh, vertical
     - 1.6
     - 5.4

The mesh reaches down in three places: onto the band straps (M5 to M8), onto the M5 supply
pins of every partition, and onto the M5 straps over the SRAMs, whose own M4 supply bars
take the M5 straps. Stacks through V6 use a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, because the grid generator's default arrays break the V6 spacing and the V8 rules
of the deck. A stack from M5 to M8 has at most eight rows of cuts. Across a whole M8 strap
its M6 pad stood 1.54 um tall, over the deck's 0.64 um for M6, and its outer V7 cuts lacked
M7 around them; with eight rows the pad is 0.60 um.

The band straps stop 1.0 um short of every partition edge. Without that halo they ran to
within 0.1 um of the south partitions, covered one port pin in every 2.16 um and left it only
M6 to escape on, which the router could not close.

The supply arrives through a checkerboard of VDD and VSS bumps 32.4 um apart, so each rail
has a bump every 45.8 um on the diagonal. Each bump is a 16 um pad on one M9 strap of its
net, given to the drop analysis as four feed points along that strap
(``scripts/bump_sources.tcl``, ``make jfu_top-bumps``).

The top may drop 2% of the supply, and each partition 1% inside itself. Sign-off counts each
partition at the 52.3 mW of its own workload run, 209 mW for the four, over a die of
0.089 mm2. With the mesh at 10.8 um, on the 1.0 layouts, it read 2.36% on VDD, worst inside
``u_bank1``, so the mesh pitch was halved, and it then read 1.21% on VDD and 1.04% on VSS
(runs/top_first_signoff.rst). With the partition's own 0.14% the rails stay under 3%. M8 and
M9 allow no strap wider than 2.0 um, and a strap over 1.8 um needs two cuts in every via, so
the straps stay at 1.6 um and only their pitch changes. The flow's own estimate, with flat
activity and 40 mW lumped at each partition, reads far less (0.37% and 0.26% on the routed
top of ``release_1_2``) because the kit gives M8 and M9 a far lower resistance than sign-off
takes. We use it only to compare grids, never as the figure.

Clocking
--------

There is one clock, ``clk``, and no other domain. It enters on the south edge in the
southern channel. The channel has no rows, so the trunk runs up it unbuffered to a repeater
where it enters the band, and on to the root buffer at the band center, above the channel.
From there the tree builder fans out along the band.

.. list-table::
   :header-rows: 1

   * - point
     - cell
     - place (um)
   * - trunk repeater
     - ``BUFx12f``
     - 184.8, 97.2
   * - root
     - ``BUFx12f``
     - 184.8, 121.0
   * - FIFO SRAM clock gates
     - ``ICGx2`` to ``ICGx5`` (chosen by the flow)
     - west of the western FIFO SRAM, at its clock pins

The top tree feeds each partition clock pin earlier than the top registers by that
partition's own insertion delay, so that the registers on both sides of every partition port
see the same mean clock arrival. The port budgets in :doc:`budgets` count from that mean.
This is done in two steps:

* The partition timing views carry the partition tree as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on the clock pin, and the tree builder feeds each pin early by
  that amount. The views are written one corner a session from the routed partition
  (``make jfu_bank-views``).
* The early end of the view's tree is the partition's SRAM clock, which the partition runs
  ahead of its registers for hold, so the builder can leave the partition registers early.
  After the tree each copy is checked against the partition's own mean register arrival,
  read from the partition's clock report. The offset of a copy's register mean from the top
  register mean must lie in the clock-level window, -32 to +9 ps (``clock_level_window`` in
  flow/jfu_top/settings.tcl; derived below). From the tree's estimate to the routed layout
  that offset rose by 7 to 16 ps at SS and 3 to 9 ps at FF in the trials of releases 1.2
  and 1.3, so up to 1.3 the flow added ``clock_level_drift`` (12 ps at SS, 8 ps at FF) to each
  estimate. From release 1.4 the estimates take wire values fitted to the routed layouts, and
  the drift is the mean rise with those values on a routed layout: -2.4 ps at SS and -1.7 ps
  at FF from the 1.3 layouts in release 1.4, and -1.2 ps and -0.9 ps from the first routed
  layout of release 1.5, on which the four levels fell from the estimate by 1.1 to 1.3 ps (SS)
  and 0.8 to 0.9 ps (FF) (runs/wire_rc.rst, section On the 1.5 layouts). A larger rise would
  show in the flow's final clock check and in ``make check-clock-levels``.
  Where either corner then lies outside the window, the flow tries the pin on every tree
  net within ``macro_clock_reach``, bare and behind each size of the tree's buffers, and
  keeps the choice nearest the top mean inside the window at both corners. In
  ``release_1_3`` all four copies were left as built (-16.5 to -16.1 ps at SS and -3.1 to
  -2.7 ps at FF in the estimate), and the routed copies lie -10.0 to -9.9 ps from the top
  mean at SS and 0.0 to +0.1 ps at FF. In one trial the same step moved all four pins onto
  the root net behind a buffer, which routed at +7.6 to +8.0 ps at FF, inside the window
  where the tree as built would have left them at +9.5 ps (runs/power_recovery.rst).

Each SRAM clock pin, at both levels, is driven by its own clock gate from the SRAM wrapper.
The gates' clock inputs are taken off the net while the tree is built. Each gate then stands
beside its SRAM's clock pin, in the channel of its pair in a partition and west of the
western SRAM at the top, where the gap between the two SRAMs is closed to cells. The flow
feeds it from the tree net and gives it the size among ``sram_gate_cells`` that bring the
pin nearest its planned arrival (25 ps ahead of the register mean in a partition, at the
mean at the top), with a transition under 150 ps at SS. The routed partition's SRAM clocks
lie 25.3 to 39.2 ps ahead of its register mean at SS, with transitions of 52 to 146 ps
(release 1.2, on pair buffers: 30.8 to 41.4 ps ahead, 84 to 124 ps).

The routed top of ``release_1_3``, with its own extracted wires and the partitions at their
views, gives (flow clock report of the final stage):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top register insertion, min / mean / max (ps)
     - 382.3 / 389.7 / 402.2
     - 218.7 / 225.4 / 231.6
   * - top register skew (ps)
     - 19.9
     - 13.0
   * - FIFO SRAM clock against the register mean, high and low (ps)
     - -0.6 and -10.3
     - +0.9 and -10.6
   * - FIFO SRAM clock transition, high and low (ps)
     - 64.1 and 90.6
     - 31.6 and 44.8

Flat, with both levels as netlists and each with its own extracted wires, the clock levels
check measures the registers of every level again. It counts the rising-edge flops,
including those behind clock gates. The clock gates themselves are nodes of the tree, so
their clock pins are not counted, and the SRAM clock pins are held to their planned advance
on their own. Each run lists every sink of every level with its arrival, port role and
offset from its level's mean.

The limits of that check come from the hold margins that the routed partition of release 1.0
kept at its ports. Both levels count the port budgets from their own register mean with zero
hold budgets, and the partition closes its ports against its own mean. At FF the worst input
was ``scan_in[1]`` into the head of a chain (``stored_tag[2]`` of entry 0 in sub-bank 0),
which sign-off found holding by 11.6 ps with its register 4.1 ps ahead of the mean. The worst
output was ``crd_return[5]``, which held by 34.5 ps in the flow's timing with its register
0.8 ps ahead. Both slacks already count the 8 ps of hold uncertainty, and the flow then kept
a hold margin of 2 ps. From these figures we derive the following limits:

* A partition's register mean may lie at most 9 ps after the top register mean or 32 ps
  before it. Such an offset moves every crossing of that partition by the same amount, and
  the inputs then lose what the outputs gain.
* The port registers may sit from 33.3 ps ahead of the partition mean to 5.5 ps behind it,
  a window of 38.8 ps. Any leaf of the tree can carry a port register, and a register spread
  wider than the window leaves some register outside it. We therefore hold the register
  skew of every level to 38 ps. The check used 40 ps before, the limit of the partition's
  own clock report, which has no derivation.
* Each SRAM clock pin must lie within 19 ps (half the skew limit) of its planned advance,
  which is 25 ps ahead of the register mean in a partition and none at the top.

At SS every margin in this count is about twice as large, so the FF limits are used at both
corners. The check on the routed layouts of the run ``release_1_3``
(``make check-clock-levels``, part of ``make checks``) gives the same figures for all four
copies within 0.1 ps. They are shown here for ``u_bank0``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - partition register insertion, min / mean / max (ps)
     - 353.1 / 376.1 / 388.2
     - 212.7 / 223.6 / 231.0
   * - partition register skew (ps)
     - 35.1
     - 18.3
   * - partition mean against the top mean, four copies (ps)
     - -13.6 to -13.5
     - -1.8 to -1.7
   * - port registers against the partition mean (ps)
     - -22.3 to +2.4
     - -10.7 to +3.3
   * - SRAM clock against the partition register mean (ps)
     - -39.2 to -25.3
     - -30.9 to -11.4

The top registers read as in the table above. An earlier version of the check counted the SRAM clock pins as registers. In each partition
the pins of sub-banks 4 and 5, 39 ps ahead of the mean at SS, then set the skew at 52.3 ps.

Scan
----

The top has eight chains. Each starts at its ``scan_in`` pin, passes two chains of one
partition at that partition's inner corner and then the top flops of one strip of the band,
and ends at its ``scan_out`` pin.

.. list-table::
   :header-rows: 1

   * - top chains
     - partition chains
     - band strip
   * - 0, 1
     - ``u_bank0`` chains 0 and 1, 2 and 3
     - westernmost quarter
   * - 2, 3
     - ``u_bank2`` chains 0 and 1, 2 and 3
     - second quarter
   * - 4, 5
     - ``u_bank3`` chains 0 and 1, 2 and 3
     - third quarter
   * - 6, 7
     - ``u_bank1`` chains 0 and 1, 2 and 3
     - easternmost quarter

The partition chains come first in each top chain, straight from the scan input. A chain's
last flop drives functional logic through its QN as well, and a partition input on that net
would leave the partition timing model with a scan input and a data input that switch
together, which the timer refuses. After the tree the top flops of each chain are regrouped
by the clock leaf that reaches them, as in the partition, so that few scan links cross
between leaves and need hold delay in shift. ``scan_en`` is left free during the flow, so
that it gets a buffer tree (209 buffers, nine levels, at most 42 loads a net) and the shift
paths get hold repair.

Nearest and farthest sub-banks
------------------------------

A group's word travels from the partition's request ports to the SRAM of its sub-bank, back
to the result ports, and from the partition across the band to the east pins. We measure
each leg as the Manhattan distance between the centres of two pin groups, taken at the pins
as placed and routed: the request ports (``req_*``) to the SRAM inputs (``addr_in``,
``wd_in``, ``we_in``, ``ce_in``), the SRAM outputs (``rd_out``) to the result ports
(``rsp_*``), and each copy's result ports, turned as placed, to the 106 ``out_*`` output
pins. This is not the routed wire length. The real path also passes the port registers and
the sub-bank input register, so the figures are a lower bound on its wire.

The figures come from ``scripts/subbank_distance.tcl`` (``make subbank-distance``) on the
layouts of the run ``release_1_2``: the routed partition ``build/jfu_bank/6_final.def`` and
the routed top ``build/jfu_top/6_final.def`` with its abstract
``build/jfu_top/bank/jfu_bank.lef``. The script writes its table to
``build/jfu_top/reports/subbank_distance.txt``, and it fails when an SRAM or a partition copy
is missing (``make subbank-distance-negative``).

Drawn as ``u_bank0``, the request ports are centred at (139.95, 0.04) um and the result
ports at (144.44, 0.04) um. Every SRAM stands at y = 49.68 um with its inputs centred at
y = 79.41 um and its outputs at y = 58.81 um, on the pin edge given below.

.. list-table::
   :header-rows: 1

   * - sub-bank
     - orientation
     - origin (um)
     - pin edge x (um)
     - ports to SRAM (um)
     - SRAM to ports (um)
     - in the partition (um)
   * - 0
     - MY
     - 1.080, 49.680
     - 17.79
     - 201.53
     - 185.43
     - 386.96
   * - 1
     - R0
     - 28.026, 49.680
     - 28.04
     - 191.28
     - 175.18
     - 366.46
   * - 2
     - MY
     - 45.306, 49.680
     - 62.01
     - 157.31
     - 141.20
     - 298.51
   * - 3
     - R0
     - 72.252, 49.680
     - 72.26
     - 147.06
     - 130.95
     - 278.01
   * - 4
     - MY
     - 89.532, 49.680
     - 106.24
     - 113.08
     - 96.97
     - 210.06
   * - 5
     - R0
     - 116.478, 49.680
     - 116.49
     - 102.83
     - 86.72
     - 189.56
   * - 6
     - MY
     - 133.758, 49.680
     - 150.47
     - 89.88
     - 64.79
     - 154.67
   * - 7
     - R0
     - 160.704, 49.680
     - 160.72
     - 100.13
     - 75.04
     - 175.17

The SRAMs face each other in pairs, so the mirrored one of each pair has its pins on its
east side. Sub-bank 6 is therefore the nearest, with its pins 10.5 um east of the request
ports, and not sub-bank 7, whose pins face west and lie 20.8 um east of them. Sub-bank 0, at
the west end of the row, is the farthest.

The copies are one layout turned, so the partition leg of each sub-bank is the same in all
four, and the copy adds only its leg to the east pins (centred at 369.64, 102.40 um). The
nearest and farthest sub-bank are then the same in every partition.

.. list-table::
   :header-rows: 1

   * - partition
     - orientation
     - result ports (um)
     - to the east pins (um)
     - nearest, whole path (um)
     - farthest, whole path (um)
   * - ``u_bank0``
     - R0
     - 145.74, 146.05
     - 267.55
     - sub-bank 6, 422.22
     - sub-bank 0, 654.51
   * - ``u_bank1``
     - MY
     - 223.84, 146.05
     - 189.46
     - sub-bank 6, 344.13
     - sub-bank 0, 576.42
   * - ``u_bank2``
     - MX
     - 145.74, 95.84
     - 230.46
     - sub-bank 6, 385.13
     - sub-bank 0, 617.42
   * - ``u_bank3``
     - R180
     - 223.84, 95.84
     - 152.36
     - sub-bank 6, 307.03
     - sub-bank 0, 539.32

The longest path is sub-bank 0 of ``u_bank0``, from the north-west copy. The testbench's
``latency`` run drives sub-banks 6 and 0 of every partition. Every sub-bank has the same
pipeline stages, so the distance does not change the cycle count. It sets the wire that
timing must close inside those stages, and a new partition layout that moves the SRAMs or
the ports needs this table and the testbench's choice of sub-banks again.

Checks
------

``make check-floorplan-top`` holds a placed or routed top DEF and the flow settings to the
targets of this note: the die between 1.35 and 1.65 times as wide as tall, plain channels of
at most 12 um, every macro in R0, MY, MX or R180 and fixed, no cell in a macro halo, each
partition's pins on its band edge in the half nearest the channel, the pin sides above,
signal wires and pins up to M7 with a supply mesh on M8 and M9, and eight balanced chains
that each pass two partition chains. Spare cells must be fixed in the band rows, and spare
flops are left out of the scan rules. ``make check-floorplan-top-negative`` shows it refusing
a turned partition, settings with a 14 um channel and signals on M8, and a spare moved out of
the band.
