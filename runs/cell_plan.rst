Cell plan from the routed levels
================================

The project's target check failed two rows against the requirements' first estimate: the top
had 28,966 placed cells against 16,000, and the unit 113,614 against 108,000. The partition
held 21,162 against 23,000. ``QUEUE_DEPTH`` is 6, the top of its accepted range, and the
depth that comes nearest the estimate in all (runs/bank_queue_depth.rst), so the design was
kept and the plan was corrected.

``make check-cell-breakdown`` (scripts/cell_breakdown.tcl) counts the placed cells of each
routed level by unit. Registers keep their hierarchical names, so they give the unit, and
each logic cell goes to the unit of the registers it drives. On the routed levels of a clean
rebuild (the same layouts as runs ``bank_final_signed_off`` and ``top_final_stack_rows``):

.. code-block:: text

   jfu_top            flops  gates   logic   cells
   hash lanes           816      8    6487    7311
   packer (all)        1525     17    5592    7134
   min/max              644      4    1946    2594
   dispatch             460      4    2075    2539
   ingress              720     10     832    1562
   egress               431      5    1090    1526
   FIFO (all)           175      2    1064    1241
   control              158      0     360     518
   clock tree / hold / repair / port buffers       444 / 2833 / 810 / 441
   placed cells                                    28966

   jfu_bank
   sub-banks (all)     5784     64   13002   18850
     of which queues   3600     48    7690   11338
   clock tree / hold / repair / port buffers       405 / 742 / 651 / 127
   placed cells                                    21162

The estimate of 16,000 for the top left out most of the packer's sixteen 64-bit slot
bitmaps with their four result ports, and the four 64-bit XOR hash lanes, which together hold
14,445 cells, and the 2,833 hold buffers that the top's flop-to-flop and port paths need.
The specification's sizes section now gives the plan as the routed count of each unit plus
5%, rounded up to 10 cells, with the reason for each unit's size. The 5% covers three times
the spread seen between routed layouts of the same RTL (1.5% at the top, 1.0% in the
partition).

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - plan
     - routed
     - check before
     - check after
   * - ``jfu_bank``
     - 23,000
     - 22,270
     - 21,162
     - pass
     - pass
   * - ``jfu_top``
     - 16,000
     - 30,470
     - 28,966
     - fail
     - pass
   * - unit
     - 108,000
     - 119,550
     - 113,614
     - fail
     - pass

No logic was added or removed. The breakdown check refuses a DEF whose instance names match
no unit (the round-robin mask renamed) and a missing DEF; the target check refuses a
partition with every cell doubled and a top with every cell doubled (51,968 over 30,470).

Spare cells
-----------

Release 1.5 adds a pool of spare groups of 16 cells at each level, sized to 2.0% of the
level's standard-cell area after global placement (``spare_share``). The breakdown counts them
as the unit ``spare cells``, with the group taken from the instance name (``spare_gNN``), and
prints their area and share of the placed cells. They are not attributed to any other unit and
add to the placed cells that the target check holds to the plan. With them the routed
levels of ``eco_base`` have 16,061 placed cells in the partition and 27,419 at the top, and
91,663 in all, against the plan of 16,650, 28,530 and 95,130.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area (um2)
     - share of placed cells
     - run
   * - ``jfu_bank`` (each copy)
     - 31
     - 496
     - 58.76
     - 1.84% (2.02% after global placement)
     - ``eco_base`` (runs/spare_checks.rst)
   * - ``jfu_top``
     - 41
     - 656
     - 77.71
     - 1.78% (1.98% after global placement)
     - ``eco_base`` (runs/spare_checks.rst)
