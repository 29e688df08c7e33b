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
Behind the input register the model keeps the queue (a count of sets), the
pending write, the test read, the hit register and the partition result port.
A test sent at edge 3 issues at 6, and its result is in the hit register at 7
and in the result port at 8.

Words and masks are left out. Whether an arriving set has a twin in flight is
a free choice, allowed only while a set is queued or in the pending write.
Whether the oldest set issues is also free, with one issue per cycle and none
while the SRAM writes, so the link is checked against every word pattern and
every issue schedule of sets. A test issues at the edge after it enters the
sub-bank. The partition would drop a test that finds a set queued or in the
pending write, and the model stops on one. The arbiter takes the hit register
in every cycle, since the partition ORs the eight results and holds none.

The top changes the mode between sets and tests with a configuration packet.
It may take effect only in a cycle in which the counter equals
``QUEUE_DEPTH`` and the registered ``idle`` is high. ``idle`` is the AND of an
empty input register, queue, pending write, test read, hit register and result
port, seen through ``IDLE_STAGES`` registers (1 in the design).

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
test behind a set (assertion)    a test in the input register finds no set
                                 queued or in the pending write
test result lost (assertion)     the arbiter takes every result in the cycle
                                 it reaches the hit register
drain reachable (liveness)       from every state a state with nothing in
                                 flight and the counter home can be reached
counter range                    the counter type is 0 to ``QUEUE_DEPTH``, so
                                 Rumur stops on overflow or underflow
===============================  =============================================

Covers confirm that the run reaches a full queue, an issue and a merge in one
cycle, results on consecutive edges and probe traffic. Rumur's own deadlock
check (no state whose only successor is itself) is left on.

Sub-bank pipeline
-----------------

The pipeline model is one sub-bank cycle by cycle, with words and masks. It
holds the input register, a FIFO queue of ``QUEUE_DEPTH`` sets with word and
mask, the pending write with its mask register, ``rd_out``, the test read, the
hit register and the SRAM. A set issued at edge t reads the word at t and
writes ``rd_out | mask`` at t+1, so the next issue is at t+2. The issue stage
is the oldest queue entry, or the input register when the queue is empty, and
it issues whenever the SRAM is free. ``rd_out`` is defined only in the cycle
after its read, as in the SRAM model, whose output is unknown after a cycle
without an access.

An arriving set merges into the place that holds its word, as the design
states:

* A waiting queue entry ORs the mask into its own.
* The entry that issues in this cycle goes on to the pending write, whose
  mask register loads the OR of both masks.
* The pending write ORs the mask into ``wd_in`` for the write at this edge.

An arrival needs a free credit, and a credit is free again at the edge after
its request retires. That is the credit loop without its delay, which allows
every arrival sequence of the 6-cycle loop and more. The array ``arrived``
holds the OR of every set mask that arrived for each word.

======================================================  ====================================
check                                                   holds when
======================================================  ====================================
SRAM and words in flight hold exactly the arrived sets  for every word, the SRAM word ORed
                                                        with the masks of that word in the
                                                        input register, the queue and the
                                                        pending write equals ``arrived``,
                                                        so with nothing in flight the SRAM
                                                        word equals it
word in one place                                       a word is in at most one queue
                                                        entry or the pending write
credits home when drained                               with nothing in flight every credit
                                                        is free
queue overflow (assertion)                              no request arrives while the input
                                                        register waits for a full queue
test behind a set (assertion)                           a test in the input register issues
                                                        at the next edge
test misses an earlier set (assertion)                  each hit equals the test of its mask
                                                        against ``arrived``
test result lost (assertion)                            the arbiter takes every result in
                                                        the cycle it reaches the hit register
drain reachable (liveness)                              a drained state with every credit
                                                        free is reachable from every state
======================================================  ====================================

The base run has sets only, at ``QUEUE_DEPTH`` 3, two words and 2-bit masks
(1 to 3). The run with tests lets a configuration packet change the mode when
the sub-bank is drained, its hit register included, and every credit is free.
A third run takes the design depth of 6 (``jfu_pkg``) with three words and
tests. Covers confirm that a set meets a waiting entry, its twin as it issues
and the pending write, and that tests give results on consecutive edges.

Results
-------

These are the figures of one ``make model`` on a 15-core machine shared with
other jobs, with four threads a run. Rumur reports whole seconds. The whole
target took 73 s, most of it compiling the eighteen checkers.

