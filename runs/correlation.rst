Flow against sign-off on the routed layouts
============================================

Up to release 1.3 the flow's last hold repair could not be taken at its word. On the same
routed database the flow's extraction read about 10% more wire capacitance than sign-off's,
and its timer read hold up to 3 ps above sign-off's, so the ECO stage repaired hold 3 ps above
the repair margin at both levels. This note finds the causes from what each side runs, fixes
them in the flow, and sets the ECO's margins from what is left.

Both sides are compared on one routed database by ``make correlation`` (scripts/checks.mk,
section Flow against sign-off). ``scripts/correlation.tcl`` loads the level's ``6_final.odb``
as the flow does, reads the given parasitics and writes every endpoint's worst setup slack at
the slow corner and hold slack at the fast corner, in functional and in shift mode.
``scripts/correlation.py`` takes sign-off's 200 worst endpoints of each case from its
``timing/MODE/CORNER/sta.tsv``, looks up the flow's slack at the same endpoint, and sorts the
differences (flow minus sign-off) by path class. It also sums the wire capacitance of both
SPEF files over the nets they share. It fails when the capacitance differs by more than 1% or
any of the 200 endpoints by more than 1 ps. The column ``above`` is the most by which the flow
reads more slack than sign-off, which is what a hold repair margin has to cover.

What each side runs
-------------------

Sign-off keeps each tool's script and command line under its run folder. On the 1.3 top:

- ``parasitics/SS.tcl`` reads ``layout/final.odb``, which ``layout/export.tcl`` built from the
  flow's ``6_final.def`` and the kit's LEFs, sets the cut resistances (V1 to V3 17.2 ohm, V4 and
  V5 11.8, V6 and V7 8.2, V8 and V9 6.3), defines model 0 of the kit's ``rcx_patterns.rules``
  and runs OpenROAD's ``extract_parasitics`` with its defaults (coupling threshold 0.1 fF,
  merge resistance 50 ohm). The one file serves every corner.
- ``timing/func/FF/sta.tcl`` reads one corner's Liberty (with the clock gates' clock arc
  conditions taken out of the sequential views), the database, the SPEF, and then the mode's
  SDC, so that ``at_mean_arrival`` picks the port reference register on the extracted wires
  and at that corner alone.

The 1.3 flow extracted with the layout tool's own extractor, in the same session as the
repair, read the SPEF into both corners, and kept the constraints that it had read before,
whose port reference was picked on the estimated wires and for both corners at once.

Causes
------

1. Extraction. The layout tool's extractor is not OpenROAD's. Run on the same DEF with the same
   LEFs, rules file, model and options as sign-off (``-cc_model 10 -context_depth 5
   -coupling_threshold 0.1 -max_res 50`` given outright), it still read 42.93 pF on the top's
   nets against 38.84 pF: 1.52 times sign-off's grounded capacitance and 0.49 times its
   coupling. The thread count and the source (DEF or the flow's database) changed nothing.
   OpenROAD's extraction of the same DEF in the same way reproduced sign-off's SPEF byte for
   byte apart from its header. The flow now extracts routed wires by OpenROAD from the DEF
   that it has just written (flow/extract.tcl, ``read_routed_parasitics`` in flow/lib.tcl), in
   the ECO and final stages.
2. Port reference. The constraints were read before the routed wires, so the port reference
   register was chosen on estimated wires. At the partition the chosen register's late arrival
   at SS was 288.2 ps against 293.3 ps for sign-off's choice, which put every input-port path
   5 ps better in the flow. The constraints are now read again once the routed wires are in.
   With both corners loaded, ``at_mean_arrival`` also takes the register nearest both means at
   once, which at FF is not sign-off's; sdc/jfu_port_reference.sdc now gives the late budgets
   the slow corner's nearest register and the early ones the fast corner's, as sign-off reads
   them at SS and FF (the review of this release, H4). With one corner loaded, as in sign-off,
   both are ``at_mean_arrival`` as before.
3. Gates with joined inputs. The layout tool's timer adds a delay where two inputs of one gate
   carry the same signal and switch together. On the top's worst register path an
   ``AO32x1`` read 69.3 ps against sign-off's 61.3 ps with the same slew, load and effective
   capacitance, the difference being the tool's term for the joined inputs (7.6 ps before the
   derate). Sign-off's timer takes each input alone. The setting that the tools give for this
   (tools/routed_timing.tcl) is applied wherever the flow times routed wires; the stages before
   routing keep the more cautious reading.

