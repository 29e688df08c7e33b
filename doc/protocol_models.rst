Protocol models
===============

Requests meet on one counter in the credit link and on one word in the
sub-bank update pipeline. We check both in Murphi before the sub-bank RTL is
written. The models are ``model/murphi/credit_link.m`` and
``model/murphi/subbank_pipe.m``, checked with Rumur (Debian package
``rumur``). ``make model`` generates each checker, compiles it with
``cc -O2 -mcx16`` and runs it. It runs outside CI.

In both models one rule is one clock edge, and the rule parameters are the
free inputs of that edge, so the checker explores every input sequence.
Fields that hold no request are undefined rather than zero. That keeps equal
states equal, and Rumur stops on any read of an undefined field, which also
catches a stage used in the wrong cycle.

Credit link
-----------

The credit model holds one sub-bank at ``QUEUE_DEPTH`` 2 and every register of
the credit loop.

====  ==============================  ================
edge  register                        model variable
====  ==============================  ================
3     dispatch output                 ``dispatch_out``
4     partition input port            ``port_in``
5     sub-bank input register         ``input_reg``
6     retire count, 0 to 2            ``retired``
7     ``crd_return`` port             ``crd_return``
8     credit counter at the top       ``counter``
====  ==============================  ================

A credit taken by a send at edge 3 can be spent again by a send at edge 9.
Behind the input register the model keeps the queue (operations only), the
pending write, the test read, the hit register with its skid register and
the partition result port.

Words and masks are left out. Whether an arriving set has a twin in flight is
a free choice, allowed only while a set is queued or in the pending write.
Whether the oldest request issues in a cycle is also free, within the rules:
one issue per cycle, none while the SRAM writes, no test while the hit
register is held. The partition arbiter takes the hit register or not as it
likes. The link is therefore checked against every word pattern and every
issue schedule.

The top changes the mode between sets and tests with a configuration packet.
It may take effect only in a cycle in which the counter equals
``QUEUE_DEPTH`` and the registered ``idle`` is high. ``idle`` is the AND of an
empty input register, queue, pending write, test read, hit and skid registers
and result port, seen through ``IDLE_STAGES`` registers (1 in the design).

===============================  =============================================
check                            holds when
===============================  =============================================
requests within queue depth      requests in the partition input port, the
                                 sub-bank input register and the queue never
                                 exceed ``QUEUE_DEPTH``
credits home when drained        with nothing in flight the counter equals
                                 ``QUEUE_DEPTH``
drain leaves no work             when the top sees the counter home and
                                 ``idle`` high, no request and no result is
                                 left anywhere
sets and tests never meet        no set and no test are in flight together
test result lost (assertion)     a completed read always finds a free result
                                 register
drain reachable (liveness)       from every state a state with nothing in
                                 flight and the counter home can be reached
counter range                    the counter type is 0 to ``QUEUE_DEPTH``, so
                                 Rumur stops on overflow or underflow
===============================  =============================================

Covers confirm that the run reaches a full queue, an issue and a merge in one
cycle, a used skid register and probe traffic. Rumur's own deadlock check
(no state whose only successor is itself) is left on.

Sub-bank pipeline
-----------------

The pipeline model is one sub-bank cycle by cycle, with words and masks. It
holds the input register, a FIFO queue of ``QUEUE_DEPTH`` entries with word
and mask, the pending write with its mask register, ``rd_out``, the test
read, the hit and skid registers and the SRAM. A set issued at edge t reads
the word at t and writes ``rd_out | mask`` at t+1, so the next issue is at
t+2. The issue stage is the oldest queue entry, or the input register when
the queue is empty and the SRAM is free. ``rd_out`` is defined only in the
cycle after its read, as in the SRAM model, whose output is unknown after a
cycle without an access.

An arriving set merges into the place that holds its word, as the design
states:

* A waiting queue entry ORs the mask into its own.
* The entry that issues in this cycle goes on to the pending write, whose
  mask register loads the OR of both masks.
* The pending write ORs the mask into ``wd_in`` for the write at this edge.

An arrival needs a free credit, and a credit is free again at the edge after
its request retires. That is the credit loop without its delay, which allows
every arrival sequence of the 6-cycle loop and more. We chose it because the
real loop at this depth keeps the queue almost empty. The array ``arrived``
holds the OR of every set mask that arrived for each word.

=========================================  ===================================
check                                      holds when
=========================================  ===================================
SRAM and words in flight hold exactly the  for every word, the SRAM word ORed
arrived sets                               with the masks of that word in the
                                           input register, the queue and the
                                           pending write equals ``arrived``,
                                           so with nothing in flight the SRAM
                                           word equals it
word in one place                          a word is in at most one queue
                                           entry or the pending write
credits home when drained                  with nothing in flight every
                                           credit is free
queue overflow (assertion)                 no request arrives while the input
                                           register waits for a full queue
