Sombor-JFU specification
========================

Sombor-JFU is the runtime join filter unit of the database accelerator. It holds one
register-blocked Bloom filter of 8,192 words of 64 bits. During the build phase of a hash
join it sets eight bits of one word for every key. During the probe phase it tests the same
eight bits and returns one hit bit per row, packed into 64-row bitmap words. Filters built by
other workers are merged in as whole words. The unit is specified at 1.125 GHz (889 ps) in
ASAP7 and, from release 1.2, closed at the faster grade of 1.25 GHz (800 ps); it takes four
keys, or four filter words, per cycle.

Keys enter on the west edge from the scan engine. Bitmap words leave on the east edge to the
join engine. The port lists, packet formats and the outcome of every collision are in
:doc:`interface`. This document gives the function, the pipeline, the sizes and the
floorplan. The plan behind it was reviewed before design work began, and the result is in
:doc:`design_review`.

Levels and units
----------------

The unit has two levels. The top, ``jfu_top``, holds the west entry, the crossbar and the
east exit in a horizontal band. Four copies of the hardened partition ``jfu_bank`` sit above
and below the band.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``jfu_ingress``
     - top, west
     - input register, skid buffer, ``in_ready``, packet decode, row numbering
   * - ``jfu_hash`` (x4)
     - top, west
     - seeded XOR-matrix hash of one key, bit-position decode into a 64-bit mask
   * - ``jfu_minmax``
     - top, west
     - minimum and maximum of each 32-bit key column over a batch
   * - ``jfu_dispatch``
     - top, center
     - 4x4 request crossbar, 32 credit counters, group slot and output reservation
   * - ``jfu_control``
     - top, center
     - mode and seed registers, drain, clear handshake, reset tree root
   * - ``jfu_packer``
     - top, center to east
     - sixteen group slots, bitmap words completed in group order
   * - ``jfu_egress``
     - top, east
     - output register with bypass, output FIFO in two SRAMs, ``out_row`` numbering
   * - ``jfu_bank``
     - partition
     - port registers, request distribution, result arbiter, credit return, clear engine, ``idle``
   * - ``jfu_subbank`` (x8)
     - partition
     - request queue with same-word merge, read-modify-write, mask test, one SRAM
   * - ``jfu_sram``
     - both
     - wrapper of ``fakeram_256x64``
   * - ``jfu_clock_gate``
     - both
     - wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``

``QUEUE_DEPTH`` in ``jfu_pkg`` sets the queue entries of every sub-bank. It is never set at
an instance, because the partition is hardened with its default.

Operation
---------

Modes
~~~~~

The unit is in one of three modes, set by a configuration packet. After reset it is in build
mode with a seed of zero.

.. list-table::
   :header-rows: 1

   * - mode
     - a valid lane carries
     - the filter word
     - output
   * - build (0)
     - a key
     - ``word |= mask(key)``
     - none
   * - probe (1)
     - a key
     - read, hit when ``(word & mask(key)) == mask(key)``
     - one bitmap bit per row
   * - merge (2)
     - a filter word in ``in_key``, its address in ``in_addr``
     - ``word |= in_key``
     - none

Build and merge send the same request to a partition (set, an OR of 64 bits into one word).
Probe sends a test. A partition never holds sets and tests at once, because the mode only
changes after a drain.

Hash
~~~~

Each lane hashes its 64-bit key with the 64-bit seed into 61 bits. Bit ``j`` of the hash is
the parity of ``(key ^ seed) & H[j]``. The rows come from a xorshift64 generator
(``s ^= s << 13; s ^= s >> 7; s ^= s << 17``) started from ``64'h9E3779B97F4A7C15``:
``H[j]`` is the state after ``j+1`` steps, so ``H[0] = 64'hDC1B77AE0BF34DAD``.
``jfu_pkg::hash_row`` computes the rows, and the RTL and the reference model use the same
function.

.. list-table::
   :header-rows: 1

   * - hash bits
     - field
   * - 1:0
     - partition
   * - 4:2
     - sub-bank
   * - 12:5
     - word within the sub-bank
   * - 13+6k+5 : 13+6k, k = 0..7
     - bit position ``k`` in the word

The mask is the OR of ``1 << position[k]`` over the eight positions, so it has one to eight
bits set. Bits 12:0 form the global word address ``{word[7:0], sub[2:0], part[1:0]}``, the
same layout as ``in_addr`` in merge mode. A filter streamed in address order touches four
partitions in every cycle and each sub-bank once in eight cycles.

Rows, batches and groups
~~~~~~~~~~~~~~~~~~~~~~~~

In build and probe mode the valid lanes of a beat are rows. Rows are numbered from zero at
the start of a batch, in lane order, counting valid lanes only. ``in_last`` closes the
batch, and the next beat starts a new one. In merge mode no rows are counted and ``in_last``
has no effect.

