Project checks with spare cells
===============================

Run ``eco_base`` is the first partition built to its final stage with the spare groups of
release 1.5: 31 groups of 16 cells, placed after the second global placement and fixed. We ran
the project checks of release 1.4 on it, and then the changed checks and the new spare check.
Its settings held ``spare_share`` 2.0 and ``spare_spread_limit`` 30 um. The top with spares
had not been built, so none of the top's checks below ran on it.

Cause and fix
-------------

Four checks of 1.4 failed or miscounted on the spares, although the layout holds what the
convention asks for.

* The floorplan check faulted every spare flop as a flop without scan (62 faults). Spare
  flops are plain ``DFFHQNx1`` cells outside the chains, so both scan rules now leave them
  out by name and count them. Every spare must also be fixed and in a row.
* The cell breakdown found 465 instances in no unit, and took the 31 spare tie cells for the
  flow's tie cells. Spares are now a unit of their own, counted by group with their area.
* The clock-gating coverage counted the 62 spare flops as ungated registers of the level, so
  the partition's own registers read 45.3% gated instead of 67.2%, and the level 92.7%
  instead of 93.8%. Spare flops now have their own line.
* The hold classes printed one resized-cell line per group for the 31 spare delay cells.
  They now have one line of their own.

The scan count needed no change. ``DFFHQNx1`` has no ``SI`` pin, so the netlist's count is
5,184 scan flops with or without spares, and the shift run passed on the placed and the
routed netlists.

The spare check on the final partition:

.. code-block:: text

   SPARES jfu_bank groups 31 complete 31 cells 496
   SPARES kept since global placement: 496 of 496
   SPARES area 58.76 um2 (1.895 um2 a group) of 3195.02 um2 standard cells; share 1.84% of all, 1.87% of the rest
   SPARES share after global placement 2.02% of 2910.01 um2 without spares, target 2.0% within 0.07
   SPARES utilization 54.34% with spares, 53.98% without (cells, taps and macros over 16343.07 um2 of core)
   SPARES spread 18.82 um over 5184 flops, limit 30.0 um, set by crd_return[14]$_SDFF_PP0_
   SPARES PASS jfu_bank

No line of the global placement, clock tree or scan swap logs holds ``ODB-0369`` or
``ODB-0370``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check on ``eco_base``
     - checks of 1.4
     - changed checks
   * - floorplan, placed and routed DEF
     - fail, 62 spare flops without scan
     - pass, chains 1296/1296/1296/1296, 62 spare flops left out, 496 spares fixed in rows
   * - floorplan negative cases
     - 
     - refused: settings, turned SRAM, loose spare and renamed spare flop
   * - cell breakdown, routed
     - fail, 465 instances in no unit
     - pass, 16,061 placed cells of which 496 spare cells in 31 groups
   * - cell breakdown negative case
     - 
     - refused
   * - clock-gating coverage
     - 92.7% of 5,246 flops
     - 93.8% of 5,184 flops, 62 spare flops apart, none gated
   * - hold classes
     - 344 hold cells, 31 lines for spare delay cells
     - 344 hold cells, 31 spare delay cells on one line
   * - scan shift, placed and routed netlists
     - pass, 4 chains of 1,296
     - unchanged
   * - scan negative case
     - refused
     - unchanged
   * - spare check
     - 
     - pass (above)
   * - spare check negative cases
     - 
     - refused: one cell moved, one inverter taken out, a flop made ``dont_touch`` and an
       ``ODB-0369`` line, and a missing final database

Not checked
-----------

* Every top check with spares: the floorplan check and its negative cases, the spare check
  with the band thirds, the cell breakdown, the coverage and the top scan run.
* The power half of the clock-gating coverage. It needs sign-off's power table of the same
  layout, and no sign-off run was made on ``eco_base``. The check fails against the table of
  release 1.4, as it must.
* The spare check's negative target reads the level's own settings, so it passes only once
  the settings hold ``spare_share`` and ``spare_spread_limit``.
