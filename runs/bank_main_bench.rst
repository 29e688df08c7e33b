Partition bench as the partition's main bench
=============================================

With the top bench as ``jfu_bank``'s bench and the partition bench as an extra bench, the
partition's mutants were 30 of 30 and 20 of 20, but a release counts no extra bench, and the
top bench alone reached 24 of 30. The partition is a hardened block with its own interface
contract (any credited order of sets and tests, results held at its arbiter), which only the
partition bench drives, so tb/jfu_bank_tb.sv is now the bench of designs/jfu_bank.json. The
top bench keeps testing the partitions where they stand in ``jfu_top``.

The new ``workload`` run drives one request into the partition in every cycle, spread over
all eight sub-banks, in three phases with a drain between them: 2,400 build sets, a merge of
all 2,048 words in address order, and 2,400 probe tests, half of them on built keys. Every
result is checked against the bench's scoreboard and must come exactly 4 edges after its
test. The run gives the partition's power window (``activity_start_ns`` to
``activity_end_ns``).

The first draw with ``--seed 2`` left three survivors: bit 5 of the round-robin mask and two
shift conditions of result entry 2. The ``queues`` run gained a lone test against a burst in
another sub-bank, which must return within 5 edges, and six sets ahead of a 60-test stream
to three sub-banks, which keeps all three result entries full. Each survivor then failed
``queues``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (top bench, partition bench extra)
     - after (partition bench alone)
   * - mutants, draw 1
     - 30/30 and 20/20 (24/30 with the top bench alone)
     - 30/30 and 20/20
   * - mutants, ``--seed 2``
     - not run
     - 30/30 and 20/20
   * - coverage, lines and branches
     - 100% and 100%
     - 146/146 and 58/58
   * - workload rate, build, merge and probe
     - 4.00 keys per cycle into the unit
     - 1.00 request per cycle into the partition in each phase
   * - partition power (sign-off, workload window)
     - 52.47 mW
     - 52.67 mW (49.34 mW of it in the SRAMs, an estimate)
   * - gate simulation, both netlists, three random starts and all ones
     - 16 of 16 (top bench)
     - 12 of 12

Runs: ``signoff run signoff/jfu_bank.toml --only lock,design,bench,coverage,mutants`` with
and without ``--seed 2``, and ``--only gatesim,power`` on the routed partition of a clean
rebuild. A release run cannot be combined with ``--only``, so the release bars were first
judged in the release run itself. The bench counts only rising clock edges, so the time-0
clock fall of runs/top_gatesim_start.rst does not touch it.

Each new check was seen to fail once: a one-cycle gap in the merge phase gave 0.99 requests
per cycle, starting the probes without a drain gave 300 late results, and a sub-bank copy
whose queue valid bits had no reset passed from zeros and failed from all ones.
