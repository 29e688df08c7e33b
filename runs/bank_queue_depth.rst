Queue depth of jfu_bank
=======================

``QUEUE_DEPTH`` went from 4 to 6 in ``jfu_pkg``. The partition was synthesized again, and the
cell count at each depth was taken through the same flow: placement with scan and port
buffers, then the clock tree stage with its hold repair. The depth 4 figures come from a copy
of the RTL with only that parameter changed, run in a scratch build folder and the same
outline. The budget is 23,000 cells as placed, hold buffers included.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 4
     - depth 6
   * - synthesized cells (macros included)
     - 12,995
     - 19,253
   * - flops
     - 4,544
     - 5,920
   * - synthesized cell area, macros aside
     - 2,205 um2
     - 2,930 um2
   * - placed cells
     - 13,539
     - 20,015
   * - after the clock tree and hold repair
     - 14,116
     - 20,710
   * - routed, after the repairs on global routes
     - not run
     - 21,162
   * - share of the 23,000 budget, as routed
     -
     - 92%

Each queue entry holds a word, a 64-bit mask and a tag with their compare logic, so the two
extra entries in each of the eight sub-banks add 1,376 flops and about 6,300 cells. The
trial at depth 4 in runs/bank_outline.rst reached 16,419 cells with its tree, but that
flow left the SRAMs on their own tree and did not order the scan chains by clock leaf, so it
needed 2,459 hold buffers where the current flow needs about 250 at the tree.

The margin at depth 6 rests on those two measures. The first clock trees at depth 6, on the
old outline and before them, needed 4,061 to 4,564 hold buffers and ended at 24,963 to 25,393
cells (runs/bank_clock_tree.rst). With the SRAM clock advanced and the chains ordered by
leaf, the partition routes at 21,162 cells, 1,838 under the budget.

Decision. Depth 6 stays, as the specification sets it. It fits the budget with 8% to spare,
the credits no longer throttle a sub-bank (6 credits over a 6-cycle loop give one request a
cycle, so a sub-bank takes a test in every cycle), and the bench measured 1.0 tests and 0.5
sets a cycle into one hot sub-bank. No RTL change is asked for.

Not checked here: the depth 4 copy was not routed or signed off, and its count rests on the
same outline as depth 6, which leaves it more room than it would get from its own.
