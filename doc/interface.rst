Sombor-JFU interface
====================

This note gives what is seen at the ports of ``jfu_top`` and ``jfu_bank``, and the outcome
wherever requests can meet on one word, sub-bank, partition, slot or counter. The function
behind it is in :doc:`specification`. All ports are synchronous to the rising edge of
``clk``. A transfer happens at an edge where valid and ready are both high.

Top ports
---------

West edge, from the scan engine. Every input has a 355 ps input delay.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``in_valid``
     - in
     - 1
     - a beat is offered; a beat not yet taken may be changed or withdrawn
   * - ``in_ready``
     - out
     - 1
     - registered; low in reset, until the post-reset clear ends, and while a packet waits
   * - ``in_config``
     - in
     - 1
     - the beat is a configuration packet
   * - ``in_lane_valid``
     - in
     - 4
     - lanes that carry a row or a filter word (ignored in a packet)
   * - ``in_key``
     - in
     - 256
     - lane ``i`` in bits ``64i+63..64i``; column 0 in the low 32 bits; the filter word in merge mode
   * - ``in_addr``
     - in
     - 52
     - lane ``i`` word address in bits ``13i+12..13i``, read in merge mode only
   * - ``in_last``
     - in
     - 1
     - last beat of a batch (ignored in a packet and in merge mode)

East edge, to the join engine. Every output has a 400 ps output delay. The outputs hold
their values while ``out_valid`` is high and ``out_ready`` is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``out_valid``
     - out
     - 1
     - a word is offered
   * - ``out_ready``
     - in
     - 1
     - low while the join engine stalls
   * - ``out_kind``
     - out
     - 1
     - 0 bitmap word, 1 readback word
   * - ``out_bitmap``
     - out
     - 64
     - bit ``i`` is the hit of row ``out_row + i``; bits past the group's last row are 0
   * - ``out_row``
     - out
     - 32
     - index of the word's first row within its batch
   * - ``out_count``
     - out
     - 7
     - number of ones in ``out_bitmap`` (0 in a readback word)
   * - ``out_last``
     - out
     - 1
     - the word closes its batch, or is the second readback word

South edge: ``clk``, ``rst_n`` (active low, synchronous), ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. ``scan_en`` is low in mission mode.

Configuration packets
---------------------

A packet is a beat with ``in_valid`` and ``in_config`` high. ``in_lane_valid`` and
``in_last`` are ignored.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - opcode
     - lane 0 key 3:0
     - 1 mode, 2 seed, 3 clear, 4 readback, others no operation
   * - mode
     - lane 0 key 9:8
     - 0 build, 1 probe, 2 merge, 3 keep the current mode
   * - seed
     - lane 1 key 63:0
     - the new seed
   * - other bits
     -
     - ignored

Readback words:

.. list-table::
   :header-rows: 1

   * - word
     - ``out_kind``
     - ``out_bitmap``
     - ``out_row``
     - ``out_count``
     - ``out_last``
   * - 0
     - 1
     - ``{max of column 0, min of column 0}``
     - 0
     - 0
     - 0
   * - 1
     - 1
     - ``{max of column 1, min of column 1}``
     - 1
     - 0
     - 1

The values are those of the last closed build or probe batch, or ``min = 32'hFFFFFFFF``,
``max = 0`` when no batch has closed since reset or the batch had no rows.

Partition ports
---------------