One cause checked and ruled out: sign-off removes the condition from the clock gates' falling
clock arc in its copies of the sequential views. Reading those copies in the flow moved no
slack of the 200 endpoints.

What is left
------------

At the partition the flow still reads hold at the SRAM data inputs up to 0.91 ps above
sign-off (median 0.75 ps). On sub-bank 0 the SRAM clock gate ``ICGx4`` drives the SRAM's clock
pin with a pi model of 0.023 fF, 94 ohm and 25.22 fF in both tools; sign-off's timer takes the
whole 25.22 fF as effective load and the flow's 23.01 fF, so the SRAM clock arrives 0.86 ps
earlier in the flow. Neither tool's effective-capacitance model can be changed, so this
difference stays and the partition's ECO margin covers it.

Results
-------

Release 1.3's routed layouts (run ``release_1_3``), the 1.3 flow against the flow of this
release. The 1.3 rows come from ``scripts/correlation.tcl`` with ``CORRELATION_TIMING=plain``
and release 1.3's constraints on the 1.3 flow's own ``6_final.spef``; the 1.4 rows from
``make correlation`` as committed, on the same databases, with sign-off's SPEF (which the flow's
extraction now reproduces byte for byte).

.. list-table:: Wire capacitance and the 200 worst endpoints, largest difference (ps)
   :header-rows: 1

   * - level, case
     - 1.3 flow
     - 1.3 above
     - this flow
     - this flow above
   * - partition, wire capacitance
     - +8.99%
     -
     - +0.00%
     -
   * - partition, setup at SS
     - 10.42
     - 4.87
     - 0.93
     - 0.43
   * - partition, hold at FF, functional
     - 4.62
     - 4.62
     - 0.91
     - 0.91
   * - partition, hold at FF, shift
     - 4.62
     - 4.62
     - 0.91
     - 0.91
   * - top, wire capacitance
     - +10.52%
     -
     - +0.00%
     -
   * - top, setup at SS
     - 22.89
     - 4.52
     - 0.43
     - 0.21
   * - top, hold at FF, functional
     - 2.97
     - 2.97
     - 0.21
     - 0.05
   * - top, hold at FF, shift
     - 2.97
     - 2.97
     - 0.21
     - 0.05


On the 1.4 layouts
------------------

The same comparison on the layouts of run ``release_1_4``, ``make correlation`` in that run's
build against its whole sign-off runs (the trial layout before the run, whose DEF and GDS files
equal the release's, gave the same tables with sign-off's timing check alone):

.. list-table:: The 1.4 layouts, largest difference (ps)
   :header-rows: 1

   * - level, case
     - largest
     - above
   * - partition, wire capacitance
     - +0.00%
     -
   * - partition, setup at SS
     - 1.002 (SRAM inputs, the flow below sign-off)
     - 0.63
   * - partition, hold at FF, both modes
     - 0.89
     - 0.89
   * - top, wire capacitance
     - +0.00%
     -
   * - top, setup at SS
     - 0.66
     - 0.66
   * - top, hold at FF, both modes
     - 0.97
     - 0.97

