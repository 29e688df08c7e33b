Power recovery
==============

Release 1.3 recovers power at the 800 ps grade of release 1.2, with the function, ports,
outline, pin edges and period unchanged. Every SRAM now sits behind a clock gate of its own,
and two register groups of the top's control and packer got clock gates. This record gives
the power of release 1.2 as sign-off reads it, the changes, the trials that decided them and
what they gained. The release itself is in runs/release_1_3.rst.

Release 1.2 as sign-off reads it
--------------------------------

We ran sign-off's power check alone on the routed layouts of ``release_1_2``
(``signoff run --only power``, each level into a folder of its own, the top with the
partition's full sign-off report). Power is on the ``workload`` run of each level's bench at
800 ps, at the typical corner, with extracted wires. The partition figures reproduce the
release's 57.88 mW and the top's its 260.88 mW.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - partition
     - unit (top)
   * - total
     - 57.88
     - 260.88
   * - internal / switching / leakage
     - 28.82 / 1.27 / 1.07
     - 15.91 / 6.47 / 0.32
   * - clock / sequential / combinational
     - 1.07 / 1.37 / 0.65
     - 2.98 / 6.76 / 5.98
   * - macro
     - 54.78
     - 245.17

The three parts add up to the total less the full-rate figure that sign-off adds to every
SRAM (3.34 mW each, 26.72 mW for a partition's eight), and at the top less the four
partitions, which sign-off counts at their own runs' 57.88 mW. The macro group holds both.

Each partition SRAM takes 3.50 mW from the kit's view on the workload: 3.37 mW internal, 0.13
mW leakage and under 0.02 mW switching. The internal part is the clock pin's energy, about
1.35 pJ a clock edge, paid in every cycle. The SRAM enable rates, from the activity that
sign-off annotates (the share of the workload that ``ce_in`` is high):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - ``ce_in`` high (accesses per cycle)
     - ``we_in`` high
   * - partition, sub-banks 0 to 4
     - 0.2059
     - 0.0811
   * - partition, sub-banks 5 to 7
     - 0.2058
     - 0.0811
   * - top, both FIFO SRAMs
     - 0.00007
     - 0

The partition's bench sends about one request per cycle, spread evenly over the eight
sub-banks, and a set takes two accesses (read, then write), which gives about 0.2 per SRAM.
The unit's workload never stalls the join engine long enough to fill the output FIFO, so its
SRAMs are all but idle.

At these rates the SRAM clock gates can save at most 3.37 x (1 - 0.206) = 2.68 mW per
partition SRAM, 21.4 mW per partition and 92.3 mW for the unit with the FIFO SRAMs. That
allows about 36.5 mW for a partition and 168.6 mW for the unit, within the release's targets
of 42 mW and 190 mW, so the targets stand. The 3.34 mW per SRAM that sign-off adds, 113.6 mW
for the unit, is a floor that no design change moves.

Clock-gating coverage of 1.2 (``make clock-gating-coverage`` on the routed layouts and the
power tables above; flops behind an enable gate over all flops):

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - behind a gate
     - coverage
     - clock group (tree and gates)
     - gated / ungated flops
   * - partition
     - 5,184
     - 4,862
     - 93.8%
     - 1.074 mW
     - 0.823 / 0.547 mW
   * - top
     - 4,929
     - 4,199
     - 85.2%
     - 2.978 mW
     - 5.462 / 1.296 mW

The SRAMs are not counted as flops. None of the 34 was behind a gate.

SRAM clock gates
----------------

``jfu_sram`` now holds the macro and an ``ICGx3`` of its own, with a clock enable apart from
``ce`` and an assertion that ``ce`` implies the enable (design review P3). In a sub-bank the
enable is the OR of the registers behind ``memory_ce`` (clear, pending write, input register
and queue entries), which is the same set of cycles as ``ce`` without the issue decision. At
the FIFO it is a write or any stored entry, since a read is decided on the high SRAM's read
data. Both clock-tree stages take the gates' clock inputs off the net while the tree is
built, then place each gate at its SRAM's clock pin and choose its feeding tree net and size
(P1, P2). Two faults planted in the RTL fail the partition bench and stand as ``[[fault]]``
entries of the partition's sign-off: sub-bank 5's gate held off, and every sub-bank's enable
one cycle late (tests/cases/sram_gate_off.patch, sram_gate_late.patch). Both trip the
wrapper's assertion at the first clear after reset.

The first trial (commit c868451 with the clock-tree change, routed, sign-off power alone on
the routed partition) gave the partition 36.47 mW against 57.88 mW. Its SRAM clocks ran in
20.6% of the cycles, and the eight SRAMs' internal power fell from 26.95 to 5.59 mW. The eight
gates take 0.035 mW.

Three faults of the flow showed on the way, each at the tree or later (P4):

* With the scan enable free, setup repair after the tree met the paths from ``scan_en`` to
  the SRAM gates' test inputs, whose clocks run about 25 ps plus a gate delay ahead, and
  added 614 buffers to the partition for a 800 ps path that only shift mode has, at 10 ns.
  Setup after the tree and in the ECO is now repaired and counted in functional mode.
* At the top, setup repair with ``scan_en`` held at 0 took the buffers out of the constant
  enable tree and left one net of 71 loads, over the flow's bound of 64. The enable tree is
  now held while setup is repaired.
* A partition's register mean rose from -14.0 ps (tree estimate) to +9.5 ps at FF after
  routing, outside the clock-level window (-32 to +9 ps). The top's tree stage now adds the
  rise seen in the trials (12 ps at SS, 8 ps at FF) to its estimate and, where a copy would
  leave the window, moves the partition clock pin to another tree net, bare or behind a
  buffer. The copies then routed at -9.8 to -8.8 ps (SS) and +7.6 to +8.0 ps (FF).

The SRAM clocks keep their planned arrival. The routed partition's SRAM clocks lie 25.3 to
39.2 ps ahead of the register mean at SS, with transitions of 52 to 146 ps, against 30.8 to
41.4 ps ahead and 84 to 124 ps in ``release_1_2``. The FIFO SRAM clocks lie -3.8 and -10.2 ps
from the top's register mean (-12.2 and -5.5 ps in 1.2), at 54 and 91 ps.

The trials, each built from a clean stage list in a build folder of its own (runs/runs.csv):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - what it showed
   * - ``trial_1_3_gates_bank``
     - SRAM clock gates and the clock-tree change (c868451, 27127fa)
     - partition power 36.47 mW at sign-off; SRAM clocks at their planned advance; hold at FF
       +4.2 ps at sign-off, under the 6 ps margin
   * - ``trial_1_3_window_top``
     - the top register gates (5cf07fa to 19b8606)
     - the partitions routed +9.5 ps after the top mean at FF, outside the clock-level
       window, and the flow's final clock check stopped the run
   * - ``trial_1_3_drift_top``
     - the routing drift in the top's tree stage (0d2ac9c)
     - clock levels inside the window; sign-off of the top +52.7 ps setup, +5.1 ps hold at FF
       (the 3 ps margin restored), power 15.0 mW in the top's own cells and FIFO SRAMs

Gate enables, timed against the gates' own clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM gate is clocked ahead of the registers that launch its enable, so the enable has
less of the period than a register input. Its slack on the layouts of ``release_1_3``, in
functional mode, after the clock tree (placement estimates) and routed (extracted wires), from
the flow's timer (worst of both corners, so setup at SS):

.. list-table::
   :header-rows: 1

   * - gates
     - setup after the tree
     - setup routed
     - hold routed
   * - partition, eight sub-bank gates (``ICGx2`` to ``ICGx5``)
     - +195.0 to +303.5 ps
     - +192.4 to +313.6 ps
     - +94.4 to +162.1 ps
   * - top, the two FIFO gates (``ICGx4``)
     - +273.6 and +343.9 ps
     - +283.9 and +356.4 ps
     - +89.7 and +104.5 ps

The enables come from registers through an OR at most, so they are far from the period's
limit; sign-off timed them with every other endpoint and found no miss.

Top register groups
-------------------

``make clock-gating-coverage`` also sums the power of every ungated register group. Of the
top's groups that hold their value in most workload cycles and have an enable, these were
gated (expected gain from the 1.2 table: clock-pin and tree power times the share of cycles
with the gate shut, less the gate):

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - gate opens
     - expected gain
   * - ``u_control.seed``
     - 64
     - reset, or a seed packet executed (never in the workload)
     - 0.19 mW
   * - ``u_control.rb_word``
     - 64
     - the two readback states (never in the workload)
     - 0.15 mW
   * - ``u_packer.return_select``, ``ret_bit``, ``ret_hit``, one gate per partition
     - 92
     - a result from the partition, and the cycle after (35% of cycles)
     - 0.15 mW

The packer's slot registers (``awaiting`` and ``last``, 0.27 mW expected) were gated in a
trial and left out again: their enable leaves one branch of the hold that no input reaches,
and branch coverage fell from 99.63% to 99.27%, under release 1.2's. The 96 credit counters
of dispatch (0.13 mW) would need 32 gates of three flops each, and ``row_group`` and the FIFO
pointers gain under 0.07 mW each.

Hold margins at sign-off
------------------------

In ``release_1_2`` the top's hold at FF at sign-off was +1.7 ps against its repair margin of
3 ps. Four paths lay under 3 ps at sign-off, and the flow's estimate on the same routed
database read each of them higher:

.. list-table::
   :header-rows: 1

   * - path at FF
     - sign-off
     - flow
   * - ``u_egress.newer_word[23]`` to ``u_fifo_high`` ``wd_in[21]``
     - +1.73 ps
     - +3.68 ps
   * - ``newer_word[66]`` to ``wd_in[56]``
     - +2.60 ps
     - +3.79 ps
   * - ``newer_word[21]`` to ``wd_in[19]``
     - +2.87 ps
     - +3.84 ps
   * - ``in_lane_valid[3]`` to ``u_ingress.s0_lanes[3]``
     - +2.97 ps
     - +5.72 ps

The partition's timing views are not the cause: none of the paths passes a partition, and the
fast view is written in a session with the fast libraries alone (a view written again that
way came out the same). The cause is the extraction. The flow's own extraction reads 44.47 pF
of wire capacitance over the top's 27,831 nets against sign-off's 40.60 pF (+9.5%), so data
arrives later in the flow's reading. Sign-off's timing script run on the flow's SPEF gives
back the flow's figures on the three SRAM paths, and the flow's session on sign-off's SPEF
gives back sign-off's. Over the 115 endpoints under 10 ps the gap has a median of 0.5 ps and
a maximum of 3.0 ps. On the input-port path the port reference adds 1.1 ps: with both corners
loaded the flow takes a reference register other than the one sign-off takes at FF.

The ECO stage now repairs hold to the repair margin plus those 3 ps on its own extracted
wires (``eco_hold_margin``: 6 ps at the top, 9 ps in the partition). Repair and clock tree
keep their margins of 3 and 6 ps, and no endpoint that meets the ECO margin is padded. The
partition got the same change after its trial read +4.2 ps at sign-off (two write-data paths
into sub-bank 3's SRAM, +6.1 ps in the flow's reading).

Release 1.3 against 1.2
-----------------------

Sign-off's power check on the workload runs of ``release_1_3`` (the whole runs of both
levels), beside the same figures of 1.2 above:

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - partition 1.2
     - partition 1.3
     - unit 1.2
     - unit 1.3
   * - total
     - 57.88
     - 36.47
     - 260.88
     - 166.92
   * - internal / switching / leakage
     - 28.82 / 1.27 / 1.07
     - 7.48 / 1.19 / 1.07
     - 15.91 / 6.47 / 0.32
     - 8.08 / 5.97 / 0.33
   * - clock / sequential / combinational
     - 1.07 / 1.37 / 0.65
     - 1.05 / 1.39 / 0.67
     - 2.98 / 6.76 / 5.98
     - 2.80 / 5.63 / 5.69
   * - macro
     - 54.78
     - 33.36
     - 245.17
     - 152.80

Both power targets are met: 36.47 mW for a partition (at most 42 mW) and 166.92 mW for the
unit (at most 190 mW). The partition's eight SRAMs take 33.36 mW, of which 26.72 mW is the
full-rate figure that sign-off adds and 6.64 mW the kit's view (5.59 mW internal, 1.03 mW
leakage), so the gates saved 21.4 mW of the 21.4 mW that the access rate allows. The unit
saved 94.0 mW: 85.6 mW in the four partitions, 6.7 mW in the two FIFO SRAMs, which were
clocked in one cycle of the workload's 7,238, and 1.6 mW in the top's own logic. The SRAM
clocks ran in 20.6% of the cycles in each partition, the same share as ``ce_in`` was high,
since a sub-bank's enable covers exactly the cycles of its accesses.

Clock-gating coverage after (``make clock-gating-coverage`` on the layouts and power tables of
``release_1_3``; the four files in runs/power_recovery/ are its output for both releases):

.. list-table::
   :header-rows: 1

   * - level
     - flops behind a gate
     - coverage 1.2 / 1.3
     - clock gates 1.2 / 1.3
     - clock group 1.2 / 1.3
   * - partition
     - 4,862 of 5,184
     - 93.8% / 93.8%
     - 65 / 73
     - 1.074 / 1.050 mW
   * - top
     - 4,419 of 4,929
     - 85.2% / 89.7%
     - 50 / 58
     - 2.978 / 2.796 mW

The eight new gates of each partition drive SRAMs, not flops, so the partition's flop
coverage stays where it was. At the top the control's clock tree, gates and flops took
0.361 mW in 1.2 and 0.069 mW in 1.3, a gain of 0.29 mW against the 0.34 mW expected; the
packer's took 0.846 and 0.780 mW, a gain of 0.07 mW against the 0.15 mW expected, because
its share of the tree grew by 0.03 mW and the return registers' gates open in 35% of the
cycles.
