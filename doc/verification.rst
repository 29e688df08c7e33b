Verification
============

The top-level testbench (``tb/jfu_tb.sv``) drives ``jfu_top`` at its ports only and checks
every output word against a reference model (``model/jfu_ref_pkg.sv``). Both are written from
:doc:`specification` and :doc:`interface`, not from the RTL. Each run in ``design.json`` is
one test of the bench, and it ends with ``BENCH PASS`` or ``BENCH FAIL``.

Reference model
---------------

The model works on accepted beats and output words, not on cycles. A packet takes effect only
after a drain, and sets and tests are never in flight together, so the unit must give the
results of taking its beats one after another in the order they were accepted. The model
holds the 8,192 filter words, the mode and seed, the rows of the open batch, the hit bits of
the open group, the min/max values being gathered and those of the last closed batch, and a
queue of the words due at the east port. It hashes with ``jfu_pkg::hash_row``, as the RTL
does.

The hash is linear in the key, so the model also solves once for 13 key vectors whose hashes
are the unit vectors of the word address. XORing them into a random key moves it onto any
partition, sub-bank and word, and the tests pick their keys that way.

The 61 rows of the hash matrix are independent, so the model solves in the same way for a key
with any hash value. ``mask_key`` gives a key on a chosen word whose mask is one to eight
chosen bits, by naming those bits in its eight bit positions. Its probe hits exactly when all
of them are set, which lets the bench read a filter word back bit by bit. The model stops the
run if a solved vector does not hash to its unit vector.

Testbench
---------

The bench changes its inputs at the falling edge and reads the outputs there, so every value
is stable at the rising edge that samples it. In every cycle it does the following:

* It compares a word accepted at the coming edge with the head of the model's queue (kind,
  bitmap, row, count and last), and flags a word when none is due.
* It gives a beat accepted at the coming edge to the model, which appends the words it makes
  due.
* It checks the ports. The outputs must hold while ``out_valid`` is high and ``out_ready``
  low. ``in_ready``, ``out_valid`` and an offered word must carry no unknown bit.
  ``in_ready`` and ``out_valid`` must be low after every edge with ``rst_n`` low, and
  ``in_ready`` must be low in the cycle after a packet is accepted.
* ``in_ready`` must stay low for at least 256 edges after a clear packet is accepted or
  ``rst_n`` rises, because a clear writes one word of each sub-bank per cycle.
* A watchdog fails the run after 1,000 edges without a transfer while work is pending, and
  any run past 60,000 edges.

A beat offered at an edge with ``rst_n`` low is dropped, and a word taken at that edge counts
as taken, as the specification states. The model is reset at every such edge, so a word left
over from before the reset shows as an unexpected word.

Every run starts with ``rst_n`` low for eight edges, and no output is judged before the first
of them. The bench draws its random numbers from its own generator, seeded from ``+seed`` and
the run's name, so a run repeats on the RTL and on netlists. Lanes without a row carry random
keys, and packets carry random lane valids, ``in_last`` and unused bits, all of which the unit
must ignore. At the end of a run the bench drains the unit with ``out_ready`` high, waits 64
cycles for a stray word and requires ``in_ready`` high.

Runs
----

