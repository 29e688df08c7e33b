Wire values for the estimates, fitted to the 1.3 layouts
========================================================

Every stage before routing times the design on estimated wires. Up to release 1.3 their
resistance and capacitance came from the platform's setRC.tcl, a correlation made on other
designs, and the stages after placement set the clock wire to M5's values. Against sign-off's
extraction of the routed 1.3 layouts, the tree stage's estimate put the partition's registers
22.4 ps late at SS and the top's SRAM clocks up to 26.7 ps late, and the top's clock tree
added a drift of 12 ps (SS) and 8 ps (FF), taken from trials, to each partition's clock
level. We fitted the values to this design's routed layouts, one file per level
(flow/jfu_bank/wire_rc.tcl, flow/jfu_top/wire_rc.tcl), and compared the estimates before and
after on the 1.3 databases.

The material is the build of the ``release_1_3`` run (commit a72b1d9): the routed layouts
(6_final.def, equal byte for byte to the DEF that sign-off exported), the tree-stage databases
(4_1_clock_tree.odb) and sign-off's extraction of each level (signoff/LEVEL/parasitics/SS.spef:
OpenROAD's extract_parasitics with rcx_patterns.rules, model 0 and the cut resistances that
sign-off sets). The flow's own 6_final.spef was not used.

Fit
---

``make wire-rc`` runs scripts/derive_wire_rc.py on each level in two steps.

* Layers and vias. Each net's extracted capacitance is fitted by least squares to its routed
  length per layer, and its resistance to those lengths and its vias per cut layer, with each
  net weighted by 1/length, so that long nets set the values and every class keeps its total.
  These become ``set_layer_rc``, which the global-route estimate uses, and the placement
  estimate for clock trunks. Capacitance has no via term, because no estimate carries via
  capacitance.
* Signal and clock wires. ``set_wire_rc`` is fitted against the placement estimate's own
  length of each net, read from an estimate of the routed placement with every value at
  1 kohm/um and 1 fF/um, after the estimate's own via resistance (a second estimate, with the
  fitted vias alone) is taken off the extracted resistance. Capacitance per um keeps the
  class's total. Resistance per um weights each net's error by its capacitance, because
  resistance costs delay in proportion to the capacitance it charges. Unweighted, the many
  short nets, whose vias the estimate undercounts (about 48 ohm for a three-pin net against
  195 ohm of vias on an average routed net), would set a value above that of the long nets.

Each level keeps its own file. Resistance per layer agrees between the levels to 0.5%, as it
must for one metal stack, but capacitance per um does not: the partition is the denser, and
its estimate needs 0.171 fF/um on signal wires where the top needs 0.149. One file for both
would put a bias of about 7% on each level.

.. list-table:: Fitted values against the platform's (resistance ohm/um, capacitance fF/um, vias ohm)
   :header-rows: 1

   * - value
     - platform
     - partition
     - top
   * - M2
     - 46.2, 0.185
     - 30.0, 0.163
     - 29.8, 0.153
   * - M3
     - 36.3, 0.154
     - 31.3, 0.160
     - 31.4, 0.144
   * - M4
     - 20.3, 0.189
     - 18.0, 0.162
     - 18.0, 0.141
   * - M5
     - 19.3, 0.172
     - 19.0, 0.167
     - 19.0, 0.139
   * - M6
     - 11.9, 0.176
     -
     - 11.9, 0.145
   * - M7
     - 12.5, 0.147
     -
     - 12.5, 0.150
   * - V1, V2, V3
     - 17.2
     - 17.5, 17.6, 17.9
     - 17.5, 17.6, 17.8
   * - V4, V5, V6
     - 11.8, 11.8, 8.2
     - 12.3
     - 12.3, 12.3, 8.6
   * - signal wire
     - 32.3, 0.173
     - 34.6, 0.171
     - 32.7, 0.149
   * - clock wire
     - M5's values in every stage after placement
     - 30.3, 0.138
     - 19.5, 0.136

The script keeps its residuals per net class in build/wire_rc/LEVEL/fit.txt. As model over
sign-off per net (median, 10% and 90% of nets, total):

