# Lecce-RFE

Lecce-RFE is the upstream receive front end of four G.fast lines: ingest and
cyclic-extension strip, one shared 2,048-point FFT with a real split, a
per-line frequency-domain equalizer with sync-symbol error and update, an
AHB-Lite register interface on its own clock, and a 256-bit downstream bus
that passes through in two fixed stages. It is hardened flat on ASAP7 at
1.125 GHz with ten SRAM macros, as the level and top module `lecce_rfe`.

![layout of run r15 after detailed routing, M1 to M7 shown](doc/images/layout.png)

## Status

The block is **not signed off**. Sign-off is the `signoff` command, and only
SIGNOFF PASS counts. Release 1.0 (tag `v1.0`) is run r12's layout with the
misses below, each listed with its best figure and its cause; its release
run ends SIGNOFF FAIL on `slack`, `clocks` and `electrical`. The RTL is
frozen at commit 29efbef with its outline (see *RTL freeze* in the
specification); commit 9181339 stages the coefficient
memories' bus lane and word in their wrappers, for the reason its message
gives, with no change of latency.

The figures below come from run r15 (`runs/r15_clean_run.rst`) where it
measured them: one uninterrupted `make signoff` from a fresh clone of
commit 78d00a6, with committed settings only, at 8 threads and with no
swap file. The flow took 2 h 12 min to the final database (router 52 min,
peak 41.2 GB) and the sign-off command 62 min. The command ended SIGNOFF
FAIL with 24 checks passed: `clocks` failed only because its pending row
no longer had a miss under it (every clock item passed; the row is now
removed), `rtl` failed as in r12 and r13, and `slack` and `electrical` are
open. The command recorded `runs/signoff.csv` in that clone; the file here
is that record. Against release 1.0 (run r12, commit 2ef0fed, 2 h 38 min,
`runs/r12_clean_run.rst`), r15 meets clock slew and port-register skew for
the first time and has no slew miss at FF, but misses hold by more (-14.1
ps at FF against -5.6 ps) and one output's setup by 1.4 ps. Run r14
(`runs/r14_fanout_run.rst`, the release flow with the fanout limit only)
reached its final database but its sign-off was stopped by hand beside
r15, so its figures are partial. Figures marked r12, r13, r11, r7, r5 or
c1 are from the earlier sign-off runs (`runs/r12_clean_run.rst`,
`runs/r13_clean_run.rst`, `runs/r11_clean_run.rst`,
`runs/r7_clean_run.rst`, `runs/r5_clock_nets.rst`,
`runs/c1_clean_signoff.rst`).

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| core clock, slow corner (SS, 5% OCV, 27 ps) | 889 ps | r15: +1.7 ps at SS inside the block; -1.4 ps on one output (`pt_out_data[119]`) against its port budget; global routing read +20.2 ps. r12: +5.3 ps; r7: -20.0 ps; c1: -149.4 ps on 491 | r15 sign-off command | open (1 output by 1.4 ps) |
| hold, every corner | 0 ps | r15: -9.8 ps at SS on 16 endpoints, -11.3 ps at TT on 31, -14.1 ps at FF on 119, worst `u_tm0/rd_data[21]` to `u_split/first_word[21]`. r14 (release tree with the fanout limit): met at SS and TT, -4.6 ps at FF on 35. r12: -3.1 ps at SS and TT on 1, -5.6 ps at FF on 60. r13: -16.1 ps at FF; c1: -139.0 ps | r15 sign-off command | open |
| slew and capacitance | Liberty and SDC limits | r15: 3 pins over 0.32 ns at SS (worst 0.333 ns at `u_fq2/_2187_/A1`, behind a hold buffer that drives its load across the `u_fq2` memory), none at TT or FF; no capacitance miss. r14: 2 pins at SS, none at FF. r12: 2 at SS, 18 at FF in `u_fft` (0.3322 ns); c1: 1,153 pins, worst 1.249 ns | r15 sign-off command | open |
| drain of four lines after a symbol's last sample | at most 18,000 cycles | 15,362 cycles | bench `workload` | met |
| bench runs on the RTL | all pass, at most 12 runs under 40 s | 12 runs (16 items) pass on r12 | r12 sign-off command | met |
| power on the sustained workload | figure only | r15: 121.7 mW, 73.7 mW of it the stated macro powers, clock 17.4 mW (r12: 121.7 mW) | r15 sign-off command | computed |
| gate-level simulation | every run on both netlists from four starts | passes on the synthesized and the final netlist | r12 sign-off command | met |
| mutants caught | bars of the sign-off command | both items pass; two survivors shown unobservable at the ports | r12 sign-off command | met |
| coverage of lines and branches | 90% | 98.3% of lines, 98.1% of branches | r12 sign-off command | met |
| RTL against the netlist, register by register | the `rtl` check | r15 `make signoff`: fails the same way (745 registers, 536 macro inputs); alone on r15's final database it passes 7 of 7 (669 s). r12 `make signoff`: fails, 4 of 6 items (745 registers and 536 macro inputs differ, after a second, optimised reading of the RTL); on the same final database it passes 7 of 7 alone (`make rtl-alone`) and in the release run. r13 `make signoff`, with the own checks after the command: fails the same way; alone on r13's final database it passes 7 of 7 (649 s). Pending row starting 'tool:' | r12 sign-off command, run alone and in the release run | open (tool) |
| size | limit file: 142,000 planned | 147,419 synthesized (at most 1.5 times the plan; the size check passes) | r12 sign-off command | met for the limit; about 2.9 times the 50,000 of the requirements |
| equivalence, crossings, structure | proved | pass | r12 sign-off command | met |
| starting utilization | 52% | r15 and r12: 53.8% | `make check-floorplan` | met |
| outline | 358.29 x 276.48 um die (goal `die_area_um2`) | 358.29 x 276.48 um, 99,060 um2; core 353.97 x 272.16 um, 1.30:1 | `flow/config.mk`; the goals pass | met |
| SLVT share of cells | at most 32% | r15: 12.6% (20,021 SLVT); r12: 12.3% (19,530 SLVT) | `make check-vt` | met |
| pins by edge | as the specification | 856 signal pins on their edges | r15 and r12, `make check-floorplan` | met |
| signal layers M1 to M7, power on M8 and M9 only | as stated | signals M2 to M7, no signal on M8 or M9 | r15 and r12, `make check-floorplan` | met |
| core-domain skew | at most 80 ps | r15: 146.4 ps (575.8 to 722.1 ps, extracted, SS, latest `u_fq2/rd_data[214]`). r12: 114.8 ps (532.9 to 647.7 ps, extracted, SS, latest `u_feq/coef_landed[104]`). r13: 178.5 ps with gate copies in groups of 4; r11: 135.8 ps; r7: 168.5 ps; r5: 133.2 ps; c1: 264.0 ps on the stock tree | `make check-clock-final` on r15 and r12 | open |
| clock slew and port-register skew | 60 ps at TT; 44.5 ps | r15: clock slew 40.4 ps at TT, no pin over; port-register skew 36.5 ps at SS, 29.1 ps at TT and FF, none over. r12: 103.2 ps on 50 pins; 69.1 ps on 35. r13: 98.0 ps; 78.3 ps. r11: 94.8 ps; 44.3 ps | r15 sign-off command | met in r15 |
| detailed routing | no violation | r15: 0 violations, router 51 min 34 s, peak 41.2 GB without swap; the command's routing items pass. r12: 0, 52 min, 42.2 GB | r15 router and sign-off command | met |
| static IR drop per rail | at most 3% | r15: 2.50% at worst (17.5 mV). r12: 2.03% on VDD (14.2 mV), 2.55% on VSS (17.9 mV), both worst near x 33.8 um, y 121 um | r15 and r12 sign-off command | met |
| LVS | every pin and port on its database net | passes, 7 of 7 items | r12 sign-off command | met |
| DRC | no class of error beyond a stock block's | passes on the drawn windows | r12 sign-off command | met on the drawn windows |
| scan | 15 + 1 chains, shift simulation | 16 chains (18,838 flip-flops), restitched after the tree, shift on r15's and r12's final netlists | `make scan-shift` | met |
| four-state reset simulation | no control output unknown after reset | passes on r15's and r12's final netlists | `make reset-sim` | met |
| hand-off views and their check | LEF, Liberty at SS and FF, netlist, SPEF, SDC; check seen to fail once | built from r12's final database by `make signoff`; the check passes, and fails on a spoiled LEF and Liberty (`check-views-bad`) | `make views check-views check-views-bad` | met; released as 1.0 |
| flow time | one uninterrupted run within about five hours | r15: 2 h 12 min to the final database, 62 min of sign-off command, 29 min of own checks after it, 3 h 43 min in all (beside run r14 for its first 95 minutes). 2 h 38 min (r12; r13: 3 h 40 min with the own checks after the command, its hold repair at global routing 45 min; r11: 4 h 32 min on r12's settings less the SRAM pins' margin) | r15, r12 | met |

