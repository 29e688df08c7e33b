Integration notes
=================

The chip places eight copies of ``jfu_top``, one for each query pipeline. Each copy is a hard
block of 369.684 x 241.92 um with one clock, one synchronous reset and eight scan chains. Keys
enter on its west edge from the scan engine, bitmap words leave on its east edge to the join
engine, and clock, reset and scan use the south edge. Inside, four copies of the
partition ``jfu_bank`` sit above and below a band of top logic (:doc:`floorplan`). The
function is in :doc:`specification` and the ports are in :doc:`interface`.

We give here what the chip needs to place, supply, clock, time and test a copy. Sizes, pins,
budgets and contracts are design values. Figures measured on the layout come from these runs:

* ``release_1_4`` built both levels to GDS at 800 ps from a clean checkout of release 1.4
  with one command (``make -k -j 4 release SIGNOFF_FLAGS=--record``), and ran sign-off on
  each, the release runs, flat timing across both levels, the project checks and the
  hand-off on those layouts (runs/release_1_4.rst).
* The hand-off run is the ``make handoff`` step of that command, on its routed databases.

Release 1.4 is the same unit at the same grade as release 1.3, 800 ps (1.25 GHz). The function,
the ports, the abstract, the pin edges and the partition port budgets are those of release 1.3.
The layout flow now extracts and times the routed layouts as sign-off does, and the layouts
were rebuilt with it, so the figures measured on the layout changed: setup is met with less
margin (+53.0 ps partition, +26.1 ps top, +26.4 ps flat), hold at FF meets the repair margins
(+6.58 and +4.04 ps against 6 and 3 ps), and the partitions' clock levels lie -9.0 to -0.5 ps
(SS) and -0.2 to +4.5 ps (FF) from the top register mean in flat timing.

Sign-off in ``release_1_4`` ended ``SIGNOFF PASS`` for ``jfu_bank``, with 29 checks passed,
and the partition's release run on the same layout also ended ``SIGNOFF PASS``, with 30.
The top ended ``SIGNOFF PASS`` as well, with 29 checks passed, and its release run ended
``SIGNOFF PASS`` with 30.

Flat timing met setup and hold in both modes at SS and FF, and every project check passed
(:doc:`checks`). Every 10 um window of both GDS files was checked for DRC, by sign-off's draws
or by the project's own check with the flow's deck, with the latch-up rule judged on clips with
its full context (runs/drc_coverage_1_4.rst).

Views of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.0 are likely to hold a DRC fault next to sub-bank 6's SRAM pins. The
first clean run of release 1.1 found an M4 spacing fault (``M4.S.2``, 20 markers) beside the
pins of sub-bank 1's SRAM, where an M5 strap's vias onto the SRAM supply bars came 34 nm from
the pin wires; the top's draw of DRC windows found it and the partition's own draw missed it
(runs/closure_1_1.rst). In the 1.0 partition a strap ends 46 nm before the pin edge of
sub-bank 6's SRAM, which leaves its vias about 26 nm from the pin wires, and no DRC window of
1.0 covered that spot. Release 1.1 places the straps away from every SRAM pin edge, and the
views of 1.1 and later replace those of 1.0: a chip that still holds 1.0 views should take
those of 1.2.

Outline and pins
----------------

The abstract is 369.684 um wide and 241.92 um tall, with its origin at the lower left corner,
and describes the unit in R0. The timing views do not depend on orientation. A copy mirrored
about the x axis (MX) keeps its key pins on the west edge, and one mirrored about the y axis
swaps west and east.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - pin centres along the edge (um)
   * - west
     - ``in_valid``, ``in_config``, ``in_lane_valid[3:0]``, ``in_key[255:0]``,
       ``in_addr[51:0]``, ``in_last``, ``in_ready``
     - 316
     - M4
     - y 102.444 to 132.684
   * - east
     - ``out_valid``, ``out_ready``, ``out_kind``, ``out_bitmap[63:0]``, ``out_row[31:0]``,
       ``out_count[6:0]``, ``out_last``
     - 107
     - M4
     - y 95.916 to 126.156
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
     - M5
     - x 180.108 to 189.612
   * - whole face
     - ``VDD``, ``VSS``
     - 68 and 68 straps
     - M9
     - over the whole outline