The partition misses the 1 ps by 0.002 ps on setup at the SRAM data inputs, where the flow
reads less slack than sign-off: the SRAM clock net's effective load, as above. The top's
input ports now read hold 0.95 ps above sign-off (median), where on the 1.3 layout they read
0.17 ps below. Both sides pick the port reference register nearest the mean arrival at FF,
and on this layout the two picks differ: several registers lie within 0.06 ps of the mean, the
two timers order them differently in the last hundredths of a picosecond, and the chosen
registers' early arrivals differ by about 1 ps. Given sign-off's register, the flow's slack
on the worst input path equals sign-off's to 0.01 ps (checked on the intermediate layout,
where the picks fell 1.31 ps the other way). The pick cannot be made to agree from the flow's
side, so the repair margin's 1 ps floor has to cover it; the check of sign-off's hold against
the repair margin stands behind it (``make check-hold-margin``).

Repair margins
--------------

The ECO stage repairs hold to ``eco_hold_margin``: the repair margin plus the most by which the
flow read hold above sign-off on the 1.3 layouts, at least 1 ps.

.. list-table::
   :header-rows: 1

   * - level
     - repair margin
     - flow above sign-off (1.3 layout, this flow)
     - ECO margin, 1.3
     - ECO margin, 1.4
     - sign-off hold at FF, 1.4 layout
   * - partition
     - 6 ps
     - 0.91 ps (SRAM inputs)
     - 9 ps
     - 7 ps
     - +6.58 ps
   * - top
     - 3 ps
     - 0.05 ps
     - 6 ps
     - 4 ps
     - +4.04 ps

Tables by path class
--------------------

Release 1.3's layouts with the 1.3 flow, partition:

.. code-block:: text

   wire capacitance: flow 26.98 pF, sign-off 24.75 pF over 16134 nets, +8.99% (limit 1.0%)

   Slack of the 200 worst sign-off endpoints, flow minus sign-off; 'above' is the most by
   which the flow reads more slack than sign-off

   case                 class                  endpoints  median ps largest ps  above ps
   -------------------------------------------------------------------------------------
   setup at SS, func    input ports                   89      +4.36       4.87      4.87
   setup at SS, func    register to register           6      -9.72      10.06      0.00
   setup at SS, func    SRAM inputs                   52      -8.37       9.20      0.00
   setup at SS, func    clock-gate enables            49      -8.07      10.42      3.73
   setup at SS, func    scan                           4      +4.01       4.38      4.38
   setup at SS, func    all                          200      -7.25      10.42      4.87

   hold at FF, func     register to register          75      +0.24       2.02      2.02
   hold at FF, func     SRAM inputs                   38      +2.74       4.62      4.62
   hold at FF, func     scan                          87      +0.51       1.39      1.39
   hold at FF, func     all                          200      +0.46       4.62      4.62

   hold at FF, shift    register to register          75      +0.24       2.02      2.02
   hold at FF, shift    SRAM inputs                   38      +2.74       4.62      4.62
   hold at FF, shift    scan                          87      +0.51       1.39      1.39
   hold at FF, shift    all                          200      +0.46       4.62      4.62

   CORRELATION MISS: wire capacitance +8.99%, setup at SS, func 10.42 ps, hold at FF, func 4.62 ps, hold at FF, shift 4.62 ps

Release 1.3's layouts with the 1.3 flow, top:

.. code-block:: text

   wire capacitance: flow 42.93 pF, sign-off 38.84 pF over 28314 nets, +10.52% (limit 1.0%)

   Slack of the 200 worst sign-off endpoints, flow minus sign-off; 'above' is the most by
   which the flow reads more slack than sign-off

   case                 class                  endpoints  median ps largest ps  above ps
   -------------------------------------------------------------------------------------
   setup at SS, func    input ports                   46      -0.58      11.41      4.52
   setup at SS, func    register to register         132     -10.39      19.28      0.00
   setup at SS, func    clock-gate enables            22     -10.01      22.89      0.00
   setup at SS, func    all                          200      -9.32      22.89      4.52

   hold at FF, func     input ports                  108      +1.20       2.97      2.97
   hold at FF, func     register to register          18      +1.40       2.56      2.56
   hold at FF, func     SRAM inputs                   17      +1.19       2.31      2.31
   hold at FF, func     scan                          57      +0.50       2.09      2.09
   hold at FF, func     all                          200      +1.04       2.97      2.97

   hold at FF, shift    input ports                  108      +1.20       2.97      2.97
   hold at FF, shift    register to register          18      +1.40       2.56      2.56
   hold at FF, shift    SRAM inputs                   17      +1.19       2.31      2.31
   hold at FF, shift    scan                          57      +0.50       2.09      2.09
   hold at FF, shift    all                          200      +1.04       2.97      2.97

   CORRELATION MISS: wire capacitance +10.52%, setup at SS, func 22.89 ps, hold at FF, func 2.97 ps, hold at FF, shift 2.97 ps