test misses an earlier set (assertion)     each hit equals the test of its
                                           mask against ``arrived``
test result lost (assertion)               a completed read always finds a
                                           free result register
drain reachable (liveness)                 a drained state with every credit
                                           free is reachable from every state
=========================================  ===================================

The base run has sets only, at ``QUEUE_DEPTH`` 3, two words and 2-bit masks
(1 to 3). A second run takes the default depth of 4 (``jfu_pkg``) with three words. The run
with tests lets a configuration packet change the mode when the sub-bank is
drained and every credit is free. Sets and tests are never in flight
together, as in the design, so every set that arrived before a test has
retired before that test issues, and the hit is compared with ``arrived``.
Covers confirm that a set meets a waiting entry, its twin as it issues and
the pending write, and that the run with tests fills the queue and the skid
register.

Results
-------

These are the figures of one ``make model`` on a 15-core machine shared with other jobs
with four threads a run. Rumur reports whole seconds. The whole target took
64 s, most of it compiling the fifteen checkers.

========================  =====================  =======  =========  ======
run                       size                   states   rules      time
========================  =====================  =======  =========  ======
``credit_link``           depth 2                    127        996  0 s
``subbank_pipe``          depth 3, 2 words         2,800     19,600  0 s
``subbank_pipe_depth4``   depth 4, 3 words       141,400  1,414,000  10 s
``subbank_pipe_tests``    depth 3, 2 words,       35,776    257,504  2 s
                          tests
========================  =====================  =======  =========  ======

Every design run ends with no error, every invariant and the liveness
property proved, and every cover hit. With ``IDLE_STAGES`` 2 and 3 the credit
link also passes (154 and 213 states).

Fault runs
----------

Each fault run changes one or two constants, puts a fault back, and passes
only when the checker reports the named check. Fault runs use one thread, so
their traces are the shortest and repeat from run to run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - check that fails
     - states
     - testbench case
   * - ``credit_link_r1``
     - ``RETURN_RULE`` 1
     - credits home when drained
     - 48
     - ``protocol_r1.txt``
   * - ``credit_link_r1_count``
     - ``RETURN_RULE`` 2
     - credits home when drained
     - 64
     - ``protocol_r1_count.txt``
   * - ``credit_link_early_return``
     - ``RETURN_RULE`` 3
     - requests within queue depth
     - 171
     - ``protocol_queue_full.txt``
   * - ``credit_link_late_idle``
     - ``IDLE_STAGES`` 4
     - drain leaves no work
     - 98
     - ``protocol_drain_after_probe.txt``
   * - ``credit_link_no_idle``
     - ``IDLE_IN_DRAIN`` 0
     - sets and tests never meet
     - 84
     - ``protocol_drain_after_probe.txt``
   * - ``credit_link_no_skid``
     - ``RESULT_REGISTERS`` 1
     - test result lost
     - 62
     - ``protocol_held_result.txt``
   * - ``subbank_pipe_r2``
     - ``MERGE_RULE`` 1
     - SRAM and words in flight hold exactly the arrived sets
     - 322
     - ``protocol_r2.txt``
   * - ``subbank_pipe_no_queue_compare``
     - ``MERGE_RULE`` 2
     - word in one place
     - 322
     - ``protocol_r2.txt``
   * - ``subbank_pipe_r1``
     - ``RETURN_RULE`` 1
     - credits home when drained
     - 56
     - ``protocol_r1.txt``
   * - ``subbank_pipe_early_return``
     - ``RETURN_RULE`` 2, with tests
     - queue overflow
     - 11,621
     - ``protocol_queue_full.txt``
   * - ``subbank_pipe_no_skid``
     - ``RESULT_REGISTERS`` 1, with tests
     - test result lost
     - 1,470
     - ``protocol_held_result.txt``

The testbench cases are in ``tests/cases``. Each lists the requests at the
partition input port, one per cycle, and what the testbench must see.

Counterexamples
---------------

Credit of a merged set (design review R1). Two sets to one word are sent at
edges 3 and 4. The first issues from the input register at edge 6. The second
arrives during the pending write, merges into ``wd_in`` and frees no entry, so
with a credit per freed entry it returns none. At edge 8 nothing is in flight
and the counter is 1. The pipeline model finds the same with two sets to one
word.

Two retirements in one cycle (design review R1, second case). The first set
waits one cycle in the queue and issues in the cycle in which the second
merges into it. A one-bit return gives one credit for the two requests.

Twin that issues (design review R2). Sets X (word 0, mask 01), K1 (word 1,
mask 01) and K2 (word 1, mask 10) reach the input register on consecutive
edges. X issues at once, K1 waits one cycle behind the pending write of X, and
K2 arrives as K1 issues. With the mask ORed into the leaving entry, the
pending write carries 01 only and bit 10 of word 1 is lost at the next edge.

Word in two places. Without the queue comparison, the same X, K1, K2 puts K2
into the queue while K1 is the pending write of word 1.