Each signal pin is 0.024 um wide and reaches 0.084 um into the outline from its edge. The west
pins stand on every second M4 track (0.096 um apart), so the chip must fan 316 wires out of
32 um of edge. The clock pin is at x = 185.292 um in the southern channel between the two
lower partitions.

Keep-outs and routing layers
----------------------------

The abstract closes every layer from M1 to M9 over the whole outline. The unit routes its
signals on M2 to M7 (the partitions on M1 to M5), and M8 and M9 hold its own supply mesh, so
no layer is left for chip wires across a copy. Chip wires end at the pins on the edges, on
the pin's own layer, and chip cells stay outside the outline.

The supply mesh is the only connection through the face:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of one net (um)
   * - M8
     - horizontal
     - 1.6
     - 5.4
   * - M9
     - vertical, VDD and VSS alternating 2.7 um apart
     - 1.6
     - 5.4

Supply and bumps
----------------

``VDD`` and ``VSS`` are the M9 straps, and the chip feeds them through bumps. The static drop
limit of 3% per rail is shared between the top and the partitions (:doc:`budgets`, section IR
drop). The sign-off analyses of releases 1.1 and 1.2 assumed this bump pattern:

* a checkerboard of VDD and VSS bumps 32.4 um apart, 11 columns by 7 rows, 39 of VDD and 38
  of VSS;
* the south-west bump is VDD, centred at (22.842, 23.760) um;
* each bump is a 16 um pad on the nearest M9 strap of its net, fed at four points along that
  strap.

A sparser pattern, or bumps that miss the straps of their net, voids the figures below. The
drop ahead of the bumps, in the package and the chip's own distribution, is not part of them.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - run
   * - top
     - 1.40%
     - 1.61%
     - ``release_1_2``
   * - inside a partition
     - 0.152%
     - 0.153%
     - ``release_1_2``
   * - both levels
     - 1.55%
     - 1.77%
     -

Clock
-----

``clk`` is the only clock, at 800 ps (1.25 GHz, the grade of release 1.2; the requirements'
889 ps is met as well), with no other domain. It enters at the south pin, runs up
the southern channel to a ``BUFx12f`` repeater at (184.8, 97.2) um where it meets the band,
and on to the root ``BUFx12f`` at (184.8, 121.0) um. The tree fans out along the band from
there, and each partition gets its clock early by its own insertion delay, so that the
registers on both sides of every partition port see the same mean arrival. The unit was closed
with a ``BUFx4_ASAP7_75t_L`` driving the clock pin, 25 ps of setup and 8 ps of hold
uncertainty.

The figures count from the clock pin to the top registers, from the top's clock report of
``release_1_4``:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion, least / mean / most (ps)
     - 388.3 / 394.0 / 403.6
     - 223.1 / 230.8 / 239.9
   * - skew of the top registers (ps)
     - 15.3
     - 16.8
   * - partition register mean after the top mean (ps)
     - -3.7 to +3.7
     - +2.5 to +6.8

From release 1.3 every SRAM, the 32 of the partitions and the two of the FIFO, is clocked
through a clock gate of its own, which opens only in cycles in which that SRAM may be
accessed. The gates change nothing at the ports of either level: a partition's clock pin,
its timing views and its port budgets are as before, and ``scan_en`` high opens the SRAM
gates as it opens every other gate.

Sign-off of the top in ``release_1_4`` read a latency of 394.2 ps at SS and 230.9 ps at FF
and a skew of 16.8 ps. The timing views carry the spread of the tree on the clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, and a chip tree builder can read them
to balance a copy against its own sinks. The top's views of ``release_1_3`` were written and
checked by the hand-off, as were those of ``release_1_4``; the tree figures in them were not
read out separately.

Reset
-----

``rst_n`` is active low and synchronous, and is the unit's only reset. It is timed as a data
input with the same 355 ps budget as the west inputs. A low level of any length resets the
whole unit.