.. list-table::
   :header-rows: 1

   * - model, class
     - partition
     - top
   * - layers, signal C
     - 0.981, 0.787 to 1.240, 0.979
     - 0.984, 0.779 to 1.213, 0.995
   * - layers, signal R
     - 1.001, 0.998 to 1.003, 1.000
     - 1.000, 0.998 to 1.003, 1.000
   * - layers, clock C
     - 1.184, 1.013 to 1.361, 1.204
     - 1.101, 1.006 to 1.223, 1.093
   * - layers, clock R
     - 0.999, 0.998 to 1.001, 0.999
     - 0.999, 0.996 to 1.001, 0.999
   * - wires, signal C
     - 1.095, 0.843 to 1.608, 1.000
     - 1.046, 0.811 to 1.382, 1.000
   * - wires, signal R
     - 0.805, 0.651 to 1.015, 0.880
     - 0.746, 0.558 to 1.101, 0.884
   * - wires, signal R, longest 10%
     - 0.935, 0.739 to 1.338, 0.926
     - 1.093, 0.693 to 1.787, 1.022
   * - wires, clock C
     - 0.998, 0.886 to 1.188, 1.000
     - 1.008, 0.910 to 1.162, 1.000
   * - wires, clock R
     - 0.748, 0.632 to 1.218, 0.835
     - 0.497, 0.438 to 0.806, 0.579

With vias of their own the layers give each net's resistance to 0.3%. The fitted vias lie 2 to
5% above the cut resistances that sign-off sets. Capacitance per net spreads by about 20% either
way with the neighbours a net has, which no value per um can follow. Clock nets carry 8 to 17%
less capacitance per um than the layer model, because the upper tree nets run on the tree's
non-default rule with double spacing. The clock wire's resistance is fitted on the long trunks,
which run on M6 and M7 at the top, so the short leaf nets read low; the layout tool prices leaf
clock nets by the signal wire anyway (below).

Estimate against routed
-----------------------

``make wire-rc-compare`` runs the placement estimate on the routed placement and on the
tree-stage database of each level, once as 1.3 set it (platform) and once with the fitted
file (fitted), and the routed database with sign-off's extraction at both corners. The
routed register means agree with sign-off's own clock sinks to 0.1 ps (partition 269.47
against 269.51 ps at SS, top 389.84 against 389.92 ps). The estimate on the routed placement
equals the one on the tree-stage database to 0.01 ps at every sink, because no clock cell or
sink moved after the tree stage, so every difference below is the wire model's.

.. list-table:: Per net, placement estimate over sign-off (median, 10% to 90%, total)
   :header-rows: 1

   * - level, class, value
     - platform
     - fitted
   * - partition, signal, C
     - 1.112, 0.856 to 1.633, 1.015
     - 1.095, 0.843 to 1.608, 1.000
   * - partition, signal, R
     - 0.762, 0.618 to 0.956, 0.828
     - 0.805, 0.651 to 1.015, 0.880
   * - partition, clock, C
     - 1.233, 1.079 to 1.435, 1.230
     - 1.197, 0.990 to 1.388, 1.184
   * - partition, clock, R
     - 0.817, 0.695 to 1.231, 0.817
     - 0.862, 0.737 to 1.239, 0.848
   * - top, signal, C
     - 1.217, 0.944 to 1.608, 1.163
     - 1.046, 0.811 to 1.382, 1.000
   * - top, signal, R
     - 0.731, 0.545 to 1.086, 0.870
     - 0.746, 0.558 to 1.101, 0.884
   * - top, clock, C
     - 1.250, 1.090 to 1.410, 1.219
     - 1.080, 0.936 to 1.212, 1.046
   * - top, clock, R
     - 0.772, 0.601 to 1.261, 0.782
     - 0.785, 0.613 to 1.283, 0.791

.. list-table:: Largest difference, tree-stage estimate less routed, ps
   :header-rows: 1

   * - figure
     - corner
     - platform
     - fitted
   * - partition SRAM clock arrival (8 SRAMs)
     - SS
     - 21.7
     - 12.4
   * -
     - FF
     - 12.2
     - 6.0
   * - partition SRAM offset from the register mean
     - SS
     - 4.2
     - 4.0
   * -
     - FF
     - 2.2
     - 2.4
   * - top FIFO SRAM clock arrival (2 SRAMs)
     - SS
     - 26.7
     - 12.4
   * -
     - FF
     - 18.9
     - 11.3
   * - top FIFO SRAM offset from the register mean
     - SS
     - 8.3
     - 8.3
   * -
     - FF
     - 8.6
     - 8.5
   * - partition clock level at the top (4 partitions)
     - SS
     - 7.7
     - 2.6
   * -
     - FF
     - 3.3
     - 1.9

The partition clock level is the offset of a partition's register mean from the top register
mean as flow/jfu_top/clock_report.tcl computes it, with the partition's insertion delay taken
from the routed partition under sign-off's extraction (269.5 ps at SS, 160.2 ps at FF) on both
sides. Routed, the four partitions sit at -10.3 to -10.4 ps (SS) and -0.1 to -0.2 ps (FF). The
tree stage estimated -18.0 to -17.6 and -3.4 to -3.1 ps with the platform's values, and
-8.2 to -7.9 and +1.5 to +1.8 ps with the fitted ones. The estimate now sits 2.1 to 2.6 ps (SS)
and 1.6 to 1.9 ps (FF) above the routed level, where 1.3 allowed a rise of 12 and 8 ps.

