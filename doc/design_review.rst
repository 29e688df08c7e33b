Design review
=============

The plan was reviewed before design work, by readers who had only the requirements and the
plan. Each finding below was shown with a concrete case, and the plan was fixed for each.
A second reading of the plan and the requirements gave cases S1 to S5, which were settled in
the specification. Case S6 records what the narrowed partition contract of release 1.1 can
break, and the check that covers it. The last column names the test or run that covers the
case. Bench runs are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A set that merges into an earlier one frees no queue entry, so with one credit per
       freed entry its credit never returns; after ``QUEUE_DEPTH`` merges dispatch stops and
       the next packet waits for a drain forever. A merge and an issue in one cycle also
       need two returns.
     - high
     - A credit stands for a request. Each request returns one credit when retired by issue
       or by merge. ``crd_return`` carries a 2-bit count per sub-bank.
     - bench ``collisions`` (duplicate keys in adjacent lanes and beats, same-word sets every
       cycle, then a mode packet); credit assertions in ``jfu_dispatch``; credit-link
       protocol model
   * - R2
     - Sets X, K1, K2 on consecutive cycles at one sub-bank, K1 and K2 on one word: K2 meets
       K1's queue entry as it issues, its mask goes into the leaving entry and is lost, and a
       probe of K2 misses.
     - high
     - A set in flight is in exactly one of input register, queue entry, issue stage or
       pending write, and an arriving set merges into whichever holds its word. The
       pending-write mask is loaded from the issuing request together with any same-cycle
       merge.
     - bench ``collisions`` (the X, K1, K2 sequence, then a probe of K2; random duplicate
       words checked by probes after the drain); sub-bank pipeline protocol model
   * - R3
     - After a clear packet the top reads ``idle`` high before the partition has registered
       ``clear``, the drain passes and later sets are zeroed. After reset a clear can land
       on a partition port still in reset.
     - high
     - Clear is a handshake: ``idle`` low, then high, from every partition. Control leaves
       reset after every partition.
     - bench ``modes`` (clear, then builds to word 255 of all 32 sub-banks and a probe of
       each); bench ``reset`` (the same after a reset); assertion that ``in_ready`` is low
       while a clear runs
   * - R4
     - A partition outline sized from the synthesized area lands at 58 to 62% once scan,
       taps, tree and repair are added, and a taller partition breaks 3:2.
     - high
     - The outline is sized from the expected placed area, and the partitions are widened
       (about 190 x 105 um).
     - floorplan check script on the trial placement and on every routed partition
       (runs/)
   * - R5
     - Four packer slots carry one-beat groups at two keys per cycle only. A 64-row batch
       followed by an empty ``in_last`` beat never gets ``out_last``.
     - high
     - Sixteen slots (4-bit slot field, 10-bit tag). An empty ``in_last`` beat gives a
       closing word. A register stage and bypass sit ahead of the FIFO.
     - bench ``limits`` (one-beat and two-beat batches at full rate, a 64-row batch, a gap
       and an empty ``in_last`` beat, an empty batch); bench ``workload``
   * - R6
     - A credit loop of five or six cycles throttles a sub-bank to ``QUEUE_DEPTH`` / loop,
       under the set rate at depth 2.
     - medium
     - The loop is six cycles and ``QUEUE_DEPTH`` at least 3. A sub-bank conflict is defined
       against the lower of the SRAM rate and ``QUEUE_DEPTH`` / 6.
     - bench ``workload`` (conflict-free, four keys per cycle); bench ``collisions``
       (hot sub-bank rate against the formula)
   * - R7
     - With ``in_valid`` held high, a registered ``in_ready`` fed through the reset
       pipeline stays high for a few edges after reset is sampled, and beats are lost.
     - medium
     - Ingress and egress take ``rst_n`` from the pin. A beat offered at the first reset
       edge is dropped, as the specification states. ``in_ready`` stays low until the
       post-reset clear has ended.
     - bench ``reset`` (reset in mid-traffic with ``in_valid`` high, and a key in the first
       cycle after reset)
   * - R8
     - A beat that closes two groups gives two words from one last key; the second is
       accepted at cycle 13, and two wire stages would reach 15.
     - medium
     - The worst case is budgeted at 13, with one spare cycle for a wire stage.
     - bench ``latency`` (the two-group beat on every partition)
   * - R9
     - SRAM hold needs three to five buffers per flop-launched input at FF, about 1,800 to
       3,000 cells a partition, and on ``wd_in`` they would cost 85 to 105 ps of the merge
       loop.
     - medium
     - Up to five hold buffers per SRAM input are counted in the cell budget and outline.
       Hold delay goes before the merge OR, never on ``wd_in``. Useful skew on SRAM clocks
       is allowed.
     - routed partition sign-off hold at FF with the repair log's buffer count; SS report of
       the ``rd_out`` to ``wd_in`` path
   * - S1
     - A beat not yet dispatched holds no credit or slot, so a packet behind it can see a
       false drain and clear the filter under it.
     - high
     - Packets travel down the pipeline and wait at the head of dispatch, so every earlier
       beat is sent in full before the drain is checked.
     - bench ``modes`` (a packet right behind a partly dispatched beat; a seed packet right
       behind builds)
   * - S2
     - A packet while a probe group is partly filled waits for the group to close, which
       needs beats that cannot enter, so the unit hangs.
     - high
     - The drain waits for rows awaiting results, not for open groups. An open group stays
       open across the packet.
     - bench ``modes`` (readback while a probe group is open)
   * - S3
     - An empty ``in_last`` beat with an open group had two readings: a real-count word, or
       a zero-count word with the group left open.
     - medium
     - The open group closes as one word with its real count; a zero-count word is given
       only when no group is open.
     - bench ``limits`` (empty ``in_last`` beat with and without an open group)
   * - S4
     - After a stall, words must be written to and read from the single-port FIFO in the
       same cycles, which halves the rate for good.
     - high
     - An entry holds one word or two short words, so writes and reads together fit one
       access per cycle.
     - bench ``limits`` (stall until full, then one-beat batches at full rate)
   * - S5
     - A one-cycle reset releases the egress before the pipelined reset reaches the packer,
       and a stale word leaves after reset.
     - high
     - The reset is stretched at its root beyond the tree depth, and ingress and egress are
       held until every other register has been reset.
     - bench ``reset`` (one-cycle reset pulse in mid-probe traffic)
   * - S6
     - Release 1.1 narrows the partition to the orders that dispatch sends. A later change to
       dispatch or control that sends a test while a set is still in flight in a partition,
       for example a mode change whose drain leaves out the partitions' ``idle``, makes the
       test find a queued set or a pending write. The partition drops it, its row never
       returns, and the unit stops at its next drain.
     - high
     - The port contract is written in :doc:`interface` (section Port contract) and checked
       at the partition ports in every simulation of the unit and of the partition.
     - port checker ``tb/jfu_bank_contract.sv`` on all four partitions in every unit bench
       run and on the partition in its own bench, on RTL and in gate simulation; negative
       runs of the partition bench in CI (``make bank-contract-negative``); protocol model
       runs ``credit_link_no_counter`` and ``subbank_pipe_no_drain``