The root in the control block stretches the reset. While ``rst_n`` is low a counter is loaded
with 15, and it counts down once ``rst_n`` is high. The ingress and egress are held until it
reaches zero, so every other register has been reset by then. The partitions leave reset first,
control three edges later, and control then clears the filter.

.. list-table::
   :header-rows: 1

   * - part
     - while in reset
     - after reset
   * - ingress
     - ``in_ready`` low from the first edge that samples ``rst_n`` low; a beat offered at that
       edge is dropped
     - ``in_ready`` rises once the clear of the filter has ended
   * - egress
     - ``out_valid`` low from the same edge; words not yet taken are lost, and a word taken
       at that edge counts as taken
     - empty output
   * - hash lanes, dispatch, packer
     - registers cleared; keys accepted but not yet sent are lost
     - ready before the ingress opens
   * - partitions
     - registers cleared, no request taken; the SRAM contents stay as they were
     - every word zeroed by the clear, one word of each sub-bank a cycle
   * - control
     - mode back to build, seed back to zero
     - runs the clear, then opens the ingress

The first beat offered once ``in_ready`` is high is accepted at that edge and is processed
against the empty filter, with seed 0 in build mode. Counting every edge that samples
``rst_n`` high, the accepting edge included, the first beat is accepted within 284 edges
(``release_1_5``).

Port timing
-----------

We closed the unit to these budgets in the constraints of each mode. Every delay counts from
the mean clock arrival at the top registers, each input is driven by a ``BUFx4_ASAP7_75t_L``,
and each output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - functional mode, latest / earliest (ps)
     - scan shift, latest / earliest (ps)
   * - ``in_*`` (not ``in_ready``), ``out_ready``
     - west, east
     - input delay 355 / 0
     - input delay 4,000 / 0
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - south
     - input delay 355 / 0
     - input delay 4,000 / 0
   * - ``in_ready``, ``out_*``
     - west, east
     - output delay 400 / 0
     - output delay 4,500 / 0
   * - ``scan_out``
     - south
     - output delay 400 / 0
     - output delay 4,500 / 0

The chip sees the same paths against the edge at the clock pin, and the top's timing views
give them with the 5% derates, no uncertainty, an ideal input slew and 10 fF on each output.
A setup figure is how long before the clock edge an input must be stable, and a negative one
lets it arrive after the edge. A hold figure is how long after the edge it must stay stable.
The top's views of ``release_1_2`` give, by port group (the hand-off's comparison of each view
with the netlist, build/handoff/checks/jfu_top/work_CORNER/model.txt):

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS (ps)
     - FF (ps)
   * - ``in_*`` (315 pins)
     - setup, latest allowed arrival after the edge
     - -181.3 to -31.9
     - -113.3 to -24.3
   * - ``in_*``
     - hold
     - 248.4 to 297.5
     - 148.9 to 177.2
   * - ``out_ready``
     - setup / hold
     - -8.2 / 284.8
     - -8.3 / 166.6
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - setup / hold
     - -136.1 to 58.6 / 202.1 to 301.2
     - -91.1 to 51.3 / 127.6 to 175.2
   * - outputs (``in_ready``, ``out_*``, ``scan_out``)
     - clock to output, earliest / latest
     - 428.8 / 621.4
     - 245.4 / 347.6

The views of release 1.0 and 1.1 do not hold for the 1.2 layout. The views of releases 1.3 and
1.4 were written and checked by the hand-off of their release runs, and their port figures were
not read out into this table, so it gives those of 1.2.

The hold figures of these views are large because the insertion delay of the unit lies inside
them. A chip that clocks its launching registers near the unit's mean arrival sees the budgets
of the table above instead.

Note that the setup and hold arcs of the timing views already carry the unit's 5% derates,
while their arcs from the clock to the outputs are nominal. The chip's own derates apply to
those arcs as to any cell, and must not be applied to the setup and hold arcs a second time.

Latency
-------

A bitmap word leaves within 14 cycles of its group's last key, counted from the edge that
accepts that key to the edge that accepts the word, with ``out_ready`` high and no partition or
sub-bank conflict. For a group closed by an ``in_last`` beat that carries none of its rows,
the count starts at that beat. The join engine may schedule on that bound for every sub-bank.
The testbench's ``latency`` run, which drives the nearest and the farthest sub-bank of every
partition, measures 12 cycles everywhere and 13 for the second word of a beat that closes two
groups (``release_1_2``). The same run on the synthesized and on the routed netlists of both
levels gives the same counts. The unit takes four keys or four filter words in every cycle
without conflicts.