=========================  ======================  =======  =========  ======
run                        size                    states   rules      time
=========================  ======================  =======  =========  ======
``credit_link``            depth 2                      56        328  0 s
``credit_link_depth6``     depth 6                     376      2,696  0 s
``credit_link_no_idle``    depth 2, mode change         57        348  0 s
                           on counters alone
``subbank_pipe``           depth 3, 2 words          2,800     19,600  0 s
``subbank_pipe_tests``     depth 3, 2 words,         4,368     30,608  0 s
                           tests
``subbank_pipe_depth6``    depth 6, 3 words,       154,200  1,542,128  12 s
                           tests
=========================  ======================  =======  =========  ======

Every design run ends with no error, every invariant and the liveness
property proved, and every cover hit. With ``IDLE_STAGES`` 2 and 3 the credit
link also passes (78 and 121 states).

Fault runs
----------

Each fault run changes constants to put a fault back, and passes only when the
checker reports the named check. Fault runs use one thread, so their traces
are the shortest and repeat from run to run.

=================================  ======================  =============================  ======
run                                change                  check that fails               states
=================================  ======================  =============================  ======
``credit_link_r1``                 ``RETURN_RULE`` 1       credits home when drained          41
``credit_link_r1_count``           ``RETURN_RULE`` 2       credits home when drained          50
``credit_link_early_return``       ``RETURN_RULE`` 3       requests within queue depth        94
``credit_link_late_idle``          ``IDLE_STAGES`` 4       drain leaves no work               74
``credit_link_no_counter``         ``COUNTER_IN_DRAIN`` 0  sets and tests never meet          13
``credit_link_arbiter_holds``      ``ARBITER_HOLDS`` 1     test result lost                   44
``subbank_pipe_r2``                ``MERGE_RULE`` 1        SRAM and words in flight hold     322
                                                           exactly the arrived sets
``subbank_pipe_no_queue_compare``  ``MERGE_RULE`` 2        word in one place                 322
``subbank_pipe_r1``                ``RETURN_RULE`` 1       credits home when drained          56
``subbank_pipe_early_return``      ``RETURN_RULE`` 2,      queue overflow                  2,120
                                   depth 2, 4 words,
                                   1-bit masks
``subbank_pipe_no_drain``          ``DRAIN_RULE`` 2,       test behind a set                 568
                                   with tests
``subbank_pipe_arbiter_holds``     ``ARBITER_HOLDS`` 1,    test result lost                1,428
                                   with tests
=================================  ======================  =============================  ======

Counterexamples
---------------

Each counterexample names its testbench case. The ``.txt`` cases in
``tests/cases`` list the requests at the partition input port and what the
testbench must see. The last two break the port contract (:doc:`interface`,
section Port contract), so they are negative runs of the partition testbench.

Credit of a merged set (design review R1, ``protocol_r1.txt``). Two sets to
one word are sent at edges 3 and 4. The first issues at edge 6. The second
arrives during the pending write, merges into ``wd_in`` and frees no entry, so
with a credit per freed entry it returns none. At edge 8 nothing is in flight
and the counter is 1.

Two retirements in one cycle (design review R1, second case,
``protocol_r1_count.txt``). The first set waits one cycle in the queue and
issues in the cycle in which the second merges into it. A one-bit return gives
one credit for the two requests.

Twin that issues (design review R2, ``protocol_r2.txt``). Sets X (word 0, mask
01), K1 (word 1, mask 01) and K2 (word 1, mask 10) reach the input register on
consecutive edges. X issues at once, K1 waits one cycle behind the pending
write of X, and K2 arrives as K1 issues. With the mask ORed into the leaving
entry, the pending write carries 01 only and bit 10 of word 1 is lost at the
next edge. Without the queue comparison, the same X, K1, K2 puts K2 into the
queue while K1 is the pending write of word 1.

Credit at the input register (``protocol_queue_full.txt``). Returning the
credit when a request enters the queue lets dispatch send two more requests
while the first still waits there, so three requests are held at a depth of 2.
In the pipeline model at depth 2 the queue holds two words, a third is in the
pending write, a set to the fourth waits in the input register, and the next
arrival overflows the queue.

Idle seen late (``protocol_drain_after_probe.txt``). A test issues at edge 6,
and its result is in the result port when its credit reaches the counter at
edge 8. With four registers on ``idle`` the top still sees the high level from
before the test, and the drain passes while the result is in the partition.

