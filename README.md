# Sombor-JFU

Sombor-JFU is the runtime join filter unit of the database accelerator: a register-blocked
Bloom filter of 8,192 words of 64 bits in ASAP7, specified at 1.125 GHz (889 ps) and closed
from release 1.2 at 1.25 GHz (800 ps). Keys enter on the west edge at four rows per cycle.
Each lane hashes its 64-bit key to one word and eight bit positions, a 4x4 crossbar carries
the requests to four hardened partitions (`jfu_bank`, eight 256x64 SRAMs each), and probe hits
leave on the east edge packed into 64-row bitmap words. Filters from other workers merge in as
whole words.

![Routed jfu_top with its four partitions](doc/images/jfu_top.png)

The documents are in doc/: [specification](doc/specification.rst),
[interface](doc/interface.rst), [integration](doc/integration.rst),
[design review](doc/design_review.rst), [build flow](doc/flow.rst),
[checks](doc/checks.rst) and [verification](doc/verification.rst). Every release, with its
run and figures, is in [runs/releases.rst](runs/releases.rst).

## Targets

Figures of release 1.5 from run `release_1_5` ([runs/release_1_5.rst](runs/release_1_5.rst)),
with release 1.4's beside the rows that changed. Figures of both levels are given as
partition / top.

| Target | Limit | 1.5 | 1.4 |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | 800 ps | +134.6 / +33.0 ps, flat +31.7 ps | +53.0 / +26.1 ps, flat +26.4 ps |
| hold at FF | repair margin 6 / 3 ps | +6.34 / +4.48 ps, flat +4.7 ps | +6.58 / +4.04 ps, flat +4.1 ps |
| flow against sign-off, routed | 1% capacitance, 1 ps slack | 0.00% / 0.00%; hold 0.91 / 0.96 ps; setup 1.51 / 1.42 ps (**over**) | 0.00% / 0.00%, 1.002 ps (**over**) / 0.97 ps |
| ECO hold margin | repair margin + 1 ps | 7 / 4 ps | |
| clock-level drift setting (SS, FF) | refitted on the routed top | -1.2, -0.9 ps; estimate within 1.3 / 0.9 ps of routed | -2.4, -1.7 ps from 1.3; within 2.3 / 1.4 ps |
| scan shift at 100 MHz | met | 4 chains of 1,296 / 8 of 3,208 or 3,209 | |
| port delays | 355 ps west, 400 ps east | met | |
| partition port budgets | 400 / 375 ps | worst input 220.0 ps, output 176.5 ps | 209.7, 206.7 ps |
| bitmap word latency | 14 cycles | 12, 13 behind a two-group beat, bound 14 | |
| throughput | 4 per cycle | 4.00 | |
| partition utilization, with / without spares | 54% | 54.3% / 54.0% | 53.7% |
| top outline, channels | 3:2, 12 um | 1.53:1, 9.72 um, channels empty | |
| SLVT cells | 28% | 2.7% / 8.9% | 2.7% / 9.3% |
| static IR drop (estimate) | 1% / 2% | 0.103% / 1.02% | 0.115% / 1.02% |
| placed cells | 16,650 / 28,530 | 16,061 / 27,419 | 15,333 / 27,033 |
| spare cells | about 2% of cell area | 31 / 41 groups, 496 / 656 cells, 58.8 / 77.7 um2, 1.84% / 1.78% (2.02% / 1.98% at placement) | none |
| spare spread, flop to nearest group | 30 um | 18.8 / 18.3 um | |
| metal-only ECO trial | frozen base layers, sign-off | 9 checks passed / 9 passed; cells added, removed, resized, moved 0; 12 / 13 nets rerouted | none |
| workload power (estimate) | 36.77 / 168.4 mW | 36.66 / 167.83 mW | 36.41 / 166.70 mW |
| hold cells | reported | 344 / 846 | 192 / 1,086 |
| mutants, both benches | all | 30 of 30, 20 of 20 | |
| DRC windows by the draws | 90% / 50% | 20.0% / 20.0% (**unmet**); every other window by the own check | 31.1% / 20.0% |
| sign-off | SIGNOFF PASS | PASS at both levels, release runs too; release command exit 0 | PASS at both levels |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

The release command builds both levels from a clean checkout to GDS and signs them off:

    make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

The stages, the CI steps and the other make targets are described in
[doc/flow.rst](doc/flow.rst). Build products go to `build/`.

## Sign-off

The project needs the installed `signoff` command, configured in signoff/ for each level.
Only SIGNOFF PASS is signed off. Release 1.5 (tag `v1.5`, commit 699de91) ended SIGNOFF PASS
at both levels in run `release_1_5`, and the previous release, 1.4 (tag `v1.4`, commit
095f240), stays buildable. Misses stand in
[signoff/pending](signoff/pending).

## Tools

Synthesis, layout, simulation and equivalence run on the team's tools, whose versions and
steps are in [tools/README.rst](tools/README.rst). The project also needs OpenROAD, KLayout,
Verilator, `jq` and `bc`, Debian's `rumur` for the protocol models and ImageMagick's
`convert` for the pictures.

## Open items

Described in [runs/release_1_5.rst](runs/release_1_5.rst) (Not checked) and, for the older
ones, [runs/releases.rst](runs/releases.rst):

- Sign-off's DRC draws cover 20.0% of each level, under 90% and half. Our own check took every
  other window ([runs/drc_coverage_1_5.rst](runs/drc_coverage_1_5.rst)).
- The flow reads setup at the input ports 1.51 / 1.42 ps below sign-off, from the pick of the
  port reference register among near ties ([runs/correlation.rst](runs/correlation.rst)).
- The spare flops carry V1.S.4 via-spacing markers that sign-off counts as stock
  ([runs/eco_drc_windows.rst](runs/eco_drc_windows.rst)). A spare flop used by an ECO is not
  scanned.
- The ECO stage's router recovery and its setup repair by spares have not met a real case
  ([runs/eco_metal_trial.rst](runs/eco_metal_trial.rst)).
- The partition takes only the orders that dispatch sends ([interface](doc/interface.rst),
  design review case S6).
- Six queue entries are kept for six credits. Fewer were not tried.
- SRAM figures, power and IR drop among them, are estimates from a typical-only view.
- Backlog patterns other than the specified one are checked only by the partition bench.
- Release 1.0's views may hold an M4 spacing fault and are replaced by later views.
- The latency check on the netlists has no delays, and the hold-repair ECO stage's setup, slew
  and antenna branches have not met a real miss ([runs/eco_stage.rst](runs/eco_stage.rst)).