Unless stated, beats of four lanes go to four different partitions, and lane ``i`` of beat
``b`` goes to partition ``(i + b) % 4`` and sub-bank ``b % 8``, so each sub-bank sees one
request in eight cycles. We call these spread beats.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - drives
     - checks and figures
   * - ``workload``
     - 2,400 spread build beats, the whole filter merged in address order (2,048 beats),
       2,400 spread probe beats, half of them on built keys. Batches of 1,024 rows,
       ``out_ready`` high.
     - Keys or words per cycle from beat 64 to 64 beats before the end of each phase
       (``build_keys_per_cycle``, ``merge_words_per_cycle``, ``probe_keys_per_cycle``) must
       be 4.0. ``activity_start_ns`` and ``activity_end_ns`` bound the window for power.
   * - ``latency``
     - The hand-over test. On an idle unit, for every partition, a one-row probe group on its
       nearest sub-bank (6) and one on its farthest (0), with no conflict and ``out_ready``
       high, each key checked against the reference hash for its partition and sub-bank.
       Then the same for all 32 sub-banks, a beat on each partition that closes two groups
       (rows 62 to 65 of a batch) ending in sub-banks 6 and 0, and a group closed by an empty
       ``in_last`` beat right behind its key.
     - Edges from the edge that accepts the group's last key to the edge that accepts each
       word, printed for each of the eight hand-over cases and per sub-bank
       (``latency_nearest_farthest_cycles``, ``latency_single_cycles``,
       ``latency_two_group_cycles``, ``latency_empty_last_cycles``, and the worst as
       ``latency_cycles``). The run fails above 14.
   * - ``collisions``
     - The protocol cases below. Same-word sets in every cycle into one sub-bank
       (4 x ``QUEUE_DEPTH``) and over three words of another. One key in all four lanes of
       three adjacent beats, and in lane 0 of 2 x ``QUEUE_DEPTH`` + 2 adjacent beats, then a
       mode packet. The R2 sequence in eight variants (0 to 3 sets ahead of X, K2 right
       behind K1 or one cycle later). All four lanes on one partition. A random build with
       duplicate words in two sub-banks. A hot sub-bank with sets to 160 distinct words and
       with 240 tests.
     - After each part every key built so far is probed and must hit, together with random
       keys on the same words and elsewhere, whose hits must match the model, false
       positives included. The hot sub-bank rates (``hot_subbank_sets_per_cycle``,
       ``hot_subbank_tests_per_cycle``) must lie within 5% of the lower of the SRAM rate and
       ``QUEUE_DEPTH`` / 6.
   * - ``limits``
     - ``out_ready`` held low under two 128-row batches of built keys, a readback, and
       64-row and one-beat probe batches of fresh keys, until ``in_ready`` stays low for 64
       cycles. The built keys hit, so full words and pairs of short words share the output
       FIFO. Release with a one-beat batch in every cycle. The output filled again to
       ``OUT_CAPACITY`` - 1 words, then a readback, which must wait for room. 600 one- and
       two-beat batches back to back. 64 rows, a 20-cycle gap and an empty ``in_last`` beat.
       Empty batches. An empty ``in_last`` beat that closes an open group. Beats without
       rows inside a batch, batches of 64 and 68 rows, random lane masks. Random stalls on
       batches of 160 rows, whose first words have no ``out_last``. ``in_last`` in build and
       merge mode.
     - ``stalled_words_held`` is printed. Over 512 cycles after the release,
       ``recovery_words_per_cycle`` and ``recovery_batches_per_cycle`` must be 1.0.
       ``short_batch_keys_per_cycle`` must be 4.0.
   * - ``modes``
     - A readback after reset. A seed packet right behind a build beat with four lanes on one
       partition, then probes under both seeds. A mode packet right behind a probe beat with
       four lanes on one partition, and one behind a build beat. Readback, seed, keep-mode,
       same-mode and no-operation packets while a probe group is open. Mode packets that
       close a 64-row and a 72-row probe batch. A readback of chosen column values. Merge in
       mid-traffic with same-word lanes, then probes of the merged words. A clear followed at
       once by builds to word 255 of all 32 sub-banks, then a probe of each and of the keys
       built before the clear. A clear while a probe group is open.
     - Every word, and ``in_ready`` low for 256 edges after the clear.
   * - ``reset``
     - Four resets with ``in_valid`` high, each after the seed and mode were moved from their
       reset values: 5 edges in probe traffic with random stalls, a one-edge pulse in probe
       traffic, 3 edges with ``out_ready`` low and words stored, and 2 edges in the middle of
       a clear. Builds to word 255 of all 32 sub-banks wait behind the beat on the bus, so
       they enter from the first cycle that ``in_ready`` is high. Every key built is probed
       afterwards.
     - No transfer from the first reset edge until ``in_ready`` rises, and no word from
       before the reset. The first beat after a reset is a build under seed 0, so its keys
       must hit when probed under seed 0. ``reset_to_ready_cycles`` is the worst number of
       edges from ``rst_n`` rising to the first accepted beat.
   * - ``random``
     - 160 random steps: batches of 1 to 200 rows with random lane masks, keys from a pool
       of 24 words in six sub-banks, keys built before and fresh keys, merges, mode packets
       (keep included), seed packets from three values, clears, readbacks, no-operation
       packets, empty ``in_last`` beats, gaps in ``in_valid`` and ``out_ready`` stalls of up
       to 30 cycles. It ends with a probe of every key built since the last clear under its
       own seed. The seed comes from ``+seed`` and is printed.
     - Every word.
   * - ``subbanks``
     - Merge words into one sub-bank of all four partitions at once, for each sub-bank in
       turn. Thirteen distinct words at the credit rate, so that each queue entry takes two
       of them with complementary addresses and data. Two pairs of sets that meet in the
       pending write. Six groups whose second set meets its twin as the twin issues, one in
       each entry. Twelve groups whose second set merges into a queued entry, at the head
       and behind it, with each entry taking the data and its complement. Then every bit of
       the 35 words written in each sub-bank is probed.
     - Every probe. A bit at zero in the model is probed alone, so a bit set in error
       hits, and bits at one are probed eight at a time, so a lost bit makes its probe
       miss. ``subbank_words_read_back`` is printed.
   * - ``backlog``
     - Merge words into one sub-bank of all four partitions at once, for each sub-bank in
       turn, in 40 rounds of five fresh words A, A, B, C, D, E with ``in_valid`` high. The
       sub-bank cannot write as fast as the credits send, so a backlog forms, and the first
       A of each round waits in the queue behind D and E while the second A merges into its
       entry. Five sets are queued a round, so the merge visits all six entries in turn.
       Then every bit of the 160 words is probed, as in ``subbanks``.
     - From round 8 to round 39 the first beats of consecutive rounds must be accepted
       exactly ten edges apart, as the specification gives (section Credits), and every
       probe must match. ``backlog_round_edges`` is the slowest sub-bank's figure.

Every run also prints ``FIGURE cycles``.

Protocol cases
--------------

