# Lecce-RFE

Lecce-RFE is the upstream receive front end of four G.fast lines: ingest and
cyclic-extension strip, one shared 2,048-point FFT with a real split, a
per-line frequency-domain equalizer with sync-symbol error and update, an
AHB-Lite register interface on its own clock, and a 256-bit downstream bus
that passes through in two fixed stages. It is hardened flat on ASAP7 at
1.125 GHz with ten SRAM macros, as the level and top module `lecce_rfe`.

![layout of run r11 after detailed routing, M1 to M7 shown](doc/images/layout.png)

## Status

The block is **not signed off**. Sign-off is the `signoff` command, and only
SIGNOFF PASS counts. The RTL is frozen at commit 29efbef with its outline (see
*RTL freeze* in the specification); commit 9181339 stages the coefficient
memories' bus lane and word in their wrappers, for the reason its message
gives, with no change of latency.

The figures below come from run r11 (`runs/r11_clean_run.rst`): one
uninterrupted `make signoff` from a fresh clone of commit 8a62065, with
committed settings only, at 8 threads and with no swap file on the
machine. The flow took 3 h 10 min to the final database (router 1 h 30 min,
peak 42.1 GB) and the sign-off command 1 h 22 min with the own checks beside
it, 4 h 32 min in all. The command ended SIGNOFF FAIL with 24 checks passed:
`rtl` failed, and `slack`, `clocks` and `electrical` are open. The own checks
pass but for the core-domain skew. The command recorded `runs/signoff.csv`
in that clone; the file here is that record. Figures marked r7, r5 or c1
are from the earlier sign-off runs (`runs/r7_clean_run.rst`,
`runs/r5_clock_nets.rst`, `runs/c1_clean_signoff.rst`).

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| core clock, slow corner (SS, 5% OCV, 27 ps) | 889 ps | r11: setup +2.8 ps at SS in mode func, extracted; global routing read +20.1 ps. r7: -20.0 ps on 1 endpoint, c1: -149.4 ps on 491 | r11 sign-off command | met |
| hold, every corner | 0 ps | r11: met at SS (+10.0 ps); -1.1 ps at TT on 2 endpoints inside `u_fft`; -13.0 ps at FF on 82 endpoints, the worst at SRAM inputs (`u_fft/tm_wr_data[84]` to `u_tm1/u_ram`). r7: -13.1 ps at FF on 98; c1: -139.0 ps | r11 sign-off command | open |
| slew and capacitance | Liberty and SDC limits | r11: 3 pins over 0.32 ns at SS, worst 0.345 ns at `u_feq/coef_first[172]`; no capacitance miss. r7: 3 pins, worst 0.3252 ns; c1: 1,153 pins, worst 1.249 ns | r11 sign-off command | open |
| drain of four lines after a symbol's last sample | at most 18,000 cycles | 15,362 cycles | bench `workload` | met |
| bench runs on the RTL | all pass, at most 12 runs under 40 s | 12 runs (16 items) pass on r11 | r11 sign-off command | met |
| power on the sustained workload | figure only | r11: 121.3 mW with the stated macro powers (r7: 121.2 mW) | r11 sign-off command | computed |
| gate-level simulation | every run on both netlists from four starts | passes on the synthesized and the final netlist | r11 sign-off command | met |
| mutants caught | bars of the sign-off command | both items pass; two survivors shown unobservable at the ports | r11 sign-off command | met |
| coverage of lines and branches | 90% | 98.3% of lines, 98.1% of branches | r11 sign-off command | met |
| RTL against the netlist, register by register | the `rtl` check | r11: fails, 4 of 6 items: 745 of 18,989 registers and 536 of 1,814 macro inputs differ, 98 RTL registers and 26 netlist registers without a partner (`u_load.lb_rd_en[0]` against the RTL's `lb_rd_en`); cause not read. r7: passed on the same RTL and synthesis script | r11 sign-off command | open |
| size | limit file: 142,000 planned | 147,419 synthesized (at most 1.5 times the plan; the size check passes) | r11 sign-off command | met for the limit; about 2.9 times the 50,000 of the requirements |
| equivalence, crossings, structure | proved | pass | r11 sign-off command | met |
| starting utilization | 52% | r7: 53.8% (c1: 52.0%); not read in r11 | `make check-floorplan` | met |
| outline | 358.29 x 276.48 um die (goal `die_area_um2`) | 358.29 x 276.48 um, 99,060 um2; core 353.97 x 272.16 um, 1.30:1 | `flow/config.mk`; the goals pass | met |
| SLVT share of cells | at most 32% | r11: 12.5% (19,580 SLVT) | `make check-vt` | met |
| pins by edge | as the specification | 856 signal pins on their edges | r11, `make check-floorplan` | met |
| signal layers M1 to M7, power on M8 and M9 only | as stated | signals M2 to M7, no signal on M8 or M9 | r11, `make check-floorplan` | met |
| core-domain skew | at most 80 ps | r11: 135.8 ps (519.9 to 655.7 ps, extracted, SS, latest `u_feq/update_pair[508]`). r7: 168.5 ps; r5: 133.2 ps; c1: 264.0 ps on the stock tree | `make check-clock-final` | open |
| clock slew and port-register skew | 60 ps at TT; 44.5 ps | r11: clock slew 94.8 ps at TT on 55 of 18,848 register clock pins (worst `u_ahb/hrdata[20]`); port-register skew 44.3 ps at SS, passes. r7: 95.1 ps on 26 pins; 87.9 ps, 114 over | r11 sign-off command | clock slew open, port skew met |
| detailed routing | no violation | r11: 0 after the router's seventh pass (18,556 after the first), 1 h 30 min, peak 42.1 GB without swap; the command's routing items pass. r7: 0 in 48 minutes | r11 router and sign-off command | met |
| static IR drop per rail | at most 3% | r11: 1.67% on VDD (11.7 mV), 2.62% on VSS (18.3 mV); r7: 1.73% on VDD, 2.56% on VSS. VSS is fed at 54 points to VDD's 63, none above y 240 um; the grid's straps and vias of the two rails are nearly equal in number (r11's floorplan). The rise of VSS from r5's 1.76% is not read | r11 sign-off command | met |
| LVS | every pin and port on its database net | passes, 7 of 7 items | r11 sign-off command | met |
| DRC | no class of error beyond a stock block's | passes on the drawn windows | r11 sign-off command | met on the drawn windows |
| scan | 15 + 1 chains, shift simulation | 16 chains (18,838 flip-flops), restitched after the tree, shift on r11's final netlist | `make scan-shift` | met |
| four-state reset simulation | no control output unknown after reset | passes on r11's final netlist | `make reset-sim` | met |
| hand-off views and their check | LEF, Liberty at SS and FF, netlist, SPEF, SDC; check seen to fail once | built from r11's final database by `make signoff`; the check passes, and fails on a spoiled LEF and Liberty (`check-views-bad`) | `make views check-views check-views-bad` | built, release pending |
| flow time | one uninterrupted run within about five hours | 4 h 32 min (r11; r7: 2 h 33 min, router 48 against 90 minutes, cause not read) | r11 | met |

## What is closed and what is open

Closed in run r11: setup (+2.8 ps at SS, from r7's -20.0 ps) after the
global-route stage's repair aims 20 ps inside; port-register skew (44.3 ps
against 44.5 ps, from 87.9 ps) after the register tree's delay chain was
gathered beside the gated tree's root at the end of the clock port's long
net (commit 2925249); the router ends clean; and the whole flow with the
sign-off command runs uninterrupted from a clean clone in 4 h 32 min on
this machine without a swap file. The output port buffers are BUFx4
(`BUFFER_PORTS_ARGS`), and the global-route stage takes back any that
repair leaves on a hold cell. Marking them do-not-touch stopped repair in
runs r9 and r10 (`runs/r9_ports_and_root.rst`).

Open, each in `signoff/pending` with its figure, but for `rtl`:

* RTL against the netlist: the `rtl` check fails in r11 (745 registers and
  536 macro inputs differ, 98 RTL registers without a partner) on the RTL
  and synthesis script that passed it in r7. The netlist's register names
  differ from r7's (`u_load.lb_rd_en[0]` to `[3]` against the RTL's
  `lb_rd_en`). In r11's synthesized netlist these flip-flops stand at the
  top level as `lb_rd_en[0]$_SDFFE_PN0P_` to `[3]` and
  `line_held[0]$_SDFFE_PN0P_`, named after the top level's nets, while the
  RTL's registers are in `u_load`. The machine and its tools are newly installed. Which tool
  changed, and how, has not been read, so the check has no pending row.
* Hold: -13.0 ps at FF on 82 endpoints and -1.1 ps at TT on 2. The worst
  paths end at SRAM inputs, whose views are typical only. Global routing
  repairs hold to 10 ps on estimated wires. A 20 ps margin there did not
  converge (run r8a).
* Electrical: 3 pins up to 25 ps over the 0.32 ns slew limit in `u_feq`,
  after the global-route stage found none over 270 ps on estimated wires.
* Clocks: core-domain skew 135.8 ps against 80 ps, and clock slew 94.8 ps
  against 60 ps on 55 pins. Four attempts stand: the stock tree (c1,
  264 ps), the balancing step with gates cloned beside their registers
  (r5, 133.2 ps), clock nets on M4 to M7 (r7, 168.5 ps) and the gathered
  root (r11, 135.8 ps). What limits it: the tree is balanced on estimated
  wires, and routing puts detours on the branches that cross the macro
  columns. On one database the `u_tone_out` registers arrive 10.6 ps after
  the mean on the estimate and 39.0 ps after it when extracted
  (`runs/k1_clock_stages.rst`).
* The router took 1 h 30 min in r11, against 48 to 55 minutes in r7, r8b
  and k1, with the same course of violations. The cause has not been read.
* The VSS drop (2.62%) passes. It stays above VDD's (1.67%). VSS has 54
  feed points to VDD's 63, with none above y 240 um. Its rise from r5's
  1.76% has not been read.
* Release 1.0 waits for closure. `make release` has not been run on r11's
  layout.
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
