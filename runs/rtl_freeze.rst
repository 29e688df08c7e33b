RTL freeze
==========

The RTL is frozen at the commit that adds this record. Both levels were routed, streamed to
GDS and put through the whole sign-off on it, and the testbench meets its mutant and
coverage bars, so later RTL changes need a reason from a report, a review or a failing test.

The floorplan settled on these outlines (the figures come from the routed runs
``bank_final_port_buffers`` and ``top_final_bank_clock_delay`` in runs.csv):

.. list-table::
   :header-rows: 1

   * - level
     - width (um)
     - height (um)
     - area (um2)
   * - ``jfu_bank`` die
     - 182.952
     - 97.20
     - 17,783
   * - ``jfu_top`` die
     - 378.324
     - 246.78
     - 93,363

The top's outline is 1.53 to 1, wider east-west, with plain channels of 9.72 um between the
two partitions of each row. ``QUEUE_DEPTH`` is 6 (runs/bank_queue_depth.rst).