The counterexamples of the protocol models (:doc:`protocol_models`) are replayed at the start
of ``collisions``, with keys in lane 0 of consecutive beats that the hash sends to partition
0, sub-bank 5 and the words of each case. The masks come from the hash, so the test of
``protocol_r1.txt`` probes each set key instead of the OR of the masks, and K2 of
``protocol_r2.txt`` is chosen with a mask bit that K1 lacks.

.. list-table::
   :header-rows: 1

   * - case
     - where
   * - ``protocol_r1.txt``
     - ``collisions``, 2 x ``QUEUE_DEPTH`` sets to word 0x47, a mode packet, a test of each
   * - ``protocol_r1_count.txt``, ``protocol_r2.txt``
     - ``collisions``, X on word 0x10, K1 and K2 on word 0x20, a mode packet, tests of K2,
       K1 and X
   * - ``protocol_queue_full.txt``
     - ``collisions``, sets to words 0 to 2 x ``QUEUE_DEPTH`` - 1, tests of the first and last
   * - ``protocol_drain_after_probe.txt``
     - ``collisions``, a test of the zero word 0x33, a mode packet, a set of the same key

Review coverage
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - item
     - run
     - how
   * - R1
     - ``collisions``, ``random``
     - Same-word sets and duplicate keys, then a mode packet. A lost credit stops the drain,
       and the watchdog fails the run.
   * - R2
     - ``collisions``, ``subbanks``
     - The X, K1, K2 sequence in nine timings and random duplicate words, then probes that
       must hit. Same-word sets meet in every queue entry, in the issue stage and in the
       pending write of all 32 sub-banks, and every bit of those words is read back.
   * - R3
     - ``modes``, ``reset``
     - Builds to word 255 of all 32 sub-banks at once after a clear and after each reset,
       then a probe of each. ``in_ready`` must stay low for 256 edges in every run.
   * - R4
     - none
     - Physical. Covered by the floorplan check on the placed partitions.
   * - R5
     - ``limits``, ``workload``
     - One- and two-beat batches at four keys per cycle, a 64-row batch with a gap and an
       empty ``in_last`` beat, empty batches.
   * - R6
     - ``workload``, ``collisions``
     - Four keys per cycle without conflicts, and the hot sub-bank rate against the lower of
       the SRAM rate and ``QUEUE_DEPTH`` / 6.
   * - R7
     - ``reset``
     - ``in_valid`` held high across four resets, with a beat taken in the first cycle that
       ``in_ready`` is high.
   * - R8
     - ``latency``
     - The two-group beat on every partition, ending in sub-bank 6 (nearest) and in
       sub-bank 0 (farthest).
   * - R9
     - none
     - Physical. Covered by the routed hold sign-off and the merge-loop timing report.
   * - S1
     - ``modes``
     - A seed packet right behind a build beat held in dispatch by a partition collision,
       and a mode packet right behind such a probe beat.
   * - S2
     - ``modes``
     - Readback, seed and other packets while a probe group is open.
   * - S3
     - ``limits``
     - An empty ``in_last`` beat with and without an open group.
   * - S4
     - ``limits``
     - A stall until the output is full, then one word per cycle.
   * - S5
     - ``reset``
     - A one-edge reset pulse in probe traffic, and a reset with words stored.
   * - H3
     - ``backlog``
     - A set backlog at every sub-bank whose sets merge into queue entries, with the exact
       round rate of the specification. A set queued a second time costs a sixth write
       and moves the rounds to twelve edges apart.

The partitions place their SRAMs by instance name from west to east in facing pairs, so the
mirrored SRAM of each pair has its pins on its east side. In every placement sub-bank 0 is
the farthest from the partition ports and sub-bank 6 the nearest (the floorplan note,
section Nearest and farthest sub-banks). ``latency`` drives those two in every partition
and measures all eight sub-banks of every partition.

Results
-------

RTL at ``QUEUE_DEPTH`` 6, seed 1, clock 0.889 ns, Verilator 5.046 on one thread. The
results, cycles and figures are those of the sign-off bench check in the run
``release_1_1``. The times come from ``make bench``, whose build takes about 30 s on four
threads and is not counted.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - time (s)
     - figures
   * - ``workload``
     - pass
     - 7,239
     - 0.69
     - 4.00 build, 4.00 merge, 4.00 probe
   * - ``latency``
     - pass
     - 2,366
     - 0.25
     - 12 for each of the eight hand-over cases and every sub-bank, 12 and 13 for the
       two-group beat, 12 for the group closed by an empty beat, worst 13
   * - ``collisions``
     - pass
     - 3,356
     - 0.36
     - hot sub-bank 0.500 sets and 1.000 tests per cycle
   * - ``limits``
     - pass
     - 4,047
     - 0.46
     - 260 words held, recovery 1.00 words and 1.00 batches per cycle, 4.00 keys per cycle
       in short batches
   * - ``modes``
     - pass
     - 1,760
     - 0.19
     -
   * - ``reset``
     - pass
     - 2,450
     - 0.34
     - first beat within 284 edges that sample ``rst_n`` high, the accepting edge included
       (``reset_to_ready_cycles`` 283 leaves that edge out)
   * - ``random``
     - pass
     - 3,339
     - 0.37
     -
   * - ``subbanks``
     - pass
     - 6,757
     - 0.71
     - 1,120 words read back
   * - ``backlog`` (release 1.4)
     - pass
     - 3,995
     - 0.48
     - 10.00 edges a round in every sub-bank