In probe mode rows form groups of 64: row ``r`` is bit ``r % 64`` of group ``r / 64``. A
group closes when its 64th row is dispatched or when the batch closes. Each closed group
gives one bitmap word, and words leave in group order. ``out_row`` of a word is ``64 * g``
for group ``g`` of its batch, and ``out_last`` is set on the word that closes the batch.

When a probe batch closes and its rows have all been sent in complete groups (the row count
is a multiple of 64, zero included) and the closing beat itself carried no row, the batch
gets a closing word of its own: ``out_bitmap`` 0, ``out_count`` 0, ``out_row`` equal to the
row count, ``out_last`` 1. An ``in_last`` beat with no valid lane therefore closes an open
group as one word with its real count, and gives a zero-count word only when no group is
open. A beat whose last row fills a group and which also carries ``in_last`` gives one word
with ``out_last`` 1.

A beat can close two groups: a group boundary inside the beat, then ``in_last``. Both words
leave, one cycle apart.

The minimum and maximum of each key column (column 0 is key bits 31:0, column 1 bits 63:32,
unsigned) are gathered over the rows of a build or probe batch. When the batch closes the
four values are latched as the last closed batch, and the gathering starts again from
``min = 32'hFFFFFFFF, max = 0``. The latched values after reset are the same.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A beat with ``in_config`` high is a packet. Its opcode is in lane 0 key bits 3:0.

.. list-table::
   :header-rows: 1

   * - opcode
     - packet
     - argument
   * - 1
     - mode
     - lane 0 key bits 9:8 (3 keeps the current mode)
   * - 2
     - seed
     - lane 1 key, all 64 bits
   * - 3
     - clear
     - none; zeroes every filter word
   * - 4
     - readback
     - none; two readback words follow the words already due
   * - other
     - no operation
     - none

A packet is accepted like a data beat and travels down the pipeline behind the beats before
it. ``in_ready`` is low from the cycle after a packet is accepted until the packet has taken
effect, so no beat enters behind it under the old seed or mode. A packet takes effect only
after a drain, which it checks when it reaches the head of dispatch, so every earlier beat has
then been sent in full. The drain is complete when, in one cycle, every credit counter is
home, every partition's ``idle`` is high, no dispatched row is awaiting its result, and no
completed word is waiting in the packer. An open probe group does not block the drain. It
stays open across seed, clear and readback packets and is closed later by ``in_last``.

A mode packet that changes the mode while a build or probe batch holds rows first closes
that batch, as an empty ``in_last`` beat would. In probe mode this gives the closing word.
A mode packet that leaves the mode unchanged closes nothing.

A clear is a handshake. After the drain, control raises ``clear`` to all partitions for one
cycle and waits until it has seen every partition's ``idle`` low and then high again. Each
partition's clear engine writes zero to the 256 words of all eight sub-banks, one word per
sub-bank per cycle.

A readback queues two readback words (``out_kind`` 1) after every word that was completed
before the packet. Word 0 carries column 0 and word 1 column 1, each as
``out_bitmap = {max, min}``, with ``out_row`` equal to the column, ``out_count`` 0 and
``out_last`` set on word 1. A group left open across the readback gives its word later.

Throughput and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch takes one beat at a time. In each cycle it sends to each partition one pending lane
of that beat whose sub-bank has a credit. The order in which lanes of one beat are sent is
free, because it changes no result. A beat whose lanes meet on one partition is sent over
several cycles, and the beats behind it wait.

A sub-bank issues one request to its SRAM per cycle. A test takes one cycle and a set takes
two (read, then write), so a sub-bank sustains one test per cycle or one set to distinct
words every two cycles. The credit loop is six cycles, so a sub-bank can also take no more
than ``QUEUE_DEPTH / 6`` requests per cycle. We define a partition conflict as two lanes of
one beat on one partition, and a sub-bank conflict as requests to one sub-bank faster than
the lower of its SRAM rate and ``QUEUE_DEPTH / 6``. Without either, the unit takes four keys
or four filter words in every cycle. At ``QUEUE_DEPTH`` 6 the credit rate is one request per
cycle, so the credits throttle neither sets (0.5 per cycle) nor tests (1 per cycle).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A row moves through one register per edge when nothing stalls. Edge 0 is the edge at which
``in_valid`` and ``in_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - input register
     - west edge
   * - 1
     - hash stage 1 (partial parities, row numbers)
     - west
   * - 2
     - hash stage 2, mask
     - west
   * - 3
     - dispatch output
     - center
   * - 4
     - partition input port
     - partition inner corner
   * - 5
     - sub-bank input register
     - at each sub-bank
   * - 6
     - SRAM address captured (issue)
     - sub-bank
   * - 7
     - hit register
     - sub-bank
   * - 8
     - partition result port
     - partition inner corner
   * - 9
     - return register
     - center
   * - 10
     - packer slot updated, word complete
     - center to east
   * - 11
     - output register, ``out_valid``
     - east edge
   * - 12
     - word accepted
     -

