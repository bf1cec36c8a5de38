# Lecce-RFE

Lecce-RFE is the upstream receive front end of four G.fast lines: ingest and
cyclic-extension strip, one shared 2,048-point FFT with a real split, a
per-line frequency-domain equalizer with sync-symbol error and update, an
AHB-Lite register interface on its own clock, and a 256-bit downstream bus
that passes through in two fixed stages. It is hardened flat on ASAP7 at
1.125 GHz with ten SRAM macros, as the level and top module `lecce_rfe`.

![layout of run r12 after detailed routing, M1 to M7 shown](doc/images/layout.png)

## Status

The block is **not signed off**. Sign-off is the `signoff` command, and only
SIGNOFF PASS counts. Release 1.0 (tag `v1.0`) is run r12's layout with the
misses below, each listed with its best figure and its cause; its release
run ends SIGNOFF FAIL on `slack`, `clocks` and `electrical`. The RTL is
frozen at commit 29efbef with its outline (see *RTL freeze* in the
specification); commit 9181339 stages the coefficient
memories' bus lane and word in their wrappers, for the reason its message
gives, with no change of latency.

The figures below come from run r12 (`runs/r12_clean_run.rst`): one
uninterrupted `make signoff` from a fresh clone of commit 2ef0fed, with
committed settings only, at 8 threads and with no swap file on the
machine. The flow took 1 h 53 min to the final database (router 52 min,
peak 42.2 GB) and the sign-off command 45 min with the own checks beside
it, 2 h 38 min in all. The command ended SIGNOFF FAIL with 24 checks passed:
`rtl` failed, and `slack`, `clocks` and `electrical` are open. The own checks
pass but for the core-domain skew. The command recorded `runs/signoff.csv`
in that clone; the file here is that record. The release bars
(`make release`) ran on r12's layout afterwards; that run is recorded in
`runs/r12_clean_run.rst` as well. The flow of the release commit is r12's
(commit 2ef0fed); the Makefile now runs the own checks after the command.
Run r13 (`runs/r13_clean_run.rst`, commit b73c804, 3 h 40 min with the
own checks after the command) tried two changes after r12 and made the
layout worse: SIGNOFF OPEN, 24 checks passed, setup -8.1 ps, hold -16.1 ps
at FF, core skew 178.5 ps. Both changes are taken back. Figures marked r11,
r7, r5 or c1 are from the earlier sign-off runs (`runs/r11_clean_run.rst`, `runs/r7_clean_run.rst`,
`runs/r5_clock_nets.rst`, `runs/c1_clean_signoff.rst`).

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| core clock, slow corner (SS, 5% OCV, 27 ps) | 889 ps | r12: setup +5.3 ps at SS in mode func, extracted; global routing read +17.6 ps. r11: +2.8 ps; r7: -20.0 ps; c1: -149.4 ps on 491 | r12 sign-off command | met |
| hold, every corner | 0 ps | r12: -3.1 ps at SS and TT on 1 endpoint inside `u_feq`; -5.6 ps at FF on 60 endpoints (26 in `u_split`, 23 in `u_feq`), none at an SRAM input. r11: -13.0 ps at FF on 82, the worst at SRAM inputs; r13: met at SS and TT, -16.1 ps at FF on 46 (from `tone_ready` into `u_tone_out`); c1: -139.0 ps | r12 sign-off command | open |
| slew and capacitance | Liberty and SDC limits | r12: 2 pins over 0.32 ns at SS (worst 0.3476 ns at `u_fq2/_2129_/A1`, behind a hold buffer), 18 at FF in `u_fft` (worst 0.3322 ns), none at TT; no capacitance miss. r11: 3 pins, worst 0.345 ns; r13: 20 pins at FF on the same `u_fft` net, worst 0.3361 ns; c1: 1,153 pins, worst 1.249 ns | r12 sign-off command | open |
| drain of four lines after a symbol's last sample | at most 18,000 cycles | 15,362 cycles | bench `workload` | met |
| bench runs on the RTL | all pass, at most 12 runs under 40 s | 12 runs (16 items) pass on r12 | r12 sign-off command | met |
| power on the sustained workload | figure only | r12: 121.7 mW, 73.7 mW of it the stated macro powers (r11: 121.3 mW) | r12 sign-off command | computed |
| gate-level simulation | every run on both netlists from four starts | passes on the synthesized and the final netlist | r12 sign-off command | met |
| mutants caught | bars of the sign-off command | both items pass; two survivors shown unobservable at the ports | r12 sign-off command | met |
| coverage of lines and branches | 90% | 98.3% of lines, 98.1% of branches | r12 sign-off command | met |
| RTL against the netlist, register by register | the `rtl` check | r12 `make signoff`: fails, 4 of 6 items (745 registers and 536 macro inputs differ, after a second, optimised reading of the RTL); on the same final database it passes 7 of 7 alone (`make rtl-alone`) and in the release run. r13 `make signoff`, with the own checks after the command: fails the same way; alone on r13's final database it passes 7 of 7 (649 s). Pending row starting 'tool:' | r12 sign-off command, run alone and in the release run | open (tool) |
| size | limit file: 142,000 planned | 147,419 synthesized (at most 1.5 times the plan; the size check passes) | r12 sign-off command | met for the limit; about 2.9 times the 50,000 of the requirements |
| equivalence, crossings, structure | proved | pass | r12 sign-off command | met |
| starting utilization | 52% | r12: 53.8% | `make check-floorplan` | met |
| outline | 358.29 x 276.48 um die (goal `die_area_um2`) | 358.29 x 276.48 um, 99,060 um2; core 353.97 x 272.16 um, 1.30:1 | `flow/config.mk`; the goals pass | met |
| SLVT share of cells | at most 32% | r12: 12.3% (19,530 SLVT) | `make check-vt` | met |
| pins by edge | as the specification | 856 signal pins on their edges | r12, `make check-floorplan` | met |
| signal layers M1 to M7, power on M8 and M9 only | as stated | signals M2 to M7, no signal on M8 or M9 | r12, `make check-floorplan` | met |
| core-domain skew | at most 80 ps | r12: 114.8 ps (532.9 to 647.7 ps, extracted, SS, latest `u_feq/coef_landed[104]`). r13: 178.5 ps with gate copies in groups of 4; r11: 135.8 ps; r7: 168.5 ps; r5: 133.2 ps; c1: 264.0 ps on the stock tree | `make check-clock-final` | open |
| clock slew and port-register skew | 60 ps at TT; 44.5 ps | r12: clock slew 103.2 ps at TT on 50 of 18,848 register clock pins (worst `u_feq/fq_wr_data[163]`); port-register skew 69.1 ps at SS on 35 of 743 (worst `u_tone_out/tone_exp[0]`). r13: 98.0 ps on 10 pins; 78.3 ps. r11: 94.8 ps on 55 pins; 44.3 ps, passing | r12 sign-off command | open |
| detailed routing | no violation | r12: 0 after the router's seventh pass (17,872 after the first), 52 min, peak 42.2 GB without swap; the command's routing items pass | r12 router and sign-off command | met |
| static IR drop per rail | at most 3% | r12: 2.03% on VDD (14.2 mV), 2.55% on VSS (17.9 mV), both worst near x 33.8 um, y 121 um. r11: 1.67% and 2.62% | r12 sign-off command | met |
| LVS | every pin and port on its database net | passes, 7 of 7 items | r12 sign-off command | met |
| DRC | no class of error beyond a stock block's | passes on the drawn windows | r12 sign-off command | met on the drawn windows |
| scan | 15 + 1 chains, shift simulation | 16 chains (18,838 flip-flops), restitched after the tree, shift on r12's final netlist | `make scan-shift` | met |
| four-state reset simulation | no control output unknown after reset | passes on r12's final netlist | `make reset-sim` | met |
| hand-off views and their check | LEF, Liberty at SS and FF, netlist, SPEF, SDC; check seen to fail once | built from r12's final database by `make signoff`; the check passes, and fails on a spoiled LEF and Liberty (`check-views-bad`) | `make views check-views check-views-bad` | met; released as 1.0 |
| flow time | one uninterrupted run within about five hours | 2 h 38 min (r12; r13: 3 h 40 min with the own checks after the command, its hold repair at global routing 45 min; r11: 4 h 32 min on r12's settings less the SRAM pins' margin) | r12 | met |

