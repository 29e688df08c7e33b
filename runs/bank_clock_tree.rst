Clock tree of jfu_bank
======================

The clock tree stage builds the register tree with the SRAM clock pins taken off the clock
net, hangs the SRAMs back on the register tree, reads the constraints again so that the port
budgets count from the tree's mean arrival, and repairs setup and hold at both corners. It
took four runs at depth 6 to bring the hold buffers from over 4,000 to under 300. The tool's
lines for each are in tools/logs/jfu_bank_clock_tree.txt.

SRAM clocks on the nearest leaf
-------------------------------

The first run hung each SRAM clock pin on the ungated leaf net whose driver lay nearest. The
SRAM clock pins sit at the north end of the pin channels, where the flops near them are all
behind clock gates, so the nearest ungated leaf drivers were 69 to 93 um away::

    FLOW macro_clock sub_bank\[0\].u_subbank.u_sram.u_macro clknet_leaf_13_clk 93.3

The long wire from a leaf that also drove 20 flops clocked the SRAMs 130 ps after their
registers at FF (251 ps against 121 ps). Every flop-launched SRAM input then missed hold by up
to 97 ps, and hold repair stopped at its buffer limit after 4,564 buffers with 2,321 ends
still failing (hold WNS -96.8 ps, TNS -33.4 ns).

Fix. Each facing pair of SRAMs now gets its own buffer between its two clock pins. The stage
tries the twelve ungated tree nets whose drivers lie nearest the pair, times each, and keeps
the one that brings the pins nearest the register mean less ``macro_clock_advance``. The
pairs then came within 1 to 12 ps of their target.

Hold buffers on scan links and merge branches
---------------------------------------------

With the SRAMs on time, hold was met but cost 4,061 buffers on 1,876 ends, and the partition
stood at 24,963 cells against 23,000. Sorting all 4,581 hold buffers, those of placement
included, by the pin they finally drive showed where they went:

.. list-table::
   :header-rows: 1

   * - end
     - hold buffers
   * - ``SI`` of scan flops (shift links)
     - 2,919
   * - inverters and ``AO332`` inputs ahead of ``wd_in`` (merge branches)
     - about 1,650
   * - ``D`` of flops
     - 336

Before repair the SRAM inputs had 229 to 241 ps of setup slack, and ``rd_out`` paths 189 ps,
while ``wd_in`` missed hold by 8.5 ps. A scan link between flops on different leaves sees
their skew (about 20 ps at FF), against about 14 ps of room between the ``SDFHx1`` clock to
``QN`` and its ``SI`` hold plus the 8 ps uncertainty.

Fixes, in the order they were tried:

* The SRAMs are clocked 25 ps ahead of the register mean (``macro_clock_advance``), which the
  setup slack of their inputs pays for, and the placement stage times them with that advance
  already. The merge loop itself starts and ends at the same clock pin and does not move.
* The hold margin went from 5 ps to 2 ps.
* The ``HB`` delay cells are freed for hold repair alone.
* After the tree, the flops of each scan chain are grouped by the leaf net that clocks them
  (``flow/scan_reorder.tcl``). Each chain keeps its flops, its ends and its length, and
  the floorplan check still walks all four chains from port to port. Groups follow the order
  in which the chain first meets them, so the chain route stays local.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - hold buffers at the tree
     - cells after the tree
     - hold WNS at FF
   * - SRAMs on the nearest leaf
     - 175.932 x 97.20
     - 4,564 (stopped)
     - 25,393
     - -96.8 ps
   * - a buffer for each SRAM pair
     - 175.932 x 97.20
     - 4,061
     - 24,963
     - +5.9 ps
   * - SRAMs 30 ps early, margin 2 ps, delay cells
     - 175.932 x 97.20
     - 2,336
     - 22,834
     - +4.9 ps
   * - chains ordered by leaf
     - 182.952 x 97.20
     - 289
     - 20,710
     - +6.6 ps

The chains gained 75 to 96 clock groups each, and about 1,250 of the 1,480 links of each
chain changed. The repairs on global routes add about 450 more hold buffers, spread over ``D`` ends, the
merge branches and scan links, because the routed wires move the leaf arrivals.

Tree as routed
--------------

From the clock report (scripts/clock_report.tcl) on the finished partition with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - register insertion delay, min / mean / max
     - 241.7 / 251.6 / 264.5 ps
     - 142.0 / 149.6 / 155.5 ps
   * - register skew
     - 22.8 ps
     - 13.5 ps
   * - SRAM clock pins against the register mean
     - -39.4 to -23.3 ps
     - -24.3 to -13.3 ps

The tree has 401 buffers in up to nine levels, with the clock gates kept in place. The report
refuses a skew over 40 ps or an SRAM more than 20 ps from its planned advance, and it was seen
to refuse the placed partition, whose clock port still drives 538 sinks directly
(``make check-clock-negative``).

Not checked here: the clock report uses the flow's own extraction. Sign-off's figures for
the same database are in runs/bank_first_signoff.rst.

Later finding: the 450 hold buffers added on global routes were not caused by moved leaf
arrivals. No endpoint was under the margin there, and the buffers were padding by the hold
repair beyond its margin (runs/hold_cells.rst).