``jfu_bank`` registers every port next to its pin. All ports lie on the band-facing edge in
the half nearest the crossbar.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``req_valid``
     - in
     - 1
     - a request is offered; it is always taken
   * - ``req_op``
     - in
     - 2
     - 0 set (OR ``req_data`` into the word), 1 test; bit 1 is reserved, driven 0 and not read
   * - ``req_sub``
     - in
     - 3
     - sub-bank
   * - ``req_word``
     - in
     - 8
     - word in the sub-bank
   * - ``req_data``
     - in
     - 64
     - mask of a test, or the bits of a set
   * - ``req_tag``
     - in
     - 10
     - returned with a test's result, ``{slot[3:0], bit[5:0]}``
   * - ``rsp_valid``
     - out
     - 1
     - one test result in this cycle
   * - ``rsp_hit``
     - out
     - 1
     - ``(word & mask) == mask``
   * - ``rsp_tag``
     - out
     - 10
     - the test's ``req_tag``
   * - ``crd_return``
     - out
     - 16
     - bits ``2s+1..2s``: requests of sub-bank ``s`` retired (0 to 2), by issue or by merge
   * - ``clear``
     - in
     - 1
     - high for one cycle: start zeroing all words of every sub-bank
   * - ``idle``
     - out
     - 1
     - registered; high when, one cycle earlier, nothing was held or running (see below)
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains, stitched by the flow

``idle`` is high at edge ``n+1`` only if, in the cycle before edge ``n+1``, there was no
request in the port register, in any sub-bank's input register, queue, issue stage or
pending write, no result in a hit register or in the result port, and no clear captured or
running. ``idle`` is high during reset. When ``clear`` is high at edge ``c`` (driven by a
top register that changed at edge ``c-1``), the partition captures it at ``c``, ``idle`` is
low from edge ``c+1``, the last word is written at ``c+257`` and ``idle`` rises at
``c+258``.

Port contract
~~~~~~~~~~~~~

