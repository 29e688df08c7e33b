Gate simulation from random and all-ones starts
===============================================

The top's whole sign-off left ``gatesim`` open at 0 of 16 items (run
``top_levels_partition_pass``, runs/top_first_signoff.rst). Every run failed from the third
random start and from all ones, on the synthesized and on the routed netlist, at the same
edge:

.. code-block:: text

   ERROR latency edge 2: in_ready 1 out_valid 1 after an edge with rst_n low
   ERROR latency edge 2: unexpected word: kind 1 bitmap ffffffffffffffff row 4294967295 count 127 last 1

Diagnosis
---------

We first ran the RTL bench from the same starts (``+verilator+rand+reset+1``, and
``+verilator+rand+reset+2`` with seeds 1 to 3), built both as ``make bench`` builds it and as
sign-off's gate simulation builds it. Every run passed, so we looked at the netlist.

In the synthesized netlist ``in_ready`` comes from one flop, ``u_ingress.in_ready``, whose
input is the inverse of an OR that holds ``~(io_hold_n & rst_n)``. With ``rst_n`` low that
input is 0, so the flop clears at the first rising edge. The register was not merged, it has
no clock gate in front of it, and no constant from reset was used. The netlist was correct.

We then rebuilt sign-off's gate simulation of the synthesized netlist with one change to the
bench, which printed the time and clock with each error:

.. code-block:: text

   ERROR latency edge 2: in_ready 1 out_valid 1 after an edge with rst_n low (time 0 clk 0 rst_n 0)

The error came at time 0, before any rising edge. The bench reads the clock through its
interface, whose copy of ``clk`` takes the start state like every other variable. From all
ones, and from some random starts, that copy starts high and falls to the bench's 0 at time
0. The bench's cycle task waited for a falling edge alone, so it counted that fall as the end
of the first cycle and judged the outputs while they still held their start values. Whether
the copy is a variable of its own depends on how the simulator builds the model, which is why
the RTL builds never showed it. The fault was in the bench, not in the design.

Fix
---

The cycle task now waits for a rising edge and then a falling edge, so a cycle ends only on
a falling edge that follows a rising one (tb/jfu_tb.sv, task ``cycle``). The steady-state
timing of the bench is unchanged. The partition bench was checked for the same fault.

``make bench-starts`` runs every run of design.json again from three random starts and from
all ones on the RTL, and CI runs it with ``make bench-starts-negative``, which must refuse a
copy of the ingress that keeps ``in_ready`` out of its reset (the ``reset`` run from all ones
fails with ``in_ready 1 out_valid 0 after an edge with rst_n low``).

.. list-table::
   :header-rows: 1

   * - build
     - start
     - before
     - after
   * - synthesized netlist, ``latency``
     - all ones
     - BENCH FAIL at edge 2, time 0
     - BENCH PASS
   * - synthesized netlist, ``latency``
     - random, seed 3
     - BENCH FAIL at edge 2, time 0
     - BENCH PASS
   * - RTL, every run
     - all ones, random seeds 1 to 3
     - BENCH PASS
     - BENCH PASS (``make bench-starts``, 32 runs, 47 s)

Not shown here
--------------

The RTL builds did not reproduce the time-0 fall from any start, so ``bench-starts`` on the
RTL guards the starts only as far as the simulator's RTL build lets a start reach the
bench's variables. Two copies of the ingress with a reset removed (``in_ready`` and the skid
buffer's valid bit) passed the ``latency`` run from all ones as well as from zeros: in the
RTL build those flops started at 0 from every start, while other registers of the same
module took the start value. We did not find out why. Gate simulation in the whole sign-off
runs the netlists from the same four starts and is the check of record. The whole sign-off
of the closure run (runs/closure_clean.rst) passed gate simulation on both netlists, 16 of 16
items, every run from the three random starts and from all ones, and the row left
signoff/pending.