All eight runs take 4.3 s together on a shared machine, against the 40 s allowed. The
``backlog`` row of release 1.4 comes from ``make bench``, in which all nine runs took 5.1 s
on a loaded machine. ``random`` also passed with seeds 1 to 40, ``subbanks`` with seeds 1 to
8, and the other runs, ``backlog`` included, with seeds 2 to 5. All runs pass in four
states, and from three random starts of every register and memory with the RTL assertions
on. The assertions arm only once their unit's reset has been low for eight edges, which
power-up values cannot fake. The top's sign-off gate simulation runs every run on its
synthesized and routed netlists from three random starts and from all ones. The
partition's own sign-off runs its partition testbench instead (see below).

Checks seen failing
-------------------

Each of these faults was put into a copy of the RTL or of the model and the bench was run on
it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - caught by
   * - pending-write mask loaded without the same-cycle merge (R2)
     - ``collisions``, word mismatch
   * - ``wd_in`` without the merge into the pending write
     - ``collisions``, word mismatch
   * - one issue and one merge in a cycle return one credit (R1)
     - ``collisions`` and ``random``, watchdog after the next mode packet
   * - ingress reset only through the stretched reset (R7)
     - ``reset``, ``in_ready`` high after a reset edge; in four states, ``in_ready``
       unknown after the first edge
   * - end of clear taken from ``idle`` high alone (R3)
     - every run, ``in_ready`` high before the post-reset clear can end
   * - ``in_ready`` taken from the registered packet wait (S1)
     - every run, ``in_ready`` high in the cycle after a packet
   * - maximum or minimum comparator inverted
     - ``modes`` and ``random``, readback mismatch
   * - ``out_row`` not restarted after ``out_last``
     - every run, word mismatch
   * - one bit of one solved hash basis vector flipped in the model
     - every run, stopped by the model before the first beat

The mutants of the sign-off check below each sit in one instance, most of them in one of the
32 sub-banks. They survived the bench until ``subbanks`` was added and the stalled batches of
``limits`` were made longer than one group, and the last two until ``backlog`` was added in
release 1.4. Those two are kept as patches in ``tests/cases`` (``queue_merge_uncounted.patch``
and ``queue_match_lost.patch``), each in its own instance, and ``make bench-backlog-negative``
runs ``backlog`` on each with the RTL assertions off, as the sign-off check runs its mutants.
The assertions would otherwise stop the run first, since the queue then holds one word twice.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - caught by
   * - bit 40 of a set that merges into the pending write stuck at 0
     - ``subbanks``, word mismatch
   * - test enable of the clock gate of one queue entry stuck at 1, so the entry loads in
       every cycle
     - ``subbanks``, word mismatch
   * - entry 0 loaded in every cycle (``match_entry[0]`` stuck at 1 in its load enable)
     - ``subbanks``, word mismatch
   * - bit 7 of the head word stuck at 0 at the issue multiplexer
     - ``subbanks``, word mismatch
   * - bit 6 of the word stored in one queue entry inverted
     - ``subbanks``, word mismatch
   * - bit 0 of the input register word stuck at 0
     - ``subbanks``, word mismatch
   * - bit 1 of the head pointer stuck at 0
     - ``subbanks``, watchdog
   * - dequeue without ``head_valid``
     - ``subbanks``, watchdog
   * - same-word match without the entry's valid bit
     - ``subbanks``, watchdog
   * - issue from the input register while the queue holds entries
     - ``subbanks``, watchdog
   * - ``out_row`` group count stepped while the output register holds its word
     - ``limits``, word mismatch
   * - ``|match_entry`` stuck at 0 in ``merged`` (``u_bank3``, sub-bank 2)
     - ``backlog``, 31 rounds took 372 edges, not 310
   * - ``arrival_set`` stuck at 0 in the match of queue entry 2 (``u_bank0``, sub-bank 4)
     - ``backlog``, 31 rounds took 372 edges, not 310, and the same with the match lost in
       any one of the six entries

Mutants and coverage
--------------------

In the run ``release_1_1`` the sign-off mutants check, run on the RTL with all eight runs,
catches 29 of the 30 mutants drawn over all modules (26 are needed) and 19 of the 20 drawn in
control logic (14 are needed). One mutant of each draw was proved equivalent, and one mutant
was set aside by rule (``clearing`` stuck at 1 in an SRAM enable, which changes only the SRAM's
pins while idle). Release 1.0 left six survivors in the logic of the wider partition contract,
which release 1.1 removed. One survivor remains in each draw:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - survivor
     - reason
   * - ``|match_entry`` stuck at 0 in ``merged`` (``u_bank3``, sub-bank 2)
     - A set that should merge into a queue entry is queued a second time as well. Both
       copies write the same bits, so the filter is unchanged, and only the credit comes back
       later. No unit run merges into a queue entry of that sub-bank and looks at credit
       timing, which the ports of the unit do not show. The partition bench fails this
       mutant in four of its six runs, by its exact credit check.
   * - ``arrival_set`` stuck at 0 in the queue match (``u_bank0``, sub-bank 4), control draw
     - The same effect by another term: no set merges into a queue entry of that sub-bank,
       so it is queued again and its credit comes back later. It was not run on the partition
       bench.