What remains
------------

* The partition's estimate is still 12.6 ps late on the register mean at SS (6.4 ps at FF),
  and its SRAMs move with it, so their offsets from the mean err by 4.0 ps at most, as in
  1.3. On the clock path to ``clear_word[0]`` the first three tree levels carry 9 of the
  11 ps. Their nets run on the tree's non-default rule at 0.093 to 0.099 fF/um
  (``clknet_0_clk``: 4.97 fF over 50.4 um), while the estimate prices clock trunks at 0.9 of
  the clock layers' value, 0.148 fF/um. The estimate knows no non-default rule, and lowering
  M4 and M5 for the tree would take the same third off the signals on those layers in global
  route.
* Leaf clock nets are priced by the signal wire (0.171 fF/um in the partition) and route at
  0.135 fF/um. A trial with the signal wire at the clock values moved the partition's mean by
  1.0 ps only, so the file keeps the signal value.
* The top's ``u_fifo_low`` SRAM reads 12.4 ps late. The net from its clock gate west of the
  western SRAM runs 27.6 um over that SRAM on M6 (434 ohm, 2.8 fF routed), and the estimate
  prices it at the signal wire's 32.7 ohm/um (1,078 ohm) into a clock pin of about 25 fF.
  A value per um cannot tell a long net on M6 from the signal mix.

The differences that remain at the partition are common to its registers and SRAMs, so they do
not move the tree's choices, which aim at offsets from the register mean. The top's partition
levels are the figure the tree steers on, and there 2.6 ps remain.

Tree stage with the fitted values
---------------------------------

Both tree stages ran once on the 1.3 placed databases with flow/load.tcl sourcing the new
files, to see that the stages take them (build/wire_rc/tree_trial). Neither tree was routed,
so their estimates are not judged here.

.. list-table::
   :header-rows: 1

   * - tree stage figure
     - 1.3
     - fitted values
   * - partition register insertion at SS, min, mean, max
     - 271.3, 291.9, 303.0 ps
     - 240.8, 251.3, 265.2 ps
   * - partition SRAM offsets at SS
     - -38.2 to -25.4 ps
     - -33.5 to -21.4 ps
   * - partition hold cells, functional setup WNS at SS
     - 287, +126.2 ps
     - 178, +27.1 ps
   * - top clock level at SS, at FF
     - -16.6 to -16.2, -3.1 to -2.8 ps
     - -8.2 to -8.0, -1.4 to -1.3 ps
   * - top hold cells, functional setup WNS at SS
     - 950, +35.4 ps
     - 1,098, +31.2 ps

Both clock checks passed. The partition's functional setup margin at the tree stage falls from
126 to 27 ps, which was not looked into and needs a look before the partition is routed.

Integration
-----------

flow/load.tcl sources flow/LEVEL/wire_rc.tcl after the platform's setRC.tcl, so that the
platform keeps the layers and vias that the file does not set. The stages after placement and
both clock reports no longer set the clock wire to M5, and the top's tree takes a drift of
-2.4 ps at SS and -1.7 ps at FF, the mean rise from the fitted estimate to the routed level on
the 1.3 tree above, in place of the 12 and 8 ps of 1.3. The final clock check stays.
flow/jfu_top/bank_views.tcl still sources setRC.tcl, which only a placed partition without
extraction would use.

On the 1.4 layouts
------------------

``make wire-rc-compare WIRE_RC_BUILD=<the build of run release_1_4>`` compares the tree stage
of the 1.4 layouts, built with the fitted values, with their routed layouts under sign-off's
extraction. The platform column prices the same 1.4 tree-stage databases with the platform's
values, for comparison.

.. list-table:: Largest difference, tree-stage estimate less routed, 1.4 layouts, ps
   :header-rows: 1

   * - figure
     - corner
     - platform
     - fitted (as built)
   * - partition SRAM clock arrival (8 SRAMs)
     - SS
     - 23.2
     - 15.5
   * -
     - FF
     - 14.5
     - 9.0
   * - partition SRAM offset from the register mean
     - SS
     - 7.8
     - 6.3
   * -
     - FF
     - 5.1
     - 4.5
   * - top FIFO SRAM clock arrival (2 SRAMs)
     - SS
     - 31.7
     - 15.1
   * -
     - FF
     - 18.4
     - 9.6
   * - top FIFO SRAM offset from the register mean
     - SS
     - 7.7
     - 8.2
   * -
     - FF
     - 7.0
     - 7.4
   * - partition clock level at the top (4 partitions)
     - SS
     - 14.8
     - 2.3
   * -
     - FF
     - 8.0
     - 1.4