The plan of release 1.3, which stops each SRAM's clock in the cycles it is not accessed, was
reviewed in the same way against the RTL, clock-tree scripts and libraries of release 1.2.
It found P1 to P4. The results of their tests are in runs/power_recovery.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Both clock-tree scripts take every SRAM clock pin off the net and hang each pair (the
       two FIFO SRAMs at the top) on one buffer of the ungated tree, so a gate in the SRAM
       wrapper would drive nothing and the power would not move. Equivalence of the placed
       netlist does not see it.
     - high
     - Each SRAM clock pin stays on its own gate. The scripts take the gate's clock input
       off the net instead, and after the tree place the gate at its SRAM's pin and choose
       its feeding net and size.
     - flow check ``check_sram_gates`` in both clock-tree stages and ``make
       check-sram-gates`` on both routed levels, refused on a shared gate and a pin on the
       tree (``make check-sram-gates-negative``); sign-off ``equiv`` on both routed levels
   * - P2
     - The wrapper's ``ICGx1``, which repair may not size, gives about 180 ps and a 350 ps
       transition into the 25 fF SRAM clock pin at SS, over the macro's 227 ps limit, and
       moves the SRAM clock far from its planned advance, so that every flop-launched SRAM
       input would need hold delay at FF.
     - high
     - The SRAM wrapper has a gate of its own, which the clock-tree stage sizes from
       ``ICGx2`` to ``ICGx5`` and feeds from the tree net that keeps the pin at its planned
       arrival, with its transition under 150 ps. The gate's enable is timed against the
       gate's own clock.
     - each SRAM clock's arrival and transition in the clock reports against release 1.2;
       hold cells on SRAM inputs by class (``make hold-classes``)
   * - P3
     - ``ce`` of the two FIFO SRAMs depends through the front demand on the high SRAM's own
       read data, so a gated SRAM would launch into its own gate's enable, which the gate's
       delay captures early.
     - high
     - Every gate's enable comes from registers alone and is a superset of the access:
       a FIFO write or any stored entry at the top, and the registers behind ``memory_ce``
       in a sub-bank. ``ce`` stays exact, and the wrapper takes both.
     - assertion that ``ce`` implies the enable in every SRAM wrapper, in every bench run;
       setup of the gate enables at SS after the tree and at sign-off
   * - P4
     - At placement the gates are still connected and the clocks ideal, so power looks met
       and the enables are timed as register inputs. The existing gate enables lost about
       40 ps from placement to routing in release 1.2.
     - medium
     - Each gating change is judged after the clock tree or routed, for power, enable timing
       and clock levels.
     - power by sign-off's power check and enable slack from the routed trial layouts
       (runs/power_recovery.rst)