Credit at the input register. Returning the credit when a request enters the
queue lets dispatch send two more requests while the first still waits there,
so three requests are held at a depth of 2. In the pipeline model, tests held
behind the arbiter fill the queue and the next arrival overflows it.

Idle seen late. A test issues at edge 6 and its result is still in the hit
register when its credit reaches the counter at edge 8. With four registers
on ``idle`` the top still sees the high level from before the test, and the
drain would pass. With ``idle`` left out of the drain, the next packet
switches to sets while the result of the test is still held.

Held hit register. Two tests issue on consecutive edges. The arbiter does not
take the first result in the cycle in which the second read completes, and
with one result register the second result has nowhere to go.

Checks seen failing on their own
--------------------------------

A few checks are never the first to fail in a fault run. Each was seen to
fail once on a one-off edit of a copy of the model.

===========================  ========================================  =================================
check                        edit                                      outcome
===========================  ========================================  =================================
drain reachable              ``RETURN_RULE`` 1 with the invariant      liveness violated, 128 states
                             "credits home when drained" and the
                             cover on two retirements removed
counter range                every issue or merge returns two          counter out of range, 48 states
                             credits
test misses an earlier set   hit taken as any mask bit set             assertion fails, 4,349 states
===========================  ========================================  =================================

The assertion on queue overflow in the credit model cannot fail while
"requests within queue depth" holds. The same check fails in
``subbank_pipe_early_return``.

What the models leave out
-------------------------

* One sub-bank only. The other sub-banks of the partition appear only as the
  arbiter taking or not taking the hit register.
* The credit model has no words or masks, and the pipeline model has no
  delay in the credit loop, no partition ports and no ``idle`` register.
* Sets and tests are never mixed between drains, so the models say nothing
  about their order in one sub-bank.
* The clear engine, reset, scan, configuration packets other than mode, the
  packer with its open slots and the return register at the top. The drain
  at the top also waits for open packer slots, which covers a result after
  it has left the partition.
* Masks have two bits. The run with tests stays at depth 3 with two words.
  At depth 4 with three words it found no error, but it took 372 s for
  3,919,576 states, past the five-minute limit.
* Throughput. The models show that nothing is lost or stuck, not that a
  sub-bank keeps its rate.

Decisions for the specification
--------------------------------

* As first drawn, a sub-bank has one hit register, and a held hit register
  stops tests. The SRAM output is valid only in the cycle after the read, so
  the read cannot wait. A test that issues while the previous result is in the
  hit register loses its result if the arbiter does not take that register at
  the next edge (``credit_link_no_skid``, ``subbank_pipe_no_skid``). We added
  a skid register behind the hit register and let a test issue at an edge only
  if the hit register is not held at that edge, that is, valid and not taken
  by the arbiter at the same edge. That keeps one test per cycle, but the
  arbiter grant then reaches the issue select in the same cycle. With three
  result registers a test may instead issue whenever the results waiting and
  the read in flight leave a register free, which keeps the grant out of the
  issue select (one-off run, 36,560 states, no error). The specification must
  state the number of result registers and the issue rule.
* No result is held while traffic comes through the partition ports. In
  probe mode each test reaches its sub-bank one cycle after the port, at most
  one a cycle per partition, and issues in the next cycle, so no two hit
  registers of a partition are valid in the same cycle. The hold matters only
  if that latency ever differs between sub-banks, and the case
  ``protocol_held_result.txt`` drives one sub-bank on its own for that
  reason. An assertion that a hit register is never held is worth adding to
  the partition testbench.
* The drain is safe with up to three registers between the sub-bank state and
  the drain decision at the top, counting the ``idle`` port register, and
  fails with four. The design has one.
* A merge and an issue retire together, so ``crd_return`` carries a count of 0
  to 2 per sub-bank, as the interface states. A one-bit return loses credits.
* The merge into the pending write is not needed to keep bits. With the
  comparison against the pending write removed, the set runs and the run
  with tests pass (4,816 and 37,792 states), because the set then waits in
  the queue and reads the word after the write. We keep the merge.
  It saves an SRAM access, and its effect on throughput is not checked here.
* At ``QUEUE_DEPTH`` 2 a set never meets a waiting queue entry, since a set
  waits only behind a pending write and a third outstanding request would be
  needed. The run at depth 2 misses that cover (1,504 states), so the
  pipeline model runs at depth 3 and 4. With sets alone every queued word is
  distinct, so with two words the queue fills only in the run with tests.

Running
-------

``make model`` runs every model and fault run and stops on the first that
does not give its expected outcome. ``make model-NAME`` runs one of them.
Generated models, checkers and logs go to ``build/model``, one log per run
(``build/model/NAME.log``). ``MODEL_THREADS`` (default 4) sets the threads of
a design run and ``MODEL_TIMEOUT`` (default 300 s) stops a run that takes too
long, which counts as a failure.