Release 1.4 adds ``backlog``, which keeps a set backlog in every sub-bank and holds the round
rate that the specification gives for it (section Credits). With the nine runs the same two
draws give 30 of 30 and 20 of 20, and ``backlog`` catches both former survivors. The mutant of
the control draw loses the match of queue entry 2 alone, so the rounds queue five sets each
and move the merge through all six entries. The partition bench fails that mutant in its
``merges`` run only, by its exact credit check (run record Unit bench backlog run).

Coverage over all runs in ``release_1_1`` is 99.7% of the lines and 99.6% of the branches of
``jfu_top``, against bars of 90%, as in 1.0. The partition's coverage in its own sign-off
comes from the partition testbench and is 100% of lines and branches. The arm not reached at
the top is the default arm of the control state machine, which only an unused state code
enters. No exclusion is needed. With ``backlog`` in release 1.4 the figures are unchanged, 758
of 760 lines and 270 of 271 branches.

Limits of the bench
-------------------

* The bench sees only the ports. The credit counters at a drain and ``in_ready`` while a
  clear engine runs are held by assertions in the RTL. Filter words are seen only through
  probes.
* At ``QUEUE_DEPTH`` 6 the credit rate equals the test rate, so the hot sub-bank run cannot
  tell a credit throttle from the SRAM limit.
* The output FIFO has no required fill level. The bench requires ``in_ready`` to fall with
  no word lost and prints how many words were held.
* Latency is counted in cycles, so a netlist without delays gives the same figures.
* A partition takes at most one test per cycle from the top, and the test issues in the
  cycle it reaches its sub-bank, because probe mode holds no sets. The partition keeps no
  logic for other orders, and the port contract checker in every partition would report one
  (section Partition testbench).
* A queue holds at most three entries from the top, since its other credits are then in the
  dispatch and port registers, the input register and the credit return. Every entry is
  still used, as the tail moves on each enqueue, but a full queue is never seen. A monitor
  bound into the sub-banks for one trial of ``subbanks`` (it is not part of the bench) showed
  three entries at most, nine enqueues into each entry of every sub-bank, and every word
  bit and data bit at both values in every entry.

Running
-------

``make bench`` builds the bench under ``build/bench`` and runs every run of ``design.json``
from the project root, with ``+period_ns`` from the first clock added last. ``make
bench-NAME`` runs one (``make bench-latency``), and ``BENCH_START`` passes arguments ahead of
the run's own, such as a random start. ``make bench-four-state`` runs the same bench in the
four-state simulator named in ``tools/``.

Partition testbench
-------------------

The partition is built only for the orders that dispatch sends (:doc:`interface`, section
Port contract). A request is sent only with a credit, the requests in flight are all sets or
all tests, a change of kind and a clear wait for a drain, and no request is sent at the first
edge after a reset. The partition testbench (``tb/jfu_bank_tb.sv``) drives
``jfu_bank`` at its own ports with every order that the contract allows, which is more than
the top produces: any sub-bank in any cycle, sets in every cycle to one sub-bank until its
credits run out, and a change of kind at the first edge after a drain. Like the top-level
bench it is written from :doc:`specification` (sections Sub-bank, Credits and Reset) and
:doc:`interface` (sections Partition ports and Meeting cases), not from the RTL.

It is the bench of ``designs/jfu_bank.json``, so the partition's sign-off runs it for the
bench, gate simulation, coverage, mutants and power checks, at a release too. The top-level
bench tests the partition as it stands in ``jfu_top``, through the top's sign-off.

Port contract checker
~~~~~~~~~~~~~~~~~~~~~

``rtl/jfu_bank_contract.sv`` holds the assertions of the port contract. It reads the ports of
one partition and nothing else. ``jfu_bank`` instantiates it, so it runs in all four
partitions in every run of the top-level bench, in the top's gate simulation (where the
partition is RTL) and in the partition bench. Only the assertions read its registers, and
synthesis removes it. The partition bench puts a second instance on the ports of its
``dut``, which is the one that checks the partition's netlist in gate simulation.

Every port is read at the rising edge, before the edge changes it. The checker arms once
``rst_n`` has been low at eight edges in a row, as the sub-bank assertions do, and starts its
bookkeeping again at every reset edge, since a reset loses every request in flight. Outputs
are not judged during a reset or at the two edges after it, because the partition passes
``rst_n`` through two registers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - rule
     - the assertion fails when
   * - credits
     - A sub-bank has more than ``QUEUE_DEPTH`` requests without a credit back, or returns
       more credits than requests taken four edges or more before.
   * - one kind
     - A request is of the other kind than the last one, with no drain since the last one.
       A drain is an edge at which every credit is home and ``idle`` is high.
   * - clear
     - ``clear`` is high with no drain since the last request or clear, or a request comes
       from the clear edge until ``idle`` has been seen low and then high.
   * - reset
     - A request comes at the first edge after ``rst_n`` rises.
   * - results
     - A test taken at edge ``p`` has no result with its tag set at edge ``p+4``, or a result
       comes without such a test.

