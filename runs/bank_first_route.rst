First routed jfu_bank
=====================

The partition at ``QUEUE_DEPTH`` 6 was taken from placement through the clock tree, global
and detailed routing on M2 to M5, fill and the GDS. Three runs decided the outline and one
fault of the macro placement.

Outline
-------

By the rule of design review R4 the depth 6 netlist needs a core of 18,395 um2:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - synthesized cells (19,245 cells, 5,920 flops)
     - 2,930
   * - after the scan swap
     - 3,362
   * - times 1.2 for the tree, repair and legalization
     - 4,034
   * - hold allowance (2,960 ``BUFx2``)
     - 216
   * - taps
     - 66
   * - eight SRAMs
     - 5,618
   * - expected placed area
     - 9,933

The trial tree on the old outline (175.932 x 97.20) grew the scan-swapped cells by 9%, hold
buffers included, not by 20% plus the allowance, so that core would have routed at
about 51%. We sized from the trial instead: 17,500 um2 of core, 182.196 x 99.36 um. Once the
scan chains were ordered by leaf the routed partition lost 2,000 cells, and that outline
routed at 53.0%. The last outline keeps the core height of 95.04 um and widens the core to 180.792 um,
which routed at 54.1%.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - cells as routed
     - utilization
     - pin channels (um)
   * - first route
     - 182.196 x 99.36
     - 22,974
     - 53.7% (not finished, see below)
     - 11.52
   * - chains ordered by leaf
     - 182.196 x 99.36
     - 20,909
     - 53.0%
     - 11.14
   * - final outline
     - 182.952 x 97.20
     - 21,162
     - 54.1%
     - 11.31

Two partitions and the 10.26 um channel make the top 378.3 um wide, and the height stays at
246.78 um, so the top is 1.53 times as wide as it is tall.

Macro spacing
-------------

The first detailed route left three violations, all the same::

    FLOW route_violations 3
    violation type: Metal Spacing
        srcs: inst:sub_bank\[1\].u_subbank.u_sram.u_macro inst:sub_bank\[2\].u_subbank.u_sram.u_macro
        bbox = (46.0420, 56.1600) - (46.0620, 98.1600) on Layer M4

The pairs stand back to back, and snapping the pair pitch to the site grid left them 20 nm
apart. Their M4 obstructions reach the outline, so the router saw two shapes closer than the
M4 spacing along the full 42 um edge. The macro script now keeps ``macro_gap`` (0.54 um)
between pairs before it shares the rest of the width among the channels. The next route
ended with no violation.

Routing
-------

Global routing on M2 to M5 keeps 20% of each layer back. No gcell edge overflows its real
capacity. Two edges take one and two tracks of that reserve at the mouth of the channel
between sub-banks 6 and 7 (x 154.5 to 155.6 um, y 53.6 um), where the placer brings the
sub-bank logic up to the SRAM pins. The repairs on global routes added 452 hold buffers. The
antenna check on the global routes found no net to repair, as expected, since the kit's LEF
has no antenna rules. Detailed routing kept M1 for pin access and converged to no violation
in its sixth pass. Fill covers every row (253,144
filler cells, no gap), and the GDS keeps the kit's cells as instances, with the SRAMs as
empty boxes of their outline. The tool's lines are in tools/logs/jfu_bank_route.txt.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted wires)
     - placed
     - routed
   * - cells
     - 20,015
     - 21,162
   * - utilization
     - 53.3%
     - 54.1%
   * - setup WNS at SS, scan enable free / functional
     - +94.6 / +94.6 ps
     - +66.9 / +71.3 ps
   * - setup TNS at SS
     - 0
     - 0
   * - hold WNS at FF
     - +2.0 ps
     - +10.8 ps
   * - SLVT cells
     - 0.3%
     - 0.3%
   * - IR drop VDD / VSS (estimate)
     - 0.22% / 0.26%
     - 0.20% / 0.24%
   * - routing violations
     - 
     - 0

The merge loop meets setup at SS with 450 ps to spare: ``rd_out`` leaves 240 ps after the
SRAM clock, and the ``AO332`` and its wire to ``wd_in`` take 123 ps. No buffer lies between
the ``AO332`` and ``wd_in`` on any of the 512 write data pins.

The floorplan check passes on the routed DEF (``make check-floorplan-routed``): 54.2%
within 5 points of 54% (fill left out), all macros in MY or R0, every port on the south edge
in the east quarter, nothing above M5, and four chains of 1,480 flops from port to port.

Not checked here: sign-off's own figures, which are in runs/bank_first_signoff.rst.
The SRAM view is typical only, so figures on paths through the SRAMs are estimates.
