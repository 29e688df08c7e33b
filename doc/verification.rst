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
     - One key built in each of the 32 sub-banks. On an idle unit, a one-row probe group
       closed by ``in_last`` for each sub-bank. Then, on each partition, a beat that closes
       two groups (rows 62 to 65 of a batch) with its last key in sub-bank 0 and in sub-bank 7.
     - Edges from the edge that accepts the beat to the edge that accepts each word, printed
       per sub-bank (``latency_single_cycles``, ``latency_two_group_cycles``,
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
     - ``out_ready`` held low under 64-row and one-beat probe batches until ``in_ready``
       stays low for 64 cycles. Release with a one-beat batch in every cycle. 600 one- and
       two-beat batches back to back. 64 rows, a 20-cycle gap and an empty ``in_last`` beat.
       Empty batches. An empty ``in_last`` beat that closes an open group. Beats without
       rows inside a batch, batches of 64 and 68 rows, random lane masks. Random stalls on a
       long batch. ``in_last`` in build and merge mode.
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
   * - ``protocol_held_result.txt``
     - not driven. In probe mode each test reaches its sub-bank one cycle after the port and
       issues at once, so the results of one partition never meet at the arbiter. The case
       needs a partition testbench.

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
     - ``collisions``
     - The X, K1, K2 sequence in nine timings and random duplicate words, then probes that
       must hit.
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
     - The two-group beat on every partition, ending in sub-bank 0 and in sub-bank 7.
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

The partitions place their SRAMs by instance name from west to east, so in every placement
sub-bank 0 is the farthest from the port corner and sub-bank 7 the nearest. ``latency``
measures all eight sub-banks of every partition.

Results
-------

RTL at ``QUEUE_DEPTH`` 6, seed 1, clock 0.889 ns, Verilator 5.046 on one thread. The build
takes about 30 s on four threads and is not counted.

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
     - 0.73
     - 4.00 build, 4.00 merge, 4.00 probe
   * - ``latency``
     - pass
     - 1,902
     - 0.21
     - 12 for every sub-bank, 12 and 13 for the two-group beat, worst 13
   * - ``collisions``
     - pass
     - 3,356
     - 0.43
     - hot sub-bank 0.500 sets and 1.000 tests per cycle
   * - ``limits``
     - pass
     - 3,375
     - 0.42
     - 260 words held, recovery 1.00 words and 1.00 batches per cycle, 4.00 keys per cycle
       in short batches
   * - ``modes``
     - pass
     - 1,760
     - 0.18
     -
   * - ``reset``
     - pass
     - 2,450
     - 0.26
     - 283 edges from ``rst_n`` rising to the first beat
   * - ``random``
     - pass
     - 3,339
     - 0.38
     -

All seven runs take 3.6 s together on a shared machine, against the 40 s allowed. ``random``
also passed with seeds 1 to 40, and the other runs with seeds 2 to 5. All runs pass in four
states, and from three random starts of every register and memory with the RTL assertions
off, as on a netlist. The bench has not yet run on a netlist.

Checks seen failing
-------------------

Each of these faults was put into a copy of the RTL and the bench was run on it.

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

Running
-------

``make bench`` builds the bench under ``build/bench`` and runs every run of ``design.json``
from the project root, with ``+period_ns`` from the first clock added last. ``make
bench-NAME`` runs one (``make bench-latency``), and ``BENCH_START`` passes arguments ahead of
the run's own, such as a random start. ``make bench-four-state`` runs the same bench in the
four-state simulator named in ``tools/``.