The latency is counted from the edge that accepts a group's last key to the edge that
accepts its word, with no conflict, no stall and ``out_ready`` high. For a group closed by an
``in_last`` beat that carries none of its rows, the count starts at that beat. It is 12 cycles
for every sub-bank, since all sub-banks have the same number of stages. A word due in the same
cycle as an earlier word leaves one cycle later, so the second word of a beat that closes two
groups, and the words of the beats right behind it, take 13. The bound given to the join
engine is 14, which leaves one cycle for a wire stage that the layout may need.

Sub-bank
~~~~~~~~

Each sub-bank owns one 256 x 64 SRAM, a queue of ``QUEUE_DEPTH`` entries and an input
register that takes at most one request per cycle. The SRAM does one access per cycle.

* A test reads its word at the issue edge, and the hit register takes
  ``(rd_out & mask) == mask`` at the next edge.
* A set reads its word at the issue edge and writes ``rd_out | mask`` at the next edge.
  The write data comes from ``rd_out`` through OR gates without a register, so the merge
  loop is one cycle. A clear writes zero through the same gate, whose registered write
  qualifier forces the data low. The SRAM is busy with the write, so the next issue is one cycle later.
* The issuing request is the oldest queue entry, or the input register when the queue is
  empty. A set in the input register that does not issue and does not merge enters the
  queue.
* The queue holds sets only. A test issues from the input register at the edge after it
  arrives, because the port contract never sends one while a set is in flight. A test that
  finds a queued set or a pending write is dropped, and returns neither a result nor a
  credit.
* The hit register takes a result in every cycle and is zero when it holds none. Results are
  never held, since at most one is due in the partition in any cycle.

A set to a word is in flight from its arrival until its write. It is in exactly one of four
places: the input register, a queue entry, the issue stage (the request that issues this
cycle) or the pending write (the set that issued at the last edge and writes at this one).
An arriving set to a word that is already in flight merges into the place that holds it and
is retired:

* into a queue entry, by ORing its mask into the entry;
* into the issue stage, by ORing its mask into the pending-write mask, which is loaded from
  the issuing request at the same edge;
* into the pending write, by ORing its mask into ``wd_in`` for the write at this edge.

So sets to one word in every cycle lose no bits, in every timing of arrival against issue.
The queue never holds two entries for one word. Tests never merge.

Credits
~~~~~~~

Dispatch keeps one credit counter per sub-bank, 32 in all, each starting at ``QUEUE_DEPTH``.
A request is sent only when its counter is above zero, and sending takes one credit. A
credit stands for a request, not for a queue entry. Each request returns its credit when it
is retired at its sub-bank, by issue or by merge. One issue and one merge can happen in one
cycle, so ``crd_return`` carries a count of 0 to 2 for each sub-bank. No queue can overflow,
whatever the pipeline depth, and at every drain each counter is back at ``QUEUE_DEPTH``.

The loop is six cycles: a send at edge 3, the partition port at 4, the sub-bank input at 5,
retire at 6 (registered in the sub-bank), the ``crd_return`` port at 7 and the counter at 8,
so the credit can serve a send at edge 9.

A backlog forms when sets reach one sub-bank faster than it writes. The queue then holds the
sets that the SRAM has not reached, and a set that meets its word there merges into the
entry and returns its credit at the next edge, without a write of its own. The rate at the
ports is then set by the words that must be written. Take merge mode with ``in_valid`` held
high, every beat carrying one word for the same sub-bank of each partition, and the words of
that sub-bank repeating in rounds of A, A, B, C, D, E (five distinct words). The SRAM is then
busy in every cycle and writes five words a round. Once the backlog has formed, which takes
fewer than eight rounds, the first beats of consecutive rounds are accepted exactly ten edges
apart. One round of the sub-bank then runs as below, from an edge at which A issues from the
queue.

.. list-table::
   :header-rows: 1

   * - edge
     - SRAM
     - arriving set
     - queue after the edge
   * - 1
     - read A, issued from the queue
     - C, queued
     - B, C
   * - 2
     - write A
     -
     - B, C
   * - 3
     - read B
     - D, queued
     - C, D
   * - 4
     - write B
     - E, queued
     - C, D, E
   * - 5
     - read C
     - A, queued
     - D, E, A
   * - 6
     - write C
     -
     - D, E, A
   * - 7
     - read D
     - A, merged into the queued A
     - E, A
   * - 8
     - write D
     -
     - E, A
   * - 9
     - read E
     - B, queued
     - A, B
   * - 10
     - write E
     -
     - A, B

