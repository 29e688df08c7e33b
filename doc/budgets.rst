Partition budgets
=================

``jfu_bank`` is hardened once and placed four times around the band, so its port budgets,
its outline and its share of the IR drop are fixed here for all four copies. The figures
below come from the routed partition at ``QUEUE_DEPTH`` 6, and the runs behind them are in
runs/. Figures that rest on the SRAM model are estimates, because the kit gives only a
typical view of ``fakeram_256x64``.

Port budgets
------------

Every partition port is registered next to its pin, and so is its partner at the top: the
dispatch output register drives ``req_*`` and ``clear``, and the return register and the
credit counters take ``rsp_*``, ``crd_return`` and ``idle``. Each crossing is therefore one
register-to-register path with the pin somewhere along its wire. The top tree feeds each
partition's clock pin early by the partition's own insertion delay, so both registers of a
crossing see the same mean clock arrival, and the budgets count from that mean
(``at_mean_arrival`` in the SDC).

A crossing has 889 - 25 = 864 ps from launch to the capture edge. We give the outside
450 ps on every input and output and keep the rest for the partition. The last column is
what the routed partition uses of its share at SS, with extracted wires and its own tree:

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - partition
     - partition uses, as routed
   * - inputs (``req_*``, ``clear``, ``rst_n``, ``scan_*``)
     - 450 ps to the pin
     - 414 ps from the pin, setup included
     - 211 ps (``req_valid`` to the request port's clock gate)
   * - outputs (``rsp_*``, ``crd_return``, ``idle``, ``scan_out``)
     - 450 ps from the pin, setup included
     - 414 ps to the pin
     - 198 ps (``rsp_valid``: clock to output, port buffer and wire)

Most of the input figure is the clock gate on the request port. A clock gate takes the clock
ahead of the registers it feeds, here 123 ps ahead of the mean, and its enable setup is
63 ps. The outputs use a register clocked late in the tree (up to 32 ps after the mean)
with its clock to output and a port buffer. Every port meets a buffer at the pin, as sign-off
asks, which costs 20 to 50 ps on each side.

The outside share has to carry a register's clock to output (70 to 100 ps for ``SDFHx1``
at SS) and the route between the crossbar and the port. The ports sit in the quarter of the
band-facing edge next to the crossbar, so no port is more than about 46 um along the edge
from the inner corner, plus half the band (25 um) to the crossbar. That route is the same
for all four copies, because the mirroring (R0, MY, MX, R180) moves each copy's ports to its
own inner corner. About 70 um of M4 and M5 with one driver takes roughly 80 ps at SS, so the
top side needs about 180 ps of its 450 ps. Both sides keep about 200 ps in hand, and flat
timing with extracted parasitics, not these figures, confirms the split.

Hold budgets are zero on both sides (``-min 0``). An input may change right at the mean
clock edge, and the routed partition still meets hold there by 15 ps at FF, with its port
buffers. An output changes no earlier than the partition's clock to output after the edge
(35 ps of hold slack at FF on ``crd_return``), which covers the 8 ps of hold uncertainty at
the top's capture register.

The ports are driven by ``BUFx4_ASAP7_75t_L`` and load 10 fF, as at the top's own pins.
Scan shift (10 ns) keeps the same delays. ``scan_en`` is held low in ``func`` and high in
``shift`` by case analysis, and the flow leaves it free so that the shift paths get hold
repair and ``scan_en`` gets its buffer tree.

Outline
-------

The rule of design review R4 sizes the partition from the expected placed area, not the
synthesized one. All areas are LEF areas, as the utilization counts them. At depth 6 the
rule and the routed partition compare as follows:

.. list-table::
   :header-rows: 1

   * - item
     - by the rule (um2)
     - as routed (um2)
   * - synthesized cells (19,245 cells, 5,920 flops)
     - 2,930
     - 2,930
   * - after the scan swap (``SDFHx1`` is 0.073 um2 larger than ``DFFHQNx1``)
     - 3,362
     - 3,362
   * - clock tree, repair, port and hold buffers
     - 672 (20%) and 216 for 2,960 hold buffers
     - 248 (7.4%), 21,162 cells in all
   * - taps and end caps
     - 66
     - 68
   * - eight SRAMs
     - 5,618
     - 5,618
   * - placed area
     - 9,934
     - 9,296

