Unit bench backlog run
======================

Release 1.3 was signed off with one surviving mutant in each draw of the unit bench. Both
sit in the same-word merge of a sub-bank queue:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - effect
   * - 30, all
     - ``|match_entry`` stuck at 0 in ``merged``, ``u_bank3`` sub-bank 2
     - A set that meets its word in a queue entry is ORed into the entry and also queued a
       second time. The second copy returns the credit at its own issue.
   * - 109, control
     - ``arrival_set`` stuck at 0 in the match of queue entry 2, ``u_bank0`` sub-bank 4
     - A set that meets its word in entry 2 is queued a second time instead of merging.

The filter ends up right in both, so only the credit comes back later. The ``subbanks`` run
merges into every entry of every sub-bank but judges only the words. The ``collisions`` run
sends sets to one word, which alternate between issuing and merging into the pending write
and never meet a queue entry, and the hot sub-bank rate of one set per two cycles is met by
both mutants.

Cause and choice of check
-------------------------

The ports of the unit show a late credit only as a lower rate, and only while the sub-bank
holds a backlog. We did not bind the partition bench's credit check into the unit bench at
the four partition ports. Sign-off runs its mutants on one flattened Yosys netlist of
``jfu_top`` (its ``mutated.v`` holds the single module ``jfu_top``), so a checker bound to
``jfu_bank`` would have no instance to sit in during the mutant runs and would never see a
mutant. The bench also may not reach inside ``dut``.

The specification instead gains the port view of a backlog (section Credits). In merge mode,
with every beat carrying one word for the same sub-bank of each partition and the words
repeating in rounds of A, A, B, C, D, E, the SRAM writes five words a round and is never idle.
The first A of a round waits in the queue behind D and E, and the second A merges into its
entry. Once the backlog has formed, the first beats of consecutive rounds are accepted exactly
ten edges apart. A set queued a second time costs a sixth write, and the rounds move to twelve
edges. Each round queues five sets, so the merge visits all six entries in six rounds.

The new run ``backlog`` drives 40 such rounds into each of the eight sub-banks, all four
partitions at once, with fresh words, and requires exactly 310 edges from the first beat of
round 8 to the first beat of round 39. It then probes every bit of the 160 words written,
as ``subbanks`` does. On the RTL every round from the third on is ten edges.

The first version used rounds of A, A, B, C, D (eight edges). It caught mutant 30, but
mutant 109 survived it (sign-off run ``mut_top_four_words``: 30 of 30 and 19 of 20). Four
sets are queued a round there, so the merged entry steps by four of six and only every second
entry ever takes a merge. The rounds of five words fixed that.

Bench changes against release 1.3
---------------------------------

The tag ``v1.3`` is not in this clone. Its release commit ``ff06b9d`` is the base of the
branch, and ``tb/jfu_tb.sv`` there equals that of ``a72b1d9``.

::

    $ git diff ff06b9d --stat -- tb/jfu_tb.sv
     tb/jfu_tb.sv | 55 +++++++++++++++++++++++++++++++++++++++++++++++++++++++
     1 file changed, 55 insertions(+)

The change is additions only: a section ``BACKLOG`` before ``RANDOM`` (three constants, one
figure variable, the tasks ``backlog_subbank`` and ``run_backlog``) and one case line,
``"backlog": run_backlog();``. No line was removed or changed, so no check was removed,
loosened or made conditional and no run was shortened. ``design.json`` gains the run
``+test=backlog``. The RTL is unchanged.

Mutants put in by hand
----------------------

Each mutant was put into a copy of the RTL by a patch (``tests/cases/queue_merge_uncounted.patch``
and ``tests/cases/queue_match_lost.patch``), in its own instance only. The runs go with
``+verilator+noassert``, as sign-off runs its mutants without the RTL assertions, which would
otherwise stop the run first because the queue holds one word twice. ``make
bench-backlog-negative`` repeats the ``backlog`` part.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - mutant
     - other eight runs
     - ``backlog``
   * - 30, merge uncounted
     - all pass
     - ``ERROR backlog edge 1591: sub-bank 2 backlog: 31 rounds of A A B C D E took 372
       edges, not 310``
   * - 109, match of entry 2 lost
     - all pass
     - ``ERROR backlog edge 2403: sub-bank 4 backlog: 31 rounds of A A B C D E took 372
       edges, not 310``

With the match lost in entry 0, 1, 3, 4 or 5 of the same sub-bank instead, ``backlog`` fails
in the same way (372 edges in each case).

Partition bench on mutant 109
-----------------------------

The same patch applies to a lone partition, where it hits sub-bank 4. The partition bench
(``tb/jfu_bank_tb.sv``, runs of ``designs/jfu_bank.json``) fails it in one run of six, by its
exact credit check:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - result without RTL assertions
   * - ``workload``, ``queues``, ``clear``, ``reset``, ``random``
     - pass
   * - ``merges``
     - ``ERROR merges edge 9669: sub-bank 4 returned 1 credits, the pipeline retired 2 at
       edge 9668``

With the RTL assertions on, ``merges`` stops earlier on the sub-bank's assertion that no two
entries hold one word. For comparison, mutant 30 moved into sub-bank 2 of a lone partition
fails ``merges``, ``reset`` and ``random`` without assertions.

Sign-off figures
----------------

Run ``mut_top``: ``signoff run -j 3 signoff/jfu_top.toml --only
lock,design,bench,coverage,mutants --out build/signoff/mut_top`` on commit ``406469b``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (``release_1_3``)
     - this branch
   * - mutants, all
     - 29 of 30
     - 30 of 30
   * - mutants, control
     - 19 of 20
     - 20 of 20
   * - bench
     - PASS, 8 runs
     - PASS, 9 runs
   * - coverage, lines
     - 758 of 760 (99.737%)
     - 758 of 760 (99.737%)
   * - coverage, branches
     - 270 of 271 (99.631%)
     - 270 of 271 (99.631%)
   * - ``bench_backlog_round_edges``
     -
     - 10

::

    PASS  bench        12 of 12 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 515 s
    30,all,caught,test=backlog,"rtl/jfu_subbank.sv:128: '|match_entry' stuck at 0, ..."
    109,control,caught,test=backlog,"rtl/jfu_subbank.sv:123: u_bank0.sub_bank[4].u_subbank.arrival_set stuck at 0 ..."
    SIGNOFF PARTIAL jfu_top (not signed off): 5 passed

The draw is that of 1.3: ``mutants.csv`` lists the same 57 mutants with the same changes.
The release run of 1.3 drew the same mutants as its plain run, so no separate seed was run
for the release draw. The other set-aside and equivalent mutants are those of 1.3 (4, 9, 29,
102 and 106 set aside, 92 equivalent).

Gate simulation
---------------

The RTL of 1.3 is unchanged, so its built netlists stand for this branch. Run
``gatesim_top``: ``signoff run -j 3 signoff/jfu_top.toml --only gatesim --out
build/signoff/gatesim_top`` with ``-D build``, ``-D bank`` and ``-D bank_signoff`` set to
the build folder of the 1.3 release rebuild. It passed 18 of 18 items in 216 s, and
``backlog`` passed on the synthesized and the final netlist from three random starts and
from all ones, with ``backlog_round_edges`` 10.00 in each.

What was not run
----------------

* No draw with another ``--seed``.
* The partition's own sign-off was not rerun, as its bench and RTL are unchanged.
* The whole sign-off of ``jfu_top`` was not run on this branch, only the groups above.