A credit retired at an edge serves a send three edges later, and that set issues, merges or
is queued three edges after the send. The credits retired at edges 1, 3, 5, 7 and 9 therefore
bring the sets of edges 7, 9, 1, 3 and 5. Edge 7 retires two, and the second waits one cycle,
because dispatch sends one request a cycle to a partition, so its set arrives at edge 4. Each
round queues five sets, so the entry that takes the merge moves on by five of the six entries
a round, and every entry takes it once in six rounds.

``idle`` is a registered output that is high when, in the previous cycle, the partition held
no request in its port register, input registers, queues, issue stage or pending writes, no
result in a hit register or the result port, and no clear was
captured or running. It is high during reset, so that a low left from reset is never taken
for the first half of the clear handshake. It is one
cycle behind the partition's state and shorter than the credit path, so every retired
request is covered by its credit or by ``idle``. The credit-link model in
:doc:`protocol_models` shows the drain safe with up to three registers between a sub-bank's
state and the drain decision, and unsafe with four.

In probe mode a partition receives at most one test per cycle and every test issues on
arrival, so results of one partition never meet at the result arbiter, which is an OR of the
eight hit registers. ``idle`` falls two edges after the top
raises ``clear``: the partition captures ``clear`` at the first and ``idle`` falls at the
second.

Packer and output
~~~~~~~~~~~~~~~~~

The packer has sixteen slots. A slot is allocated, together with a reservation in the output
path, when a group's first row is dispatched, or when a zero-count closing word is due. A slot
is held from dispatch (edge 3) until its word leaves the packer (edge 11), about nine cycles,
so sixteen slots carry one-beat groups at four keys per cycle. The slot number is the high
four bits of the tag, and the row's place in its group the low six bits.

Each slot counts the rows sent and not yet returned, collects the hit bits and counts the
hits. Dispatch closes a slot when the group's last row is sent. The oldest slot leaves as a
word once it is closed and all its rows have returned.

The egress keeps the order of words. A word goes straight to the output register when the
register is free and nothing is stored. Otherwise it is stored in the output FIFO, made of
the two top SRAMs used side by side as 256 entries of 128 bits. To give one write and one read
per cycle on a single-port memory, an entry holds either one word or two short words. A short
word is a bitmap word with ``out_last`` 1 and ``out_bitmap[63:56]`` zero; it is kept in 62
bits. A backlog of short words therefore drains at one word per cycle while one word per
cycle still arrives. A full word comes from a group of 57 rows or more, which takes at least
15 beats, or from a readback after a drain, so full words are too rare to hold the rate
down. A stream made only of full words would run at one word in two cycles. ``out_row`` is not
stored. The egress counts it: it starts at zero, steps by 64 after every bitmap word, and
returns to zero after a bitmap word with ``out_last``.

Dispatch holds one reservation for every word that has a slot or is queued for the egress,
so a completed word never waits for space. Dispatch reserves at most 256 words of any kind,
so the pairing of short words raises the rate, not the room.

Reset
~~~~~

``rst_n`` is active low and synchronous, and is the unit's only reset. A reset clears every
register that holds state (not the SRAMs) and then clears the filter, because the SRAM
contents are unknown after power-up.

* ``in_ready`` and ``out_valid`` are low from the first edge at which ``rst_n`` is sampled
  low. A beat offered at that edge is dropped. A word that the join engine takes at that
  edge was taken before the reset.
* The reset is stretched at its root in ``jfu_control`` for longer than the depth of the
  reset tree, so the ingress and egress are held in reset until every other register has been
  reset, whatever the length of the low pulse on ``rst_n``.
* Control leaves reset after every partition, and then runs a clear of the filter.
  ``in_ready`` rises when that clear has ended. No partition port takes a request while its
  partition is in reset.
* Words not yet accepted at the east port when ``rst_n`` falls are lost, and so are keys
  accepted but not yet sent. The mode returns to build and the seed to zero.

A reset in mid-traffic therefore ends with an empty filter and an empty output, and the
first beat offered after ``in_ready`` rises is taken in the first cycle that ``in_ready`` is
high.

Memories
--------

There are 34 instances of ``fakeram_256x64``, 16.72 x 42 um with all pins on one 42 um edge
on M4: eight in each partition, one per sub-bank, and two in the egress. The kit gives only a
typical timing view, so timing derates them by 10%. The kit's simulation model ORs each write
into the old word; sign-off corrects it to a plain write, and the RTL does a real
read-modify-write. A read with ``ce_in`` low leaves ``rd_out`` unknown, so ``rd_out`` is used
only in the cycle after an access. Macros are placed in R0, MX, MY or R180 only.