## What is closed and what is open

Closed in run r12: setup (+5.3 ps at SS); hold at the SRAM inputs, which
r11 missed by up to 13 ps at FF, after the flow holds the SRAM clock pins
20 ps further (commit 2ef0fed); the router ends clean in 52 minutes; and
the whole flow with the sign-off command runs uninterrupted from a clean
clone in 2 h 38 min without a swap file. The own checks pass but for the
core-domain skew.

Open, each in `signoff/pending` with its figure:

* RTL against the netlist (row starting 'tool:'): in r12's `make signoff`
  the `rtl` check failed after a second, optimised reading of the RTL at a
  lower proof effort, which names `u_load`'s register after the top level's
  net (`lb_rd_en`) and finds no partner for the netlist's
  `u_load.lb_rd_en[0]`, which keeps the RTL's own name. On the very same
  final database the check passes 7 of 7 alone (`make rtl-alone`) and in
  the release run, and it passes alone on every earlier database of r12;
  `equiv` proves the final netlist equal to the synthesized one. In r12 the
  own checks ran beside the command; in r13 they ran after it, and the
  check failed the same way, after its first course had run 35 minutes as
  in r12. Why the command takes the second course in a whole run was not
  read.
* Hold: -5.6 ps at FF on 60 short register paths in `u_split`, `u_feq` and
  `u_fft`, and -3.1 ps at SS and TT on one path in `u_feq`. Global routing
  repairs hold to 10 ps on estimated wires. 16 ps there (run r13) met SS
  and TT but did not converge on the `u_tone_out` port registers, whose
  clock comes late, and left -16.1 ps at FF; 20 ps did not converge either
  (run r8a).
