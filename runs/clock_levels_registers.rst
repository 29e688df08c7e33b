Flat clock check: registers and SRAMs apart
===========================================

The flat clock check (scripts/check_clock_levels.tcl) read 52.3 ps of register skew inside
each partition at SS, against its own 40 ps limit, while the partition's own sign-off read
21.3 ps. It counted 5,928 sinks in each partition against the partition's 5,920 registers.

Diagnosis
---------

The check told registers from macros by the ``is_macro`` property, which is not set when the
two netlists are linked flat. Every ``fakeram_256x64`` clock pin therefore counted as a
register: 5,920 flops and 8 SRAMs in each partition, and 4,929 flops and 2 SRAMs at the top.
Listing every sink with its arrival (build/checks/clock_levels/sinks_u_bank0.txt) showed the
spread:

.. code-block:: text

   u_bank0 at SS, mean of the registers 353.5 ps
   earliest sinks   SRAM clock pins of sub-banks 4 and 5     314.1 ps   -39.4 ps
   earliest flop    sub_bank[4].arrival_data[40]             343.6 ps
   latest flop      sub_bank[2].queue_entry[3].stored_tag[2] 366.4 ps

So 366.4 - 314.1 = 52.3 ps came from the SRAM pins, which the partition's tree clocks about
25 ps early on purpose (runs/bank_clock_tree.rst), and the registers alone spread over
22.8 ps. The tree was left as it is.

Fix
---

The check now counts flops alone as registers, lists the 65 clock gates of each partition as
tree nodes, and judges each SRAM clock pin against its planned advance: 25 ps ahead of the
register mean in a partition (``flow/jfu_bank/settings.tcl``) and on the mean at the top,
within 19 ps. The register skew limit is derived in the floorplan note, section Clocking,
from the hold budget of the partition ports, which gives 38 ps, and the partition mean must
sit within 9 ps after and 32 ps before the top mean. The flow's own clock reports use 38 ps
too. The negative target feeds the placed netlists (no tree) and a partition whose root
buffer is shrunk to ``BUFx2`` with ``crd_return[5]`` and the SRAM of sub-bank 0 moved onto the
root net (tests/cases/clock_levels_root_net.sed); it failed on skew (262.1 ps at SS), offset
(+103.3 ps) and the SRAM (-249.2 ps against -25).

.. list-table::
   :header-rows: 1

   * - figure at SS
     - before
     - after
   * - partition sinks counted as registers
     - 5,928
     - 5,920 (and 8 SRAMs apart)
   * - partition register skew
     - 52.3 ps (fail, limit 40)
     - 22.8 ps (limit 38)
   * - top register skew
     - 19.0 ps
     - 12.8 ps
   * - partition SRAMs against the register mean
     - not judged
     - -39.4 to -23.3 ps (planned -25 within 19)
   * - partition mean against the top mean
     - +1.8 to +2.3 ps
     - +1.8 to +2.3 ps
   * - verdict
     - CLOCK LEVELS CHECK FAILED
     - CLOCK LEVELS CHECK PASSED

The figures come from ``make check-clock-levels`` on the routed top of run
``top_levels_partition_pass`` and the routed partition of run ``bank_final_signed_off``. At FF
the partition registers spread over 13.5 ps. The closure run repeats the check on its own
layouts.