Mode change on ``idle`` alone (``contract_test_into_write``). A set is sent at
edge 3, the packet switches to tests at edge 4 while ``idle`` is still high,
and a test is sent at edge 5. In the pipeline model, with no drain at all, the
test enters the input register as the set issues and cannot issue at the next
edge, when the set writes.

Result held by the arbiter (``contract_results_together``). The arbiter does
not take the result of a single test in the cycle it reaches the hit register,
and the empty read of the next edge overwrites it. In the partition this is
two sub-banks with a result in one cycle, which the OR of the results cannot
keep apart.

Checks seen failing on their own
--------------------------------

A few checks are never the first to fail in a fault run. Each was seen to
fail once on a one-off edit of a copy of the model.

=================================  ========================================  =================================
check                              edit                                      outcome
=================================  ========================================  =================================
drain reachable                    ``RETURN_RULE`` 1 with the invariant      liveness violated, 57 states
                                   "credits home when drained" and the
                                   cover on two retirements removed
counter range                      every issue or merge returns two          counter out of range, 41 states
                                   credits
test misses an earlier set         hit taken as any mask bit set, with       assertion fails, 3,250 states
                                   tests
test behind a set, credit model    ``COUNTER_IN_DRAIN`` 0 with the           assertion fails, 90 states
                                   invariant "sets and tests never meet"
                                   removed
=================================  ========================================  =================================

The queue overflow assertion of the credit model cannot fail while "requests
within queue depth" holds. The same check fails in
``subbank_pipe_early_return``.

What the models leave out
-------------------------

* One sub-bank only. Two results of a partition due in one cycle appear only
  as the arbiter that may hold a result in the ``ARBITER_HOLDS`` runs.
* The credit model has no words or masks, and the pipeline model has no
  delay in the credit loop, no partition ports and no ``idle`` register.
* Orders outside the port contract are followed only to the first error.
* The clear engine, reset, scan, configuration packets other than mode, the
  packer and the return register at the top. The drain at the top also waits
  for open packer slots, which covers a result after it has left the
  partition.
* Masks have two bits, and the design depth runs with three words. At depth 6
  with four words and tests the pipeline run was stopped after 300 s.
* Throughput. The models show that nothing is lost or stuck, not that a
  sub-bank keeps its rate.

Decisions for the specification
-------------------------------

* The partition needs every counter home before a mode change
  (``credit_link_no_counter``, ``subbank_pipe_no_drain``) and never two
  results of a partition due in one cycle (the ``ARBITER_HOLDS`` runs). With
  the first, a test always issues as it arrives, so one hit register per
  sub-bank is enough.
* ``idle`` is not needed for the mode change. ``credit_link_no_idle`` passes,
  because the last credit reaches the counter at edge 8, as the last result
  enters the result port, and the next request reaches the partition port at
  edge 11. The pipeline model, whose credits come back without delay, also
  passes with the packet on free credits alone (``DRAIN_RULE`` 1, 4,768
  states). We keep ``idle`` in the drain, because a clear starts after the
  same drain and its handshake is not modelled.
* The drain is safe with up to three registers between the sub-bank state and
  the drain decision at the top, counting the ``idle`` port register, and
  fails with four. The design has one.
* A merge and an issue retire together, so ``crd_return`` carries a count of 0
  to 2 per sub-bank, as the interface states. A one-bit return loses credits.
* When a set issues whenever the SRAM is free, as in the RTL, the credits run
  out before the queue fills. A one-off credit run at depth 6 with that issue
  rule never holds more than three sets (248 states), and the pipeline model
  misses a full queue even at depth 3 with four words and 1-bit masks (2,360
  states), so its overflow assertion fails only with the early credit return.
  A queue shorter than ``QUEUE_DEPTH`` would need its own run.
* The merge into the pending write is not needed to keep bits. Without it
  the set run and the run with tests pass (4,816 and 6,384 states), because
  the set waits in the queue and reads the word after the write. We keep the
  merge, since it saves an SRAM access.
* At ``QUEUE_DEPTH`` 2 a set never meets a waiting queue entry, and the run
  misses that cover (1,504 states), so the pipeline model runs at depth 3
  and 6.

Running
-------

``make model`` runs every model and fault run and stops on the first that
does not give its expected outcome. ``make model-NAME`` runs one of them.
Generated models, checkers and logs go to ``build/model``, one log per run
(``build/model/NAME.log``). ``MODEL_THREADS`` (default 4) sets the threads of
a design run and ``MODEL_TIMEOUT`` (default 300 s) stops a run that takes too
long, which counts as a failure.
