Project checks with spare cells
===============================

Run ``eco_base`` is the first build of both levels to their final stage with the spare groups
of release 1.5: 31 groups of 16 cells in the partition and 41 at the top, placed after the
second global placement and fixed. We ran the project checks of release 1.4 on it, and then
the changed checks and the new spare check. The settings of both levels held ``spare_share``
2.0 and ``spare_spread_limit`` 30 um.

Cause and fix
-------------

Four checks of 1.4 failed or miscounted on the spares of both levels, although the layouts
hold what the convention asks for.

* The floorplan checks faulted every spare flop as a flop without scan (62 faults in the
  partition, 82 at the top). Spare flops are plain ``DFFHQNx1`` cells outside the chains, so
  both scan rules now leave them out by name and count them. Every spare must also be fixed
  and in a row, and at the top inside the band.
* The cell breakdown found 465 instances in no unit in the partition and 615 at the top, and
  took the spare tie cells for the flow's tie cells. Spares are now a unit of their own,
  counted by group with their area.
* The clock-gating coverage counted the spare flops as ungated registers of the level, so the
  partition's own registers read 45.3% gated instead of 67.2% and the partition 92.7% instead
  of 93.8%, and the top 88.2% instead of 89.7%. Spare flops now have their own line.
* The hold classes printed one resized-cell line per group for the spare delay cells (31 and
  41 lines). They now have one line of their own.

The scan count needed no change. ``DFFHQNx1`` has no ``SI`` pin, so the netlists count 5,184
scan flops in the partition and 4,929 at the top with or without spares, and the shift runs
passed on the placed and routed partition netlist and on the routed pair.

The spare check on the final levels:

.. code-block:: text

   SPARES jfu_bank groups 31 complete 31 cells 496
   SPARES kept since global placement: 496 of 496
   SPARES area 58.76 um2 (1.895 um2 a group) of 3195.02 um2 standard cells; share 1.84% of all, 1.87% of the rest
   SPARES share after global placement 2.02% of 2910.01 um2 without spares, target 2.0% within 0.07
   SPARES utilization 54.34% with spares, 53.98% without (cells, taps and macros over 16343.07 um2 of core)
   SPARES spread 18.82 um over 5184 flops, limit 30.0 um, set by crd_return[14]$_SDFF_PP0_
   SPARES PASS jfu_bank

   SPARES jfu_top groups 41 complete 41 cells 656
   SPARES kept since global placement: 656 of 656
   SPARES area 77.71 um2 (1.895 um2 a group) of 4365.73 um2 standard cells; share 1.78% of all, 1.81% of the rest
   SPARES share after global placement 1.98% of 3931.10 um2 without spares, target 2.0% within 0.05
   SPARES utilization 83.44% with spares, 83.36% without (cells, taps and macros over 88117.55 um2 of core)
   SPARES spread 18.25 um over 4929 flops, limit 30.0 um, set by u_packer.ret_bit[0]$_DFF_P_
   SPARES band thirds: west 13, centre 17, east 11
   SPARES PASS jfu_top

No line of the global placement, clock tree or scan swap logs of either level holds
``ODB-0369`` or ``ODB-0370``. The top's core holds the partitions as macros, so its
utilization counts them.

Results
-------

.. list-table::
   :header-rows: 1

   * - check on ``eco_base``
     - checks of 1.4
     - changed checks
   * - floorplan, placed and routed DEF
     - fail: 62 spare flops without scan in the partition, 82 at the top
     - pass: 62 and 82 spare flops left out, 496 and 656 spares fixed in rows, chains as in 1.4
   * - floorplan negative cases, both levels
     - 
     - refused, with the new case of a loose spare and a renamed spare flop
   * - cell breakdown, routed
     - fail: 465 and 615 instances in no unit
     - pass: 16,061 and 27,419 placed cells, of which 496 and 656 spare cells
   * - cell breakdown negative case
     - 
     - refused
   * - clock-gating coverage
     - partition 92.7% of 5,246 flops, top 88.2% of 5,011
     - partition 93.8% of 5,184, top 89.7% of 4,929, spare flops apart and none gated
   * - hold classes
     - 344 and 846 hold cells, 31 and 41 lines for spare delay cells
     - 344 and 846 hold cells, the spare delay cells on one line
   * - scan shift, partition (placed and routed) and top (routed pair)
     - pass: 4 chains of 1,296, 8 top chains of 3,208 or 3,209
     - unchanged
   * - scan negative case
     - refused
     - unchanged
   * - spare check, both levels
     - 
     - pass (above)
   * - spare check negative cases
     - 
     - refused: one cell moved, one inverter taken out, a flop made ``dont_touch`` and an
       ``ODB-0369`` line, and a missing final database

Not checked
-----------

* The power half of the clock-gating coverage. It needs sign-off's power table of the same
  layout, and no sign-off run was made on ``eco_base``. The check fails against the tables
  of release 1.4, as it must.
* The spare check's negative target plants faults in the partition only.
* The top scan run on the placed netlists.
* The spare check's negative target reads the level's own settings, so it passes only once
  the settings hold ``spare_share`` and ``spare_spread_limit``.

On the release build
--------------------

The release command of run ``release_1_5`` ran every check of ``make checks`` on its own
layouts, which equal those of eco_base DEF for DEF, and ``make check-spares`` there printed the
same groups, area, share, utilization and spread as above (runs/release_1_5.rst, section Spare
pool), with no ODB-0369 or ODB-0370 in the stage logs of either level.
