# Lecce-RFE

Lecce-RFE is the upstream receive front end of four G.fast lines: ingest and
cyclic-extension strip, one shared 2,048-point FFT with a real split, a
per-line frequency-domain equalizer with sync-symbol error and update, an
AHB-Lite register interface on its own clock, and a 256-bit downstream bus
that passes through in two fixed stages. It is hardened flat on ASAP7 at
1.125 GHz with ten SRAM macros, as the level and top module `lecce_rfe`.

![placed layout](doc/images/placed.png)

@TARGETS@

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