Release 1.3's layouts with this flow, partition:

.. code-block:: text

   wire capacitance: flow 24.75 pF, sign-off 24.75 pF over 16134 nets, +0.00% (limit 1.0%)

   Slack of the 200 worst sign-off endpoints, flow minus sign-off; 'above' is the most by
   which the flow reads more slack than sign-off

   case                 class                  endpoints  median ps largest ps  above ps
   -------------------------------------------------------------------------------------
   setup at SS, func    input ports                   89      +0.39       0.43      0.43
   setup at SS, func    register to register           6      -0.06       0.10      0.02
   setup at SS, func    SRAM inputs                   52      -0.89       0.93      0.00
   setup at SS, func    clock-gate enables            49      -0.05       0.41      0.41
   setup at SS, func    scan                           4      +0.41       0.42      0.42
   setup at SS, func    all                          200      -0.01       0.93      0.43

   hold at FF, func     register to register          75      -0.00       0.08      0.03
   hold at FF, func     SRAM inputs                   38      +0.75       0.91      0.91
   hold at FF, func     scan                          87      -0.00       0.05      0.05
   hold at FF, func     all                          200      +0.01       0.91      0.91

   hold at FF, shift    register to register          75      -0.00       0.08      0.03
   hold at FF, shift    SRAM inputs                   38      +0.75       0.91      0.91
   hold at FF, shift    scan                          87      -0.00       0.05      0.05
   hold at FF, shift    all                          200      +0.01       0.91      0.91

   CORRELATION PASS: within 1.0% and 1.0 ps

Release 1.3's layouts with this flow, top:

.. code-block:: text

   wire capacitance: flow 38.84 pF, sign-off 38.84 pF over 28314 nets, +0.00% (limit 1.0%)

   Slack of the 200 worst sign-off endpoints, flow minus sign-off; 'above' is the most by
   which the flow reads more slack than sign-off

   case                 class                  endpoints  median ps largest ps  above ps
   -------------------------------------------------------------------------------------
   setup at SS, func    input ports                   46      -0.40       0.43      0.00
   setup at SS, func    register to register         132      -0.05       0.17      0.17
   setup at SS, func    clock-gate enables            22      -0.29       0.35      0.21
   setup at SS, func    all                          200      -0.07       0.43      0.21

   hold at FF, func     input ports                  108      -0.17       0.21      0.00
   hold at FF, func     register to register          18      +0.03       0.04      0.04
   hold at FF, func     SRAM inputs                   17      -0.07       0.10      0.02
   hold at FF, func     scan                          57      -0.00       0.07      0.05
   hold at FF, func     all                          200      -0.15       0.21      0.05

   hold at FF, shift    input ports                  108      -0.17       0.21      0.00
   hold at FF, shift    register to register          18      +0.03       0.04      0.04
   hold at FF, shift    SRAM inputs                   17      -0.07       0.10      0.02
   hold at FF, shift    scan                          57      -0.00       0.07      0.05
   hold at FF, shift    all                          200      -0.15       0.21      0.05

   CORRELATION PASS: within 1.0% and 1.0 ps

The 1.4 layouts, partition:

.. code-block:: text

   wire capacitance: flow 24.67 pF, sign-off 24.67 pF over 15940 nets, +0.00% (limit 1.0%)

   Slack of the 200 worst sign-off endpoints, flow minus sign-off; 'above' is the most by
   which the flow reads more slack than sign-off

   case                 class                  endpoints  median ps largest ps  above ps
   -------------------------------------------------------------------------------------
   setup at SS, func    register to register          19      -0.07       0.12      0.00
   setup at SS, func    SRAM inputs                  132      -0.81       1.00      0.00
   setup at SS, func    clock-gate enables            48      -0.01       0.12      0.07
   setup at SS, func    scan                           1      +0.63       0.63      0.63
   setup at SS, func    all                          200      -0.70       1.00      0.63

   hold at FF, func     input ports                   69      +0.03       0.04      0.04
   hold at FF, func     register to register          54      -0.01       0.07      0.02
   hold at FF, func     SRAM inputs                   16      +0.66       0.89      0.89
   hold at FF, func     scan                          61      +0.00       0.06      0.06
   hold at FF, func     all                          200      +0.02       0.89      0.89

   hold at FF, shift    input ports                   69      +0.03       0.04      0.04
   hold at FF, shift    register to register          54      -0.01       0.07      0.02
   hold at FF, shift    SRAM inputs                   16      +0.66       0.89      0.89
   hold at FF, shift    scan                          61      +0.00       0.06      0.06
   hold at FF, shift    all                          200      +0.02       0.89      0.89

   CORRELATION MISS: setup at SS, func 1.002 ps

The 1.4 layouts, top:

.. code-block:: text

   wire capacitance: flow 38.71 pF, sign-off 38.71 pF over 27833 nets, +0.00% (limit 1.0%)

   Slack of the 200 worst sign-off endpoints, flow minus sign-off; 'above' is the most by
   which the flow reads more slack than sign-off

   case                 class                  endpoints  median ps largest ps  above ps
   -------------------------------------------------------------------------------------
   setup at SS, func    input ports                   57      +0.60       0.66      0.66
   setup at SS, func    register to register         125      -0.02       0.22      0.22
   setup at SS, func    clock-gate enables            18      +0.29       0.64      0.64
   setup at SS, func    all                          200      -0.01       0.66      0.66

   hold at FF, func     input ports                   52      +0.95       0.97      0.97
   hold at FF, func     register to register           3      +0.02       0.02      0.02
   hold at FF, func     SRAM inputs                   21      -0.04       0.08      0.02
   hold at FF, func     scan                         124      +0.01       0.06      0.05
   hold at FF, func     all                          200      +0.01       0.97      0.97

   hold at FF, shift    input ports                   52      +0.95       0.97      0.97
   hold at FF, shift    register to register           3      +0.02       0.02      0.02
   hold at FF, shift    SRAM inputs                   21      -0.04       0.08      0.02
   hold at FF, shift    scan                         124      +0.01       0.06      0.05
   hold at FF, shift    all                          200      +0.01       0.97      0.97

   CORRELATION PASS: within 1.0% and 1.0 ps

No endpoint of the input-port, partition-pin or output-port classes is among the partition's
200 worst in some cases, and the top's 200 worst hold no partition-pin endpoint, so those rows
are absent.

On the 1.5 layouts
------------------