Each assertion is named after its rule and fails with a message that names the rule, so the
run fails in Verilator and in the four-state simulator. A request at the first edge of a
reset is allowed and dropped by the partition. The reset of dispatch and ``rst_n`` of the
partitions fall together, so dispatch's request register is cleared only at that edge and can
still offer a request there. The top-level ``reset`` run does this at three of its four
resets, and the partition bench offers requests at random at every edge of its resets.

Driving and model
~~~~~~~~~~~~~~~~~

The bench keeps the port contract and nothing more. It holds one credit counter per
sub-bank, starting at ``QUEUE_DEPTH``, and sends a request only with a credit. It sends a
request of the other kind than the last one only after it has seen a drain, and then at the
next edge. Out of order, a request of the same kind in another sub-bank may pass one that
waits for the drain, while each sub-bank keeps its own order. It takes every result and
credit in the cycle they are offered, and raises ``clear`` for one cycle only after a drain.
During a reset ``req_valid`` is high at random, and at the first edge after it
``req_valid`` is low, with random values in the other request fields. A returned credit is used at the next edge, one cycle earlier
than the top can use it.

Inputs change 50 ps after the rising edge, as a register at the top would drive them, and
outputs are read at the same point. With inputs changed at the falling edge, Verilator took
the first request after an idle cycle with the sub-bank, word and data of the cycle before,
while the four-state simulator took it as driven.

The model holds the 256 words of every sub-bank. A set ORs its data into the model word when
it is sent, and a test expects ``(word & mask) == mask`` on the model word at the time it is
sent. This is exact, because every set before a test has been written when the test is sent.
The bench also follows every request through the port register, input register, queue,
issue stage and pending write by the rules of the Sub-bank section.

Tags are drawn at random among those of no unanswered test, so a result names its sub-bank.

Checks
~~~~~~

The checker adds its own rules to these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - check
   * - results
     - The tag belongs to an unanswered test, and results of one sub-bank leave in request
       order. The hit matches the model. Every result comes exactly 4 edges after its request
       (port register, sub-bank input, issue, hit register), and a test without a result
       by then fails the run.
   * - credits
     - Each 2-bit field is 0 to 2. No sub-bank returns more credits than requests sent 3 edges
       before (port register, sub-bank input, retire). The count returned in each cycle must
       equal the requests that the bench's pipeline retired at the edge before. A set that
       should merge but waits in the queue changes no word, and only this check sees it.
       Every counter is back at ``QUEUE_DEPTH`` at every drain and at the end of the run.
   * - ``idle``
     - Low from the edge after a request is taken to the edge before its credit returns, for
       a set that issued also at the edge after its issue, and for a test to the edge after
       its result. High from the edge after the last credit returns and the second edge
       after the last result, when no clear runs. After a clear captured at edge ``c``, low
       from ``c+1`` to ``c+257`` and high at ``c+258``.
   * - clear
     - After a clear, a test of every word set before it misses.
   * - reset
     - Requests offered during a reset are not taken: no credit, no result and no changed
       word. From the third edge of a reset ``idle`` is high and ``rsp_valid`` and
       ``crd_return`` are low. After the reset nothing from before it appears, and words
       without a set in flight keep their value. The first request goes at the second edge
       after ``rst_n`` rises.
   * - watchdog
     - 600 edges without a request, credit or result while work is out, or 60,000 edges in
       all, fail the run.

Where the specification is silent we chose the simplest behaviour consistent with it:

* The outputs at the first two edges of a reset are not judged, as the partition passes
  ``rst_n`` through its own reset registers and the interface gives no figure for them.
* A reset of the partition keeps the SRAM words, since only ``clear`` zeroes them. Words with a
  set in flight at the reset, and every word when a clear is running, are unknown until the
  next clear. A test of an unknown word is sent only with a mask that the sets since the
  reset make a hit.