Each SRAM sits behind a clock gate of its own inside ``jfu_sram``, and its clock pin sees an
edge only in cycles in which the gate's enable is high. The wrapper takes that enable apart
from ``ce``. The enable comes from registers alone and never from an SRAM's read data, and it
is high in every cycle in which ``ce`` is high, which an assertion in the wrapper checks.

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``ce``
     - clock enable
   * - sub-bank
     - clear, pending write or issue
     - clear, pending write, input register valid or any queue entry valid (the same cycles
       as ``ce``)
   * - both FIFO SRAMs
     - FIFO write or FIFO read
     - FIFO write, or any entry stored (a read needs one, and is decided on the high SRAM's
       own read data)

The gate is the kit's ``ICGx3`` in the RTL. The clock-tree stage sizes it for the 25 fF clock
pin, places it beside that pin and feeds it from the tree net that keeps the SRAM clock at
its planned advance (see Clocking and scan).

Clocking and scan
-----------------

There is one clock, ``clk``, and no other domain. The modes are ``func`` at 800 ps (the
speed grade of release 1.2; the requirements allow at most 889 ps) and ``shift`` at 10 ns.
The functional period has one source, ``target_ns`` in ``design.json``, which the constraints,
the flow and the benches read (``make check-period``). Setup uncertainty is 25 ps and hold uncertainty 8 ps, with 5% on-chip
variation at the SS corner (0.63 V, 100 C) and the FF corner.

Clock gates sit on queue entries, on pipeline register groups and in front of every SRAM.
Each SRAM clock pin is driven by its own gate, which the tree feeds so that the pin is clocked
25 ps ahead of the register mean in a partition and at the register mean at the top. In
``shift`` every gate's test input is high, so every SRAM is clocked in each shift cycle, as the
registers are. In capture ``scan_en`` is low, so an SRAM is clocked only where the enable that
was shifted into its registers asks for it, as in functional operation. Scan uses ``SDFHx1``, whose
chains invert, swapped in and stitched by location after the first placement: four chains
in each partition and eight at the top. Each top chain passes two partition chains. The scan
ports stand in the RTL with their outputs tied low until the chains are stitched.

Spare cells
-----------

Both levels carry a pool of spare gates and flops in their base layers, so that a fix found
after the base layers are made can be made in the metal layers alone (see Metal-only ECO in
:doc:`integration`). The pool is about 2% of each level's standard-cell area at placement
(``spare_share``), in groups of 16 cells placed side by side in one row.

The mix of a group follows the functions that synthesis uses. Counted on the synthesized
netlists of release 1.4 (both levels, 37,847 cells), the logic is 28.4% AND-OR select and
merge cells (AO32, OA332, AO332 and the like), 26.7% flops, 15.0% inverters, 11.1% AOI and
OAI cells (OAI21 alone 10.2%), 7.2% wide AND and OR, 4.0% NAND2 and NOR2, 3.9% XOR and XNOR
(the hash and mask logic) and 3.4% full adders. A late fix is small logic around one or two
registers, so the group keeps the generic two-input gates from which any such cone can be
built, one of each complex kind that the count shows, and more drive cells than the count,
since an ECO repairs timing only by wiring in further spares.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per group
     - share of synthesized cells
   * - two-input NAND and NOR
     - NAND2x1, NOR2x1
     - 2 + 2
     - 4.0%
   * - AOI and OAI
     - AOI22x1, OAI21x1
     - 1 + 1
     - 11.1%
   * - XOR
     - XOR2x2
     - 1
     - 3.9%
   * - 2:1 mux
     - AO22x1, select inverted by a group inverter
     - 1
     - 28.4% (select and merge)
   * - inverter
     - INVx1
     - 2
     - 15.0%
   * - buffer
     - BUFx2, BUFx4
     - 1 + 1
     - (repair)
   * - hold delay
     - HB4xp67
     - 1
     - (hold repair)
   * - flop
     - DFFHQNx1
     - 2
     - 26.7%
   * - tie low
     - TIELOx1
     - 1
     - 

The library has no mux cell, so a 2:1 mux is an AO22 with one inverter of the group on its
select. A group covers 1.895 um2 and 7.02 um of one row. Instances are named
``spare_gNN_FUNCTION_K`` (``spare_g07_nand2_0``), and the tie net ``spare_gNN_low``.

Placement
~~~~~~~~~

The placement stage creates the groups after the second global placement (flow/spares.tcl).
The group count is the share times the standard-cell area placed so far, over the group's
area. The group centers are chosen among the level's flops: each next one is the flop
farthest from those already chosen, and each center then moves to the middle of the flops
nearest to it. Each group takes the free row span nearest its center, on the site grid and
clear of taps, macros and other groups, and is fixed there. The logic is legalized around
the groups later. At the top, rows exist only in the band, so the groups stand in the band
rows, over the west, centre and east unit groups, and never in the plain channels.

