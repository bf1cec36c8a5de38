# Lecce-RFE

Lecce-RFE is the upstream receive front end of four G.fast lines: ingest and
cyclic-extension strip, one shared 2,048-point FFT with a real split, a
per-line frequency-domain equalizer with sync-symbol error and update, an
AHB-Lite register interface on its own clock, and a 256-bit downstream bus
that passes through in two fixed stages. It is hardened flat on ASAP7 at
1.125 GHz with ten SRAM macros, as the level and top module `lecce_rfe`.

![layout of run r7 after detailed routing, M1 to M7 shown](doc/images/layout.png)

## Status

The block is **not signed off**. Sign-off is the `signoff` command, and only
SIGNOFF PASS counts. The RTL is frozen at commit 29efbef with its outline (see
*RTL freeze* in the specification); commit 9181339 stages the coefficient
memories' bus lane and word in their wrappers, for the reason its message
gives, with no change of latency.

The figures below come from run r7 (`runs/r7_clean_run.rst`): one
uninterrupted `make signoff` from a fresh clone of commit 61e31d7, with
committed settings only, at 8 threads and with no swap file on the
machine. The flow took 1 h 42 min to the final database (router 48
minutes, peak 41.4 GB) and the sign-off command 49 minutes with the own
checks beside it, 2 h 33 min in all. The command ended SIGNOFF FAIL with 23
checks passed: `routing` failed only on its pending row, which had nothing
left to fail and is removed, and `slack`, `clocks` and `electrical` are open
(on the same layout the verdict now reads SIGNOFF OPEN). The command
recorded `runs/signoff.csv` in that clone; the file here is that record.
Commits 06c1318 and 358af03, after r7, aim the global-route stage's repairs
20 ps inside setup and 30 ps inside the slew limit; a 20 ps hold margin
there did not converge (run r8a, stopped) and hold keeps 10 ps. Neither
has been through a whole run. Figures marked r5 or c1 are from the earlier sign-off
runs (`runs/r5_clock_nets.rst`, `runs/c1_clean_signoff.rst`).

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| core clock, slow corner (SS, 5% OCV, 27 ps) | 889 ps | r7: setup -20.0 ps at SS in mode func on 1 of 39,921 endpoints (`u_regs/fq_bus_lane[2]` to `u_regs/bus_rdata[0]`), extracted; global routing read it at -8.1 ps. r5: -7.2 ps, c1: -149.4 ps on 491 endpoints | r7 sign-off command | open |
| hold, every corner | 0 ps | r7: -12.6 ps at SS, -10.6 ps at TT, -13.1 ps at FF on 10, 30 and 98 endpoints, mostly inside `u_fft`, and at FF 8 from `tone_ready` by at most 2.7 ps; 6,945 hold buffers in the final netlist. r5: -40.2 to -60.9 ps at `tone_ready`; c1: -139.0 ps | r7 sign-off command | open |
| slew and capacitance | Liberty and SDC limits | r7: 3 pins over 0.32 ns at SS, worst 0.3252 ns at `u_lb3/_099_/B` behind a hold buffer; no capacitance miss; every scan port buffered. r5: 233 pins, worst 0.62 ns, 8 unbuffered scan ports; c1: 1,153 pins, worst 1.249 ns | r7 sign-off command | open |
| drain of four lines after a symbol's last sample | at most 18,000 cycles | 15,362 cycles | bench `workload` | met |
| bench runs on the RTL | all pass, at most 12 runs under 40 s | 12 runs (16 items) pass on r7 | r7 sign-off command | met |
| power on the sustained workload | figure only | r7: 121.2 mW with the stated macro powers (r5: 120.1 mW) | r7 sign-off command | computed |
| gate-level simulation | every run on both netlists from four starts | passes on the synthesized and the final netlist (24 of 24 items) | r7 sign-off command | met |
| mutants caught | bars of the sign-off command | both items pass; two survivors shown unobservable at the ports | r7 sign-off command | met |
| coverage of lines and branches | 90% | all three items pass | r7 sign-off command | met |
| RTL against the netlist, register by register | the `rtl` check | passes on r7's final netlist, 7 of 7 items (6 of 59,231 compare points rest on random runs) | r7 sign-off command | met |
| size | limit file: 142,000 planned | 147,419 synthesized (at most 1.5 times the plan; the size check passes) | r7 sign-off command | met for the limit; about 2.9 times the 50,000 of the requirements |
| equivalence, crossings, structure | proved | equiv (6 of 6), crossings (6 of 6) and structure (7 of 7) pass | r7 sign-off command | met |
| starting utilization | 52% | r7: 53.8% (c1: 52.0%) | `make check-floorplan` | met |
| outline | 358.29 x 276.48 um die (goal `die_area_um2`) | 358.29 x 276.48 um, 99,060 um2; core 353.97 x 272.16 um, 1.30:1 | `flow/config.mk`; the goals pass | met |
| SLVT share of cells | at most 32% | r7: 12.4% of the final database's cells (19,465 SLVT) | `make check-vt` | met |
| pins by edge | as the specification | 856 signal pins on their edges | r7, `make check-floorplan` | met |
| signal layers M1 to M7, power on M8 and M9 only | as stated | signals M2 to M7, no signal on M8 or M9 | r7, `make check-floorplan` | met |
| core-domain skew | at most 80 ps | r7: 168.5 ps (547.6 to 716.0 ps, extracted, SS; the registers' 1st to 99th percentile inside 70 ps, the tail in `u_tone_out`, `u_fq3`, `u_tm0` and `u_feq`). r5: 133.2 ps; c1: 264.0 ps on the stock tree | `make check-clock-final` | open |
| clock slew and port-register skew | 60 ps at TT; 44.5 ps | r7: clock slew 95.1 ps at TT on 26 of 18,848 register clock pins (worst `u_fq3/rd_data[151]`); port-register skew 87.9 ps at SS, 114 of 744 port registers over, the latest `u_tone_out/spare_valid`. r5: 157.7 ps on 17 pins; 86.6 ps, 44 over | r7 sign-off command | open |
| detailed routing | no violation | r7: 0 after the router's seventh pass (18,282 after the first), 48 minutes, peak 41.4 GB without swap; the command's routing items pass. r5: 3 left at abutted macro columns, c1: 42,685 after one pass | r7 router and sign-off command | met |
| static IR drop per rail | at most 3% | r7: 1.73% on VDD, 2.56% on VSS (worst near `clkrep_far_18` at x 33.8 um; r5: 1.76% on the same grid, the rise not yet read) | r7 sign-off command | met |
| LVS | every pin and port on its database net | passes, 7 of 7 items | r7 sign-off command | met |
| DRC | no class of error beyond a stock block's | passes on the drawn windows (258 rules) | r7 sign-off command | met on the drawn windows |
| scan | 15 + 1 chains, shift simulation | 16 chains (18,838 flip-flops), restitched after the tree, shift on r7's final netlist | `make scan-shift` | met |
| four-state reset simulation | no control output unknown after reset | passes on r7's final netlist | `make reset-sim` | met |
| hand-off views and their check | LEF, Liberty at SS and FF, netlist, SPEF, SDC; check seen to fail once | built from r7's final database by `make signoff`; the check passes, and fails on a spoiled LEF and Liberty (`check-views-bad`) | `make views check-views check-views-bad` | built, release pending |
| flow time | one uninterrupted run within about five hours | 2 h 33 min (r7) | r7 | met |

## What is closed and what is open

Closed in this pass: the router ends clean, and the whole flow with the
sign-off command runs uninterrupted from a clean clone in 2 h 33 min on
this machine without a swap file. Repair after routing was tried on r5's
routed database (`runs/e1_route_eco.rst`): the repairs took minutes, but
this router then routed every net again over the standing wires, so the
flow repairs ahead of the router instead. The global-route stage now
buffers the scan ports before its first route, and repairs slew and hold
once more after its own timing repair (commit 61e31d7). Against r5 that took
the slew misses from 233 pins to 3 that are 1.5% over, the hold misses at
`tone_ready` from 61 ps to 2.7 ps, and every scan port has its buffer. The
0.288 um gap in each macro column removed the router's last three
violations.

Open, each in `signoff/pending` with its figure:

* Slack: setup 20 ps short on one bus register read path and hold up to
  13 ps short, mostly inside `u_fft`. Both are the gap between the
  global-route estimates and extraction. Commit 358af03 aims the stage's
  setup repair 20 ps inside; from r7's tree database (run r8b, not a whole
  run, `runs/r8_repair_margins.rst`) it met setup, left hold inside `u_fft`
  as it was, and put 10 pins over the slew limit at the `ahb_hrdata`
  outputs (worst 0.3394 ns, cause not read); the same margin
  for hold left 9,851 endpoints short at the estimate and the repair stopped
  converging on the `u_tone_out` registers, whose setup leaves no room
  (run r8a, stopped 37 minutes into the stage), so hold needs another
  approach.