* A test counts as held during its SRAM read, between the issue stage and the hit register.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - drives
     - checks and figures
   * - ``workload``
     - The heaviest load that the top gives one partition, which is a request in every cycle
       to sub-bank ``n % 8`` at cycle ``n``. Three phases with a drain between them, as a
       mode packet makes at the top. Build has 2,400 sets of one to eight bits to random
       words. Merge ORs a word with about one bit in eight set into each of the 2,048 words
       in address order. Probe has 2,400 tests of up to eight bits, half of them with the
       mask of a built word.
     - Each phase must carry one request per cycle from its first request to its last
       (``build_requests_per_cycle``, ``merge_requests_per_cycle``,
       ``probe_requests_per_cycle``). ``activity_start_ns`` and ``activity_end_ns`` bound
       the power window from the first build request to the last probe request, so the
       reset and the first clear are left out.
   * - ``queues``
     - One sub-bank at a time, four bursts each: 1 to 5 sets to distinct words, then 4 to 13
       tests of those words and of words without a set, some followed by another set to the
       tested word. Then bursts to all eight sub-banks back to back, with 5, 3, 1 and 0 sets
       ahead. Then, for each sub-bank, 14 sets in consecutive cycles to distinct words, so
       that its credits run out, and from the first edge after the drain 42 tests in
       consecutive cycles to it and the next two. Tests in alternate cycles to every ordered
       pair of sub-banks, so that each hit register empties while another takes a result.
       Then sets and ten tests in every sub-bank at once.
     - Every sub-bank must have had all its credits out (``bank_subbanks_full``, 8).
   * - ``merges``
     - In each sub-bank: two or three sets to one word 0 to 5 cycles apart behind 0 to 3
       sets to other words; the design review R2 sequence (X, K1, K2) behind 0 to 3 sets with
       K2 as K1 issues or a cycle later; 14 sets in every cycle to one word behind 0 to 3
       sets to others, and to two and three words. Then 40 rounds of tests and sets of two
       words in turn.
     - Every zero bit of the merged word is probed alone in the gap and stream cases. At
       least one cycle must return 2 credits of one sub-bank.
   * - ``clear``
     - Sets to up to 14 words of every sub-bank (word 0 and 255 among them), a clear on the idle
       partition, tests of every word set before it. Sets to word 255 of all eight sub-banks
       from the first cycle after ``idle`` rises, then tests of them. Two clears back to back.
       Mixed bursts, then a last clear.
     - ``idle`` timing of every clear, and misses after it.
   * - ``reset``
     - A reset of one edge and of four edges on an idle partition, each followed at the first
       edge allowed by a test of a word set before. Two resets (2 and 5 edges) in traffic to
       all eight sub-banks, each followed at the first edge allowed by a set, then a test of
       it. A reset in the middle of a clear, and a clear at the first edge after a reset.
     - Words kept across a reset, ``idle`` high after a reset that stopped a clear.
   * - ``random``
     - 150 random steps: bursts to one to three sub-banks or all eight, sent in order with
       gaps or as credits and the kind of request allow, over a pool of four words per
       sub-bank and random words, masks of 0 to 64 bits and tests of parts of set words;
       probes, clears, resets and gaps. The seed comes from ``+seed``.
     - Every result and credit.

Every run also prints ``FIGURE cycles``, and ends with ``BENCH PASS``.

Contract cases
~~~~~~~~~~~~~~

``make bank-contract-negative`` runs each case below and passes only when every run fails
and its log holds the checker's message for each rule listed. The bench cases are selected
by ``+test=contract_NAME`` and are not listed in ``designs/jfu_bank.json``. Each breaks one
rule on a settled partition. The port faults sit between the ports and a renamed copy of the
partition (``tests/cases/jfu_bank_port_faults.sv``) and are run with ``clear``. The error
limit is raised for these runs, so that every message up to the checker's own stop is
printed.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - case
     - order
     - rules reported
   * - ``test_behind_set``
     - Two sets to sub-bank 2, then a test to it in the next cycle, which finds the second
       set queued and is dropped.
     - one kind, results
   * - ``test_into_write``
     - A set to sub-bank 2, then a test to it in the next cycle, which meets the pending
       write and is dropped.
     - one kind, results
   * - ``results_together``
     - A set to sub-bank 2, a test to it and a test to sub-bank 5 in the next two cycles.
       A partition that queued the first test would have had both results due in one cycle.
     - one kind, results
   * - ``set_after_test``
     - A test to sub-bank 2, then a set to sub-bank 5 in the next cycle. Both are served.
     - one kind
   * - ``clear_busy``
     - A set, then ``clear`` in the next cycle.
     - clear
   * - ``request_in_clear``
     - A clear after a drain, then a set in the next cycle.
     - clear
   * - ``credit_overflow``
     - 14 sets to distinct words of sub-bank 2 in consecutive cycles, without credits.
     - credits
   * - ``request_in_reset``
     - A request with random fields at the second edge of a four-edge reset and at the first
       edge after it.
     - reset
   * - ``fault_extra_credit``
     - A single credit of sub-bank 0 from its 30th return on is returned as two.
     - credits
   * - ``fault_wrong_tag``
     - Bit 3 of the tag of the 20th result is inverted.
     - results
   * - ``fault_late_result``
     - The 20th result leaves one edge late.
     - results

The sub-bank assertion on a dropped test also fires in the first three cases, and the bench
reports the missing results and credits. In the runs on the RTL both instances of the
checker report, the one inside the partition and the one in the bench. On the partition's
netlist only the bench's instance remains.

Results
~~~~~~~

RTL at ``QUEUE_DEPTH`` 6, seed 1, clock 0.889 ns, Verilator 5.046 on one thread, from
``make bank-bench`` with the checker. The build takes about 20 s on four threads and is not
counted.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - time (s)
     - figures
   * - ``workload``
     - pass
     - 7,166
     - 0.14
     - 1.00 requests per cycle in build, merge and probe, window 239.6 to 6,335.5 ns
   * - ``queues``
     - pass
     - 27,223
     - 0.53
     - all 8 sub-banks full, 56 sends with the last credit
   * - ``merges``
     - pass
     - 19,769
     - 0.39
     - 145 cycles returning 2 credits
   * - ``clear``
     - pass
     - 2,849
     - 0.06
     -
   * - ``reset``
     - pass
     - 4,069
     - 0.09
     -
   * - ``random``
     - pass
     - 14,035
     - 0.28
     -