The spread is the largest Manhattan distance from any flop of the level to the center of
the nearest group. Its bound, ``spare_spread_limit``, is 30 um at both levels. The partition
has about 10,700 um2 of rows and the top's band about 17,000 um2; over about 30 and 40 groups
each group serves a square of about 19 to 20 um, whose farthest point is that far from its
center. The bound adds 60% for the macro edges and the band's ends, and keeps the wires of
an ECO inside a few hundred ohms of M2 and M3.

Connections
~~~~~~~~~~~

Every input of a group's gates and each flop's D pin is tied low by the group's own tie
cell, and every output is left open. The gates and the tie cell are dont_touch, so that
repair never takes or removes them. The flops are fixed but not dont_touch, because the
tree builder must connect them: each spare flop's clock pin is on the level's clock net
from placement on, so the tree builds it in as a sink and balances it with the registers
near it. An ECO that uses a spare flop therefore finds it clocked, and needs no new tree.
The ECO clears dont_touch on a spare before it connects it.

The spare flops are plain flops outside the scan chains. The chains and the scan checks
count only stitched flops (those with a scan input), and the floorplan checks leave the spare
flops out by name and print how many. Full scan therefore holds for the released layouts,
whose spares serve no function. A spare flop that an ECO takes into use is not scanned, and
the ECO's record says so.

With all inputs low, no spare output switches. The pool costs its leakage and the clock
pins of its flops, which switch every cycle. Sign-off's power figures of release 1.5 against
1.4 give that cost (runs/release_1_5.rst).

Floorplan
---------

The floorplan follows the data. Keys enter on the west edge, results leave on the east edge,
and every lane reaches all four partitions through the center. Sizes below are the plan's
first figures and are confirmed by the trial placements in runs/.

Die and band
~~~~~~~~~~~~

The die is about 395 x 262 um. A band about 50 um tall runs west to east through the middle
and holds all top logic in data-flow order: ingress, hash lanes and min/max at the west end,
dispatch, control and the clock root at the center, packer, egress and the two FIFO SRAMs
(pins facing west) at the east end.

The partitions, about 190 x 105 um each, sit above and below the band. ``u_bank0`` (NW, R0),
``u_bank1`` (NE, MY), ``u_bank2`` (SW, MX) and ``u_bank3`` (SE, R180) are mirrored so that
each one's ports face the band at its inner corner, next to the crossbar. The plain channel
between the two partitions of a row is 10 um wide and carries the clock trunk and the scan
wires from the south edge. Width: 2 x 190 + 10 = 390 um plus edge margins. Height:
2 x 105 + 50 = 260 um plus margins. The outline is about 3:2, wider east-west.

Partition
~~~~~~~~~

Drawn as ``u_bank0``, with the band to the south: the eight SRAMs stand along the north edge
in four facing pairs, MY then R0, so that each pair's pin edges face a channel of about 10 um
that holds the two sub-banks' merge loops and their hold buffers. The queues and the
read-modify-write control sit below their macros, the request bus and the result arbiter run
along the south side, and the port registers sit at the south-east corner.

The outline is sized from the expected placed area, not the synthesized one. The placed cell
area is the scan-swapped cell area times about 1.2 for the tree and repair, plus up to five
hold buffers on each flop-launched SRAM input, plus the taps. At 54% utilization of cells
and macros over the core, eight macros (5,618 um2) and 23,000 cells need a core of about
190 x 105 um. The trial placements of release 1.0 set the outline at 182.952 x 97.20 um.
Release 1.1 narrows the port contract (below), and the routed partition then filled only
51.3% of that core. Its outline is 178.632 x 94.77 um, which keeps the macro pairs, their
10.2 um channels and the pin corner, and which the routed partition fills to 53.8% with
15,790 cells.

The partition is built for the orders that dispatch sends, which its port contract states
(:doc:`interface`, section Port contract). Requests in flight are all sets or all tests, a
change of kind waits for a drain, and the crossbar sends at most one request a cycle. A test
therefore always finds its sub-bank's queue empty and its SRAM free, and issues at the edge
after it reaches the sub-bank. The queues hold sets only, each sub-bank keeps one hit
register, and the result arbiter is an OR of the eight hit registers. Assertions on the
partition ports hold every simulation to the contract (:doc:`verification`, section
Partition testbench).

Release 1.0 accepted any credited order: a test could wait in a queue behind sets, and
results of several sub-banks could be due in one cycle. We measured what that cost from the
per-unit breakdown of the routed levels (Sizes, Cell plan). Its cost table counted 736 flops
and 1,878 cells per partition, from the registers that only the wider contract needed and
their main loads, and called the figure a lower estimate. The removal saved more, because the
queue's word, mask and compare logic also shrank, although it lost no flop. Its match no
longer checks a test bit, and the issue decision no longer weighs a test against the room
for its result.