The partition has no flow control on requests. It is built for the orders that dispatch
sends and for no others, and the top must keep the rules below. A drain of the partition is
a cycle in which every request sent to it has returned its credit on ``crd_return`` and
``idle`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - rule
     - statement
   * - credits
     - For each sub-bank, the requests sent less the count returned on ``crd_return`` never
       exceed ``QUEUE_DEPTH`` (6).
   * - one kind
     - The requests in flight are all sets or all tests. A request of the other kind than
       the last one sent is sent only after a drain that follows that last request.
   * - clear
     - ``clear`` is high for one cycle, only after a drain that follows the last request.
       No request is sent from that cycle until ``idle`` has been seen low and then high
       again.
   * - reset
     - No request is sent at the first edge after ``rst_n`` rises. A request that meets
       ``rst_n`` low is dropped. Dispatch can offer one at the first edge of a reset,
       because its own reset falls at the same edge.
   * - results
     - Every result and every credit is taken in the cycle it is offered.

These are the orders that dispatch and control can send. Build and merge send sets and probe
sends tests, and the mode changes only after a drain of the whole unit, in which every
credit counter is home and every partition's ``idle`` is high in one cycle. A clear starts
after the same drain and ends with the ``idle`` handshake. The crossbar sends at most one
request to a partition in a cycle, and only with a credit.

Under these rules a test always finds its sub-bank's queue empty and its SRAM free, so it
issues at the edge after it enters the sub-bank. Its result leaves on ``rsp_*`` four edges
after the edge at which the port takes the test, results leave in the order of their tests,
and no two results are ever due in one cycle. Sets return no result.

The orders below lie outside the contract. The partition's outcome is given so that a fault
at the top can be recognized.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - order
     - outcome
   * - A test reaches a sub-bank that holds a queued set or a pending write
     - The test is dropped. It returns no result and no credit, and the filter is not
       changed. Dispatch's counter for the sub-bank never comes home again, so the unit's
       next drain never ends.
   * - A test reaches a sub-bank that holds no set while sets are in flight in other
       sub-banks, or a set is sent while tests are in flight
     - Served as inside the contract, since a set never waits for a result. Only the rule
       of one kind is broken.
   * - Results of several sub-banks due in one cycle
     - This cannot occur, because a test either issues as it arrives or is dropped. A
       partition that held a test back would have its results ORed by the result arbiter,
       and one of them would be lost.
   * - More than ``QUEUE_DEPTH`` requests in flight at one sub-bank, a request while a clear
       runs, or a request at the first edge after a reset
     - Undefined. Requests, results or filter bits can be lost.

The assertions of ``rtl/jfu_bank_contract.sv`` hold the partition ports to these rules and to
the four-edge result timing above. Every partition instantiates them, so they run in every
simulation of the RTL, and synthesis removes them.

Meeting cases
-------------

Each row gives the outcome, or says that the order is free, for a case where requests meet.
These are the cases that the testbench drives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Sets to one word in consecutive cycles, at one sub-bank, in every timing against the
       first set's issue (in the queue, issuing, writing)
     - Every set's bits end up in the word. A set that meets the word in flight merges and
       returns its credit at once; the stored word after the drain is the OR of all masks.
   * - Set A to word X, then K1 and K2 to word W on the next two cycles, K2 arriving as K1
       issues (design review R2)
     - K2's mask joins K1's pending write, and a probe of K2 hits.
   * - The same key in two or more lanes of one beat, or in back-to-back beats (R1)
     - Sent to the partition one per cycle; the later ones merge. Each returns one credit.
       Every counter is at ``QUEUE_DEPTH`` when the next packet takes effect.
   * - One issue and one merge in the same cycle at one sub-bank
     - ``crd_return`` for that sub-bank is 2 in that cycle.
   * - All four lanes of a beat on one partition
     - Sent over four cycles, one lane per cycle; the beat behind waits. The order of the
       lanes is free.
   * - Requests to one sub-bank faster than its sustained rate (hot sub-bank)
     - Dispatch waits for credits; no request is lost and the beat behind waits. Sets are
       sustained at one per two cycles, tests at ``QUEUE_DEPTH / 6`` per cycle.
   * - Sets to a few words of one sub-bank, faster than it writes, so that a set meets its
       word in the queue (backlog)
     - The set merges into the queue entry and returns its credit at the next edge. The
       beats are taken at the rate of the words written, which the specification gives for
       rounds of A, A, B, C, D, E (section Credits).
   * - Tests to several sub-banks of one partition in consecutive cycles
     - Each test issues as it arrives, so the results leave one per cycle in the order of
       the tests, four edges after the partition port takes each one.
   * - Results of one group from several partitions in one cycle
     - All are taken in that cycle; the slot gathers them in any order.
   * - A probe row in lane 3 of group ``g`` and lane 0 of group ``g+1`` in one beat
     - Rows go to two slots; word ``g`` leaves before word ``g+1``.
   * - A packet while beats before it are still in the pipeline, or only partly dispatched
     - The packet waits at the head of dispatch until every earlier beat is sent, then for
       the drain; earlier keys see the old seed, mode and filter.
   * - A seed, clear or readback packet while a probe group is open
     - The group stays open and closes at ``in_last`` or at its 64th row, after the packet.
       Its word leaves after the readback words.
   * - A mode packet while a build or probe batch holds rows
     - The batch is closed first, as by an empty ``in_last`` beat, then the mode changes.
   * - A clear packet followed at once by sets
     - ``in_ready`` is low until the clear has ended, so every later set lands in the
       cleared filter and is kept.
   * - An ``in_last`` beat with no valid lane while a group is open
     - The open group closes as one word with its real count and ``out_last`` 1.
   * - An ``in_last`` beat with no valid lane and no open group (empty batch, or a batch of
       whole groups)
     - One word with ``out_bitmap`` 0, ``out_count`` 0, ``out_row`` equal to the row count,
       ``out_last`` 1.
   * - A beat that closes two groups (boundary inside the beat, then ``in_last``)
     - Two words, one cycle apart; the second has ``out_last`` 1.
   * - ``out_ready`` low for a long time
     - Words are stored in the output FIFO; when 256 words are held or due dispatch stops
       taking new groups and ``in_ready`` falls. No word is lost or reordered.
   * - ``rst_n`` low in mid-traffic, for one cycle or more, with ``in_valid`` held high
     - ``in_ready`` and ``out_valid`` are low from the first edge with ``rst_n`` sampled low.
       No beat is accepted until the post-reset clear has ended. The beat offered at the
       first reset edge is dropped.
   * - A beat offered in the first cycle that ``in_ready`` is high after a reset
     - It is accepted and processed against the empty filter with seed 0 in build mode.
