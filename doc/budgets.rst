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

The budgets follow the functional period, which has one source (``target_ns`` in
``design.json``, read by ``sdc/jfu_clock.sdc``). Release 1.2 runs at 800 ps. A crossing has
800 - 25 = 775 ps from launch to the capture edge. We give the outside half the period,
400 ps (``partition_outside``, rounded to the picosecond), on every input and output, and keep
the rest, 375 ps, for the partition. The same rule gave 445 ps at 889 ps; release 1.1 used a
fixed 450 ps there. The last column is what the routed partition of run ``release_1_2`` uses
of its share at SS, with extracted wires and its own tree (``make jfu_bank-paths`` on the
routed partition for the data ports, the sign-off run for ``scan_out``):

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - partition
     - partition uses, as routed
   * - inputs (``req_*``, ``clear``, ``rst_n``, ``scan_*``)
     - 400 ps to the pin
     - 375 ps from the pin, setup included
     - 213 ps (``req_valid`` to the request port's clock gate), 229 ps (``scan_in[0]``)
   * - outputs (``rsp_*``, ``crd_return``, ``idle``, ``scan_out``)
     - 400 ps from the pin, setup included
     - 375 ps to the pin
     - 195 ps (``rsp_valid``: clock to output, port buffer and wire), 209 ps (``scan_out[0]``)

Most of the input figure is the clock gate on the request port. A clock gate takes the clock
ahead of the registers it feeds (113 ps ahead of the mean in release 1.1), and its enable
setup is about 60 ps.
The data inputs carry the delay cells that their hold budget of zero asks for
(runs/hold_cells.rst): two or three of them on every data input, which still leave each
input a slack of 173 ps or more at 800 ps. The outputs
use a port register clocked at most 2 ps after the partition mean at SS, with its clock to
output and a port buffer. Every port meets a buffer at the pin, as sign-off asks, which costs
20 to 50 ps on each side.

The outside share has to carry a register's clock to output (70 to 100 ps for ``SDFHx1``
at SS) and the route between the crossbar and the port. The ports sit in the quarter of the
band-facing edge next to the crossbar, so no port is more than about 45 um along the edge
from the inner corner, plus half the band (25 um) to the crossbar. That route is the same
for all four copies, because the mirroring (R0, MY, MX, R180) moves each copy's ports to its
own inner corner. About 70 um of M4 and M5 with one driver takes roughly 80 ps at SS, so the
top side needs about 180 ps of its 400 ps. Both sides keep about 150 ps in hand, and flat
timing with extracted parasitics, not these figures, confirms the split.

Hold budgets are zero on both sides (``-min 0``). An input may change right at the mean clock
edge, and the routed partition still meets hold there at FF with its port buffers (by 16 ps
in release 1.1; flat timing below gives the 1.2 figures at the partition pins).
An output changes no earlier than the partition's clock to output after the edge (50.5 ps of
hold slack at FF on ``crd_return[7]`` in the sign-off of ``release_1_2``), which covers the 8 ps of hold uncertainty at
the top's capture register.

The ports are driven by ``BUFx4_ASAP7_75t_L`` and load 10 fF, as at the top's own pins.
Scan shift (10 ns) keeps the same delays. ``scan_en`` is held low in ``func`` and high in
``shift`` by case analysis, and the flow leaves it free so that the shift paths get hold
repair and ``scan_en`` gets its buffer tree.

Outline
-------

The rule of design review R4 sizes the partition from the expected placed area, not the
synthesized one. All areas are LEF areas, as the utilization counts them. At depth 6 the
rule and the routed partition of release 1.1 compare as follows:

.. list-table::
   :header-rows: 1

   * - item
     - by the rule (um2)
     - as routed (um2)
   * - synthesized cells (14,293 cells, 5,184 flops)
     - 2,539
     - 2,539
   * - after the scan swap (``SDFHx1`` is 0.073 um2 larger than ``DFFHQNx1``)
     - 2,917
     - 2,917
   * - clock tree, repair, port and hold buffers
     - 583 (20%) and 216 for 2,960 hold buffers
     - 195 (6.7%), 15,790 cells in all
   * - taps and end caps
     - 67
     - 67
   * - eight SRAMs
     - 5,618
     - 5,618
   * - placed area
     - 9,402
     - 8,797

The rule's 20% assumed about 3,000 hold buffers at the SRAM inputs and the scan links. The
flow avoids most of them: the SRAMs are clocked 25 ps ahead of their registers, the scan
chains are ordered by clock leaf after the tree, and hold is repaired to its margin alone.
The routed partition holds 277 hold buffers, of which 177 sit on its input ports, 48 on scan
links, 40 on SRAM inputs and 12 on register paths (runs/hold_cells.rst). A core sized by the
rule (17,411 um2) would route at 51%, so the outline is sized from the routed area instead:
8,797 um2 at 54% needs 16,291 um2 of core.