.. list-table::
   :header-rows: 1

   * - item, per partition
     - release 1.0
     - release 1.1
   * - test bit and tag of each queue entry (flops)
     - 528
     - 0
   * - held-result entries behind each hit register, and the grant register (flops)
     - 200
     - 0
   * - round-robin order of the result arbiter (flops)
     - 8
     - 0
   * - flops
     - 5,920
     - 5,184
   * - queue part of the sub-banks (cells)
     - 11,338
     - 7,897
   * - cells of the units (synthesis, without added cells)
     - 19,237
     - 14,286
   * - cells as placed
     - 21,162
     - 15,790
   * - cells as placed in the unit (four partitions and the top)
     - 113,614
     - 90,341

The unit is 23,273 cells smaller, 20%, of which 21,488 are in the partitions. The placed
counts of release 1.1 also carry its new hold repair (run record Hold cells of the routed 1.0
layouts), which leaves 465 fewer hold cells in each partition and 1,758 fewer at the top.

Timing budgets
~~~~~~~~~~~~~~

The merge loop runs from ``rd_out`` (218 ps typical, 240 ps with the 10% derate) through the
OR to ``wd_in`` (setup 55 ps derated) with 25 ps uncertainty, which leaves 569 ps at 889 ps,
about 540 ps after the 5% late derate on the cells, and 480 ps at 800 ps, about 456 ps after
it. Hold delay for the SRAM inputs goes on the
flop-launched branches before the OR, never on ``wd_in``.

The partition port budgets are one set that holds in all four placements. They are derived
in :doc:`budgets` and confirmed by flat timing with extracted parasitics.

Power
~~~~~

Each partition has M1 and M2 rails and M5 straps, with its supply pins on M5. The top has
rails and straps in the band and a mesh on M8 and M9 over the whole die, which drops onto the
partition pins. The static IR-drop limit of 3% per rail is shared as 1% inside a partition
and 2% at the top, since the drops add. Each SRAM counts 3 mW at full rate at 1.125 GHz,
and 3.34 mW at full rate at 1.25 GHz, the figure of release 1.2.

Sign-off counts an SRAM's power as the sum of two estimates. The first is that full-rate
figure (3.34 mW), which it adds to every SRAM whatever the SRAM does. The second is what the
kit's typical view gives on the workload, in which every clock edge at the macro, rising or
falling, costs about 1.35 pJ whether ``ce_in`` is high or not, plus 0.13 mW of leakage. The SRAM clock gates
of release 1.3 move only the second part: with each SRAM clocked in about one cycle in five
of the workload, it falls from 3.50 mW to about 0.83 mW a partition SRAM. The first part is a
floor of 113.6 mW for the unit's 34 SRAMs, which no design change moves.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - cells as placed
     - 16,650 per partition, 28,530 top, 95,130 in all (see Cell plan)
   * - partition utilization
     - 54%
   * - SLVT
     - at most 28% of cells
   * - routing
     - partitions M1 to M5, top M1 to M7, M8 and M9 power only
   * - latency
     - 12, 13 behind a two-group beat, bound 14
   * - throughput
     - 4 keys or words per cycle without partition or sub-bank conflicts

``QUEUE_DEPTH`` is 6. The plan was 4, to be settled from 3 to 6 by the first synthesis. At 4
the partition synthesized to 12,439 cells and reached about 16,400 placed with a trial clock
tree and its hold buffers, well under the 23,000 budgeted, so we took the largest accepted
depth, which comes nearest the budget and lets a sub-bank take a test in every cycle. The
counts are in the run record Queue depth of jfu_bank.

Cell plan
~~~~~~~~~

The requirements first estimated 23,000 cells per partition and 16,000 at the top, 108,000
in all.
The routed levels of release 1.2 hold 15,374 and 27,033 cells, 88,529 in all (release 1.1:
15,790, 27,181 and 90,341). The plan was rebuilt from the routed count of each unit of the
first clean run of release 1.1 (``closure_1_1``), with ``QUEUE_DEPTH`` at 6. The routed
counts below come from the release run ``release_1_2`` at 800 ps (runs table).

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - plan
     - routed
   * - ``jfu_bank``
     - 23,000
     - 16,650
     - 15,374
   * - ``jfu_top``
     - 16,000
     - 28,530
     - 27,033
   * - unit (four partitions and the top)
     - 108,000
     - 95,130
     - 88,529

