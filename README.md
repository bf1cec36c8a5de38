# Lecce-RFE

Lecce-RFE is the upstream receive front end of four G.fast lines: ingest and
cyclic-extension strip, one shared 2,048-point FFT with a real split, a
per-line frequency-domain equalizer with sync-symbol error and update, an
AHB-Lite register interface on its own clock, and a 256-bit downstream bus
that passes through in two fixed stages. It is hardened flat on ASAP7 at
1.125 GHz with ten SRAM macros, as the level and top module `lecce_rfe`.

![layout of run c1 after one detailed-routing pass, M1 to M7 shown](doc/images/layout.png)

## Status

The block is **not signed off**. Sign-off is the `signoff` command, and only
SIGNOFF PASS counts. The RTL is frozen at commit 29efbef with its outline (see
*RTL freeze* in the specification).

The figures below come from run c1 unless another run is named: `make signoff`
in a clean checkout of commit 9d809ac, resumed after two stops with the router
held to one pass (`runs/c1_clean_signoff.rst`). Its whole sign-off run is recorded in `runs/signoff.csv`. It ends SIGNOFF FAIL:
17 checks passed and 6 did not apply. Structure, gatesim, power and ir failed
only on pending rows written for run a2 (the list now follows c1), and
routing, clocks, slack, electrical, lvs, drc and rtl fail, each in
`signoff/pending` with its figure and cause. The own checks that `make
signoff` runs after the command ran beside it on the same database (see the
run record), since the stop of this pass ended those after it.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| core clock, slow corner (SS, 5% OCV, 27 ps) | 889 ps | setup -149.4 ps at SS in mode func, 491 of 39,652 endpoints (-18.7 ns in all), extracted | c1 sign-off run | open |
| hold, every corner | 0 ps | -139.0 ps at SS, -104.9 ps at FF, at scan inputs between differently gated branches | c1 sign-off run | open |
| slew and capacitance | Liberty and SDC limits | 1,153 pins over 0.32 ns at SS (worst 1.249 ns), one pin over its capacitance limit | c1 sign-off run | open |
| drain of four lines after a symbol's last sample | at most 18,000 cycles | 15,362 cycles | bench `workload`, frozen RTL | met |
| bench runs on the RTL | all pass, at most 12 runs under 40 s | 12 runs (16 items) pass | c1 sign-off run | met |
| power on the sustained workload | figure only | 116.5 mW at TT with the stated macro powers (standard cells 74.5 mW: 57.3 internal, 15.5 switching, 1.7 leakage) | c1 sign-off run | computed |
| gate-level simulation | every run on both netlists from four starts | passes on the synthesized and the final netlist | c1 sign-off run | met |
| mutants caught | bars of the sign-off command | both items pass; two survivors shown unobservable at the ports | c1 sign-off run | met |
| coverage of lines and branches | 90% | 98.3% and 98.1% | `signoff --only coverage`, frozen RTL | met |
| size | limit file: 100,000 planned, 1.5 times allowed | 141,853 synthesized; the size check passes | c1 sign-off run | met for the limit; about 2.8 times the 50,000 of the requirements |
| equivalence, crossings, structure | proved | equiv, crossings (6 of 6) and structure pass | c1 sign-off run | met |
| starting utilization | 52% | 52.0% | c1, `make check-floorplan` | met |
| outline | about 1.3:1 | 353.97 x 272.16 um core, 1.30:1, frozen | `flow/config.mk` | met |
| SLVT share of cells | at most 32% | 11.0% of 162,221 cells | c1, `make check-vt` | met |
| pins by edge | as the specification | 856 signal pins on their edges | c1, `make check-floorplan` | met |
| signal layers M1 to M7, power on M8 and M9 only | as stated | signals M2 to M7, no signal on M8 or M9 | c1, `make check-floorplan` | met |
| core-domain skew | at most 80 ps | 264.0 ps (500.3 to 764.3 ps, extracted, SS); 121 ps in a probe of the new balancing step on the same placement | c1, `make check-clock-final` | open |
| detailed routing | no violation | 42,685 router violations after one pass, 29,508 in the sign-off command's own check; 2,555 shorts at LVS | c1 sign-off run | open |
| static IR drop per rail | at most 3% | 1.73% on VDD (12.1 mV) and 1.47% on VSS (10.3 mV) at the workload's power, with the stated macro powers and the bump feed points | c1 sign-off run | met |
| DRC | no class of error beyond a stock block's | 18 rules beyond the stock markers on 202 of 1,008 windows, around the routing's leftovers; M6.W.2 gone | c1 sign-off run | open |
| scan | 15 + 1 chains, stitched by location, shift simulation | 16 chains (18,846 flip-flops) shift in Icarus and twice in Verilator on the final netlist | c1, `make scan-shift` | met |
| four-state reset simulation | no control output unknown after reset | passes on the final netlist | c1, `make reset-sim` | met |
| clock gates | integrated clock gates | 5 hold gates and 141 inferred gates on ICG cells | c1 | met |

