Floorplan and clocking
======================

The unit is built in two levels. Four copies of the hardened partition ``jfu_bank`` stand
in two rows, and a horizontal band between the rows holds all top logic in data-flow order:
keys enter at the west end, cross the crossbar at the center and leave as bitmap words at the
east end. Each partition is turned so that its ports meet the band at the inner corner, next
to the crossbar. The function behind the floorplan is in :doc:`specification`, and the
partition outline and port budgets are derived in :doc:`budgets`.

Sizes
-----

The top is sized from the partition outline, not the other way round. We take the
partition as the trial placements in runs/ left it (runs/bank_outline.rst), then add the
channel, the band and a pin margin.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - partition
     - 175.932 x 97.20
     - expected placed area at 54% utilization (:doc:`budgets`)
   * - channel between the partitions of a row
     - 10.26
     - 190 sites, under the 12 um limit
   * - band
     - 50.22
     - 186 rows: one FIFO SRAM (42 um) with 4.1 um of rows above and below it
   * - margin on every side
     - 1.08
     - room for the top pins outside the core
   * - die width
     - 364.284
     - 2 x 1.08 + 2 x 175.932 + 10.26
   * - die height
     - 246.78
     - 2 x 1.08 + 2 x 97.20 + 50.22

The die is 1.48 times as wide as it is tall, so it keeps the 3:2 outline. The plan's
figure of about 395 x 262 um assumed partitions of 190 x 105 um, and the die shrank with
them.

The partition outline is fixed in ``flow/jfu_top/settings.tcl``, and the floorplan stops
when the partition abstract has another size. A new partition outline therefore needs a new
top floorplan, and this note changes with it.

Partitions
----------

The partitions sit flush with the core corners. ``u_bank0`` is drawn as the reference, with
its ports on its south edge in the quarter next to the channel.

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
     - 1.08, 148.50
     - south edge, east quarter
   * - ``u_bank1``
     - north-east
     - MY
     - 187.272, 148.50
     - south edge, west quarter
   * - ``u_bank2``
     - south-west
     - MX
     - 1.08, 1.08
     - north edge, east quarter
   * - ``u_bank3``
     - south-east
     - R180
     - 187.272, 1.08
     - north edge, west quarter

All four port groups therefore lie on the band edge within 44 um of the channel, and the
wire from the crossbar to each copy is the same length. The port budgets rely on this.

Inside a partition
------------------

Drawn as ``u_bank0``, with the band to the south, the partition has a core of 173.772 x
95.04 um inside a 1.08 um pin margin. Its eight SRAMs stand in a row flush with the north
edge of the core, in four facing pairs (MY then R0), so that each pair's pin edges face a
channel of 9.96 um that holds the two merge loops and their hold buffers. The queues and the
read-modify-write control sit below their SRAMs, and the request bus and the result arbiter
run along the south side to the port registers in the south-east corner. All ports, the
clock pin among them, lie in the east quarter of the south edge, on M5.

The partition routes on M1 to M5. It has M1 and M2 rails and M5 straps of 0.12 um at a
2.16 um pitch, and these straps are its supply pins. The outline derivation and the trial
figures are in :doc:`budgets` and runs/bank_outline.rst.

Band
----

The band runs from y = 98.28 to y = 148.50 um. A halo of 1.08 um keeps rows away from the
partition edges, so 178 rows of cells remain. From west to east the band holds:

* ingress, the four hash lanes and min/max, at the west pins;
* dispatch, control and the clock root, at the channel;
* the packer, the egress and the two FIFO SRAMs, at the east pins.

The placer finds this order from the pins and the partition ports. We add no regions or
fences, because the trial placement already shows it (runs/top_first_placement.rst).

The two FIFO SRAMs stand side by side at the east end, both in R0, so that their pins face
west towards the egress. The eastern SRAM stands on the core edge, and a gap of 5.4 um in
front of its pins separates it from the western one. Both are centred in the band height and
snapped to the rows (y = 102.33 um).