* Electrical: 2 pins over the 0.32 ns slew limit at SS, behind a hold
  buffer in `u_fq2` that stands 55 um from its load, and 18 at FF in
  `u_fft`, all loads of one 72-load net whose capacitance is almost all
  pins, after the global-route stage found none over 270 ps on estimated
  wires. On the flow's estimate that net stays under 270 ps at FF with the
  same load. Read since on r12's extraction: the far loads' edge is made by
  2.8 kOhm of M2 and M3 wire and via stacks from the driver, which the
  estimates undercount; no net of 64 loads or fewer reads over 280.5 ps at
  FF (`runs/k3_clock_detours.rst`). A fanout limit of 64 at global routing
  is committed for the next run.
* Clocks: core-domain skew 114.8 ps against 80 ps; clock slew 103.2 ps
  against 60 ps on 50 pins; port-register skew 69.1 ps against 44.5 ps on
  35 of 743 port registers, which r11 met at 44.3 ps with the same tree
  scripts. Attempts at the skew: the stock tree (c1, 264 ps), the balancing
  step with gates cloned beside their registers (r5, 133.2 ps), clock nets
  on M4 to M7 (r7, 168.5 ps) and the gathered root (r11, 135.8 ps; r12,
  114.8 ps). What limits it: the tree is balanced on estimated wires, and
  routing puts detours on the branches that cross the macro columns. On
  one database the `u_tone_out` registers arrive 10.6 ps after the mean on
  the estimate and 39.0 ps after it when extracted
  (`runs/k1_clock_stages.rst`). Read on r12's final database, the
  estimate holds within 3 ps on average, but 20 clock nets at the FQ memory
  columns are 12 to 41 ps slower extracted: the memories take M1 to M4 and
  M6 is the only horizontal layer over them, so the router takes the clock
  round them (`u_tone_out`'s leaves round the south end of `u_fq3`). The
  global-route estimate sees those detours within 11 ps
  (`runs/k3_clock_detours.rst`); a trim of the tree on it is the next step,
  kept in `flow/trials/grt_retrim.tcl`. The worst clock-slew pins, and the
  capture clock of the worst hold miss, sit on gated leaves that span up to
  85 um (39 leaves over 60 um, 36 of them in `u_feq`); copies of the gates
  in groups of 4 (run r13) left 10 pins over but spread the registers' clock
  to 178.5 ps.
* The VSS drop (2.55%) passes and stays above VDD's (2.03%). VSS has 54
  feed points to VDD's 63, with none above y 240 um.
* Release 1.0 (tag `v1.0`) is r12's layout: each miss above has been
  missed by at least three different attempts, listed here and in
  `signoff/pending`. `make release` on r12's layout ends SIGNOFF FAIL on
  `slack`, `clocks` and `electrical` (26 checks pass, `rtl` among them;
  `runs/r12_clean_run.rst`). `doc/integration.rst` carries run r12's
  figures. The work goes on after the release.
* Committed after release 1.0 and not yet through a whole run: a fanout
  limit of 64 from global routing on (`flow/pre_global_route.tcl`), for the
  FF slew misses. Trial t16 on r12's tree database: 37 nets split, setup
  +20.08 ps and hold +8.02 ps at the stage's end against r12's +17.62 and
  +8.24 ps (`runs/k3_clock_detours.rst`). And, for the clock slew misses,
  clock gate copies split at the memories and down to 8 registers when
  wider than 60 um, the builder's leaves split at the memories, and the
  tree stage's trim taking back lifts that made their unit later
  (`flow/cts_clone.tcl`, `flow/cts_balance.tcl`). r12's 50 misses sit on
  leaves that cross an FQ memory column or span 70 um; on the global-route
  estimate at TT, r12's tree has 77 pins over 60 ps and trial t19 none
  (`runs/k4_leaves_at_memories.rst`).
* Run r13 tried, after r12, hold repair to 16 ps at global routing and
  clock gates copied down to groups of 4 registers (trials t13 and k2).
  Both made the layout worse (`runs/r13_clean_run.rst`) and are taken back;
  the release commit's flow is r12's.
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
| `make rtl-alone` | the command's `rtl` check alone on the final database, into `build/signoff/rtl-alone` |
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
