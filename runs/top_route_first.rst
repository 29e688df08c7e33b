First routed top
================

The top was taken from placement through its clock tree, global and detailed routing, fill
and the GDS merge, with the partitions seen through views of the routed partition. The
partition outline moved twice while this went on (175.932 x 97.20, then 182.196 x 99.36, then
182.952 x 97.20 um), and the top followed each time. The figures below are those of the last
run (top_final_port_buffers in runs.csv): partition 182.952 x 97.20 um with its port buffers,
views written one corner a session from its final database and extracted wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - target
   * - die
     - 378.324 x 246.78 um, 1.53 to 1
     - about 3:2
   * - channels between the partitions
     - 9.72 um, plain
     - at most 12 um
   * - cells after synthesis
     - 24,334 (4,929 flops)
     - 16,000 planned
   * - cells as routed, taps aside
     - 28,639
     - 32,000 (locked limit)
   * - band utilization (cells and taps over the band rows)
     - 25.3%
     -
   * - SLVT cells
     - 2.8%
     - at most 28%
   * - setup WNS and TNS at SS, extracted
     - +65.3 ps, 0
     - at least 0
   * - hold WNS at FF, extracted
     - +10.4 ps
     - at least 0
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - IR drop estimate, VDD and VSS
     - 0.41% and 0.69%
     - at most 2%

The flow's timing counts both corners with 5% derates, 10% on the SRAMs, 25 ps of setup and
8 ps of hold uncertainty, and the partitions by their views.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - top registers, min / mean / max (ps)
     - 339.1 / 345.3 / 353.4
     - 198.8 / 203.1 / 208.6
   * - top register skew (ps)
     - 14.3
     - 9.8
   * - FIFO SRAM clocks against the register mean (ps)
     - -11.2 and -3.2
     - -10.5 and -3.2
   * - partition registers against the top mean, by the stage report (ps)
     - +5.3 to +5.9
     - +6.1 to +6.4
   * - the same, flat with both levels extracted (ps)
     - +3.2 to +4.0
     - +5.0 to +5.5

The tree has 442 buffers and 13 levels. The port feeds a repeater where the trunk enters the
band, and the root buffer stands at the band center above the channel. ``scan_en`` has a tree
of 171 buffers in nine levels, with at most 55 loads on a net. Hold repair added 408 cells at
the tree and 955 at global routing. The tool's lines are in tools/logs/jfu_top_clock_tree.txt.

Flat timing
-----------

``make flat-timing`` read the routed top netlist and the routed partition netlist, each with
its own extracted parasitics, the partition file on each of the four copies.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst boundary setup (ps)
     - worst boundary hold (ps)
   * - func, SS
     - +65.3
     - +24.7
     - +125.3 (``u_bank1``)
     - +92.1 (``u_bank2``)
   * - func, FF
     - +263.0
     - +10.4
     - +354.5 (``u_bank1``)
     - +35.4 (``u_bank2``)
   * - shift, SS
     - +5165.2
     - +24.7
     - +5658.7
     - +92.1
   * - shift, FF
     - +5304.1
     - +10.4
     - +5820.5
     - +35.4

Every copy keeps the partition port budgets in functional mode, counted from the mean clock
arrival of the whole design:

.. list-table::
   :header-rows: 1

   * - copy
     - latest input at SS (ps, at most 450)
     - earliest input at FF (ps, at least 0)
     - latest output at SS (ps, at most 414)
   * - ``u_bank0``
     - 181.6
     - 16.1
     - 197.1
   * - ``u_bank1``
     - 188.4
     - 19.8
     - 185.1
   * - ``u_bank2``
     - 180.6
     - 16.4
     - 193.9
   * - ``u_bank3``
     - 187.4
     - 21.3
     - 194.8

The first version of the budget check also held the scan pins to 450 ps and stopped with
``FLAT FAIL``: ``u_bank1/scan_in[0]`` arrives 482 ps after the mean, because it comes
straight from the ``scan_in`` pin with its 355 ps input delay. The scan pins carry data only
in shift, at a period of 10 ns, so the check now leaves them to the shift runs, where they
meet by over 5.6 ns.

Cause and fix
-------------