Scan
----

The unit has eight chains, from ``scan_in[c]`` to ``scan_out[c]``. ``scan_en`` high selects
the scan input of every flop and opens every clock gate, and it must be low in mission mode.
Shift runs at 100 MHz (10 ns), with the port budgets of the scan column above.

.. list-table::
   :header-rows: 1

   * - chains
     - length (flops)
     - made of
   * - 0 to 6
     - 3,208
     - two partition chains of 1,296, then 616 top flops
   * - 7
     - 3,209
     - two partition chains of 1,296, then 617 top flops

Chains 0 and 1 pass ``u_bank0``, 2 and 3 ``u_bank2``, 4 and 5 ``u_bank3``, 6 and 7 ``u_bank1``
(:doc:`floorplan`, section Scan). The scan flop ``SDFHx1`` has only an inverting output, so
every stage inverts. Chain 7, of odd length, returns the complement of what was shifted in,
and the other chains return it as it was. The lengths come from the shift simulation of the
routed netlists (``make checks`` in ``release_1_2``), which shifted 256 bits through every
chain.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - whole unit, workload at the typical corner, 800 ps
     - 166.7 mW (166.9 mW in release 1.3, 260.9 mW in release 1.2)
     - ``release_1_4``
   * - four partitions and the two FIFO SRAMs
     - 152.6 mW
     - ``release_1_4``
   * - clock, registers and other logic of the top
     - 2.7, 5.8 and 5.6 mW
     - ``release_1_4``
   * - one partition
     - 36.41 mW, of which 33.36 mW in its eight SRAMs
     - ``release_1_4``

The workload is the testbench's ``workload`` run, which builds, merges and probes at four keys
or words per cycle. Sign-off counts each partition at the figure of its own run, and each
SRAM at the requirements' full-rate figure (3.34 mW at 1.25 GHz) plus what the kit's typical
view gives for its clock and data pins. From release 1.3 every SRAM is clocked only in cycles
in which it may be accessed, which in this workload is 20.6% of the cycles for a partition
SRAM and one cycle for the FIFO SRAMs. A chip workload that accesses the SRAMs more often
will draw more, towards the 1.2 figures as the SRAMs approach an access in every cycle. Eight copies
take 1.34 W, about 1.9 W/mm2 over their outlines.

SRAM model
----------

The kit's ``fakeram_256x64`` has a typical timing view only. Timing derates its delays by 10%
early and late at every corner, and its power comes from the same view. Every figure here that
rests on the SRAM is therefore an estimate. This holds for the timing of paths through it, for
the power of the partition and of the unit, and for the IR drop.

Views
-----

``make signoff`` builds both levels from a clean checkout to GDS and signs them off.
``make handoff`` then writes the views from the routed databases of that run, without laying
out anything again, into one folder per level:

.. list-table::
   :header-rows: 1

   * - file in build/handoff/LEVEL/
     - content
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed database and DEF; tools other than the layout flow read the DEF
   * - ``LEVEL.gds``
     - GDS; the top's holds the partitions
   * - ``LEVEL.lef``
     - abstract with outline, signal pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF; the top's take the partitions as ``jfu_bank`` cells
       through the partition views
   * - ``LEVEL.v``
     - final netlist, with fill and tap cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as one file
   * - ``README.txt``
     - sign-off verdict, checksums, the checks below and what they left out

The chip needs the top's abstract and its three timing views. Each timing view is written in a
session of its own, from the functional constraints without their driving cells, with the
scan enable left free so that one view carries both modes. The partition views handed over
equal, byte for byte, those that the top was laid out and signed off with (hand-off run). The
kit has one set of extraction rules, so the three SPEF files of a level are one extraction
under three names.