## What is closed and what is open

Closed in run r15: clock slew (40.4 ps at TT, limit 60 ps) and
port-register skew (36.5 ps at SS, limit 44.5 ps), which no earlier run
met together, and slew at FF (r12 had 18 pins). Closed in run r12 and kept
since: the router ends clean within its bound (r15: 52 min, 41.2 GB), and
the whole flow with the sign-off command runs uninterrupted from a clean
clone without a swap file (r15: 3 h 14 min with the command, 3 h 43 min
with the own checks after it). r12's setup
of +5.3 ps came down to +1.7 ps inside the block in r15, with one output
1.4 ps short. The own checks of r15 fail on the core-domain skew.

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
  in r12. r15's `make signoff` failed it the same way again, and alone on
  r15's final database it passes 7 of 7 (669 s). Why the command takes the
  second course in a whole run was not read.
* Hold: r15 -9.8 ps at SS, -11.3 ps at TT and -14.1 ps at FF (119
  endpoints), worst from the TM0 memory's read-data registers into
  `u_split`; global routing ended its repair at +3.3 ps on its estimate
  against its 10 ps margin (r14 on the release tree: +8.0 ps, then -4.6 ps
  at FF and SS and TT met). r12: -5.6 ps at FF on 60 paths in `u_split`,
  `u_feq` and `u_fft`, -3.1 ps at SS and TT. 16 ps of margin at global
  routing (run r13) met SS and TT but did not converge on the `u_tone_out`
  port registers and left -16.1 ps at FF; 20 ps did not converge either
  (run r8a).