## What is closed and what is open

Closed in this pass: a whole sign-off run on a routed layout of the frozen
RTL, recorded in `runs/signoff.csv`; `make signoff` from a clean
checkout through GDS and the command (stopped twice and resumed, the router
held to one pass); the scan shift simulation and the
four-state reset simulation on the final netlist; gate-level simulation of
the final netlist, which failed on run a2; the scan structure; the grid's M6
pads within the width rule (M6.W.2 no longer occurs); the README picture made
by `make layout-picture`.

Open, each in `signoff/pending` with its figure:

* The clock tree. The tree builder balances the 146 gated branches coarsely,
  so the core registers arrive over 264 ps (limit 80), port-register skew and
  clock slew fail, and hold repair added 18,266 buffers and still left
  -146.5 ps, its worst endpoints at scan inputs. The post-tree hook now balances the gates
  itself (121 ps of spread in a probe on the same placement,
  `runs/c1_clean_signoff.rst`); it has not yet run through the flow.
* Timing: setup -149.4 ps at SS in mode func and hold -139.0 ps, on a layout
  with one routing pass and no repair after global routing.
* Routing: one pass of the detailed router (75 minutes, 42 GB) left 42,685
  violations, most of them end-of-line and keep-out markers on M2, and LVS
  finds 2,555 shorts. Lower placement density and cell padding reduced them
  from run a1 but did not remove the M2 markers, whose cause is still to be
  read from the router's report.
* DRC: 18 rules beyond a stock block's, around the routing's leftovers, and
  V6.S.1-2-3 13 times.
* Slew: 1,153 pins over 0.32 ns at SS, the worst on a twiddle net with 114
  loads that no repair buffered.
* The `rtl` check finds 3,148 registers whose next states differ from the
  RTL in its random runs, while equiv and gate-level simulation pass; not yet
  diagnosed.
* Size: 141,853 cells pass the limit file's check but are about 2.8 times
  the requirements' 50,000 (see *Size* in the specification).
* Two surviving mutants are shown unobservable at the ports
  (`tb/README.rst`).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: data flow, arithmetic, sequencer, clocks, resets, modes, floorplan, size, RTL freeze |
| `doc/interface.rst` | ports, tone link, AHB-Lite, registers, order of requests |
| `doc/units.rst` | ports between the units |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `tb/README.rst` | the testbench runs and the surviving mutants |
| `model/README.rst` | the bit-exact reference model |
| `scripts/scan/README.rst` | the scan chains and the shift simulation |
| `runs/README.rst` | the run table and the run records |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, `signoff run signoff/lecce_rfe.toml --only lock,design,bench,mutants,coverage`,
the flow through detailed placement with the scan stitch,
`signoff run --early` on the placed database, the floorplan check and the
stitch's check on a spoiled database.

`make signoff` builds the level from a clean checkout to GDS, runs the
sign-off command on it and then the checks that the command does not make,
and writes `build/signoff/full.summary`. Each of these checks has a target
that must see it fail on a spoiled input.

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, and the ASAP7 kit with its fakeram macros
as installed under `$FLOW_HOME` and `$PDK_ROOT`.

| Target | What it does |
|---|---|
| `make model-test` | model tests (pytest) |
| `make vectors` | regenerate `tests/cases/` from the model |
| `make bench`, `make mutants` | the sign-off command's bench, with or without mutants |
| `make synth` ... `make place`, `make cts`, `make route`, `make finish` | the flow, each stage saved under `build/flow` |
| `make signoff` | the flow to GDS, the sign-off command, the own checks and a summary |
| `make check-floorplan`, `check-clock-final`, `check-vt` | utilization, outline, pin sides, layers, core-domain skew, SLVT share |
| `make scan-shift`, `make reset-sim` | the scan shift simulation and the four-state reset simulation |
| `make place-report`, `make ir-drop`, `make layout-image` | reports of the placed design |
| `make layout-picture` | the picture at the top of this file, from the final database |

`build/` is a link to a folder outside the checkout, made by hand, so a
clean checkout starts empty.
