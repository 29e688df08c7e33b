First synthesis of jfu_bank
===========================

The partition RTL (``QUEUE_DEPTH`` 4) was synthesized for the functional constraints with
registers kept by name, at the slow corner with LVT first and SLVT allowed. It gave 12,439
cells, 4,408 of them flops, and met 889 ps by the synthesis estimate with 5 ps to spare.
The tool's own notes are in tools/logs/jfu_bank_synthesis.txt (from the latest run).

The RTL moved on while the flow was brought up, and each run was synthesized afresh:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - slack by the synthesis estimate
   * - first
     - 12,439
     - 4,408
     - +5 ps
   * - second
     - 12,850
     - 4,536
     - +15 ps
   * - current
     - 12,995
     - 4,544
     - +3 ps

All 49 clock gates of the current RTL (one on the request port, six in each sub-bank) are
kept. The plan allows 23,000 placed cells per partition, hold buffers included. The
synthesized partition is 57% of that, so ``QUEUE_DEPTH`` 4 fits with room to spare and
nothing here asks for a smaller queue. The count is under half of the locked size figure
(46,000), so the size check has a wide margin too.

The latest path at synthesis runs from a sub-bank's result state through the round-robin
arbiter to the result port registers (``sub_bank[0].u_subbank.taken`` to
``priority_mask[6]``). After placement it was the worst path until the ports moved to the
corner (Outline of jfu_bank).

Not checked here: the synthesis estimate uses ideal clocks and estimated wires; placement
gives the figures that count.