``make correlation`` on the layouts of run ``release_1_5`` (the flow's side on a build whose
routed databases and netlists equal the release build's byte for byte, sign-off's side the
release command's whole runs of each level):

.. code-block:: text

   jfu_bank: flow against sign-off on one routed layout
   
   wire capacitance: flow 25.77 pF, sign-off 25.77 pF over 16203 nets, +0.00% (limit 1.0%)
   
   Slack of the 200 worst sign-off endpoints, flow minus sign-off; 'above' is the most by
   which the flow reads more slack than sign-off
   
   case                 class                  endpoints  median ps largest ps  above ps
   -------------------------------------------------------------------------------------
   setup at SS, func    input ports                   89      -1.44       1.45      0.00
   setup at SS, func    register to register           1      +0.02       0.02      0.02
   setup at SS, func    SRAM inputs                   57      -0.71       0.92      0.00
   setup at SS, func    clock-gate enables            49      -0.01       1.44      0.07
   setup at SS, func    scan                           4      -1.43       1.51      0.00
   setup at SS, func    all                          200      -0.83       1.51      0.07
   
   hold at FF, func     register to register          40      -0.00       0.04      0.02
   hold at FF, func     SRAM inputs                   90      +0.85       0.91      0.91
   hold at FF, func     scan                          70      -0.00       0.06      0.04
   hold at FF, func     all                          200      +0.02       0.91      0.91
   
   hold at FF, shift    register to register          40      -0.00       0.04      0.02
   hold at FF, shift    SRAM inputs                   90      +0.85       0.91      0.91
   hold at FF, shift    scan                          70      -0.00       0.06      0.04
   hold at FF, shift    all                          200      +0.02       0.91      0.91
   
   CORRELATION MISS: setup at SS, func 1.513 ps

   jfu_top: flow against sign-off on one routed layout
   
   wire capacitance: flow 40.50 pF, sign-off 40.50 pF over 27604 nets, +0.00% (limit 1.0%)
   
   Slack of the 200 worst sign-off endpoints, flow minus sign-off; 'above' is the most by
   which the flow reads more slack than sign-off
   
   case                 class                  endpoints  median ps largest ps  above ps
   -------------------------------------------------------------------------------------
   setup at SS, func    input ports                   36      -1.37       1.42      0.00
   setup at SS, func    register to register         144      -0.01       0.22      0.22
   setup at SS, func    clock-gate enables            20      -1.28       1.38      0.09
   setup at SS, func    all                          200      -0.02       1.42      0.22
   
   hold at FF, func     input ports                   72      +0.93       0.96      0.96
   hold at FF, func     register to register           6      -0.01       0.03      0.00
   hold at FF, func     SRAM inputs                   13      +0.01       0.04      0.04
   hold at FF, func     scan                         109      +0.00       0.06      0.04
   hold at FF, func     all                          200      +0.02       0.96      0.96
   
   hold at FF, shift    input ports                   72      +0.93       0.96      0.96
   hold at FF, shift    register to register           6      -0.01       0.03      0.00
   hold at FF, shift    SRAM inputs                   13      +0.01       0.04      0.04
   hold at FF, shift    scan                         109      +0.00       0.06      0.04
   hold at FF, shift    all                          200      +0.02       0.96      0.96
   
   CORRELATION MISS: setup at SS, func 1.423 ps

The extraction still equals sign-off's at both levels. Hold lies within 1 ps at both levels
(0.91 ps at the partition's SRAM inputs, the cause of 1.4; 0.96 ps at the top's input ports).
Setup misses the 1 ps bar at both levels, by 0.51 ps in the partition and 0.42 ps at the top,
at the input ports (and the top's clock-gate enables that they feed), always with the flow
below sign-off, so the flow is pessimistic there.

The cause is the port reference register. Sign-off's SS run takes
``sub_bank[0].u_subbank.pending_mask[62]`` as the partition's reference; the flow, with both
corners loaded, takes ``sub_bank[3].u_subbank.queue_entry[4].stored_data[53]``, whose arrival
lies 0.05 ps from the other's, both within a few hundredths of a picosecond of the register
mean. The two registers share different lengths of clock tree with the capturing registers, so
the common-path credit differs by about 1.4 ps. With sign-off's register set as the reference
by hand, the flow reads 159.714 ps on ``sub_bank[2].u_subbank.tail[5]/SI`` from ``scan_in[1]``,
where sign-off reads 159.713 ps and the flow's own pick 158.268 ps. The spare flops, which the
tree clocks, are among the flow's sinks, and no choice of sinks (with or without the spare
flops or the SRAM clock pins) makes the flow pick sign-off's register: the pick among near ties
follows differences of hundredths of a picosecond in the mean. The miss stays open; the hold
side, which the ECO's margins depend on, is within the bar.
