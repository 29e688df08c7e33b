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

## Status: release 1.4

Release 1.4 readies the hand-off of release 1.3 at the same 800 ps (1.25 GHz) grade, with the
function, ports, outline, pin edges and period unchanged. The layout flow now reads a routed
layout as sign-off does: it extracts the routed DEF with sign-off's extractor and settings,
picks the port reference registers on the extracted wires and per corner, and times routed
wires without its own term for gate inputs that switch together. On the same database its
wire capacitance equals sign-off's and the slack of sign-off's 200 worst endpoints agrees to
about 1 ps ([runs/correlation.rst](runs/correlation.rst)). The ECO stage's hold margins are back at
the repair margins plus 1 ps, and a project check fails the release when sign-off's hold lies
under a repair margin. The estimates before routing take wire values fitted to this design's
routed layouts ([runs/wire_rc.rst](runs/wire_rc.rst)), and the unit bench gained a backlog run
that catches the two queue-merge mutants that survived in 1.3
([runs/unit_bench_backlog.rst](runs/unit_bench_backlog.rst)). The record of this release is
[runs/release_1_4.rst](runs/release_1_4.rst).

Run `release_1_4` took a clean checkout of commit 095f240, which tag `v1.4` marks, with an
empty `build/`, and ran the one release command from 23:39 to 01:59 (2 h 20 min); it ended
with exit status 0:

    make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

It built both levels to GDS with their ECO stage, ran the whole sign-off of each with the
record, then the release runs against that record, flat timing, the project checks, the check
of sign-off's hold against the repair margins and the hand-off. The sign-off verdicts:

    make signoff (the whole runs, with the record):
    SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release runs:
    SIGNOFF PASS jfu_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing closed in both modes at SS and FF, every project check passed, `make
check-hold-margin` found sign-off's hold at FF at +6.58 ps (partition) and +4.04 ps (top)
against the repair margins of 6 and 3 ps, and `make handoff` wrote and checked the views of
both levels. Later commits add the records, the DRC record and the own DRC check's reports;
none changes a layout input. Nothing stands in [signoff/pending](signoff/pending).

The previous release is 1.3, tag `v1.3` at commit ff06b9d, whose RTL, constraints, flow and
sign-off configuration are those of commit a72b1d9 (run `release_1_3`,
[runs/release_1_3.rst](runs/release_1_3.rst)); it still builds from its own checkout. Tags
`v1.2` (2f76630), `v1.1` (312f5f4) and `v1.0` (9025c6c) mark the earlier releases.

Known costs and limits, each described in the documents:

- DRC windows by sign-off's draws, unmet at both levels: sign-off's DRC checks a draw of 36 of
  the partition's 180 windows of 10 um and 185 of the top's 925, and a seed draws nearly the
  same windows on every layout, favouring windows with logic. On the 1.4 layouts the draws
  covered 31.1% of the partition (the release's and seed 1; 90% asked) and 20.0% of the top
  (the release's; half asked). Our own check (`make drc-own-windows`) ran the flow's deck on
  every other window, 144 and 740, judged the latch-up rule on clips with its 30 um of context,
  and found no marker of a judged rule, so every window of both layouts was checked
  ([runs/drc_coverage_1_4.rst](runs/drc_coverage_1_4.rst)). The own check does not replace
  sign-off's draws.
- The partition is built only for the orders that dispatch sends (interface, section Port
  contract). Assertions on the partition ports hold every simulation of the unit and of the
  partition to that contract, and `make bank-contract-negative` shows each excluded order
  tripping them. A later change to dispatch that sends another order needs a new partition
  (design review, case S6).
- The flow and sign-off still differ by up to about 1 ps on a few endpoints of the routed
  layouts: the layout tool's timer takes 9% less effective load on each partition SRAM's
  clock net (up to 0.9 ps of hold at the SRAM data inputs, and 1.002 ps of setup on the 1.4
  partition), and where several registers lie within hundredths of a picosecond of the mean
  clock arrival the two timers can pick different port reference registers (the top's input
  ports read 0.97 ps above sign-off on the 1.4 layout). The ECO stage's 1 ps above the repair
  margin covers both, and `make check-hold-margin` holds sign-off's result to the repair
  margin ([runs/correlation.rst](runs/correlation.rst)).
- The clock-level window between a partition's registers and the top's (-32 to +9 ps) is met
  with an allowance for the rise of that offset from the tree's estimate to the routed layout
  of -2.4 ps at SS and -1.7 ps at FF, the mean rise with the fitted wire values on the 1.3
  layouts. On the 1.4 layout the routed offsets lay within 3.8 ps (SS) and 2.0 ps (FF) of the
  estimate ([runs/wire_rc.rst](runs/wire_rc.rst)); a larger rise would show in the flow's final clock
  check and in `make check-clock-levels`.
- With estimates fitted to the routed layouts, placement and the tree stage repair less than
  with the platform's values, which read 16% more wire capacitance at the top: setup at SS is
  met with +53.0 ps (partition) and +26.1 ps (top) where 1.3 had +119.1 and +63.4 ps, and the hold cells fell
  ([runs/release_1_4.rst](runs/release_1_4.rst)).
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
- The unit bench's backlog run checks the rate of a set backlog at one sub-bank, which the
  specification states exactly for one pattern of words (section Credits); other backlog
  patterns are checked only through the partition bench's exact credit check.
- Release 1.0's views are likely to hold an M4 spacing fault next to sub-bank 6's SRAM pins,
  where no DRC window looked; 1.1 fixed its cause and 1.1 to 1.3 replace those views
  ([runs/closure_1_1.rst](runs/closure_1_1.rst), doc/integration.rst).
- The latency check on the netlists runs without delays. The ECO stage's setup, slew and
  antenna branches have not met a real miss ([runs/eco_stage.rst](runs/eco_stage.rst)).

## Targets and results

All figures come from run `release_1_4` at 800 ps unless the run column says otherwise.
Where a figure changed, the 1.3 figure (run `release_1_3`) stands beside it.

| target | measured in 1.4 | 1.3 | run |
|---|---|---|---|
| clock 800 ps at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup +53.0 ps partition, +26.1 ps top (sign-off); +26.4 ps flat | +119.1, +63.4; +54.9 | sign-off; `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty, repair margins 6 ps partition and 3 ps top met at sign-off | partition +6.58 ps, top +4.04 ps at FF in both modes; flat +4.1 ps at FF, +11.1 ps at SS | +6.7, +4.3; +6.2, +13.7 | sign-off; `make check-hold-margin`; `make flat-timing` |
| flow against sign-off on the routed layouts: wire capacitance within 1%, the 200 worst endpoints within 1 ps | capacitance +0.00% at both levels; partition 1.002 ps (setup at the SRAM data inputs, **0.002 ps over**), top 0.97 ps | +9.0% and +10.5%; 10.4 and 22.9 ps | `make correlation` ([runs/correlation.rst](runs/correlation.rst)) |
| ECO hold margin at the repair margin plus the flow's read above sign-off (at least 1 ps) | 7 ps partition, 4 ps top | 9, 6 | flow settings |
| estimate of the partition clock level at the tree stage against routed | within 2.3 ps (SS) and 1.4 ps (FF); the drift setting (-2.4, -1.7 ps) off by up to 4.7 ps | 7.7 and 3.3 ps, 12 and 8 ps allowed | `make wire-rc-compare` ([runs/wire_rc.rst](runs/wire_rc.rst)) |
| scan shift at 100 MHz, full scan, clock gating | shift setup and hold met at every corner; 4 chains x 1,296 per partition, 8 top chains of 3,208 or 3,209 through two partition chains each, shifted in simulation | | sign-off; `make checks` |
| west inputs 355 ps, east outputs 400 ps, scan pins south | closed to those delays; 316 pins west and 107 east on M4, 19 south on M5 | | sign-off; doc/integration.rst |
| partition port budgets, one set for all four placements | inputs by 400 ps, outputs from 375 ps; worst input 209.7 ps, worst output 206.7 ps, earliest input +16.7 ps at FF | 212.1, 173.4, +18.2 | `make flat-timing`; doc/budgets.rst |
| throughput 4 keys or words per cycle | build 4.00, merge 4.00, probe 4.00 | | bench `workload` |
| a bitmap word within 14 cycles, farthest sub-bank included | 12 at the nearest (6) and farthest (0) sub-bank of every partition, 13 for the second word of a two-group beat, on the RTL and on the synthesized and routed netlists of both levels; the farthest sub-bank's way east has +68.1 ps at SS | +99.1 ps | bench `latency`; `make checks`; `make flat-timing` |
| partition utilization 54% | 53.7% | 53.9% | sign-off |
| top outline about 3:2, channels at most 12 um | 369.684 x 241.92 um (1.53:1), channels 9.72 um and empty | | `make checks` |
| routing: partitions M1 to M5, top M1 to M7, M8 and M9 power | as stated | | `make checks`; sign-off routing |
| SLVT at most 28% of cells | 2.7% partition, 9.3% top, 4.7% in all | 2.8%, 10.2%, 5.1% | `make checks` |
| static IR drop 3% per rail (1% partition, 2% top), 3.34 mW per SRAM at 1.25 GHz | partition 0.115%, top 1.02% on the worst rail, from the bumps (estimates) | 0.122%, 1.02% | sign-off |
| about 108,000 cells (23,000 per partition, 16,000 top) | 15,333 per partition, 27,033 top, 88,365 in all, against the corrected plan of 16,650, 28,530 and 95,130 | 15,527, 27,514, 89,622 | `make checks` |
| 34 SRAMs, each clock pin on its own clock gate | 8 per partition, 2 at the top; every SRAM clock pin driven by a gate of its own in both routed levels | | `make checks` (`check-sram-gates`) |
| outline frozen with the RTL | 16,929 um2 partition (at most 17,800), 89,434 um2 top (at most 93,400) | | sign-off goals |
| workload power at most 1.3's plus 1% (36.83 mW partition, 168.6 mW unit; estimates) | 36.41 mW partition, 166.70 mW unit | 36.47, 166.92 | sign-off power |
| clock-gating coverage (flops behind a gate) | partition 93.8%, top 89.7% | | `make clock-gating-coverage` |
| hold cells | 192 per partition, 1,086 top, 1,854 in all | 385, 1,049, 2,589 | `make hold-classes` |
| mutants and coverage | partition bench 30 of 30 and 20 of 20, 100% lines and branches; top bench 30 of 30 and 20 of 20, 99.7% lines and 99.6% branches | top 29 of 30 and 19 of 20 | sign-off |
| every DRC window checked; by sign-off's draws alone 90% partition, half the top | every window checked: partition 56 of 180 by two draws (31.1%, **unmet**) and 144 by the own check; top 185 of 925 by one draw (20.0%, **unmet**) and 740 by the own check; no judged marker, every latch-up marker at a clip edge | 49.4% and 35.1% by draws; 600 top windows unchecked | `make drc-own-windows` ([runs/drc_coverage_1_4.rst](runs/drc_coverage_1_4.rst)) |
| sign-off | `jfu_bank` and `jfu_top` SIGNOFF PASS; release runs SIGNOFF PASS at both levels; release command exit 0 | release command exit 2 (an order fault) | sign-off, `make release` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the RTL and the testbenches of both levels (lock, design,
bench, coverage and mutants), every bench run again from three random starts and from all
ones, the backlog run's two planted faults, the partition's port contract cases, the partition flow through placement with its
checks, the equivalence of the placed partition netlist with the RTL, the early sign-off of
both levels, the floorplan and scan checks of both levels and the one-period check, each with
its negative cases. It took 18.9 minutes on a clean clone with an empty HOME beside the release
command's sign-off (load about 20 on 15 cores).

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
| `make checks` | scan shift, control outputs after reset, targets, cells by unit, clock across levels, sub-bank distances, latency on the netlists, spare cells |
| `make check-spares-bank`, `make check-spares-top` | the spare groups of a finished level: members, tie nets, clocks, `dont_touch`, place since global placement, pool share, utilization and spread (part of `make checks`) |
| `make hold-classes` | the hold cells of both routed levels by the class of path they serve |
| `make correlation` | the flow's extraction and timer against sign-off's run on each routed level: wire capacitance and the slack of sign-off's 200 worst endpoints by path class, within 1% and 1 ps |
| `make check-hold-margin` | sign-off's worst hold at FF in both modes against each level's repair margin (part of `make release` and `make signoff`) |
| `make wire-rc`, `make wire-rc-compare` | the wire values of the estimates fitted to a routed build and sign-off's extraction of it (`WIRE_RC_BUILD`), and the estimate against the routed layout before and after |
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