* Electrical: r15 has 3 pins over the 0.32 ns slew limit at SS (worst
  0.333 ns), none at FF. They are a hold buffer of `u_fq2` (HB4xp67, the
  strongest hold cell) that hold repair put beside a read-data register
  east of the `u_fq2` memory, whose one load stands west of it, so the
  buffer drives a wire across the memory; r12 and r14 had the same case
  (`runs/r14_fanout_run.rst`). The fanout limit of 64 from global routing
  took away r12's 18 FF pins on a 72-load net in `u_fft` (r14, r15).
* Core-domain skew (own check): r15 146.4 ps against 80 ps (r12: 114.8
  ps). Attempts: the stock tree (c1, 264 ps), the balancing step with gates
  cloned beside their registers (r5, 133.2 ps), clock nets on M4 to M7
  (r7, 168.5 ps), the gathered root (r11, 135.8 ps; r12, 114.8 ps), gate
  copies in groups of 4 (r13, 178.5 ps), gate copies and leaves split at
  the memories (r15, 146.4 ps). What limits it: the tree is balanced on
  placement estimates, and the branches that cross the memory columns come
  late on the router's detours (`runs/k3_clock_detours.rst`). On r15's tree
  the latest gated leaves sit below gate copies whose clock passes delay
  buffers that the tree stage put there on the estimate. A trim of the
  tree on global-route parasitics that takes such buffers out
  (`flow/trials/grt_retrim.tcl`, second version) brings the spread of the
  core registers' clock on that estimate from 102.4 to 78.8 ps standalone,
  and runs inside the global-routing stage since its drops go through the
  resizer (trial t21); it is not yet in the flow
  (`runs/k4_leaves_at_memories.rst`).
* The VSS drop (2.55%) passes and stays above VDD's (2.03%). VSS has 54
  feed points to VDD's 63, with none above y 240 um.
* Release 1.0 (tag `v1.0`) is r12's layout: each miss above has been
  missed by at least three different attempts, listed here and in
  `signoff/pending`. `make release` on r12's layout ends SIGNOFF FAIL on
  `slack`, `clocks` and `electrical` (26 checks pass, `rtl` among them;
  `runs/r12_clean_run.rst`). `doc/integration.rst` carries run r12's
  figures. The work goes on after the release.
* Committed after release 1.0 and through run r15: a fanout limit of 64
  from global routing on (`flow/pre_global_route.tcl`), for the FF slew
  misses (trial t16, run r14), and, for the clock slew misses, clock gate
  copies split at the memories and down to 8 registers when wider than 60
  um, the builder's leaves split at the memories, and the tree stage's trim
  taking back lifts that made their unit later (`flow/cts_clone.tcl`,
  `flow/cts_balance.tcl`; trials t17 to t19,
  `runs/k4_leaves_at_memories.rst`).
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