From release 1.4 that extraction is sign-off's own. The flow's final stage writes the routed
DEF and extracts it with OpenROAD's ``extract_parasitics``, the kit's ``rcx_patterns.rules``
(model 0) and the kit's via resistances (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8
and V9 6.3), with the extractor's default coupling threshold of 0.1 fF, as sign-off's parasitics
step does (flow/extract.tcl). The SPEF equals sign-off's byte for byte apart from its header
(runs/correlation.rst). The timing views were written from it, one corner per session. Up to
release 1.3 the SPEF came from the layout tool's own extractor, which read about 10% more wire
capacitance than sign-off's.

The constraints are the project's files with everything they source taken in, the mean clock
arrival resolved to one register clock pin of the routed tree, and ``set_propagated_clock`` at
the end. In the functional mode that pin is the one the project's file picks. In shift it is
the one nearest the mean among the registers that the clock reaches through buffers alone,
because timers differ on clock gates held open by the scan enable.

``HANDOFF_BUILD`` (or ``BUILD``) moves the whole hand-off to another build folder, and
``HANDOFF_SOURCE_jfu_bank``, ``HANDOFF_SOURCE_jfu_top`` and ``HANDOFF_REPORT_LEVEL`` name the
routed files and the sign-off report of each level.

Checks
~~~~~~

``make handoff`` fails unless every check passes, and ``make handoff-negative`` shows each one
refusing a bad view.

.. list-table::
   :header-rows: 1

   * - view
     - checked against
     - result in the hand-off run
     - refuses
   * - DEF and GDS
     - the files that the level's sign-off run read, by checksum
     - both levels match
     - the top's GDS against the partition's run
   * - abstract
     - the ports of the routed DEF (names, directions, use, layers, shapes and edges), and
       every routing layer closed over the outline
     - both levels match
     - the clock pin moved to M4
   * - timing views
     - the netlists with their parasitics at the same corner, the top with the partition
       netlist in all four copies; setup and hold of every input, earliest and latest change
       of every output, within 2 ps
     - 882 top figures and 254 partition figures at each corner; worst difference 0.86 ps
     - the top's FF view offered as its SS view
   * - constraints
     - the project's own file of the mode, read by the timer on the routed netlist with its
       parasitics at SS and FF; worst slack in all, from the inputs and to the outputs,
       within 3 ps in the functional mode and 10 ps in shift
     - all four files at both corners; worst difference 1.09 ps in the functional mode and 6.04 ps in shift
     - a functional file without its reference pin

The constraints need a tolerance because the project's files let each timer pick its own
register nearest the mean, and two registers at the mean differ by a few ps in their early and
late arrivals, as their trees differ in depth. In shift the timer also passes no clock through
a gate held open by the scan enable, so its own mean comes from the ungated registers alone.
The shift budgets are 4 ns.

We did not check the GDS and the netlist beyond what sign-off judged on them (DRC, LVS and
equivalence), the power, pin capacitances and limits in the timing views, or the constraints
at TT.

Metal-only ECOs
---------------

From release 1.5 both levels carry spare cells, so that a late logic fix can be made in the
metal layers alone. The spares stand in groups named ``spare_gNN``, each of 16 cells placed side
by side in one row and fixed: two NAND2, two NOR2, AOI22, OAI21, XOR2, an AO22 used as a 2:1
mux, two inverters, BUFx2, BUFx4, the hold delay cell HB4xp67, two plain flops (DFFHQNx1,
outside the scan chains) and a tie cell. Every spare input sits on the group's tie net
``spare_gNN_low`` and every output is open. The spare flops hang on a leaf net of the clock
tree.

The pool of release 1.5 (run ``release_1_5``, ``make check-spares``):

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area
     - share of standard-cell area
     - spread (bound 30 um)
     - places
   * - ``jfu_bank``
     - 31
     - 496
     - 58.8 um2
     - 1.84% (2.02% at placement)
     - 18.8 um
     - the rows below and between the SRAM pairs, by the flops
   * - ``jfu_top``
     - 41
     - 656
     - 77.7 um2
     - 1.78% (1.98% at placement)
     - 18.3 um
     - band rows: 13 west, 17 centre, 11 east

