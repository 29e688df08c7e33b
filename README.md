# Sombor-JFU

Sombor-JFU is the runtime join filter unit of the database accelerator: a register-blocked
Bloom filter of 8,192 words of 64 bits in ASAP7 at 1.125 GHz (889 ps). Keys enter on the
west edge at four rows per cycle. Each lane hashes its 64-bit key to one word and eight bit
positions, a 4x4 crossbar carries the requests to four hardened filter-bank partitions
(`jfu_bank`, eight 256x64 SRAMs each), and probe hits leave on the east edge packed into
64-row bitmap words. Filters from other workers merge in as whole words.

![Routed jfu_top with its four partitions](doc/images/jfu_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and every
meeting case are in [doc/interface.rst](doc/interface.rst), the notes for chip integration
are in [doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status: release 1.1

Release 1.1 narrows the partition's port contract to the orders that dispatch sends, removes
the logic that only the wider contract needed, shrinks both levels around the smaller
partition and signs both off again. The function of the unit is unchanged.
The previous release is 1.0 at commit 9025c6c (tag `v1.0`), which still builds from its own
checkout. The record of this release is [runs/release_1_1.rst](runs/release_1_1.rst).

Run `release_1_1` took a clean checkout of commit f042beb with an empty `build/`, built
both levels to GDS with their ECO stage, and ran the steps of `make signoff
SIGNOFF_FLAGS=--record`, `make release` and `make handoff` side by side to fit the session
(runs/release_1_1.rst lists them). The whole sign-off runs gave:

    SIGNOFF PASS jfu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing across both levels with extracted parasitics closed in both modes at SS and FF,
and every project check passed. The release runs on the same layouts (`make release`) gave:

    SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing stands in [signoff/pending](signoff/pending). `make handoff` packs the views of both
levels for chip integration (database, GDS, LEF, Liberty at three corners, netlist, SPEF and
the SDC of each mode); [doc/integration.rst](doc/integration.rst) says what each was checked
against. In `release_1_1` it wrote and checked the views of both levels.

Known costs and limits, each described in the documents:

- The partition is built only for the orders that dispatch sends (interface, section Port
  contract). Assertions on the partition ports hold every simulation of the unit and of the
  partition to that contract, and `make bank-contract-negative` shows each excluded order
  tripping them. A later change to dispatch that sends another order needs a new partition
  (design review, case S6).
- The queue of each sub-bank keeps six entries for six credits, although the present credit
  loop leaves at most three sets waiting (protocol models, section Results). Fewer entries
  than credits would need a proof of the loop's timing, and were not tried.
- The cell counts are below the requirements' first estimate (23,000, 16,000 and 108,000),
  and the plan was corrected from a per-unit count of the routed levels (specification,
  section Cell plan). `QUEUE_DEPTH` 6 is the largest accepted depth, so it stays.
- Hold margins at sign-off are smaller than in 1.0, because the hold repair no longer pads
  endpoints beyond its margin (runs/hold_cells.rst). Both levels still meet hold at every
  corner, flat timing included.
- The kit gives only a typical timing view of `fakeram_256x64`, derated by 10%. Every figure
  that touches the SRAMs, power and IR drop among them, is an estimate.
- The locked size limit of sign-off is twice each level's estimate (46,000 and 32,000
  synthesized cells), as a ceiling for synthesis settings; the project's own target check
  holds the placed cells to the plan.
- The top bench leaves one mutant alive in each draw, both a lost merge into a queue entry of
  one sub-bank, whose only effect at the ports is a later credit; the partition bench catches
  the first.
- The DRC deck ran on 185 of the 925 of the top's windows, as it does for a die of this size.
  The first clean run of 1.1 found an M4 spacing fault next to one SRAM's pins in that sample,
  which the partition's own sample had missed; the strap placement that caused it is fixed.
  Release 1.0 is likely to hold the same fault at another SRAM, where no window looked
  ([runs/closure_1_1.rst](runs/closure_1_1.rst)).
- The latency check on the netlists runs without delays. The ECO stage repaired real hold
  misses at both levels in this release; its setup, slew and antenna branches have not met a
  real miss ([runs/eco_stage.rst](runs/eco_stage.rst)).

## Targets and results

All figures come from run `release_1_1` unless the run column says otherwise. Where a figure
changed, the 1.0 figure (run `closure_clean`) stands beside it.

| target | measured in 1.1 | 1.0 | run |
|---|---|---|---|
| clock 889 ps at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup +125.3 ps partition, +63.1 ps top (sign-off); +48.8 ps flat | +88.5, +50.4; +42.6 | sign-off; `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty | partition +5.8 ps, top +2.2 ps at FF; flat +3.1 ps at FF, +11.8 ps at SS | +10.4, +9.7; +10.1, +24.3 | sign-off; `make flat-timing` |
| scan shift at 100 MHz, full scan, clock gating | shift setup and hold met at every corner; 4 chains x 1,296 per partition, 8 top chains of 3,208 or 3,209 through two partition chains each, shifted in simulation | 4 chains x 1,480 per partition, 8 top chains of 3,576 or 3,577 | sign-off; `make checks` |
| west inputs 355 ps, east outputs 400 ps, scan pins south | closed to those delays; 316 pins west and 107 east on M4, 19 south on M5 | | sign-off; doc/integration.rst |
| partition port budgets, one set for all four placements | inputs by 450 ps, outputs from 414 ps; worst input 209.0 ps, worst output 193.3 ps, earliest input +13.0 ps at FF | worst input 196.7 ps, worst output 197.8 ps, earliest input +17.2 ps at FF | `make flat-timing`; doc/budgets.rst |
| throughput 4 keys or words per cycle | build 4.00, merge 4.00, probe 4.00 | | bench `workload` |
| a bitmap word within 14 cycles, farthest sub-bank included | 12 at the nearest (6) and farthest (0) sub-bank of every partition and at every sub-bank, 13 for the second word of a two-group beat, on the RTL and on the synthesized and routed netlists of both levels; the farthest sub-bank's way east has +100.7 ps at SS | +87.7 ps | bench `latency`; `make checks`; `make flat-timing` |
| partition utilization 54% | 53.8% | 54.1% | sign-off |
| top outline about 3:2, channels at most 12 um | 369.684 x 241.92 um (1.53:1), channels 9.72 um and empty | 378.324 x 246.78 um | `make checks` |
| routing: partitions M1 to M5, top M1 to M7, M8 and M9 power | as stated | | `make checks`; sign-off routing |
| SLVT at most 28% of cells | 2.0% partition, 1.6% top, 1.9% in all | 0.3%, 2.9%, 1.0% | `make checks` |
| static IR drop 3% per rail (1% partition, 2% top), 3 mW per SRAM | partition 0.140%; top 1.27% VDD, 1.46% VSS from the bumps (estimates) | 0.135%; 1.42%, 1.28% | sign-off |
| about 108,000 cells (23,000 per partition, 16,000 top) | 15,790 per partition, 27,181 top, 90,341 in all, against the corrected plan of 16,650, 28,530 and 95,130 | 21,162, 28,966, 113,614 | `make checks` |
| 34 SRAMs | 8 per partition, 2 at the top, 34 in all | | `make checks` |
| outline frozen with the RTL | 16,929 um2 partition (at most 17,800), 89,434 um2 top (at most 93,400) | 17,783, 93,363 | sign-off goals |
| mutants and coverage | partition bench 30 of 30 and 20 of 20, 100% lines and branches; top bench 29 of 30 and 19 of 20, 99.7% lines and 99.6% branches | top 27 of 30 and 17 of 20 | sign-off |
| sign-off | `jfu_bank` and `jfu_top` SIGNOFF PASS; release runs SIGNOFF PASS at both levels | both SIGNOFF PASS, release runs too | sign-off, `make release` |

The unit's power in the workload run is 234.8 mW (236.8 mW in 1.0), and each partition's own
workload gives 52.33 mW (52.67 mW) (estimates, because of the SRAM views).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the RTL and the testbenches of both levels (lock, design,
bench, coverage and mutants), every bench run again from three random starts and from all
ones, the partition's port contract cases, the partition flow through placement with its
checks, the equivalence of the placed partition netlist with the RTL, the early sign-off of
both levels, and the floorplan and scan checks of both levels with their negative cases. It
takes about 10 minutes.

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make bank-bench` | the top and partition testbench runs in Verilator, with their figures |
| `make bench-starts`, `make bank-bench-starts` | every run from three random starts and from all ones |
| `make bank-contract-negative` | the orders outside the partition's port contract, each of which must trip its assertion |
| `make model` | the protocol models (needs the `rumur` package; not in CI) |
| `make jfu_bank-final`, `make jfu_top-final` | each level to routed DEF and GDS, ECO stage included |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, flat timing and the project checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make release` | the release bars on the layouts of the last `make signoff` (`-j 2` runs both levels side by side) |
| `make handoff` | the hand-off views of both levels under `build/handoff/` from the last `make signoff` |
| `make checks` | scan shift, control outputs after reset, targets, cells by unit, clock across levels, sub-bank distances, latency on the netlists |
| `make hold-classes` | the hold cells of both routed levels by the class of path they serve |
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
