# Sombor-JFU

Sombor-JFU is the runtime join filter unit of the database accelerator: a register-blocked
Bloom filter of 8,192 words of 64 bits in ASAP7, specified at 1.125 GHz (889 ps) and closed
from release 1.2 at the faster grade of 1.25 GHz (800 ps). Keys enter on the
west edge at four rows per cycle. Each lane hashes its 64-bit key to one word and eight bit
positions, a 4x4 crossbar carries the requests to four hardened filter-bank partitions
(`jfu_bank`, eight 256x64 SRAMs each), and probe hits leave on the east edge packed into
64-row bitmap words. Filters from other workers merge in as whole words.

![Routed jfu_top with its four partitions](doc/images/jfu_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and every
meeting case are in [doc/interface.rst](doc/interface.rst), the notes for chip integration
are in [doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status: release 1.3

Release 1.3 recovers power at the 800 ps (1.25 GHz) grade of release 1.2, with the function,
ports, outline, pin edges and period unchanged. Every one of the 34 SRAMs now sits behind a
clock gate of its own in the SRAM wrapper, enabled from registers only, so that its clock
runs only in cycles in which it may be accessed, and three register groups of the top's
control and packer got clock gates. The unit's workload power fell from 260.9 mW to 166.9 mW
and a partition's from 57.88 mW to 36.47 mW. Both levels are signed off, and every target of
1.2 is kept except the DRC window coverage of sign-off's draws, which is unmet at both levels
(below). The previous
release is 1.2 at commit 2f76630 (tag `v1.2`), which still builds from its own checkout. The
record of this release is [runs/release_1_3.rst](runs/release_1_3.rst), and the power
breakdown before and after, with the trials that decided the changes, is in
[runs/power_recovery.rst](runs/power_recovery.rst).

Tag `v1.3` marks the commit that adds this record; its RTL, constraints, flow and sign-off
configuration are those of commit a72b1d9. Run `release_1_3` took a clean checkout of a72b1d9
with an empty `build/` and ran the one release command:

    make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

It built both levels to GDS with their ECO stage, ran the whole sign-off of each with the
record, then the release runs against that record, flat timing, the project checks and the
hand-off. The sign-off verdicts:

    make signoff (the whole runs, with the record):
    SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release runs:
    SIGNOFF PASS jfu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing across both levels with extracted parasitics closed in both modes at SS and FF,
and `make handoff` wrote and checked the views of both levels. Every project check passed but
one: the new `check-sram-gates` ran at the start of the command, before either layout
existed, and failed on a missing database, so the command ended with make's error 2. A
missing order in the Makefile was the cause (fixed in ff35f59); run alone on the same build
afterwards, the check passed on both levels. The partition's whole run counts 29 checks
against 28 in 1.2, since its two planted SRAM-gate faults now give the `faults` check
something to judge. Nothing stands in [signoff/pending](signoff/pending).

How sign-off counts the SRAMs' power matters for reading the figures. It adds the
requirements' full-rate figure, 3.34 mW at 1.25 GHz, to every SRAM whatever the SRAM does,
and adds what the kit's typical view gives on the workload, in which every clock edge at the
macro costs about 1.35 pJ whether the SRAM is enabled or not. Both are estimates. This
release moves only the second: a partition SRAM's share fell from 3.50 to 0.83 mW, while the
first stays a floor of 113.6 mW for the unit.

Known costs and limits, each described in the documents:

- DRC windows, unmet at both levels: sign-off's DRC checks a draw of 36 of the partition's
  180 windows of 10 um and 185 of the top's 925. On the 1.3 layouts the partition had seven
  draws (the release's and seeds 1, 2, 3, 4, 17, 18), which covered 89 windows (49.4%; 90%
  asked), and our own check ran the flow's deck on the other 91 (`make drc-own-windows`),
  judging the latch-up rule there on clips with its 30 um of context. The top had three draws
  (the release's and seeds 1 and 2), 35.1% of its windows (half asked); seeds 7, 8 and 13 and
  the own check of its other 600 windows were not run, for lack of time beside the release
  run, so those windows are unchecked. No draw held a judged marker ([runs/drc_coverage_1_3.rst](runs/drc_coverage_1_3.rst)). The
  own check does not replace sign-off's draws.
- The partition is built only for the orders that dispatch sends (interface, section Port
  contract). Assertions on the partition ports hold every simulation of the unit and of the
  partition to that contract, and `make bank-contract-negative` shows each excluded order
  tripping them. A later change to dispatch that sends another order needs a new partition
  (design review, case S6).
- The flow's own extraction reads about 9.5% more wire capacitance than sign-off's, so hold
  at sign-off lies up to 3 ps under the flow's figure. The ECO stage repairs hold to the
  repair margin plus 3 ps (runs/power_recovery.rst, section Hold margins at sign-off).
- The clock-level window between a partition's registers and the top's (-32 to +9 ps) is met
  with an allowance for the rise of that offset from the tree's estimate to the routed layout
  (12 ps at SS, 8 ps at FF), taken from the trials; a larger rise would show in the flow's
  final clock check and in `make check-clock-levels`.
- The queue of each sub-bank keeps six entries for six credits, although the present credit
  loop leaves at most three sets waiting (protocol models, section Results). Fewer entries
  than credits would need a proof of the loop's timing, and were not tried.
- The cell counts are below the requirements' first estimate (23,000, 16,000 and 108,000),
  and the plan was corrected from a per-unit count of the routed levels (specification,
  section Cell plan). `QUEUE_DEPTH` 6 is the largest accepted depth, so it stays.
- The kit gives only a typical timing view of `fakeram_256x64`, derated by 10%. Every figure
  that touches the SRAMs, power and IR drop among them, is an estimate.
- The locked size limit of sign-off is twice each level's estimate (46,000 and 32,000
  synthesized cells), as a ceiling for synthesis settings; the project's own target check
  holds the placed cells to the plan.
- The top bench leaves one mutant alive in each draw, both a lost merge into a queue entry of
  one sub-bank, whose only effect at the ports is a later credit; the partition bench catches
  the first.
- Release 1.0's views are likely to hold an M4 spacing fault next to sub-bank 6's SRAM pins,
  where no DRC window looked; 1.1 fixed its cause and 1.1 to 1.3 replace those views
  ([runs/closure_1_1.rst](runs/closure_1_1.rst), doc/integration.rst).
- The latency check on the netlists runs without delays. The ECO stage's setup, slew and
  antenna branches have not met a real miss ([runs/eco_stage.rst](runs/eco_stage.rst)).

## Targets and results

All figures come from run `release_1_3` at 800 ps unless the run column says otherwise.
Where a figure changed, the 1.2 figure (run `release_1_2`) stands beside it.

| target | measured in 1.3 | 1.2 | run |
|---|---|---|---|
| clock 800 ps at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup +119.1 ps partition, +63.4 ps top (sign-off); +54.9 ps flat | +82.0, +44.0; +44.0 | sign-off; `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty, repair margins 6 ps partition and 3 ps top | partition +6.7 ps, top +4.3 ps at FF; flat +6.2 ps at FF, +13.7 ps at SS | +6.3, +1.7; +2.5, +12.9 | sign-off; `make flat-timing` |
| scan shift at 100 MHz, full scan, clock gating | shift setup and hold met at every corner; 4 chains x 1,296 per partition, 8 top chains of 3,208 or 3,209 through two partition chains each, shifted in simulation | | sign-off; `make checks` |
| west inputs 355 ps, east outputs 400 ps, scan pins south | closed to those delays; 316 pins west and 107 east on M4, 19 south on M5 | | sign-off; doc/integration.rst |
| partition port budgets, one set for all four placements | inputs by 400 ps, outputs from 375 ps; worst input 212.1 ps, worst output 173.4 ps, earliest input +18.2 ps at FF | 225.5, 183.0, +20.7 | `make flat-timing`; doc/budgets.rst |
| throughput 4 keys or words per cycle | build 4.00, merge 4.00, probe 4.00 | | bench `workload` |
| a bitmap word within 14 cycles, farthest sub-bank included | 12 at the nearest (6) and farthest (0) sub-bank of every partition, 13 for the second word of a two-group beat, on the RTL and on the synthesized and routed netlists of both levels; the farthest sub-bank's way east has +99.1 ps at SS | +70.9 ps | bench `latency`; `make checks`; `make flat-timing` |
| partition utilization 54% | 53.9% | 53.8% | sign-off |
| top outline about 3:2, channels at most 12 um | 369.684 x 241.92 um (1.53:1), channels 9.72 um and empty | | `make checks` |
| routing: partitions M1 to M5, top M1 to M7, M8 and M9 power | as stated | | `make checks`; sign-off routing |
| SLVT at most 28% of cells | 2.8% partition, 10.2% top, 5.1% in all | 2.8%, 7.3%, 4.2% | `make checks` |
| static IR drop 3% per rail (1% partition, 2% top), 3.34 mW per SRAM at 1.25 GHz | partition 0.111% VDD, 0.122% VSS; top 0.88% VDD, 1.02% VSS from the bumps (estimates) | 0.152%, 0.153%; 1.40%, 1.61% | sign-off |
| about 108,000 cells (23,000 per partition, 16,000 top) | 15,527 per partition, 27,514 top, 89,622 in all, against the corrected plan of 16,650, 28,530 and 95,130 | 15,374, 27,033, 88,529 | `make checks` |
| 34 SRAMs, each clock pin on its own clock gate | 8 per partition, 2 at the top; every SRAM clock pin driven by a gate of its own in both routed levels | pair buffers | `make checks` (`check-sram-gates`) |
| outline frozen with the RTL | 16,929 um2 partition (at most 17,800), 89,434 um2 top (at most 93,400) | | sign-off goals |
| workload power, partition at most 42 mW, unit at most 190 mW (estimates) | 36.47 mW partition, 166.9 mW unit | 57.88, 260.9 | sign-off power |
| SRAM clock only in cycles of access | partition SRAMs clocked in 20.6% of the workload's cycles, FIFO SRAMs in one cycle of the 7,238 (the workload does not stall the join engine long enough to fill the output FIFO) | every cycle | sign-off power activity |
| clock-gating coverage (flops behind a gate) | partition 93.8%, top 89.7% | 93.8%, 85.2% | `make clock-gating-coverage` |
| mutants and coverage | partition bench 30 of 30 and 20 of 20, 100% lines and branches; top bench 29 of 30 and 19 of 20, 99.7% lines and 99.6% branches | 29 of 30 and 19 of 20, 99.7% and 99.6% | sign-off |
| DRC windows checked by sign-off's draws: 90% partition, half the top | 49.4% partition (**unmet**; the other windows clean in the project's own check, latch-up rule judged there), 35.1% top (**unmet**; the other windows unchecked); no judged marker | 50.6%, 51.4% | `make drc-seeds`, `make drc-coverage`, `make drc-own-windows` |
| sign-off | `jfu_bank` and `jfu_top` SIGNOFF PASS; release runs SIGNOFF PASS at both levels | | sign-off, `make release` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the RTL and the testbenches of both levels (lock, design,
bench, coverage and mutants), every bench run again from three random starts and from all
ones, the partition's port contract cases, the partition flow through placement with its
checks, the equivalence of the placed partition netlist with the RTL, the early sign-off of
both levels, the floorplan and scan checks of both levels and the one-period check, each with
its negative cases. It takes about 10 minutes on a clean clone with an empty HOME.

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make bank-bench` | the top and partition testbench runs in Verilator, with their figures |
| `make bench-starts`, `make bank-bench-starts` | every run from three random starts and from all ones |
| `make bank-contract-negative` | the orders outside the partition's port contract, each of which must trip its assertion |
| `make model` | the protocol models (needs the `rumur` package; not in CI) |
| `make jfu_bank-final`, `make jfu_top-final` | each level to routed DEF and GDS, ECO stage included |
| `make -k -j 4 release SIGNOFF_FLAGS=--record` | the release command: both levels from a clean checkout to GDS, the whole sign-off of both with the record (the top's after the partition's report), the release runs against that record, flat timing, the project checks and the hand-off; safe under `make -j` |
| `make signoff` | the same without the release runs and the hand-off |
| `make handoff` | the hand-off views of both levels under `build/handoff/` from the layouts and reports of the same build folder |
| `make check-period` | the functional period is one value in `design.json` and `designs/jfu_bank.json` (`scripts/set_period.sh NS` writes both) |
| `make drc-seeds`, `make drc-coverage` | sign-off's DRC again with other seeds (`DRC_LEVEL`, `DRC_SEEDS`), and the union of the windows checked against 90% (partition) or 50% (top) |
| `make drc-own-windows` | every window of a level (`DRC_LEVEL`, `DRC_JOBS`): the flow's DRC deck on each window that no draw of sign-off reached, judged against the rules sign-off lists as stock, latch-up markers judged with the rule's 30 um of context, and each window's source listed (`make drc-full` runs the deck on the whole die, which takes hours) |
| `make jfu_bank-paths`, `make jfu_top-paths` | the worst setup path groups of a saved stage by launching and capturing unit (`PATHS_STAGE`) |
| `make checks` | scan shift, control outputs after reset, targets, cells by unit, clock across levels, sub-bank distances, latency on the netlists |
| `make hold-classes` | the hold cells of both routed levels by the class of path they serve |
| `make check-sram-gates` | every SRAM clock pin of both routed levels is driven by a clock gate of its own (part of `make checks`) |
| `make clock-gating-coverage` | flops behind a clock gate per level and unit, and the clock, gate and flop power from sign-off's power table |
| `make flat-timing` | flat timing across both levels at SS and FF in both modes |

Build products go to `build/`. Make a link from `build/` to a folder under /var/cache to keep
them between sessions.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the team's synthesis, layout, simulation and equivalence tools
(their versions and which step each runs are in [tools/README.rst](tools/README.rst)),
OpenROAD, KLayout, Verilator, `jq` and `bc`. The protocol models need Debian's `rumur`, and
the layout pictures ImageMagick's `convert`.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | the testbenches and the reference model; model/murphi/ holds the protocol models |
| sdc/ | constraints by level and mode |
| flow/ | one layout script per stage, the ECO stage and the hand-off; flow/jfu_bank/ and flow/jfu_top/ hold each level's settings, floorplan, pins and grid |
| scripts/ | the project's own checks and support scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, integration notes, review, budgets, floorplan, verification and checks |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's four tools |
| tests/ | bad inputs and cases for the own checks |
