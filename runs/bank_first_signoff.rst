First sign-off of jfu_bank
==========================

The routed partition (182.952 x 97.20 um, 21,372 cells) went through the whole sign-off run
with four cores. It ended::

    SIGNOFF FAIL jfu_bank (not signed off): 23 passed; failed: mutants, gatesim, structure, electrical, record

Layout, timing and the decks passed at once: no router or DRC violation, LVS clean, setup
+112.5 ps at SS and hold +10.4 ps at FF, register skew 24.2 ps, port skew 6.5 ps and IR drop
0.135%. Two failures were the partition's own:

* structure: ``fail unread_input: 1 unread inputs not listed under [[allow]] what =
  "unread_input": req_op[1]``. The interface reserves that bit, drives it 0 and never reads
  it, so it is now listed under ``[[allow]]`` with that reason.
* electrical: ``fail port_buffers: 4 ports meet logic with no buffer or pad between: clear,
  scan_out[1], scan_out[2], scan_out[3]``. The other ports had a buffer only where repair
  had put one for slew. The placement stage now buffers every port before it repairs
  anything, and the clock port is left to the tree.

The record check had no row yet, and the second run wrote one (runs/signoff.csv). The bench
checks are covered below.

Second run
----------

The partition was rebuilt from placement on with the port buffers (21,162 cells) and run again
whole, with ``--record``::

    SIGNOFF OPEN jfu_bank (not signed off): 25 passed; open: mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - placed cells
     - 21,372
     - 21,162
   * - utilization
     - 54.2%
     - 54.1%
   * - setup slack at SS
     - +112.5 ps
     - +88.5 ps
   * - hold slack at FF (both modes)
     - +10.4 ps
     - +10.4 ps
   * - clock latency at SS (register mean)
     - 233 ps
     - 251 ps
   * - register skew
     - 24.2 ps
     - 21.3 ps
   * - port register skew at SS
     - 6.5 ps
     - 7.6 ps
   * - clock slew at TT
     - 27.1 ps
     - 26.5 ps
   * - IR drop VDD / VSS
     - 0.135%
     - 0.135% / 0.126%
   * - DRC violations (markers of the rules that stock blocks break)
     - 0 (22,253)
     - 0 (22,362)
   * - router violations
     - 0
     - 0
   * - failed or open checks
     - mutants, gatesim, structure, electrical, record
     - mutants, gatesim (both pending), gatesim passed on its own later

Sign-off's setup slack is 17 to 35 ps better than the flow's on the same database. Part of
that is ``scan_en``, which the flow times at the functional period, and the functional figure
of the flow is still 17 ps under sign-off's. The IR drop is 0.14% of the 1% that
the partition may take. The power of 52.5 mW at the workload is mostly the SRAMs (49.3 mW),
and rests on their typical-only view, so the power and IR figures are estimates.

Bench checks
------------

* gatesim: in the second run the runs on the synthesized netlist passed, and every run on
  the final netlist stopped at time 0 from two of the three random starts and from all
  ones::

      %Error: jfu_dispatch.sv:275: Assertion failed in jfu_tb.dut.u_dispatch.g_credit_part[0].g_credit_sub[0].a_credit_range

  The assertions in rtl/jfu_dispatch.sv (``a_credit_range`` at line 275 and
  ``a_home_at_packet`` at line 298) were disabled only by the local reset of dispatch, which
  comes out of the top's reset pipeline. From a random or all-ones start that pipeline holds
  1 before the pin's reset reaches it, so the assertions judged the credit counters and the
  partition's ``crd_return`` before anything had been reset. The first run failed the same
  way on both netlists. This was a matter of the assertions, not of the layout. With the
  assertions of dispatch and the sub-bank held off until a full reset has been seen, a run of
  the gate check alone on the same netlists passed all 16 runs from every start, and its row
  left signoff/pending. The synthesized netlist did not change, since synthesis drops the
  assertion logic.
* mutants: 20 of 30 drawn mutants caught (66.7%), and 80% of the control draw, through the
  top's bench alone. The row stood in signoff/pending, as the testbench was not complete
  yet, until the partition's own bench joined in the third run.

The bench itself passed in both runs: latency 12 cycles, 13 for a beat that closes two
groups, and four keys a cycle in build, probe and merge.

Third run
---------

The same database went through a third whole run once the partition's own bench had joined
the configuration as an extra bench and the assertions waited for a full reset::

    SIGNOFF PASS jfu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Gate simulation passed all 16 runs from every start, and the mutants were caught 30 of 30
and 20 of 20 in control logic, with line and branch coverage at 100%. The layout, timing and
deck figures are those of the second run, since the database did not change, and the run
renewed runs/signoff.csv. signoff/pending holds no row for the partition.

The scan shift simulation passes on the final netlist, with the chains as ordered after the
tree: four chains of 1,480 flops, 256 bits each out as shifted in
(``make check-scan-bank SCAN_STAGE=6_final``).

Not run: flat timing with the top, since the top has not taken the routed partition's views
yet.