* Electrical: 3 pins up to 5 ps over the slew limit, behind a hold buffer
  and a placement buffer on long nets; commit 06c1318 repairs to 290 ps.
* Clocks: the tree's tail. Core-domain skew 168.5 ps against 80 ps, port
  registers 87.9 ps against 44.5 ps, clock slew 95.1 ps against 60 ps on
  26 pins. Three attempts stand: the stock tree (c1, 264 ps), the balancing
  step with gates cloned beside their registers (r5, 133.2 ps, 48% of the
  clock wire on M2 and M3), and clock nets on M4 to M7 (r7, 168.5 ps,
  clock slew down from 157.7 to 95.1 ps). The registers' 1st to 99th
  percentile lies inside 70 ps; the tail is the tone link's and the memory
  wrappers' registers at the east edge, on the tree's longest branches,
  whose extracted delay the estimate after the tree does not see.
* The VSS drop rose from 1.76% to 2.56% between r5 and r7 on the same
  grid; it passes, and its cause is not read yet.
* The scan flip-flop's M2 layout: SDFHx4 would take a fifth to a third of
  the first pass's markers off at about 1.4 points of starting
  utilization; with the router now clean in 48 minutes, it is not needed.
* Release 1.0 waits for closure.
* Size: 147,419 synthesized cells are about 2.9 times the requirements'
  50,000 (see *Size* in the specification).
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
| `doc/integration.rst` | what a chip needs to place, supply, clock, time and test the block, and the views |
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
| `make release` | the sign-off command's release bars on the layout that `make signoff` built, into `build/signoff/release` |
| `make check-floorplan`, `check-clock-final`, `check-vt` | utilization, outline, pin sides, layers, core-domain skew, SLVT share |
| `make scan-shift`, `make reset-sim` | the scan shift simulation and the four-state reset simulation |
| `make place-report`, `make ir-drop`, `make layout-image` | reports of the placed design |
| `make route-markers ITER=N` | the router's own check on the database of its pass N, binned by type, layer, master and place |
| `make route-trial TRIAL_ODB=... TRIAL_WIN=...` | a few router passes on a window of a stage database, to judge a change before a whole route |
| `make layout-picture` | the picture at the top of this file, from the final database |
| `make integration-figures` | the figures of `doc/integration.rst` from the run in `build/` |
| `make views`, `make check-views` | the hand-off views from the final database into `build/flow/views`, and their check |

`build/` is a link to a folder outside the checkout, made by hand, so a
clean checkout starts empty.