The six runs take about 2 s together. ``random`` also passed with seeds 1 to 40, the other
runs with seeds 2 to 8, every run from three random starts of every register and memory and
from all ones (``make bank-bench-starts``), and every run in the four-state simulator. The
waits for a drain at each change of kind make ``random`` about twice as long as it was under
the wider contract.

The bench counts a cycle at each rising edge and reads the outputs 50 ps after it. From a
random or all-ones start the interface's copy of the clock falls at time 0, but it never
rises there, so no cycle is counted twice. The outputs are judged from the fourth edge of
the power-up reset, one edge after the partition's two reset registers have reset the
output registers. A copy of the sub-bank whose queue valid bits had no reset passed from a
zero start and failed from all ones, with credits returned before any request.

The partition's sign-off gate simulation ran every run with the checker on the synthesized
netlist of this RTL, from three random starts and from all ones (6 of 6 items). The routed
netlist and the power over the ``workload`` window were not run again for this RTL.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

Each fault was put between the ports and a renamed copy of the partition, and run with the
five runs that came before ``workload``. This was done with the bench of the wider contract
and has not been repeated since, apart from the three port faults of the contract cases,
which the bench's own checks also reported (an exact credit count and more credits than
requests, an unknown tag, and a missing result).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - caught by
   * - hit of the 20th result inverted
     - every run, hit mismatch
   * - bit 3 of the tag of the 20th result inverted
     - every run, unknown tag or result out of order
   * - one credit of the 30th return dropped
     - ``queues`` and ``merges``, exact credit count; the others, ``idle`` high with work out
   * - one credit returned with nothing sent
     - every run, more credits than requests
   * - ``idle`` high for one cycle during the first clear
     - every run, ``idle`` high with work in the partition
   * - ``idle`` held low one cycle after it should rise
     - every run, ``idle`` low with nothing held
   * - ``rsp_valid`` or a low ``idle`` at the fourth edge of a reset
     - every run, output during reset
   * - partition reset two edges longer than ``rst_n``
     - ``reset`` and ``random``, ``idle`` high while the credit of the request at the first
       edge allowed is out
   * - lowest bit of the 40th set dropped
     - all runs but ``merges``, a probe misses
   * - lowest zero bit added to every 50th set
     - ``queues``, ``merges``, ``clear`` and ``random``, a zero-bit probe hits
   * - requests after the 200th not passed on, ``idle`` held low
     - ``queues``, exact credit count; ``random``, watchdog

The checks of ``workload`` were seen failing on changed copies of the bench. With a gap of
one cycle after every 100th merge request, ``merge_requests_per_cycle`` fell to 0.99 and the
run failed. With the probe phase started without its drain, and one sub-bank behind the
merge order so that its first test met a set of the last merge cycle, 300 results came later
than 4 edges and the run failed.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

With this bench alone the partition's sign-off mutants check catches 30 of the 30 mutants
drawn over all modules and 20 of the 20 drawn in control logic in ``release_1_1``, against
bars of 26 and 14. One mutant of the first draw (``clearing`` stuck at 1 in a memory enable)
was set aside by rule and drawn again. A second draw (``--seed 2``) also gave 30 of 30 and 20
of 20, before the contract assertions moved into the RTL. Coverage in ``release_1_1`` is 100%
of the 182 lines and 45 branches. Since the partition has no other bench, its
sign-off and its release judge exactly these runs.

The second draw first left one survivor, ``pending_write`` stuck at 0 in the ``busy`` term of
sub-bank 6. It raises ``idle`` one edge early after the last set's issue, while that set is
written. The bench then required ``idle`` low only until the edge before a credit returns.
It now also requires it at the edge after each issue of a set, from its own pipeline, and
``clear`` catches the mutant.

Limits
~~~~~~

* The bench and the checker see only the ports. Held work is seen through ``idle``, the
  credits and the results, and the bench's pipeline is compared with the credits.
* Requests are never sent during a clear or a reset, and tests never wait for sets, so the
  partition's outcome for those orders is seen only in the contract cases.
* The top-level bench carries the checker in ``make bench`` and its four-state runs, but
  not in the top's sign-off bench and gate simulation checks.

Running the partition bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bank-bench`` builds the bench under ``build/bank_bench`` with the RTL of
``designs/jfu_bank.json``, the plain-write SRAM model and the clock-gate cell model, and runs
every run listed there, with ``+period_ns`` added last. ``make bank-bench-NAME`` runs one
(``make bank-bench-merges``). ``BANK_BENCH_START`` passes arguments ahead of the run's own,
and ``make bank-bench-starts`` repeats every run from three random starts and from all ones.
``make bank-contract-negative`` runs the contract cases, and prints one line for each with
its rules and whether they tripped. CI runs it after the random and all-ones starts.

The partition's sign-off takes its power from ``workload`` between ``activity_start_ns`` and
``activity_end_ns`` (the ``[power]`` table of ``signoff/jfu_bank.toml``).
