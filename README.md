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

## Status: release 1.0

Both levels are signed off. One `make signoff` from a clean checkout with an empty `build/`
(run `closure_clean` at commit a197b0d, whose layout inputs are those of 0862245; record
[runs/closure_clean.rst](runs/closure_clean.rst)) rebuilt both levels to GDS with their ECO
stage, and gave:

    SIGNOFF PASS jfu_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing across both levels with extracted parasitics closed in both modes at SS and FF,
and every project check passed. The release runs on the same layouts (`make release`) gave
SIGNOFF PASS at both levels with the release bars:

    SIGNOFF PASS jfu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing stands in [signoff/pending](signoff/pending). `make handoff` packs the views of both
levels for chip integration (database, GDS, LEF, Liberty at three corners, netlist, SPEF and
the SDC of each mode); [doc/integration.rst](doc/integration.rst) says what each was checked
against.

Known costs and limits, each described in the documents:

- The partition accepts any credited order of requests, which its own testbench drives at
  its ports. At queue depth 6 this costs 736 flops and about 1,880 cells per partition (about
  7,500 in the unit). Removing it is left for a later area-recovery release
  (specification, section Partition).
- The cell counts are above the requirements' first estimate (23,000, 16,000 and 108,000).
  The plan was corrected from a per-unit count of the routed levels, not the design
  (specification, section Cell plan).
- The kit gives only a typical timing view of `fakeram_256x64`, derated by 10%. Every figure
  that touches the SRAMs, power and IR drop among them, is an estimate.
- The locked size limit of sign-off is twice each level's estimate (46,000 and 32,000
  synthesized cells), as a ceiling for synthesis settings; the project's own target check
  holds the placed cells to the plan.
- The top bench leaves six of its mutants alive, all in the partition's queue test bits,
  tags and held results, which the top's present request order never reaches. The partition
  bench catches every one of them.
- The DRC deck ran on 190 of the top's 950 windows, as it does for a die of this size.
- The latency check on the netlists runs without delays. The ECO stage has repaired hold in
  a forced case; its setup, slew and antenna branches have not met a real miss
  ([runs/eco_stage.rst](runs/eco_stage.rst)).

## Targets and results

All figures come from run `closure_clean` unless the run column says otherwise.

| target | measured | run |
|---|---|---|
| clock 889 ps at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup +88.5 ps partition, +50.4 ps top (sign-off); +42.6 ps flat | sign-off; `make flat-timing` |
| hold at SS and FF, 8 ps uncertainty | partition +10.4 ps, top +9.7 ps at FF; flat +10.1 ps at FF, +24.3 ps at SS | sign-off; `make flat-timing` |
| scan shift at 100 MHz, full scan, clock gating | shift setup +5.2 ns and hold met at every corner; 4 chains x 1,480 per partition, 8 top chains of 3,576 or 3,577 through two partition chains each, shifted in simulation | sign-off; `make checks` |
| west inputs 355 ps, east outputs 400 ps, scan pins south | closed to those delays; 316 pins west and 107 east on M4, 19 south on M5 | sign-off; doc/integration.rst |
| partition port budgets, one set for all four placements | inputs by 450 ps, outputs from 414 ps; worst input 196.7 ps, worst output 197.8 ps, earliest input +17.2 ps at FF | `make flat-timing`; doc/budgets.rst |
| throughput 4 keys or words per cycle | build 4.00, merge 4.00, probe 4.00 | bench `workload` |
| a bitmap word within 14 cycles, farthest sub-bank included | 12 at the nearest (6) and farthest (0) sub-bank of every partition and at every sub-bank, 13 for the second word of a two-group beat, on the RTL and on the synthesized and routed netlists of both levels; the farthest sub-bank's way east has +87.7 ps at SS | bench `latency`; `make checks`; `make flat-timing` |
| partition utilization 54% | 54.1% | sign-off |
| top outline about 3:2, channels at most 12 um | 378.324 x 246.78 um (1.53:1), channels 9.72 um and empty | `make checks` |
| routing: partitions M1 to M5, top M1 to M7, M8 and M9 power | as stated | `make checks`; sign-off routing |
| SLVT at most 28% of cells | 0.3% partition, 2.9% top, 1.0% in all | `make checks` |
| static IR drop 3% per rail (1% partition, 2% top), 3 mW per SRAM | partition 0.135%; top 1.42% VDD, 1.28% VSS from the bumps (estimates) | sign-off |
| about 108,000 cells (23,000 per partition, 16,000 top) | 21,162 per partition, 28,966 top, 113,614 in all, against the corrected plan of 22,270, 30,470 and 119,550 | `make checks` |
| 34 SRAMs | 8 per partition, 2 at the top, 34 in all | `make checks` |
| outline frozen with the RTL | 17,783 um2 partition (at most 17,800), 93,363 um2 top (at most 93,400) | sign-off goals |
| mutants and coverage | partition bench 30 of 30 and 20 of 20, 100% lines and branches; top bench 27 of 30 and 17 of 20, 99.7% and 99.6% | sign-off |
| sign-off | `jfu_bank` and `jfu_top` SIGNOFF PASS; release runs SIGNOFF PASS at both levels (29 and 30 checks) | sign-off, `make release` |

The unit's power in the workload run is 236.8 mW, 223 mW of it in the SRAMs and partitions,
and each partition's own workload gives 52.67 mW (estimates, because of the SRAM views).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the RTL and the testbenches of both levels (lock, design,
bench, coverage and mutants), every bench run again from three random starts and from all
ones, the partition flow through placement with its checks, the equivalence of the placed
partition netlist with the RTL, the early sign-off of both levels, and the floorplan and
scan checks of both levels with their negative cases. It takes about 11 minutes.

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make bank-bench` | the top and partition testbench runs in Verilator, with their figures |
| `make bench-starts`, `make bank-bench-starts` | every run from three random starts and from all ones |
| `make model` | the protocol models (needs the `rumur` package; not in CI) |
| `make jfu_bank-final`, `make jfu_top-final` | each level to routed DEF and GDS, ECO stage included |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both, flat timing and the project checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make release` | the release bars on the layouts of the last `make signoff` (`-j 2` runs both levels side by side) |
| `make handoff` | the hand-off views of both levels under `build/handoff/` from the last `make signoff` |
| `make checks` | scan shift, control outputs after reset, targets, cells by unit, clock across levels, sub-bank distances, latency on the netlists |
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