A unit of four partitions and the top holds 165 groups (2,640 cells). The spread is the largest
distance from a flop of the level to the center of its nearest group. Each spare's place is in
the level's DEF (components ``spare_g*``), and ``make check-spares`` lists them in
build/checks/spares/LEVEL_placed.txt. The unused pool costs its leakage and the clock pins of
its flops, which the tree clocks every cycle.

An ECO is kept in ``eco/`` as two files that describe the same change:

* ``eco/NAME.patch``, the change to the RTL, whose first line says what it changes. Make
  applies it to a copy of the level's sources in the build folder, synthesizes the copy again
  for sign-off's equivalence check and writes a design description of the copy for its RTL
  check. The RTL under ``rtl/`` stays as it was frozen, so that make still rebuilds the
  released database.
* ``eco/NAME.eco``, the same change as gates on spare functions, one command a line:

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - ``gate FUNCTION OUTPUT INPUT...``
     - a new gate of a spare function (``nand2``, ``nor2``, ``aoi22``, ``oai21``, ``xor2``,
       ``mux2``, ``inv``, ``buf2``, ``buf4``, ``delay``), its inputs in the pin order of the
       spare's cell (``mux2`` takes the select first, then the input for select high)
   * - ``flop OUTPUT D``
     - a new register on a spare flop; ``OUTPUT`` carries the complement of the stored bit
   * - ``move INSTANCE/PIN NET``
     - an existing pin moved to a net
   * - ``loads NET NEWNET``
     - every load of a net of the base moved to a new net, scan inputs aside, so that the
       chains stay as stitched

A net is named as ``INSTANCE/PIN`` for the net on that pin in the routed base, which keeps the
file valid across rebuilds because register names are kept, or by a net name of the base, or
as a new net that exactly one new gate drives. The file names functions, never spare
instances.

The stage (flow/eco_metal.tcl) reads ``LEVEL/6_final.odb`` with its DEF and SPEF from the
build folder given as ``ECO_BASE`` and never writes there. It maps each gate onto the free
spare of its function nearest to the pins that the gate connects, clears the spare's
dont_touch, takes its inputs off the tie net and connects it. The wires of every net whose
pins changed are removed and routed again incrementally. When the router stops on a pin it
cannot reach (DRT-1231), the wires of the nets that it names are removed as well and the route
runs again, up to three times. The result is extracted as sign-off extracts it and timed in
both modes at SS and FF. An endpoint that the change pushes under setup 0 or under the level's
hold margin is repaired by rewiring a further spare, the delay cell ahead of a hold endpoint
and a buffer ahead of a setup endpoint. The stage adds, moves or resizes no cell and stops if
any cell differs from the base. It writes DEF, SPEF, Verilog and GDS into its own folder
(``build/eco/NAME``), and ``reports/eco_metal.txt`` there lists the spares used with their
distance from the logic, the timing before and after, the nets rerouted, the nets whose wires
the router also changed, and the wall time.

Each ECO has its own sign-off configuration (``signoff/LEVEL_eco_trial.toml`` for the
trials). It includes the level's locked limits and repeats its modes, ports and macros, with
``files.synth`` on the resynthesized copy, ``design`` on the copy's description, and a
``[frozen]`` table whose start is the base's final DEF and which keeps the base layers, pins,
pin order and outline. Sign-off reads ``-D build=`` as the base's build folder and ``-D
trial=`` as the ECO's folder. The function checks are left out of an ECO's run while its change
is not in the specification. A used spare flop is not scanned, and the ECO's record must say
so.

The trials of release 1.5 are made with these commands, the base being a build folder of
release 1.5 with spares:

.. code-block:: text

   make jfu_bank-eco-trial-signoff ECO_BASE=build
   make jfu_top-eco-trial-signoff ECO_BASE=build

``make LEVEL-spare-distance ECO_BASE=...`` lists the complete spare groups and how far the
logic lies from the nearest of them. ``make check-eco-negative`` feeds the stage a change that
names a net the base lacks and one that asks for a function no spare has, and the query a
database without spares, and passes only when each is refused. ``make check-eco-repair`` runs
the partition trial with a hold margin of 40 ps, so that the repair by spare delay cells must
act. The trials and their figures are in
runs/eco_metal_trial.rst.
