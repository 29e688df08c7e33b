Build flow
==========

Both levels are built by make, the partition ``jfu_bank`` first and then ``jfu_top``, which reads
the partition's abstract and timing views. Each stage is one script in flow/ that reads the
database of the stage before it and writes its own under ``build/LEVEL/``. The settings,
floorplan, pins and grid of each level are in flow/jfu_bank/ and flow/jfu_top/. The tools that
run each step are listed in tools/README.rst.

Stages
------

.. list-table::
   :header-rows: 1

   * - database
     - script
     - what it does
   * - ``1_synth.v``
     - tools/synth.tcl
     - synthesis of the level's RTL against its constraints
   * - ``2_1_floorplan``
     - flow/floorplan.tcl
     - outline, macros, tap cells and pins
   * - ``2_2_scan_swap``
     - flow/scan_swap.tcl
     - every plain flop swapped for its scan flop
   * - ``2_3_power_grid``
     - flow/power_grid.tcl
     - power grid and supply check
   * - ``3_1_global_place``
     - flow/global_place.tcl, flow/scan_stitch.tcl
     - a first placement, scan chains stitched by location, then a second placement
   * - ``3_2_detail_place``
     - flow/detail_place.tcl
     - port buffers, electrical and setup repair, detailed placement
   * - ``4_1_clock_tree``
     - flow/clock_tree.tcl (the top's is flow/jfu_top/clock_tree.tcl), flow/scan_reorder.tcl
     - SRAM clock gates, the tree, scan order after the tree, setup and hold repair
   * - ``5_1_global_route``
     - flow/global_route.tcl
     - global route, repair on routed wires, antennas
   * - ``5_2_detail_route``
     - flow/detail_route.tcl
     - detailed route
   * - ``5_3_eco``
     - flow/eco.tcl
     - repair on the extracted routed layout, copied unchanged when nothing misses
   * - ``6_final``
     - flow/finish.tcl, flow/extract.tcl
     - fill, DEF, extraction as sign-off runs it, timing on the extracted wires
   * - ``6_final.gds``
     - flow/stream_gds.py (the top merges its partitions in flow/jfu_top/merge_gds.py)
     - GDS

Build products go to ``build/``. Make a link from ``build/`` to a folder under /var/cache to
keep them between sessions.

Release command
---------------

.. code-block:: text

   make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

The release command builds both levels from a clean checkout to GDS, runs the whole sign-off of
both with the record (the top's after the partition's report), the release runs against that
record, flat timing, the project checks, the check of sign-off's hold against the repair
margins and the hand-off. It is safe under ``make -j``. ``make signoff`` does the same without
the release runs and the hand-off.

Continuous integration
----------------------

``make ci`` runs the sign-off command on the RTL and the testbenches of both levels (lock,
design, bench, coverage and mutants), every bench run again from three random starts and from
all ones, the backlog run's two planted faults, and the partition's port contract cases. It
then runs the partition flow through placement with its checks, the equivalence of the placed
partition netlist with the RTL, the early sign-off of both levels, the floorplan and scan checks
of both levels and the one-period check, each with its negative cases. On commit 088be65 it
took 18.9 minutes on a clean clone with an empty HOME, beside the sign-off of run
``release_1_4`` (load about 20 on 15 cores).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make bench``, ``make bank-bench``
     - the top and partition testbench runs in Verilator, with their figures
   * - ``make bench-starts``, ``make bank-bench-starts``
     - every run from three random starts and from all ones
   * - ``make bank-contract-negative``
     - the orders outside the partition's port contract, each of which must trip its assertion
   * - ``make model``
     - the protocol models (needs the ``rumur`` package, not in CI)
   * - ``make jfu_bank-final``, ``make jfu_top-final``
     - each level to routed DEF and GDS, ECO stage included
   * - ``make -k -j 4 release SIGNOFF_FLAGS=--record``
     - the release command (above)
   * - ``make signoff``
     - the release command without the release runs and the hand-off
   * - ``make handoff``
     - the hand-off views of both levels under ``build/handoff/`` from the layouts and reports of
       the same build folder
   * - ``make check-period``
     - the functional period is one value in ``design.json`` and ``designs/jfu_bank.json``
       (``scripts/set_period.sh NS`` writes both)
   * - ``make drc-seeds``, ``make drc-coverage``
     - sign-off's DRC again with other seeds (``DRC_LEVEL``, ``DRC_SEEDS``), and the union of the
       windows checked against 90% (partition) or 50% (top)
   * - ``make drc-own-windows``
     - every window of a level (``DRC_LEVEL``, ``DRC_JOBS``): the flow's DRC deck on each window
       that no draw of sign-off reached, judged against the rules sign-off lists as stock,
       latch-up markers judged with the rule's 30 um of context, and each window's source listed
   * - ``make drc-full``
     - the flow's DRC deck on the whole die, which takes hours
   * - ``make jfu_bank-paths``, ``make jfu_top-paths``
     - the worst setup path groups of a saved stage by launching and capturing unit
       (``PATHS_STAGE``)
   * - ``make checks``
     - scan shift, control outputs after reset, targets, cells by unit, clock across levels,
       sub-bank distances, latency on the netlists, spare cells (:doc:`checks`)
   * - ``make check-spares-bank``, ``make check-spares-top``
     - the spare groups of a finished level: members, tie nets, clocks, ``dont_touch``, place
       since global placement, pool share, utilization and spread (part of ``make checks``)
   * - ``make jfu_bank-eco-trial``, ``make jfu_top-eco-trial``
     - a metal-only ECO from eco/ on the routed level in ``ECO_BASE``, written to build/eco/
       (doc/integration.rst, section Metal-only ECOs); ``-signoff`` after the name signs it off
   * - ``make eco-drc-windows``
     - the own DRC check on every window that an ECO's rerouted nets and used spares touch
       (``ECO_DRC_LEVEL``, ``ECO_DRC_DIR``, ``ECO_DRC_BASE_DEF``, ``ECO_DRC_RUNS``)
   * - ``make check-eco-negative``, ``make check-eco-repair``
     - the ECO stage on bad changes, which it must refuse, and with a raised hold margin, which
       it must repair by spare delay cells
   * - ``make hold-classes``
     - the hold cells of both routed levels by the class of path they serve
   * - ``make correlation``
     - the flow's extraction and timer against sign-off's run on each routed level: wire
       capacitance and the slack of sign-off's 200 worst endpoints by path class, within 1% and
       1 ps
   * - ``make check-hold-margin``
     - sign-off's worst hold at FF in both modes against each level's repair margin (part of
       ``make release`` and ``make signoff``)
   * - ``make wire-rc``, ``make wire-rc-compare``
     - the wire values of the estimates fitted to a routed build and sign-off's extraction of it
       (``WIRE_RC_BUILD``), and the estimate against the routed layout before and after
   * - ``make check-sram-gates``
     - every SRAM clock pin of both routed levels is driven by a clock gate of its own (part of
       ``make checks``)
   * - ``make clock-gating-coverage``
     - flops behind a clock gate per level and unit, and the clock, gate and flop power from
       sign-off's power table
   * - ``make flat-timing``
     - flat timing across both levels at SS and FF in both modes

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - rtl/
     - the RTL, one module per file
   * - tb/, model/
     - the testbenches and the reference model, with the protocol models in model/murphi/
   * - sdc/
     - constraints by level and mode
   * - flow/
     - one layout script per stage, the ECO stage and the hand-off, with each level's settings,
       floorplan, pins and grid in flow/jfu_bank/ and flow/jfu_top/
   * - scripts/
     - the project's own checks and support scripts
   * - signoff/
     - sign-off configurations, locked limits and the pending list
   * - doc/
     - specification, interface, integration notes, review, budgets, floorplan, build flow,
       verification and checks
   * - runs/
     - the table of runs, the releases and a record of each run that decided something
   * - tools/
     - everything that names the team's four tools
   * - tests/
     - bad inputs and cases for the own checks
