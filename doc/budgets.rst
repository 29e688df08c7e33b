Partition budgets
=================

``jfu_bank`` is hardened once and placed four times around the band, so its port budgets,
its outline and its share of the IR drop are fixed here for all four copies. The figures
from the trial placements are in runs/. Figures that rest on the SRAM model are estimates,
because the kit gives only a typical view of ``fakeram_256x64``.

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
450 ps on every input and output and keep the rest for the partition:

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - partition
     - partition needs, at the trial placement
   * - inputs (``req_*``, ``clear``, ``rst_n``, ``scan_*``)
     - 450 ps to the pin
     - 414 ps from the pin, setup included
     - 64 ps (``req_valid`` to the request port's clock gate, mostly its setup)
   * - outputs (``rsp_*``, ``crd_return``, ``idle``, ``scan_out``)
     - 450 ps from the pin, setup included
     - 414 ps to the pin
     - 216 ps (``crd_return``: clock to output, buffer and wire)

The outside share has to carry a register's clock to output (70 to 100 ps for ``SDFHx1``
at SS) and the route between the crossbar and the port. The ports sit in the quarter of the
band-facing edge next to the crossbar, so no port is more than about 45 um along the edge
from the inner corner, plus half the band (25 um) to the crossbar. That route is the same
for all four copies, because the mirroring (R0, MY, MX, R180) moves each copy's ports to its
own inner corner. About 70 um of M4 and M5 with one driver takes roughly 80 ps at SS, so the
top side needs about 180 ps of its 450 ps. The partition side needs about half of its share.
We keep the wide margin on both sides because flat timing with extracted parasitics, not
these estimates, confirms the split.

Hold budgets are zero on both sides (``-min 0``). An input may change right at the mean
clock edge, so the partition pads its own port registers where needed (about 11 ps on the
data port registers at FF). An output changes no earlier than the partition's clock to
output after the edge, which covers the 8 ps of hold uncertainty at the top's capture
register.

The ports are driven by ``BUFx4_ASAP7_75t_L`` and load 10 fF, as at the top's own pins.
Scan shift (10 ns) keeps the same delays. ``scan_en`` is held low in ``func`` and high in
``shift`` by case analysis, and the flow leaves it free so that the shift paths get hold
repair and ``scan_en`` gets its buffer tree (about 250 ps deep at the trial placement).

Outline
-------

The outline is sized from the expected placed area, as design review R4 asks, and not from
the synthesized area. All areas are LEF areas, as the utilization counts them.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - synthesized cells (12,987 cells, 4,544 of them flops)
     - 2,205
   * - after the scan swap (``SDFHx1`` is 0.073 um2 larger than ``DFFHQNx1``)
     - 2,536
   * - times 1.2 for the clock tree, timing repair and legalization
     - 3,043
   * - hold allowance: 5 buffers on each of 74 flop-launched inputs of 8 SRAMs (2,960 ``BUFx2``)
     - 216
   * - taps and end caps (2,246)
     - 65
   * - eight SRAMs
     - 5,618
   * - expected placed area
     - 8,942

At 54% this needs a core of 16,560 um2. The SRAM row sets the width: eight macros of
16.72 um and four pin channels of 10 um give 173.77 um of core (3,218 sites). The height
then follows from the rows, with the SRAM row flush at the north edge of the core on a
2.16 um step (rows of 0.27 um and M4 tracks of 0.048 um meet there): 352 rows, 95.04 um.
The core is 16,515 um2, 54.1% at the expected area. With a 1.08 um margin on every side
for the pins, the partition is 175.932 x 97.20 um.

This is smaller than the plan's 190 x 105 um, because the RTL synthesized to 13,000 cells
against a plan of 23,000. Two partitions and the 10 um channel give 362 um of width, and two
partitions and the 50 um band give 244 um of height, so the top keeps about 3:2 (1.48).

Before the clock tree the placed partition stands about 4 points under the target, since
the tree, the hold buffers after the tree and the last repairs are still to come. The
floorplan check therefore holds the placed utilization within 5 points of 54%.

IR drop
-------

The 3% limit per rail is shared as 1% inside the partition and 2% at the top. The partition
is fed on its M5 strap pins from the top's mesh. With each SRAM at 3 mW and the logic at 0.2
toggles per cycle, the trial placement drops 0.26% on VDD and 0.27% on VSS (estimate).