The plan of release 1.4, which makes the flow read routed layouts as sign-off does, returns
the hold repair margins to their plan, checks every DRC window of both layouts and catches the
unit bench's two surviving mutants, was reviewed against the flow, records and RTL of release
1.3. It found H1 to H4 and checked H5. The results are in runs/release_1_4.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - With up to 1 ps allowed between the flow's hold and sign-off's, an ECO that repairs to
       exactly the repair margin can sign off under it, and nothing compared sign-off's hold
       with the margin (release 1.2 was released at +1.7 ps against the top's 3 ps).
     - high
     - The ECO repairs to the repair margin plus the most by which the flow reads hold above
       sign-off (at least 1 ps), and a check in the release command compares sign-off's hold
       at FF in both modes with the repair margin.
     - ``make check-hold-margin``, refused on release 1.2's top report and on a report put
       under the margin (``make check-hold-margin-negative``); sign-off hold in the release
   * - H2
     - The DRC of every window does not fit after the release run (top draws beside it took 3
       to 5 min a window, the top's latch-up judging was stopped after 2 h 20 min in 1.2).
     - high
     - Latch-up judging timed and cut first; every DRC run started once the final layouts
       exist, with cores set aside, on a build whose GDS equals the release's.
     - the window union per level with each window's source and each latch-up marker's
       verdict (runs/drc_coverage_1_4.rst)
   * - H3
     - Sets to one word never meet a queue entry, so the existing collision run cannot fail
       the two surviving queue-merge mutants, and both meet the one set per two cycles that
       the interface gives.
     - high
     - A backlog run at every sub-bank of every partition, checked against a rate the
       specification states exactly.
     - both mutants failing the new check; the partition bench on the second; sign-off's
       mutant figures (runs/unit_bench_backlog.rst)
   * - H4
     - Extraction alone cannot bring hold within 1 ps: the flow's port reference register at
       FF is another than sign-off's when both corners are loaded.
     - medium
     - The timer is correlated too: port reference per corner, constraints read again on
       the routed wires, the timer's joined-input term off for routed timing.
     - the correlation table by path class before and after (runs/correlation.rst)
   * - H5
     - Once the changed unit bench is locked again, a checkout of 1.3 compared with the lock
       would differ in its bench.
     - checked
     - No change: the repository builds and signs off without the lock, so 1.3 stays
       buildable.
     - none

The plan of release 1.5, which adds spare cells to both levels, a metal-only ECO stage and
one trial change per level under sign-off's frozen check, was reviewed against the flow,
checks and records of release 1.4. It found E1 to E5. The results are in runs/release_1_5.rst,
runs/spare_checks.rst and runs/eco_metal_trial.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Spare flops with tied inputs, created after global placement, could stop the placement
       stage's unconstrained-endpoint check at both levels and in CI.
     - high
     - The check leaves out the spare cells' pins, found by name among the cells, and prints
       how many it left out. No false path is written for them.
     - the placement stage with spares at both levels (0 spare pins reported, since the tie
       cells make the inputs constant) and ``make check-flow-negative`` (unconstrained case
       still refused)
   * - E2
     - dont_touch on spare flops stops the clock tree (ODB-0370), the scan stitch and the ECO.
     - high
     - dont_touch on spare gates and tie cells only; spare flops are fixed but free; the ECO
       stage clears dont_touch before it connects a spare.
     - ``make check-spares-bank``, ``make check-spares-top``: no ODB-0369 or ODB-0370 in the
       stage logs, every spare with its place and master from placement to the final database
   * - E3
     - Spare scan flops outside the chains break the scan count and the shift check.
     - high
     - Spares are plain flops (DFFHQNx1, no scan input) outside the chains. The scan count
       counts scan inputs, so it counts stitched flops only; the floorplan checks leave spare
       flops out by name and print how many. A spare flop taken into use by an ECO is not
       scanned, and the ECO record says so.
     - ``make check-scan`` on the placed and routed netlists of 1.5, ``make
       check-scan-negative``; the trials' records
   * - E4
     - The top's channels hold no rows, so no spare can stand there.
     - medium
     - The top's groups stand in the band rows, spread over the west, centre and east unit
       groups by the placement of the flops they serve.
     - ``make check-floorplan-top`` with spares, the spread against its bound in ``make
       check-spares-top``
   * - E5
     - Sign-off's random DRC windows would almost never see a trial's changed wires.
     - medium
     - The trial's DRC is the own window check on every window that a rerouted net or a used
       spare touches, listed from the DEF difference; sign-off's draw is recorded where it
       fits.
     - ``make eco-drc-windows`` on each trial, and its negative case, a spacing fault planted
       on a rerouted net in a window without logic (runs/eco_metal_trial.rst)

Written into the plan as they stand: the cell breakdown check has a rule for spare cells and
the cell plan a line; the ECO stage recovers from the router's DRT-1231 stop by destroying the
named nets' wires and routing again, and its record states what else the router moved; the
trials follow the form of an ECO, with the change as a patch in eco/ and a sign-off
configuration of their own with a [frozen] table.

Noted without a failing case: the split of the IR-drop limit (1% partition, 2% top) depends
on the top's feed points, and the SRAM rows draw about 3.3 W/mm2 locally. Both are checked
by the sign-off drop analysis of each level.
