Closure run from a clean checkout
=================================

Run ``closure_clean``: ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty build folder. The layouts were built from commit 0862245. While the partition's
sign-off ran, the clone was moved to a197b0d, whose later commits changed only documents,
project checks and signoff/pending (the row of the top's gate simulation came off once its
cause was fixed), so the top's sign-off, flat timing and the project checks ran at a197b0d
on the same layouts. The run took 123 minutes on four threads.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS jfu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` wrote the figures (runs/signoff.csv) instead
of comparing them. ``antenna`` is not applicable because the kit has no antenna rules.

Both ECO stages had nothing to change and passed the routed databases through
(``FLOW eco nothing to change``). The flow's figures were those of the earlier routed
layouts, cell for cell: the clean rebuild is reproducible.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``jfu_bank``
     - ``jfu_top``
   * - setup at SS, func
     - +88.5 ps
     - +50.4 ps
   * - hold at FF / SS, func
     - +10.4 / +23.7 ps
     - +9.7 / +23.6 ps
   * - setup at SS, shift
     - +9,199 ps
     - +5,203 ps
   * - register skew, clock slew (sign-off)
     - 21.3 ps, 26.5 ps
     - 11.2 ps, 26.6 ps
   * - IR drop, VDD / VSS
     - 0.135% (pin-fed)
     - 1.42% / 1.28% (bumps)
   * - power, workload
     - 52.67 mW (49.34 mW SRAMs)
     - 236.8 mW (223.0 mW SRAMs and partitions)
   * - placed cells, utilization
     - 21,162, 54.1%
     - 28,966
   * - die
     - 182.952 x 97.20 um (17,783 um2)
     - 378.324 x 246.78 um (93,363 um2)
   * - DRC
     - 0 markers in judged rules
     - 0 markers in judged rules (190 of 950 windows)
   * - mutants
     - 30/30, 20/20 (partition bench)
     - 27/30, 17/20 (top bench)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.6%
   * - gate simulation
     - 12 of 12
     - 16 of 16

The partition's power and its share of the top's IR drop now come from its own full-rate
workload run (runs/bank_main_bench.rst).

Flat timing
-----------

``make flat-timing`` read both routed netlists, each partition copy with its own SPEF:

.. code-block:: text

   FLAT func slow setup_wns_ps 42.6     hold_wns_ps 24.3
   FLAT func fast setup_wns_ps 262.7    hold_wns_ps 10.1
   FLAT shift slow setup_wns_ps 5162.6  hold_wns_ps 24.3
   FLAT shift fast setup_wns_ps 5305.0  hold_wns_ps 10.1
   FLAT func slow u_bank3 budget input_late_ps 196.7 (at most 450) input_early_ps 44.3 (at least 0) output_late_ps 193.8 (at most 414)
   FLAT func fast u_bank0 budget input_late_ps 95.5 (at most 450) input_early_ps 17.2 (at least 0) output_late_ps 103.2 (at most 414)
   FLAT func slow farthest worst_slack_ps 87.7

The port budgets hold in all four placements; the worst input arrives 196.7 ps after the mean
clock (budget 450), the worst output leaves 197.8 ps after it (limit 414), and the earliest
input comes 17.2 ps after it at FF. The way east from sub-bank 0 of the west partitions has
its worst stage at +87.7 ps at SS (``u_packer.rb_valid_q`` to ``u_egress.row_group[17]``); the
partition stage from sub-bank 0 to the result registers has +89.7 ps and the egress to
``out_bitmap[56]`` +197.6 ps.

The timer found 1,066 drivers without parasitics: the inverted carry outputs (``CON``) of
1,063 full adders at the top, and three read-data pins of a FIFO SRAM. Of the carry outputs,
1,060 were looked up in the netlist by name, and each drives a net with no load; the other
three were not traced. A driver without a load has no timed path.

Project checks
--------------

``make checks`` passed every check on the routed layouts:

.. code-block:: text

   SCAN PASS: 4 chains                      (partition, 4 x 1,480)
   SCAN PASS: 8 chains                      (top, 8 x 3,576 or 3,577)
   X-CHECK PASS: in_ready, out_valid and every partition rsp_valid, idle and crd_return known for 608 cycles
   TARGET all cells 113614 (plan 119550, first estimate 108000), srams 34 (exactly 34), slvt_pct 1.0
   TARGET CHECK PASSED
   BREAKDOWN jfu_bank PASSED / BREAKDOWN jfu_top PASSED
   CLOCK LEVELS CHECK PASSED                (partition skew 22.8 ps at SS, 13.5 ps at FF; limit 38)
   SUBBANK DISTANCE PASSED                  (nearest sub-bank 6, farthest sub-bank 0 in every copy)
   LATENCY PASS                             (synthesized and routed netlists of both levels)

The latency run on both netlist pairs gave 12 cycles in each of the eight hand-over cases and
13 for the second word of a two-group beat.

Release runs
------------

``make release`` on the same layouts, the partition's and the top's runs side by side:

.. code-block:: text

   SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars count the main bench of each level alone: the partition bench caught 30 of
30 and 20 of 20 mutants, the top bench 27 of 30 and 17 of 20. ``record`` compared every
figure with runs/signoff.csv and passed (26 and 33 items). The runs took 27 and 87 minutes.

``make handoff`` then packed both levels under build/handoff/ in 7 minutes, and every check
of the views passed (the abstract against the DEF ports, the Liberty arcs against both
netlists with their parasitics, and the written constraints read back).

Open and unchecked
------------------

* The top bench leaves six mutants alive, all in the partition's queue test bits and tags and
  its held-result entries, which the top's present request order never reaches (specification,
  section Partition). The partition bench catches every one of them.
* The deck ran on 190 of the top's 950 windows, as it does for a die of this size.
* The SRAM timing view is typical only and derated by 10%, so every figure through an SRAM,
  power and IR drop among them, is an estimate.
* The ECO stage's setup, slew and antenna repair branches have not run on a real miss.