Partition views with an ideal clock. The views of a placed partition lump its whole clock net
on the ``clk`` pin, 465 to 579 fF. On them the tree builder drove each partition pin from
its own leaf buffer with a 688 ps slew, and the tree reached 458 ps. A partition with its own
tree gives a pin of about 2 fF and its insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, and the builder then feeds the four pins at 122 ps, about a
partition tree ahead of the top registers. The top tree has been designed on views of a
clocked partition since.

Partition registers early. The early end of the view's tree is the partition's SRAM clock,
which the partition runs ahead of its registers for hold. Balanced on that, the partition
registers came out 19 ps ahead of the top registers with the routed partition of 182.952 x
97.20 um without port buffers. The tree stage now checks each copy against the partition's
own mean register arrival (its clock report) and puts a delay buffer before the pin where the
copy is more than 8 ps early. Flat, both levels extracted:

.. list-table::
   :header-rows: 1

   * - partition registers against the top mean
     - SS (ps)
     - FF (ps)
   * - tree builder alone
     - -15.1 to -14.2
     - -4.9 to -4.1
   * - with the delay buffers (``BUFx6f`` north, ``BUFx8`` south)
     - -1.1 to +7.1
     - +3.2 to +8.5
   * - partition with port buffers, builder alone (within 8 ps, no buffer)
     - +3.2 to +4.0
     - +5.0 to +5.5

The FIFO SRAM clock buffer first stood between the two SRAMs, over the western one, and
legalizing moved it away; the nearest tree nets then brought the SRAMs 75 ps after the
register mean. The buffer now stands in front of the western SRAM's pins, and tree nets up to
80 um away that arrive before the target are tried.

Scan links in shift. After the tree 1,138 of 2,287 hold buffers sat on scan inputs. The
partition's regrouping of each chain by clock leaf now runs at the top too: the chain walk
passes through the partition chains, and the first top flop keeps its link from the last
partition chain. Hold cells at the tree fell from 2,287 to 799.

Macro pins off the tracks. With the macros at their exact planned origins the router found
no access point for 533 macro pins: the partition pins lie on the partition's own M5 tracks
and the SRAM pins on its own M4 tracks. Each partition now moves towards the channel in
steps of the placement site until its pins fall on the top's M5 tracks, and each SRAM moves
up in manufacturing grid steps onto the M4 tracks. The channel narrowed from 10.26 to
9.72 um.

Vias at the inner end of the partition pins. The router then left 12 violations at the pins
of the two south partitions: its M6 to M5 via at the track 12 nm above the inner end of a pin
covers 27 nm of M5 below its center, 15 nm into the partition obstruction. Each partition now
moves towards the band, by less than one M6 track, until a track lies 27 nm inside the inner
end of its pins. The y halo went from 1.08 to 1.0 um, so that the band keeps its rows.

Band straps at the partition edge. That left 21 violations, M6 shorts between neighbouring
port nets above the south partitions, one every 2.16 um. The band's M5 straps ran down to
0.1 um from the partition edge, covered a port pin at each strap and left those ports only
M6 to escape on. The partition grid now has a halo of 1.0 um, which keeps the band straps off
every partition edge, and detailed routing finished clean.

Fill. Filler placement stopped on the first SLVT cell (no filler for its implant). The top
lists the LVT, SLVT and RVT fillers. The tool's lines for the routing steps are in
tools/logs/jfu_top_route.txt.

Mirrored partitions in the GDS. The stream left the partition cells empty, and the DEF reader
then placed each mirrored or turned copy on its own origin instead of by its outline: the
first sign-off run failed ``lvs`` with "u_bank1 (jfu_bank) is not at its place in the GDS"
for the three copies that are not R0. The merge step now moves each copy until its outline
starts at its DEF location, and reads the placement from the DEF.

Not run or not checked
----------------------

* The top tree stage judges the partitions against the partition's own clock report, not a
  flat tree. The flat clock levels check agrees within 3 ps, but that check fails on the
  partition skew, 52.3 ps at SS against its 40 ps bound, where the partition's own report
  gives 22.8 ps. Its count of 5,928 sinks against the partition's 5,920 suggests that it
  takes the eight SRAM clock pins, which the partition runs 25 ps early, for registers.
* Hold repair at global routing pads 1,067 ends that meet hold narrowly, for coupling, with
  953 buffers. They are kept, and the top stays under its locked limit of 32,000 cells, but
  the plan's 16,000 is missed by 12,600 (9,000 of them already at synthesis, see
  runs/top_first_placement.rst).
* The drop was only estimated in the flow. Sign-off runs it with the workload's power.
