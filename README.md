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

Release 1.5 is being built, and until its run lands the 1.5 column holds the figures of run
`release_1_4`. Figures of both levels are given as partition / top.

<!-- figures of release 1.4 until the 1.5 run lands -->
| Target | Limit | 1.5 | 1.4 |
|---|---|---|---|
| setup at SS, 5% OCV, 25 ps uncertainty | 800 ps | +53.0 / +26.1 ps, flat +26.4 ps | |
| hold at FF | repair margin 6 / 3 ps | +6.58 / +4.04 ps, flat +4.1 ps | |
| flow against sign-off, routed | 1% capacitance, 1 ps slack | 0.00% / 0.00%, 1.002 ps (**over**) / 0.97 ps | |
| ECO hold margin | repair margin + 1 ps | 7 / 4 ps | |
| tree-stage clock level against routed | reported | within 2.3 ps (SS), 1.4 ps (FF) | |
| scan shift at 100 MHz | met | 4 chains of 1,296 / 8 of 3,208 or 3,209 | |
| port delays | 355 ps west, 400 ps east | met | |
| partition port budgets | 400 / 375 ps | worst input 209.7 ps, output 206.7 ps | |
| bitmap word latency | 14 cycles | 12 (13 for a two-group beat) | |
| throughput | 4 per cycle | 4.00 | |
| partition utilization | 54% | 53.7% | |
| top outline, channels | 3:2, 12 um | 1.53:1, 9.72 um | |
| SLVT cells | 28% | 2.7% / 9.3% | |
| static IR drop (estimate) | 1% / 2% | 0.115% / 1.02% | |
| placed cells | 16,650 / 28,530 | 15,333 / 27,033 | |
| workload power (estimate) | 36.83 / 168.6 mW | 36.41 / 166.70 mW | |
| hold cells | reported | 192 / 1,086 | |
| mutants, both benches | all | 30 of 30, 20 of 20 | |
| DRC windows by the draws | 90% / 50% | 31.1% / 20.0% (**unmet**) | |
| spare cells, partition: count, share of cell area, spread against the bound | | | |
| spare cells, top: count, share of cell area, spread against the bound | | | |
| utilization with and without spares | | | |
| metal-only ECO trial, partition: frozen figures, sign-off verdict | | | |
| metal-only ECO trial, top: frozen figures, sign-off verdict | | | |
| clock-level drift setting (SS, FF) | | | |
| sign-off | SIGNOFF PASS | PASS at both levels | |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

The release command builds both levels from a clean checkout to GDS and signs them off:

    make -k -j 4 release SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_THREADS=6

The stages, the CI steps and the other make targets are described in
[doc/flow.rst](doc/flow.rst). Build products go to `build/`.

## Sign-off

The project needs the installed `signoff` command, configured in signoff/ for each level.
Only SIGNOFF PASS is signed off. Release 1.4 ended SIGNOFF PASS at both levels in run
`release_1_4`, and release 1.5 has not been signed off yet. Misses stand in
[signoff/pending](signoff/pending).

## Tools

Synthesis, layout, simulation and equivalence run on the team's tools, whose versions and
steps are in [tools/README.rst](tools/README.rst). The project also needs OpenROAD, KLayout,
Verilator, `jq` and `bc`, Debian's `rumur` for the protocol models and ImageMagick's
`convert` for the pictures.

## Open items

These are open from release 1.4 and are described in
[runs/releases.rst](runs/releases.rst) (Release 1.4, Known costs and limits):

- Sign-off's DRC draws cover 31.1% of the partition and 20.0% of the top, under 90% and half.
  Our own check took every other window ([runs/drc_coverage_1_4.rst](runs/drc_coverage_1_4.rst)).
- The flow reads up to about 1 ps off sign-off on a few endpoints, 1.002 ps on the partition
  ([runs/correlation.rst](runs/correlation.rst)).
- The clock-level drift of -2.4 / -1.7 ps rests on the 1.3 layouts ([runs/wire_rc.rst](runs/wire_rc.rst)).
- The partition takes only the orders that dispatch sends ([interface](doc/interface.rst),
  design review case S6).
- Six queue entries are kept for six credits. Fewer were not tried.
- SRAM figures, power and IR drop among them, are estimates from a typical-only view.
- Backlog patterns other than the specified one are checked only by the partition bench.
- Release 1.0's views may hold an M4 spacing fault and are replaced by later views.
- The latency check on the netlists has no delays, and the ECO stage's setup, slew and antenna
  branches have not met a real miss ([runs/eco_stage.rst](runs/eco_stage.rst)).
