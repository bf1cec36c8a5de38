# Lecce-RFE

Lecce-RFE is the upstream receive front end of four G.fast lines: ingest and
cyclic-extension strip, one shared 2,048-point FFT with a real split, a
per-line frequency-domain equalizer with sync-symbol error and update, an
AHB-Lite register interface on its own clock, and a 256-bit downstream bus
that passes through in two fixed stages. It is hardened flat on ASAP7 at
1.125 GHz with ten SRAM macros, as the level and top module `lecce_rfe`.

![layout of run a2, with detailed routing stopped after two passes](doc/images/layout.png)

## Status

The block is **not signed off**. Sign-off is the `signoff` command, and
only SIGNOFF PASS counts. The RTL is frozen at commit 29efbef with its
outline (see *RTL freeze* in the specification). The whole sign-off run of
this pass, on run a2, had not ended when the pass was landed (the routing
check was still tracing the layout after 68 minutes, so routing and the
record had not reported). Of the 29 checks that reported, 17 passed and 3 did
not apply, and each of the 9 that failed or could not run is in `signoff/pending` with its figure
and cause.

Layout figures come from run a2 (the trial RTL of run p3, commit 3ed8b1f,
through placement, and the flow of commit 5874555 from the clock tree on,
detailed routing stopped after two passes) unless another run is named.
Function figures come from commits 29efbef and 9ec0b61 on the frozen RTL. Run records
are in `runs/`.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| core clock, slow corner (SS, 5% OCV, 27 ps) | 889 ps | -41.2 ps at SS in mode func, 27 of 41,481 endpoints (-0.40 ns in all), extracted; routing not converged | a2 sign-off run | -41.2 ps at SS in mode func, 27 of 41,481 endpoints (-0.40 ns in all), extracted; routing not converged_STATE |
| hold at the fast corner (8 ps) | 0 ps | -12.5 ps at FF, 97 endpoints (SRAM address pins); -9.4 ps at SS (pass-through inputs) | a2 sign-off run | -12.5 ps at FF, 97 endpoints (SRAM address pins); -9.4 ps at SS (pass-through inputs)_STATE |
| drain of four lines after a symbol's last sample | at most 18,000 cycles | 15,362 cycles | bench `workload`, frozen RTL | met |
| bench runs on the RTL | all pass, at most 12 runs under 40 s | 12 runs (16 items) pass in 21.7 s | `signoff --only bench`, frozen RTL | met |
| mutants caught | bars of the sign-off command | 28 of 30 (93%), control 20 of 20; two survivors shown unobservable at the ports | `signoff --only mutants` | met |
| coverage of lines and branches | 90% | 98.3% and 98.1% | `signoff --only coverage`, frozen RTL | met |
| size | limit file: 100,000 planned, 1.5 times allowed | 141,853 synthesized (frozen RTL); the size check passes | b1; a1 sign-off | met for the limit; about 2.8 times the 50,000 of the requirements |
| starting utilization | 52% | 52.0% | b1, `make check-floorplan` | met |
| outline | about 1.3:1 | 353.97 x 272.16 um core, 1.30:1, frozen | `flow/config.mk` | met |
| SLVT share of cells | at most 32% | 10.8% after the clock tree | b1, counted on its clock-tree database | met |
| pins by edge | as the specification | 856 signal pins on their edges | b1, `make check-floorplan` | met |
| signal layers M1 to M7, power on M8 and M9 only | as stated | signals M2 to M7, no signal on M8 or M9 | b1, `make check-floorplan` | met |
| core-domain skew | at most 80 ps | 79.5 ps without inferred gates (a1); 314 ps with 146 inferred gates (b1) | `make check-clock` | open |
| detailed routing | no violation | 8,521 router violations after two passes (54,544 after one); 307 shorts at LVS | a1, a2 | open |
| static IR drop per rail | at most 3% | not computed on a2, because the workload fails on its final netlist; 4.11% VDD and 4.71% VSS at placement (p3) | a2 sign-off run | not computed on a2, because the workload fails on its final netlist; 4.11% VDD and 4.71% VSS at placement (p3)_STATE |
| scan | 15 + 1 chains, stitched by location, shift simulation | stitched in b1 (15 x 1,250, 1 x 93); shift simulation passed on a stitched copy of p3's placement | `make scan-shift` | open until run on a final netlist |
| four-state reset simulation | no control output unknown after reset | passes on the synthesized netlist of the frozen RTL | `make reset-sim` | met |
| clock gates | integrated clock gates | 5 hold gates and 141 inferred gates on ICG cells | b1 | met |


## What is closed and what is open

Closed in this pass: the cases of the second plan reading (a tone link
that waits for valid, bus accesses bounded at 32 fabric cycles), clock
gates inferred in synthesis, scan chains stitched by location with a shift
simulation, the four-state reset simulation, the clock tree with the SRAMs
on the register tree, size under the limit, and the RTL freeze.

Open, each in `signoff/pending` or `tb/README.rst`:

* Detailed routing does not converge: the router's first pass took 64
  minutes and left 54,544 violations, mostly on M2, where the pin density
  is highest in the equalizer channel between the coefficient memories
  (`runs/a1_first_route.rst`). The next run lowers the placement density
  and widens that channel within the frozen outline.
* The sign-off run of this pass judged run a2, whose netlist is the trial
  RTL placed before the scan stitch and the inferred clock gates existed,
  so structure fails on the unstitched scan ports. Gate-level simulation of
  its final netlist fails from one of the two start states, and power and
  IR drop could not be computed for that reason.
* Timing on a2's extracted layout misses setup by 41.2 ps and hold by
  12.5 ps, and 1,418 pins break the slew limit, on routing that did not
  converge.
* Core-domain skew with the inferred clock gates is 314 ps (run b1), four
  times the limit; the tree builder balances the 146 gated branches only
  coarsely, and hold repair then needed 10,853 buffers.
* `make signoff` has not yet been run from a clean checkout, and the scan
  shift simulation has run only on a stitched copy of run p3's placement.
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

`build/` is a link to a folder outside the checkout, made by hand, so a
clean checkout starts empty.