``make check-cell-breakdown`` counts the placed cells of each routed level by unit and writes
build/checks/cell_breakdown.txt. Registers, clock gates and macros keep their hierarchical
names, which give their unit. Synthesis flattens the logic, so each logic cell takes the unit
of the registers it drives, as the mean share of its loads with buffers passed through and
scan pins left out. Logic that drives no register takes the unit of its drivers. A cell that
feeds several units goes to the one with the largest share, which is the case for 1,023 of
8,648 logic cells in the partition and 1,545 of 19,415 at the top (``release_1_2``). Clock tree, hold, repair
and port buffers and tie cells are added by the flow and counted apart. Taps, fill and decap
cells are not placed cells, as in the target check. The check fails when an instance name
matches no unit or a unit has no instance.

Each row of the plan is the routed count plus 5%, rounded up to 10 cells, and a level's plan
is the sum of its rows. The margin is for the repair steps, which run again after every
layout change. On the unchanged RTL of release 1.0, three routed layouts of the top gave
28,639 to 29,061 cells and two of the partition gave 21,162 and 21,372, a spread of 1.5% and
1.0%. The cells that the flow adds are 11% of the top and 10% of the partition. A margin of
5% covers three times the largest spread seen and leaves room for the hold buffers of an ECO.
The plan stays under the size limits that sign-off holds (46,000 per partition, 32,000 at the
top). In ``release_1_1`` the cells that the flow adds at the top (2,887) exceeded their row
of the plan (2,840) by 47; in ``release_1_2`` they are 2,639, and every row is within the
plan.

Top
^^^

The top misses its first estimate mostly in two units, the packer and the hash lanes, which
alone hold 14,402 cells. The estimate also did not carry the hold buffers (940 in release 1.2), most of which
delay the top's input ports against their hold budget of zero (runs/hold_cells.rst).

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - routed
     - plan
     - size comes from
   * - ingress
     - 720
     - 1,588
     - 1,670
     - input register and skid buffer for four 64-bit keys and 13-bit addresses, packet
       decode, row numbering
   * - hash lanes (4)
     - 816
     - 7,322
     - 7,580
     - 61 parity trees over the 64 seeded key bits in each lane, about 1,600 logic cells a
       lane
   * - min/max
     - 644
     - 2,547
     - 2,730
     - 32-bit compare trees for the minimum and maximum of two columns over four rows a beat
   * - dispatch
     - 460
     - 2,522
     - 2,660
     - four 87-bit partition request registers with their lane selection, 32 credit
       counters
   * - control
     - 158
     - 516
     - 590
     - seed and readback registers, reset stretch, drain and clear handshake
   * - packer
     - 1,525
     - 7,123
     - 7,550
     - sixteen slots of 64 hit bits, each bit written from any of four result ports in one
       cycle (5,185 cells in the slots)
   * - FIFO
     - 175
     - 1,237
     - 1,300
     - two staging words, packing of two short words into one 128-bit entry, pointers
       (the two SRAMs are macros)
   * - egress
     - 431
     - 1,539
     - 1,610
     - four-entry front buffer, output register, ``out_row`` counter
   * - added by the flow
     -
     - 2,639
     - 2,840
     - 940 hold buffers, 739 repair buffers, 514 clock tree buffers, 433 port buffers,
       13 tie cells
   * - ``jfu_top``
     - 4,929
     - 27,033
     - 28,530
     -

Partition
^^^^^^^^^

The partition is under its first estimate although its queues grew from four entries to six
(1,200 flops more). The estimate allowed up to five hold buffers on every flop-launched SRAM
input. With the SRAM clocks advanced, the scan chains ordered by clock leaf and hold repaired
to its margin alone, the routed partition needs 256 hold buffers in all (277 in release 1.1) (run records Clock
tree of jfu_bank and Hold cells of the routed 1.0 layouts). The sub-bank rows are totals over
the eight sub-banks, and only the whole sub-bank has a plan row.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - routed
     - plan
   * - sub-bank queue words, masks and merge compare (six entries)
     - 3,600
     - 7,899
     -
   * - sub-bank input register
     - 672
     - 785
     -
   * - sub-bank issue-stage tag
     - 80
     - 160
     -
   * - sub-bank read-modify-write (head multiplexer, pending write, SRAM write data)
     - 592
     - 4,316
     -
   * - sub-bank hit register
     - 96
     - 423
     -
   * - sub-bank retire count
     - 16
     - 57
     -
   * - sub-banks (8)
     - 5,056
     - 13,640
     - 14,740
   * - port registers
     - 88
     - 92
     - 100
   * - result arbiter and result port
     - 12
     - 58
     - 70
   * - clear engine
     - 9
     - 42
     - 50
   * - credit port
     - 16
     - 48
     - 60
   * - idle and reset
     - 3
     - 17
     - 20
   * - added by the flow
     -
     - 1,477
     - 1,610
   * - ``jfu_bank``
     - 5,184
     - 15,374
     - 16,650

The queues hold half of the partition. The added cells are 256 hold buffers, 648 repair
buffers, 446 clock tree buffers and 127 port buffers.