The SRAM row sets the width. Eight macros of 16.72 um, three gaps of 0.54 um between the
pairs that stand back to back, and four pin channels share the core width. The SRAM row
stands on a 2.16 um step (rows of 0.27 um and M4 tracks of 0.048 um meet there), as near the
north edge of the core as that step allows. A core of 343 rows, 92.61 um, and 3,268 sites,
176.472 um, then gives 16,343 um2 and pin channels of 10.23 um. With a 1.08 um margin on
every side for the pins, the partition is 178.632 x 94.77 um, and it routed at 53.8%.

Two partitions and the 10.26 um channel give 369.7 um of width, and two partitions and the
50.22 um band give 241.9 um of height, so the top is 1.53 times as wide as it is tall. The
partition lost 4.32 um of width and 2.43 um of height against release 1.0, so the top is
8.64 um narrower and 4.86 um lower, with the band as it was.

Release 1.2 keeps this outline at 800 ps. Its routed partition (run ``release_1_2``) holds
15,374 placed cells with 3,100 um2 of cells (sign-off's count) and routes at 53.8%, so the
faster clock needed no more room.

The floorplan check holds the placed partition within 5 points of 54%, and the routed one
too (``make check-floorplan-routed``).

IR drop
-------

The 3% limit per rail is shared as 1% inside the partition and 2% at the top. The partition
is fed on its M5 strap pins from the top's mesh. With each SRAM at 3.34 mW (the requirements'
3 mW at full rate, scaled to full rate at 1.25 GHz) and the logic at 0.2 toggles per cycle, the
routed partition of ``release_1_2`` drops 0.21% on VDD and 0.20% on VSS in the flow's estimate.
Sign-off, with the workload's activity at 800 ps and its own extraction, reads 0.152% on VDD
and 0.153% on VSS. Both are estimates, because of the typical-only SRAM view.

Confirmation
------------

The routed layouts of the run ``release_1_2``, built from a clean checkout at 800 ps, confirm
these budgets. Its flat timing (``make flat-timing``) linked the routed top netlist with the
routed partition netlist in all four copies, each level with its own extracted parasitics, and
timed both modes at SS and FF with the 5% derates. Setup and hold TNS were zero in every
case:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - ``func``
     - SS
     - 44.0
     - 12.9
   * - ``func``
     - FF
     - 206.9
     - 2.5
   * - ``shift``
     - SS
     - 5,189.7
     - 12.9
   * - ``shift``
     - FF
     - 5,331.1
     - 2.5

The timer found 1,050 drivers without parasitics. In release 1.1 these were the inverted carry
outputs (``CON``) of full adders that drive no load, and unused read-data pins of a FIFO SRAM;
they were not traced again in 1.2. None of them drives a timed path.

The port reference of a flat session is the top register nearest the mean clock arrival of the
top's registers, as in the top's own constraints (``::top_port_reference``, section Port
reference of :doc:`checks`). In ``func`` the same runs read the arrival at every partition pin
except the clock and scan pins, counted from that reference. An input must arrive at most
400 ps after it and no earlier than it, and an output must leave at most 800 - 400 - 25 =
375 ps after it. Every copy meets them at both corners:

.. list-table::
   :header-rows: 1

   * - partition
     - placed
     - latest input, SS / FF (ps)
     - earliest input, SS / FF (ps)
     - latest output, SS / FF (ps)
   * - ``u_bank0``
     - R0
     - 161.4 / 85.7
     - 39.1 / 22.9
     - 181.3 / 103.6
   * - ``u_bank1``
     - MY
     - 225.5 / 118.5
     - 45.4 / 25.2
     - 178.5 / 99.6
   * - ``u_bank2``
     - MX
     - 159.7 / 84.1
     - 41.0 / 20.7
     - 183.0 / 103.3
   * - ``u_bank3``
     - R180
     - 223.7 / 116.9
     - 47.2 / 26.3
     - 177.4 / 99.8

The outside therefore keeps at least 174 ps of its 400 ps on the inputs, and the partition
192 ps of its 375 ps on the outputs. The earliest input comes 20.7 ps after the reference at
FF, so the hold budget of zero holds too. In release 1.1 (889 ps, 450 ps outside) the same
figures were 209.0 ps latest input, 193.3 ps latest output and 13.0 ps earliest input at FF.

The sign-off runs of both levels in ``release_1_2`` read this static IR drop, against the
shares given above. It rests on the SRAM power of the typical view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - partition
     - 0.152%
     - 0.153%
     - 1%
   * - top
     - 1.40%
     - 1.61%
     - 2%
   * - both levels
     - 1.55%
     - 1.77%
     - 3%

The routed partition of that run is 178.632 x 94.77 um with a core of 176.472 x 92.61 um
(16,343 um2). It holds 15,374 placed cells at 53.8% utilization, within 2 points of 54%.
