First placement of jfu_top
==========================

The top was synthesized from the committed RTL with the four partitions as macros, then
floorplanned, scan swapped, given its grid, placed with its chains stitched through the
partitions, and repaired for setup and hold at placement. The partitions were seen through
views written from the placed partition of runs/bank_outline.rst (175.932 x 97.20 um,
13,633 cells, ports in the east quarter), with ideal clocks and estimated wires. An earlier
placement at the plan's partition outline (190.08 x 105.84 um, die 392.58 x 264.06 um) gave
25,262 cells and +11.4 ps of setup slack at SS, and the die then shrank with the partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - die
     - 364.284 x 246.78 um
     - about 3:2
   * - cells after synthesis
     - 23,853 (4,854 flops)
     - 16,000 planned
   * - cells as placed, taps aside
     - 25,076 (189 hold buffers)
     - 16,000 planned
   * - band utilization (cells and taps over the band rows)
     - 26.6%
     -
   * - SLVT cells
     - 6.0%
     - at most 28%
   * - setup WNS at SS, functional paths
     - +52.6 ps
     - at least -45 ps
   * - setup WNS at SS, with ``scan_en`` free
     - +52.6 ps
     -
   * - setup TNS at SS
     - 0
     -
   * - hold WNS at FF
     - +0.2 ps
     -
   * - IR drop estimate, VDD and VSS
     - 1.2% and 1.0%
     - at most 2%

Timing counts scan flops, clock gates, 5% derates, 10% on the SRAMs and 25 ps of setup
uncertainty, with ideal clocks. The picture is ``build/jfu_top/reports/placement.png``
(``make jfu_top-picture``). The placer kept the data-flow order without regions. The median x
of each unit's flops is: ingress 42 um, hash lanes 75 to 120 um, min/max 105 um, control
141 um, dispatch 160 um (the channel is at 177 to 187 um), packer 223 um and egress 312 um,
in front of the FIFO SRAMs at 324 um. About 45 um of band between the packer and the egress
stays empty.

Cell count
----------

The top is 57% over its planned 16,000 cells as placed. A synthesis that kept the module
borders (a separate run for counting, 24,212 cells) shows where they are:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
   * - ``jfu_packer``
     - 7,034
     - 1,525
   * - ``jfu_hash``, four lanes
     - 7,352
     - 816
   * - ``jfu_minmax``
     - 2,326
     - 644
   * - ``jfu_egress``
     - 2,271
     - 531
   * - ``jfu_dispatch``
     - 1,692
     - 460
   * - ``jfu_ingress``
     - 1,521
     - 720
   * - ``jfu_top`` glue, SRAM wrappers and clock gates
     - 1,490
     -
   * - ``jfu_control``
     - 526
     - 158

The packer's sixteen slots of 64 hit bits and the four hash lanes make 60% of the top. The
locked size limit is 32,000, so sign-off is not at risk, but the plan's 16,000 is missed by
about 9,000 cells. The band has room for them at 27%.

Paths
-----

The worst functional path is the ``out_row`` counter of the egress, ``row_group + 1``
(``rtl/jfu_egress.sv``, 26 bits), which synthesis mapped as a ripple of OR2 stages:

.. code-block:: text

   Startpoint: u_egress.row_group[6]$_SDFFE_PP0P_
   Endpoint: u_egress.row_group[31]$_SDFFE_PP0P_
      65.34   65.34 v u_egress.row_group[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
      31.72   97.06 v _42074_/Y (OR2x2_ASAP7_75t_SL)
      25.14  122.21 v _42078_/Y (OR2x2_ASAP7_75t_SL)
     ...  21 OR2 stages in all, then an XOR and an AO32 ...
                    52.57   slack (MET)

The next paths are:

* ``u_ingress.g_lane[3].key[23]`` to ``g_hash[3].u_hash.s1_bits[12]`` (+56.2 ps): the skid
  select in front of the key (two AO32 and three inverters, 285 ps) and then three full adders
  used as XOR3 in the parity tree (320 ps);
* ``rst_n`` to ``u_egress.stored[7]`` (+80.4 ps): the egress uses the pin straight as a
  synchronous reset term, and the pin is about 130 um away in the southern channel;
* ``out_ready`` to ``u_egress.front_count[2]`` (+103 ps). The same input also reaches the
  packer's 9-bit reservation counter ``u_packer.reserved``, because ``eg_release`` is
  ``out_valid && out_ready``, so the 355 ps port delay, about 150 um of wire from the east
  edge and the counter update share one cycle. In an earlier run of the same RTL that path
  was the worst at +45.5 ps, so it moves with placement by tens of ps.

All of them meet at placement with ideal clocks, but the row counter and the ``out_ready``
path are the first that the clock tree and routing will squeeze. A carry-lookahead form of
the counter and a register on the release would each take one away.

The paths with ``scan_en`` free (+62 ps and on) end at the partition ``scan_en`` pins, whose
view asks for about 290 ps of setup (the partition's own ``scan_en`` tree). They exist only in
the flow, which leaves ``scan_en`` free: in ``func`` it is held at 0, and in ``shift`` the
period is 10 ns.

Flat timing
-----------

``make flat-timing`` read the placed top netlist and the placed partition netlist, with each
level's placement estimate of the wires and the partition file on each of the four copies.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst boundary setup (ps)
     - worst boundary hold (ps)
   * - func, SS
     - +52.6
     - +7.4
     - +227.1
     - +70.5
   * - func, FF
     - +230.7
     - +0.2
     - +318.6
     - +32.3
   * - shift, SS
     - +5164.5
     - +8.4
     - +5693.1
     - +70.5
   * - shift, FF
     - +5273.7
     - +0.2
     - +5784.6
     - +32.3

The worst flat path is the top's own row counter, equal to the figure of the top alone, so
no path across a partition boundary is near the limit with ideal clocks. The script stopped with ``FLAT FAIL`` when the
same design was read under a 700 ps clock (setup -151.3 ps). 1,376 drivers have no
parasitics: the tie cells and the clock nets, which a placement estimate leaves out.

Cause and fix
-------------

Scan into the partitions. The first stitch put each pair of partition chains after the last
top flop of its chain. Global placement then stopped on its constraint check:

.. code-block:: text

   FLOW FAIL: unconstrained endpoints:
   [WARNING STA-3792] a model cannot know that these pins switch as one: u_bank3/req_data[25], u_bank3/scan_in[0].

The last flop's QN also drives the dispatch output, so ``scan_in[0]`` and ``req_data[25]``
of the partition sat on one net. The partition chains now come first, straight from the
``scan_in`` pin, and the check passed.

Supply mesh. The first mesh had M8 and M9 straps at 21.6 um, fed by each rail's bumps 43.2
um apart on a staggered array. The drop estimate was over the 2% share of the top:

.. list-table::
   :header-rows: 1

   * - grid and feed
     - VDD
     - VSS
   * - mesh 21.6 um, staggered bumps 43.2 um
     - 4.06%
     - 4.23%
   * - mesh 10.8 um, checkerboard 43.2 um
     - 1.63%
     - 1.47%
   * - mesh 10.8 um, checkerboard 32.4 um
     - 1.18%
     - 0.96%

The worst points were the partition instances, which take 40 mW each, and the eastern SRAM,
which had no VDD bump east of x = 320 um. We halved the mesh pitch and moved to a checkerboard
centred on the die. These are estimates: flat activity, lumped partition power and a
typical-only SRAM view.

Sign-off
--------

``make ci-top-early`` (``signoff run signoff/jfu_top.toml --early``) gave SIGNOFF PARTIAL with
lock, exceptions, constrained and sdc passing in both modes: on the synthesized netlist in
83 s, and on the placed DEF, where the taps were judged too, in 255 s at four threads.

Not run or not checked
----------------------

* Clock trees of either level, routing, extraction and the whole sign-off run.
* Equivalence of the placed top netlist with the RTL.
* The partition views rest on a placed partition with ideal clocks, so the insertion delay
  that the top tree is to match is not known yet.
* The drop was only estimated. The sign-off analysis with the workload's power has not run.
* The floorplan check script covers the partition only. The top's pin sides, macro
  orientations, chains and layers were read off the DEF and the logs, not checked by a script.