The band rows cover 15,443 um2. The trial placement put 4,114 um2 of cells and taps there,
which is 27%. The low figure leaves room for the 316 west pins to fan into the hash lanes,
and for the crossbar wires to the four port groups.

Channels
--------

The channel between the partitions of a row is plain: it holds no rows and no cells. The x
halo of the macros is 5.4 um, more than half the 10.26 um channel, so the rows cut around
the two partitions meet and nothing is left between them. This also avoids rows too short
for a tap.

The southern channel carries the clock trunk and the scan, reset and scan enable wires from
the south pins up to the band, on M5 and M7. The northern channel carries only the supply
mesh.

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
     - the band height, y 98.28 to 148.50
     - M4
   * - east
     - ``out_*`` and ``out_ready``
     - 107
     - the band height, y 98.28 to 148.50
     - M4
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - the southern channel, x 177.012 to 187.272
     - M5

The supply pins are the M9 straps of the mesh.

Routing layers
--------------

Top signals use M2 to M7, and M1 only inside cells. The partition abstract closes M1 to M5
over its whole outline, so every top wire that crosses a partition does so on M6 or M7.
M8 and M9 carry only the supply mesh.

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
     - 10.8
   * - M9
     - mesh, vertical
     - 1.6
     - 10.8

The mesh reaches down in three places: onto the band straps (M5 to M8), onto the M5 supply
pins of every partition, and onto the M5 straps over the SRAMs, whose own M4 supply bars
take the M5 straps. Stacks through V6 use a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, because the grid generator's default arrays break the V6 spacing and the V8 rules
of the deck.

The supply arrives through a checkerboard of VDD and VSS bumps 32.4 um apart, so each rail
has a bump every 45.8 um on the diagonal. Each bump is a 16 um pad on one M9 strap of its
net, given to the drop analysis as four feed points along that strap
(``scripts/bump_sources.tcl``, ``make jfu_top-bumps``).

The top may drop 2% of the supply, and each partition 1% inside itself. We estimated the
top drop on the placed design at SS, with 0.2 toggles per cycle in the top logic, 3 mW per
FIFO SRAM and 40 mW per partition (eight SRAMs and its logic):

.. list-table::
   :header-rows: 1

   * - grid and feed
     - VDD drop
     - VSS drop
   * - mesh at 21.6 um, each rail's bumps 43.2 um apart on a staggered array
     - 4.1%
     - 4.2%
   * - mesh at 10.8 um, checkerboard of 43.2 um
     - 1.6%
     - 1.5%
   * - mesh at 10.8 um, checkerboard of 32.4 um (chosen)
     - 1.2%
     - 1.0%

These are estimates: the partition power is lumped at its instance, the activity is flat,
and the SRAM view is typical only. Sign-off repeats the analysis with the workload's power.

Clocking
--------

There is one clock, ``clk``, and no other domain. It enters on the south edge at the
southern channel, runs up the channel as a trunk and reaches the clock root at the band
center, next to dispatch and control. From there the top tree fans out along the band.

Each partition builds its own tree from its ``clk`` pin, which sits among its ports at the
inner corner, and spreads it from the south-east corner over its rows. The SRAM clock pins
inside the partition hang on the register tree too.

The top tree feeds each partition clock pin earlier than the top registers by that
partition's own insertion delay, so the registers on both sides of every partition port see
the same mean clock arrival. The port budgets in :doc:`budgets` count from that mean. The
insertion delay comes from the partition timing views, which are written one corner a
session from the partition database (``make jfu_bank-views``).

The clock pins of the two FIFO SRAMs are taken off the macro tree and hung on the register
tree, as in the partitions, so that the SRAMs are not clocked far ahead of the egress
registers.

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
together, which the timer refuses. ``scan_en`` is left free during the flow, so that it gets
a buffer tree and the shift paths get hold repair.

Not yet done
------------

This note rests on trial placements. The clock trees of both levels, routing, extraction and
the whole sign-off run have not been done at the top. The partition views come from a placed
partition with ideal clocks, so the insertion delay they give is zero until the partition
has its tree.
