ECO stage on the routed partition
=================================

Each level now passes its routed database through ``5_3_eco`` (flow/eco.tcl) before the final
stage. The stage extracts the routed wires and reads the one extraction at both corners,
since the kit has one set of extraction rules. It then judges the layout as sign-off does:
setup at SS against 0, hold at both corners against the level's hold margin (2 ps in the
partition, 0 at the top), and slew, capacitance, fanout and antennas. When every check
holds, the database is copied through unchanged, so the final stage and its figures stay as
they were. Otherwise it repairs only what failed, legalizes the new and resized cells with
every other cell locked, removes the wires of each net whose pins changed, and routes those
nets again incrementally. It stops on any violation that the router leaves. reports/eco.txt
gives the figures before and after and every cell added or resized.

Plain case
----------

On the routed partition and top of runs ``bank_final_signed_off`` and
``top_levels_partition_pass``, nothing was missed:

.. code-block:: text

   FLOW eco nothing to change

Both databases passed through byte for byte, and the partition's final stage wrote the same
database as before.

Forced repair
-------------

To see the repair path work, the partition's hold margin was raised to 14 ps by the case
tests/cases/jfu_bank_eco_hold_margin.tcl (``FLOW_OVERRIDE``, in a build folder of its own,
starting from the routed partition). The ECO took 13 s:

.. code-block:: text

   FLOW eco repairs hold
   FLOW eco cells added 490, resized 36, moved 0, removed 0; nets rerouted 1048
   FLOW eco route_violations 0
   FLOW eco left nothing

The 29 endpoints under the margin were scan inputs of the queue registers. The repair also
padded many endpoints near the margin, which is why it added far more buffers than there
were endpoints. The final stage then ran on the ECO database, and sign-off timing and the
layout checks (``--only slack,electrical,routing,antenna,placement,equiv``) passed on it:

.. list-table::
   :header-rows: 1

   * - figure
     - before (sign-off)
     - after the forced ECO (sign-off)
   * - setup at SS
     - +88.5 ps
     - +88.4 ps
   * - hold at FF
     - +10.4 ps
     - +14.6 ps
   * - hold at SS
     - +23.7 ps
     - +38.9 ps
   * - placed cells
     - 21,162
     - 21,652
   * - utilization
     - 54.1%
     - 54.3%

The stage's own hold figure at FF (15.4 ps) came within 1 ps of sign-off's. A second case,
tests/cases/jfu_bank_eco_route_cut.tcl, puts an M2 and M3 obstruction over the first new
buffer; the stage stopped with ``3 routing violations are left after the ECO`` and wrote no
database.

Not tried
---------

The setup, slew and capacitance, and antenna branches have not run, since no routed layout
has missed them. The router's DRT-1231 stop, seen elsewhere on ECO routes, has not occurred,
and the stage has no retry for it: a router error fails the stage.