At the end of the 1.4 tree stage the four partition levels were estimated at -5.9, -5.1, +1.3
and +2.6 ps (SS) and +1.1, +1.6, +4.8 and +5.8 ps (FF); routed they are -3.6, -3.7, +3.5 and
+3.7 ps and +2.5, +2.9, +6.1 and +6.8 ps, inside the window of -32 to +9 ps. The level rose
from the estimate by 1.1 to 2.3 ps at SS and 1.0 to 1.4 ps at FF, where the drift taken from
the 1.3 tree (-2.4 and -1.7 ps) expected it to fall, so the tree's prediction was off by up to
4.7 ps (SS) and 3.1 ps (FF), against the 12 and 8 ps allowed in 1.3. The drift setting was
not changed after this layout, since a change moves the layout and there was no time left for
another release run; the next layout can take +1.8 ps (SS) and +1.3 ps (FF), the mean rise
measured here. The SRAM offsets from the register mean are still off by up to 6.3 ps in the
partition and 8.2 ps at the top, for the causes listed under What remains.

The partition's functional setup margin at SS after the tree fell from +126 ps in 1.3 to
+38 ps, and +53 ps at sign-off (1.3: +119 ps). The worst path, from ``arrival_word`` to a queue
entry's clock gate enable, carries smaller cells than in 1.3 (an ``INVx1`` of 12 loads where
1.3 had an ``INVx2``): placement repaired on lower, closer estimates and sized less. The paths
were not compared one by one beyond that.

Commands
--------

.. code-block:: text

   make wire-rc WIRE_RC_BUILD=/var/cache/sombor-jfu/rel13b_build \
     WIRE_RC_RUN="the release_1_3 run (a72b1d9)" THREADS=3             # 46 s
   make wire-rc-compare WIRE_RC_BUILD=/var/cache/sombor-jfu/rel13b_build THREADS=3   # 62 s
   make wire-rc-negative WIRE_RC_BUILD=/var/cache/sombor-jfu/rel13b_build

The negative target fits the partition's layout to the top's extraction, which must fail, and
did: ``WIRE RC FAIL: .../signoff/jfu_top/parasitics/SS.spef is an extraction of jfu_top, and
the layout is of jfu_bank``. The tree-stage trials ran flow/clock_tree.tcl and
flow/jfu_top/clock_tree.tcl on the 1.3 placed databases with 3 threads, the top with the 1.3
partition views and clock report.

Not run
-------

* The files were not fitted again to the 1.4 layouts; they stay those of the 1.3 fit.
* The global-route estimate, which takes the layer and via values, was not compared with the
  routed layouts. Only the placement estimate was.
* The fit and the comparison use sign-off's extraction alone. The flow's own extraction of
  1.3 reads more capacitance and was left out.

On the 1.5 layouts
------------------

The first routed layouts of release 1.5, with spare cells and the drift of 1.4 (-2.4 ps at SS,
-1.7 ps at FF), were compared as above (``make wire-rc-compare`` on a copy of that build, with
the flow's own extraction of each level in place of sign-off's, since the two are equal apart
from the header since release 1.4). The partition levels at the top, as the tree stage
estimated them at its end and as routed:

.. list-table:: Partition clock level at the top, ps
   :header-rows: 1

   * - partition
     - SS estimate
     - SS routed
     - FF estimate
     - FF routed
   * - u_bank0
     - -1.71
     - -3.00
     - +3.87
     - +2.96
   * - u_bank1
     - -1.63
     - -2.83
     - +3.95
     - +3.08
   * - u_bank2
     - -2.15
     - -3.34
     - +4.18
     - +3.33
   * - u_bank3
     - -2.07
     - -3.15
     - +4.26
     - +3.49

The levels fell from the estimate by 1.08 to 1.29 ps at SS (mean 1.19) and 0.77 to 0.91 ps
at FF (mean 0.85), where the drift of 1.4 expected 2.4 and 1.7, so the old setting was off by
up to 1.3 ps (SS) and 0.9 ps (FF) on this layout, against 4.7 and 3.1 ps on 1.4. The setting
is now the mean fall measured here, -1.2 ps at SS and -0.9 ps at FF (flow/jfu_top/settings.tcl).
The top laid out again with it came out with the same DEF, byte for byte: each partition pin
keeps the feed that it had, because every choice lies inside the window at both corners
either way. The final clock check stays in the release command.
The SRAM arrivals are still estimated 7.0 ps (partition) and 10.2 ps (top) late at SS, for
the causes listed under What remains.
