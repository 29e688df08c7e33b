# Sombor-JFU

Sombor-JFU is the runtime join filter unit of the database accelerator: a register-blocked
Bloom filter of 8,192 words of 64 bits in ASAP7 at 1.125 GHz (889 ps). Keys enter on the
west edge at four rows per cycle. Each lane hashes its 64-bit key to one word and eight bit
positions, a 4x4 crossbar carries the requests to four hardened filter-bank partitions
(`jfu_bank`, eight 256x64 SRAMs each), and probe hits leave on the east edge packed into
64-row bitmap words. Filters from other workers merge in as whole words.

![Routed jfu_top with its four partitions](doc/images/jfu_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and every
meeting case are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The partition `jfu_bank` is signed off: its whole sign-off run on the routed partition gave
SIGNOFF PASS (runs/bank_first_signoff.rst). The top `jfu_top` is routed and streamed to GDS with the
partitions merged in. Its whole sign-off runs (runs/top_first_signoff.rst) pass timing in both
modes at every corner, IR drop, LVS, routing, equivalence, crossings, power, bench, coverage
and mutants. The last run ended SIGNOFF OPEN with 29 checks passed, DRC and the levels check
among them, and only gate simulation open. Flat timing across both levels with extracted parasitics meets
setup and hold at SS and FF in both modes, and the partition port budgets hold in all four
placements. The project is not signed off. Beside the top's open checks, three of the project's own
checks still fail: the top has 28,966 placed cells against the plan's 16,000, the whole unit
113,614 against 108,000, and the flat clock check reads more partition skew than its own
limit. They stand in [signoff/pending](signoff/pending) with their figures. The RTL is frozen
(runs/rtl_freeze.rst).

Figures that touch the SRAMs are estimates, because the kit gives only a typical timing view
of `fakeram_256x64`; sign-off derates it by 10%.

## Targets and results

| target | measured | run |
|---|---|---|
| clock 889 ps at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | partition +88.5 ps; top +50.4 ps (sign-off); flat +42.6 ps | bank sign-off run 3; top_final_bank_clock_delay; make flat-timing |
| hold at SS and FF, 8 ps uncertainty | partition +10.4 ps, top +9.7 ps at FF; flat +10.1 ps at FF, +24.3 ps at SS | bank sign-off run 3; make flat-timing |
| scan shift at 100 MHz | met at both levels; 4 chains x 1,480 in each partition, 8 top chains of 3,576 to 3,577 through two partition chains each, shifted in simulation | sign-off slack (shift); make checks |
| partition port budgets, one set for all four placements | inputs 450 ps outside, 414 ps inside; worst input 196.7 ps, worst output 197.8 ps, earliest input +17.2 ps at FF | doc/budgets.rst; make flat-timing |
| throughput 4 keys or words per cycle | build 4.00, merge 4.00, probe 4.00 | bench workload |
| latency at most 14 cycles | 12 for one group at every sub-bank of every partition, 13 for the second word of a two-group beat | bench latency |
| partition utilization 54% | 54.1% routed | bank sign-off run 3 |
| top outline about 3:2, channels at most 12 um | 378.324 x 246.78 um (1.53:1), channels 9.72 um | make checks |
| SLVT at most 28% of cells | 0.3% partition, 2.9% top | make checks |
| routing: partitions M1 to M5, top M1 to M7, M8/M9 power | as stated | make checks; sign-off routing |
| static IR drop 3% (1% partition, 2% top) | partition 0.135% VDD; top 1.41% VDD, 1.28% VSS (sign-off) | bank sign-off run 3; top_final_bank_clock_delay |
| cells: 23,000 per partition, 16,000 top, 108,000 in all | 21,162 per partition; top 28,966 (over); 113,614 in all (over) | make checks |
| 34 SRAMs | 8 per partition, 2 at the top, 34 in all | make checks |
| mutants (85% and 70%) | top bench 27 of 30 and 17 of 20; partition 30 of 30 and 20 of 20 with its own bench | make ci |
| coverage 90% lines and branches | top 99.7% and 99.6%; partition 100% | make ci |
| sign-off | jfu_bank SIGNOFF PASS; jfu_top SIGNOFF OPEN, 29 passed: gate simulation fails from two of four starts (in_ready or out_valid high after the first reset edge, netlists only) | bank sign-off run 3; top sign-off run top_levels_partition_pass |

The figures come from the runs in [runs/runs.csv](runs/runs.csv) and the records beside it,
all made on the RTL frozen at commit 6516d10 (runs/rtl_freeze.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command on the RTL and the testbench of both levels (lock, design, bench
and, at the top, mutants), the partition flow through placement with its checks, the
equivalence of the placed partition netlist with the RTL, the early sign-off of both levels,
and the floorplan and scan checks with their negative cases.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the seven testbench runs in Verilator, with their figures |
| `make model` | the protocol models (needs the `rumur` package; not in CI) |
| `make jfu_bank-final`, `make jfu_top-final` | each level to routed DEF and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off and the own checks |
| `make checks` | scan shift through every chain, control outputs after reset, targets, clock across levels |
| `make flat-timing` | flat timing across both levels at SS and FF in both modes |

Build products go to `build/`. Make a link from `build/` to a folder under /var/cache to keep
them between sessions.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the team's synthesis, layout, simulation and equivalence tools
(their versions and which step each runs are in [tools/README.rst](tools/README.rst)),
OpenROAD, KLayout, Verilator, `jq` and `bc`. The protocol models need Debian's `rumur`.

## Repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/, model/ | the testbench and its reference model; model/murphi/ holds the protocol models |
| sdc/ | constraints by level and mode |
| flow/ | one layout script per stage; flow/jfu_bank/ and flow/jfu_top/ hold each level's settings, floorplan, pins and grid |
| scripts/ | the project's own checks and support scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, review, budgets, floorplan, verification and checks |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's four tools |
| tests/ | bad inputs and cases for the own checks |
