Outline of jfu_bank
===================

The first trial placement used the plan's outline, 190.08 x 105.84 um, with the eight SRAMs
in four facing pairs along the north edge and all ports in the east half of the south edge.
With scan swapped in, chains stitched and setup and hold repaired at placement, the
placement stage reported::

    FLOW cells 13051
    FLOW cell_area_um2 2624.7
    FLOW utilization_pct 42.3

Cause. The plan sized the partition for 23,000 cells, and the RTL synthesized to 12,439. By
the rule of design review R4 (scan-swapped area times 1.2, plus five hold buffers on each of
the 592 flop-launched SRAM inputs, plus taps) the routed partition would reach only 45.5% in
that outline.

Fix. The outline was sized again from the expected placed area (derived in Partition
budgets, section Outline): 8,862 um2 at 54% needs 16,410 um2 of core. The SRAM row with 10
um pin channels sets the core width at 173.77 um, and the height became 352 rows (95.04 um),
with the SRAM row flush at the north edge of the core. The partition is now 175.932 x 97.20
um, and the top keeps about 3:2 (362 x 244 um).

.. list-table::
   :header-rows: 1

   * - figure
     - plan outline
     - sized outline
     - sized, current RTL
     - ports in the east quarter
   * - die (um)
     - 190.08 x 105.84
     - 175.932 x 97.20
     - 175.932 x 97.20
     - 175.932 x 97.20
   * - synthesized cells
     - 12,439
     - 12,439
     - 12,995
     - 12,995
   * - pin channels (um)
     - 13.52
     - 9.96
     - 9.96
     - 9.96
   * - placed cells
     - 13,051
     - 13,082
     - 13,609
     - 13,633
   * - hold buffers at placement
     - 175
     - 262
     - 221
     - 224
   * - utilization as placed
     - 42.3%
     - 49.8%
     - 50.3%
     - 50.3%
   * - utilization expected after routing
     - 45.5%
     - 53.7%
     - 54.1%
     - 54.1%
   * - setup WNS at SS, scan enable free
     - +96.5 ps
     - +115.4 ps
     - +84.2 ps
     - +99.2 ps
   * - setup WNS at SS, functional mode
     -
     -
     - +84.2 ps
     - +147.0 ps
   * - setup TNS at SS
     - 0
     - 0
     - 0
     - 0
   * - hold WNS at FF
     - +0.1 ps
     - +0.1 ps
     - +0.1 ps
     - +0.1 ps

The last column followed a second change. With the ports anywhere in the east half, the pin
placer gathered them near the middle of the south edge, about 90 um from the inner corner.
The ports were then held to the quarter of the edge next to the crossbar, which shortens
every top route to them (Partition budgets, section Port budgets) and moved the result port
registers to the corner. The worst functional path went from the result arbiter to the
sub-bank queue.

Timing at placement counts scan flops, clock gates, 5% derates, 10% on the SRAMs and 25 ps
of setup uncertainty, with ideal clocks. The flow times ``scan_en`` as a data input at
889 ps, which sign-off does not (it is constant in ``func`` and has 10 ns in ``shift``), so
both figures are given. Now the worst path in the flow is the ``scan_en`` buffer tree to a
far queue entry (+99 ps). The worst functional path (+147 ps) runs in
``jfu_subbank`` from ``sub_bank[6].u_subbank.entry_valid[0]`` through the head and issue
decision back to ``entry_valid[1]``: 14 cells after the register. Before the ports moved it
was the result arbiter in ``jfu_bank``, from ``sub_bank[2].u_subbank.taken`` through the
round-robin grant to ``rsp_tag[1]`` (15 cells, +84 ps). Both are well inside the -45 ps
target, so no RTL change is asked for. The current path is in
tools/logs/jfu_bank_setup_path.txt. The SRAM merge loop (``rd_out`` to ``wd_in``) is not
near the top of the list at placement.

At the current placement the partition also gave:

* 4,544 scan flops in four chains of 1,136, each starting and ending at the south edge;
* 2.4% SLVT cells, against the 28% limit;
* an IR drop estimate of 0.26% on VDD and 0.27% on VSS, with 3 mW per SRAM and 0.2 toggles
  per cycle in the logic (estimate: typical-only SRAM view, placement wires);
* the early sign-off run on the placed DEF passing lock, placement (taps), exceptions,
  constrained and sdc in both modes (SIGNOFF PARTIAL, as an early run must be);
* equivalence of the placed netlist with the RTL, with ``scan_en`` held at 0
  (tools/logs/jfu_bank_equivalence.txt).

A trial clock tree confirmed the sizing. It was built on the current placement by a
scratch script outside the flow, with the tree builder's defaults (SRAM clock pins on the
same tree), M5 for the clock wires and placement parasitics, and followed by hold repair
at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the trial tree and hold repair
   * - cells
     - 13,633
     - 16,419 (327 clock buffers, 2,459 hold buffers)
   * - utilization
     - 50.3%
     - 52.1%
   * - clock insertion delay
     - ideal
     - 252 to 263 ps
   * - setup WNS at SS, scan enable free
     - +99.2 ps
     - -0.01 ps (TNS -0.01 ps)
   * - setup WNS at SS, functional mode
     - +147.0 ps
     - +33.2 ps (TNS 0)
   * - hold WNS at FF
     - +0.1 ps
     - +0.01 ps

The 2,459 hold buffers stay inside the allowance of 2,960, and the partition stays inside
the 23,000-cell budget and 2 points under the 54% target before routing. Hold repair found
the rows crowded where about 450 of its fixes wanted cells, at the SRAM pin channels. The
tree stage should take the SRAM clock pins off the macro tree or give them useful skew, as
the plan allows, before the channels are widened.

The flow's own checks were each seen to stop on their bad case from tests/cases: an SDC
query with a misspelled port, an outline too narrow for the SRAM row (overlapping macros), a
grid that leaves VSS open, a port without an output delay, cell and SLVT budgets set too
low, a settings file that breaks the floorplan targets, a macro turned a quarter round in
the DEF, and a netlist with one AND gate changed to an OR.

Not run or not checked: a clock tree stage of the flow (the trial above is not one),
routing, extraction, hold on routed wires, flat timing across the levels and the whole
sign-off run.
These figures rest on the typical-only SRAM view and are estimates.
