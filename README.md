# Lecce-RFE

Lecce-RFE is the upstream receive front end of four G.fast lines: ingest and
cyclic-extension strip, one shared 2,048-point FFT with a real split, a
per-line frequency-domain equalizer with sync-symbol error and update, an
AHB-Lite register interface on its own clock, and a 256-bit downstream bus
that passes through in two fixed stages. It is hardened flat on ASAP7 at
1.125 GHz with ten SRAM macros, as the level and top module `lecce_rfe`.

![placement density of run p3 with the ten macros](doc/images/placed.png)

## Status

The RTL, the reference model and the testbench are complete, and the whole
block is placed at its real clock on the floorplan of the specification.
The clock tree, routing, GDS and a whole sign-off run have not been done
yet, so the block is **not signed off**. Sign-off is the `signoff` command;
`signoff run signoff/lecce_rfe.toml --only lock,design,bench,mutants,coverage`
gives SIGNOFF PARTIAL with every check it ran passing, and `--early` on the
placed database passes. Open items stand in `signoff/pending`.

Function figures come from commit 697206b (the bench's nine runs on the
RTL); placement figures from run p3 (commit 3ed8b1f) unless another run is
named. Run records are in `runs/`.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| core clock, slow corner (SS, 0.63 V, 100 C, 5% OCV, 27 ps) | 889 ps | +38.2 ps worst setup slack after placement, ideal clocks | p3 | open until routed |
| hold at the fast corner (8 ps uncertainty) | 0 ps | -13.0 ps before the clock tree | p3 | open |
| drain of four lines after a symbol's last sample | at most 18,000 cycles | 15,362 cycles | bench `workload` | met |
| bench runs on the RTL | all pass | 9 of 9 | `signoff --only bench` | met |
| mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff --only mutants` | met |
| coverage of lines and branches | 90% | 98.3% and 98.1% | `signoff --only coverage` | met |
| starting utilization | 52% | 53.3% (scan flip-flops included; 52% sized the core) | p3, `make check-floorplan` | met |
| outline, wider than tall | about 1.3:1 | 356.0 x 274.1 um core (1.299:1), not yet frozen | `flow/config.mk` | met |
| SLVT share of cells | at most 32% | 10.2% | p3 | met |
| pins by edge (west, east, north) | as the specification | all 856 signal pins on their edges | `make check-floorplan` | met |
| signal layers M1 to M7, M8 and M9 power only | as stated | settings and grid as stated; not routed | `make check-floorplan` | open until routed |
| static IR drop per rail | at most 3% | 4.11% VDD, 4.71% VSS, worst at the unbuffered clock gates (p2: under 0.6% more than 30 um from them) | p3, `make ir-drop` | open until the clock tree |
| core-domain skew | at most 80 ps | not measured, no clock tree yet | | open |
| size | about 50,000 cells (limit file: 100,000 planned) | 161,815 at synthesis | p2 | open, see `signoff/pending` |
| scan | full scan, 15 + 1 chains | flip-flops swapped to scan flip-flops; chains not stitched | p3 | open |
| clock gates | integrated clock gates | five ICG cells on the hold-gated output pipeline; synthesis does not yet infer gates for other register enables | p3 | open |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: data flow, arithmetic, sequencer, clocks, resets, modes, floorplan |
| `doc/interface.rst` | ports, tone link, AHB-Lite, registers, order of requests |
| `doc/units.rst` | ports between the units |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `tb/README.rst` | the testbench runs |
| `model/README.rst` | the bit-exact reference model |
| `runs/README.rst` | the run table and the run records |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, `signoff run signoff/lecce_rfe.toml --only lock,design,bench,mutants`,
the flow through global placement, `signoff run --early` on the placed
database and the floorplan check.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the
ASAP7 kit with its fakeram macros as installed under `$FLOW_HOME` and
`$PDK_ROOT`.

| Target | What it does |
|---|---|
| `make model-test` | model tests (pytest) |
| `make vectors` | regenerate `tests/cases/` from the model |
| `make bench` | lock, design and bench checks of the sign-off command |
| `make mutants` | the same with mutants |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saved under `build/flow` |
| `make place-report`, `make ir-drop`, `make layout-image` | reports of the placed design |
| `make check-floorplan` | floorplan, pin and layer targets that the sign-off command does not measure |

`build/` is a link to a folder outside the checkout, made by hand, so a
clean checkout starts empty.