The rule's 20% assumed about 3,000 hold buffers at the SRAM inputs and the scan links. The
flow avoids most of them: the SRAMs are clocked 25 ps ahead of their registers, and the scan
chains are ordered by clock leaf after the tree, so the routed partition holds about 750
hold buffers. A core sized by the rule (18,395 um2) would route at 51%, so the outline is
sized from the routed area instead: 9,296 um2 at 54% needs 17,215 um2 of core.

The SRAM row sets the width. Eight macros of 16.72 um, three gaps of 0.54 um between the
pairs that stand back to back, and four pin channels share the core width. The height keeps
the rows of the earlier outline, with the SRAM row flush at the north edge of the core on a
2.16 um step (rows of 0.27 um and M4 tracks of 0.048 um meet there): 352 rows, 95.04 um. A
core of 3,348 sites, 180.792 um, then gives 17,183 um2 and pin channels of 11.31 um. With a
1.08 um margin on every side for the pins, the partition is 182.952 x 97.20 um, and it
routed at 54.1%.

Two partitions and the 10.26 um channel give 378.3 um of width, and two partitions and the
50.22 um band give 246.8 um of height, so the top is 1.53 times as wide as it is tall. The
partition grew in width only, which keeps the band and the top height as they were.

The floorplan check holds the placed partition within 5 points of 54%, and the routed one
too (``make check-floorplan-routed``).

IR drop
-------

The 3% limit per rail is shared as 1% inside the partition and 2% at the top. The partition
is fed on its M5 strap pins from the top's mesh. With each SRAM at 3 mW and the logic at 0.2
toggles per cycle, the routed partition drops 0.20% on VDD and 0.24% on VSS in the flow's
estimate. Sign-off, with the workload's activity and its own extraction, reads 0.14% on VDD
and 0.13% on VSS. Both are estimates, because of the typical-only SRAM view.

Confirmation
------------

The run ``closure_clean``, ``make signoff`` from a clean checkout, confirms these budgets on
the routed layouts of both levels. Its flat timing (``make flat-timing``) linked the routed
top netlist with the routed partition netlist in all four copies, each level with its own
extracted parasitics, and timed both modes at SS and FF with the 5% derates. Setup and hold
TNS were zero in every case:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``func``
     - SS
     - 42.6
     - 24.3
   * - ``func``
     - FF
     - 262.7
     - 10.1
   * - ``shift``
     - SS
     - 5,162.6
     - 24.3
   * - ``shift``
     - FF
     - 5,305.0
     - 10.1

The timer found 1,066 drivers without parasitics: the inverted carry outputs (``CON``) of
1,063 full adders at the top, which drive nets with no load, and three unused read-data pins
of a FIFO SRAM. None of them drives a timed path.

In ``func`` the same runs read the arrival at every partition pin except the clock and scan
pins, counted from the mean register clock arrival at the top. An input must arrive at most
450 ps after the mean and no earlier than the mean, and an output must leave at most
889 - 450 - 25 = 414 ps after it. Every copy meets them at both corners:

.. list-table::
   :header-rows: 1

   * - partition
     - placed
     - latest input, SS / FF (ps)
     - earliest input, SS / FF (ps)
     - latest output, SS / FF (ps)
   * - ``u_bank0``
     - R0
     - 184.5 / 95.5
     - 37.4 / 17.2
     - 197.8 / 103.2
   * - ``u_bank1``
     - MY
     - 192.1 / 103.4
     - 44.0 / 20.6
     - 184.2 / 98.6
   * - ``u_bank2``
     - MX
     - 183.4 / 94.5
     - 38.4 / 17.4
     - 196.2 / 102.6
   * - ``u_bank3``
     - R180
     - 196.7 / 102.2
     - 44.3 / 22.9
     - 193.8 / 102.1

The outside therefore keeps at least 253 ps of its 450 ps on the inputs, and the partition
216 ps of its 414 ps on the outputs, close to the 200 ps that the estimate above expected.
The earliest input comes 17.2 ps after the mean at FF, so the hold budget of zero holds too.

The sign-off runs of both levels in ``closure_clean`` read this static IR drop, against the
shares given above. It rests on the SRAM power of the typical view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - partition
     - 0.135%
     - 0.126%
     - 1%
   * - top
     - 1.42%
     - 1.28%
     - 2%
   * - both levels
     - 1.55%
     - 1.41%
     - 3%

The routed partition of that run is 182.952 x 97.20 um with a core of 180.792 x 95.04 um
(17,182 um2). It holds 21,162 placed cells at 54.1% utilization, within 2 points of 54%.
