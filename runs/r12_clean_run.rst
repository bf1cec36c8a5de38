Run r12: one uninterrupted make signoff from a clean clone
==========================================================

Run r12 was ``make signoff`` from a fresh clone of commit 2ef0fed, with
committed settings only, at 8 threads, without a swap file. The clone lay
beside the specification's files, so the ``lock`` comparison ran and
passed. Beside it ran the ``rtl`` check alone (``signoff run --only rtl``,
4 threads) on copies of the run's earlier databases, but none during the
detailed route. The sign-off command ended::

   SIGNOFF FAIL lecce_rfe (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

and the own checks all passed but ``check-clock-final``. The command
recorded ``runs/signoff.csv`` in that clone; the file here is that record,
and ``doc/images/layout.png`` was drawn from the run's final database by
``make layout-picture``.

The one change against run r11 (commit 8a62065) is in the flow's own
constraints: 20 ps more hold margin at the ten SRAM clock pins
(``set_clock_uncertainty -hold 28`` on the pins, where the clocks carry 8
ps), for r11's hold misses at FF into the SRAMs.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 5 min 24 s
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 1 min 8 s
     - 1.3 GB
   * - placement (global 8 min 3 s)
     - 11 min 42 s
     - 2.7 GB
   * - clock tree, balancing, restitch, repair
     - 13 min 45 s
     - 3.3 GB
   * - global routing and its repairs
     - 24 min 54 s
     - 5.4 GB
   * - detailed routing, 7 passes
     - 52 min 17 s
     - 42.2 GB
   * - fill, merge and reports
     - 3 min 50 s
     - 4.3 GB
   * - sign-off command and own checks beside it
     - 45 min 22 s
     - not read
   * - in all, 15:35:37 to 18:13:59 UTC
     - 2 h 38 min
     -

The router's passes left 17,872, 1,468, 546, 25, 3, 3 and 0 violations,
the course of runs r7, k1 and r11, in 52 minutes against r11's 1 h 30 min.
Every stage took 0.5 to 0.7 of r11's time on the same settings, which
points at the machine of r11's day rather than at the design; the cause
was not read further.

Global-route stage
------------------

::

   [INFO FLW-1075] 0 output ports taken from a hold cell to BUFx4
   [INFO FLW-1063] after the global-routing step: setup 17.62 ps, hold 8.24 ps, slew 0, capacitance 0

The hold repair ended 1.8 ps short of its 10 ps margin (RSZ-0064) on
``u_feq/update_pair[744]``; r11 ended at 9.98 ps.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (commit 8a62065)
     - r12 (commit 2ef0fed)
   * - setup, SS, func
     - +2.8 ps
     - +5.3 ps, met
   * - hold, SS / TT / FF
     - +10.0 / -1.1 / -13.0 ps; 2 endpoints at TT, 82 at FF, the worst
       at SRAM inputs
     - -3.1 / -3.1 / -5.6 ps; 1 endpoint at SS and TT
       (``u_feq/coef_landed[206]`` to ``u_feq/coef_pair[224]``), 60 at FF,
       none at an SRAM input
   * - slew, SS / FF
     - 3 pins, worst 0.345 ns at ``u_feq/coef_first[172]``
     - 2 pins at SS, worst 0.3476 ns at ``u_fq2/_2129_/A1`` behind the
       hold buffer ``u_fq2/hold25946``; 18 pins at FF, worst 0.3322 ns at
       ``u_fft/_49697_/A``
   * - clock slew, TT
     - 94.8 ps on 55 of 18,848 pins
     - 103.2 ps on 50 pins, worst ``u_feq/fq_wr_data[163]``
   * - port-register skew, SS
     - 44.3 ps, within 44.5 ps
     - 69.1 ps, 35 of 743 port registers over, worst
       ``u_tone_out/tone_exp[0]`` (607.1 ps against a mean of 537.9 ps)
   * - core-domain skew, SS, extracted (``make check-clock-final``)
     - 135.8 ps
     - 114.8 ps (532.9 to 647.7 ps, latest ``u_feq/coef_landed[104]``)
   * - static drop, VDD / VSS
     - 1.67% / 2.62%
     - 2.03% / 2.55% (14.2 / 17.9 mV), both worst near x 33.8 um, y 121 um
   * - power
     - 121.3 mW
     - 121.7 mW (73.7 mW of it the stated SRAM powers)
   * - SLVT share
     - 12.5%
     - 12.3%
   * - starting utilization
     - not read
     - 53.8%
   * - rtl check
     - fails, 4 of 6 items
     - fails, 4 of 6 items, with the same counts

Hold at the SRAM inputs
-----------------------

No SRAM input misses hold in r12; r11 had its worst paths there. Of the 60
endpoints that miss at FF (the command's slack records), 26 are in
``u_split`` (``first_word`` and ``word_b`` from ``u_tm0/rd_data``, up to
-5.4 ps), 23 in ``u_feq`` (``update_pair`` and ``coef_pair``, up to -5.6
ps), 8 in ``u_fft``, 2 in ``u_tm1`` and 1 in ``u_regs``: register to
register paths with one or two cells, all within 5.6 ps, which the
global-route stage had repaired to 8.2 ps or more on estimated wires. The
worst path's capture clock ends in a leaf net of nine registers whose last
wire adds 24.7 ps at FF with a slew of 75 ps at the register, the kind of
leaf that the clock-slew item also finds in ``u_feq``.

Clock slew and the late capture clocks
--------------------------------------

Two leaf nets, read after the run in OpenSTA on the final database with
the command's parasitics:

* ``clknet_1_0__leaf_u_feq/_45927__copy10`` (the clock-slew item's worst
  pin, ``u_feq/fq_wr_data[163]``): one BUFx12 at (346, 190) um drives 7
  registers from x 304 to 347 um and y 163 to 172 um and a load inverter,
  over 20.4 fF of wire.
* ``clknet_1_1__leaf_u_feq/_45926__copy1`` (the capture clock of the worst
  hold path at FF, ``u_feq/update_pair[820]``): one BUFx12 at (250, 97) um
  drives 9 registers from x 223 to 291 um, 23.8 fF of wire; the register at
  x 291 um, 41 um from the buffer, takes the 24.7 ps wire delay and 75 ps
  of slew at FF.

Both are leaves below a copy of an inferred clock gate, whose registers
share an enable but lie up to 68 um apart. The tree's leaf buffer stands
at the gate's copy and reaches every register of the group with one
wire; the wire of a leaf of nearby registers was not measured for
comparison. Over the whole tree (a short script on the final database:
each net that drives register clock pins, half-perimeter of its driver and
registers), 1,712 of the 2,142 leaves span less than 20 um, 329 span 20 to
40 um, 62 span 40 to 60 um and 39 span more, with 291 registers on them,
36 of the 39 below gates of ``u_feq``;
the two above span about 70 and 85 um. How many of the 50 clock-slew pins
and of the 60 FF hold endpoints sit on the widest leaves was not counted.

The slew misses
---------------

At SS the two pins over the limit are the output of a hold buffer that
the global-route stage inserted in ``u_fq2`` and its load. At FF, 18 pins
in ``u_fft`` are 4 to 12 ps over 0.32 ns, while TT has none over (worst
0.3138 ns).

The nets, read after the run in OpenSTA on the final database with the
command's FF constraints and parasitics:

* The 18 FF pins are all loads of one net, ``u_fft/net18978``, which the
  placement stage's repair buffered with ``place18979`` (BUFx10) and which
  still has 72 loads (NAND2 and OAI21 inputs spread over 28 um): 60.6 to
  82.3 fF of pins against 10.5 fF of wire. The load is almost all pin
  capacitance, so the estimate after global routing saw nearly what
  extraction sees, and the stage's last slew repair to 270 ps left the net
  as it was. Read again on r12's global-route database with the flow's
  constraints and placement parasitics (not the global-route estimate that
  the stage used), the net carries 11.6 fF of wire and 60.6 to 82.3 fF of
  pins at FF and none of its loads reads over 270 ps at either corner, while
  extraction gives 10.5 fF of wire and 332 ps at FF. The load is the same
  within 1 fF, so the difference lies in how the slew is computed or in the
  slew at the buffer's input, which was not read.
* The SS pair is ``u_fq2/net25945``: the hold buffer ``u_fq2/hold25946``
  (HB4xp67) at (345, 240) um drives one AOI211 input at (306, 256) um over
  17.5 fF of wire. The hold buffer stands 55 um from its load.

The rtl check
-------------

The check failed with the figures of r11::

   fail registers: 745 of 18989 registers' next states differ from the RTL: lb_rd_en, u_load.line_held, ...
   fail macros: 536 of 1814 macro inputs differ from the RTL: u_tm1.u_ram/addr_in[0], ...
   note: 98 registers of the RTL have no partner: u_fft.x_imag[0][17], ...
   note: 26 registers of the final netlist have no partner: u_load.lb_rd_en[0], ...

The same check, run alone (``signoff run signoff/lecce_rfe.toml -D
run=... --only rtl -j 3`` or ``-j 4``) on each of the run's databases,
passed every time, 7 of 7 items with the 64 random runs:

.. list-table::
   :header-rows: 1

   * - Database
     - rtl alone
   * - ``1_synth.odb`` (synthesized in the working tree, the same netlist
       but for source paths in attributes)
     - passes, 713 s
   * - ``2_floorplan.odb`` (after the scan swap)
     - passes, 768 s
   * - ``3_place.odb`` (after the scan stitch)
     - passes, 639 s
   * - ``4_cts.odb``
     - passes, 595 s
   * - ``5_1_grt.odb``
     - passes, 570 s
   * - ``5_2_route.odb``
     - passes
   * - ``6_final.odb``, the very file that the whole run judged (same
       SHA-256, 7a3391990ec7...)
     - passes, 639 s: 19,121 of 19,127 registers and 1,814 of 1,814 macro
       inputs proved, 6 points on the random runs

The flip-flops named in the failure keep instance, master and output net
from the clock-tree database to the final one (``u_load/lb_rd_en[0]$_SDFFE_PN0P_``,
SDFHx2, output ``u_load/_0198_``), and the top-level nets ``lb_rd_en[0]`` to
``[3]`` keep their drivers. The ``equiv`` check of the same whole run proves
the final netlist equal to the synthesized one (6 of 6 items).

What differs is the check's own course in the whole run. Its folder holds a
second reading of the RTL, ``read_slang-optimised``, written 36 minutes
after the first (flattened and optimised before the registers are
named), and its ABC call ran with a conflict limit of 100 against 3,000
when the check ran alone. In the whole run the check took 2,635 s against
about 640 s alone. That reading names u_load's register after the top
level's net (``lb_rd_en``) and then finds no partner for the netlist's
``u_load.lb_rd_en[0]``, which keeps the RTL's own name; the 745 registers
and 536 macro inputs that follow are the fan-out of the 98 unpaired RTL
registers. Why the whole run takes the second course was not read in the
command; the flip-flops already keep their names, as ``signoff help
logic`` asks. The r11 record's statement that these flip-flops stand at
the top level of the synthesized netlist was wrong: they stand in
``u_load``'s module.

The own checks ran beside the command from 17:28 to 17:56, over the first
course of the check (17:30 to 18:06). The release run below had no own
checks beside it, and its rtl check passed. ``make signoff`` now runs the
own checks after the command (the commit that carries this record), and the check's row
in ``signoff/pending`` starts with 'tool:', with ``make rtl-alone`` (the
same check alone on the final database) standing in.

Release run
-----------

``make release`` (``signoff run --release -j 8``) ran in the same clone on
r12's final database after ``make signoff`` had recorded it, from 18:22:30
to 19:13:00 UTC (50 min 30 s), with only the ``rtl`` runs above beside
it::

   PASS  rtl          7 of 7 items passed, 2570 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lecce_rfe (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars fail on the three open groups, with the figures of the
whole run; ``record`` holds them to ``runs/signoff.csv``. No release tag
was made then. After run r13, which took back the two changes tried since,
release 1.0 was tagged on this layout and this release run (record of run
r13).

Trials t13 and k2 on r12's databases
------------------------------------

Both ran after the run, from copies of its databases in folders of their
own, with the flow of commit a6eae23 (for k2 with the group floor of
``flow/cts_clone.tcl`` made settable as ``RFE_CLONE_LEAST``, default
unchanged) and one setting given on the command line; neither went on to
routing.

**t13: 16 ps of hold margin at global routing.** ``make grt
HOLD_SLACK_MARGIN=16`` from r12's tree database, at 8 threads. A first
attempt was stopped by hand 31 minutes in, at the hold repair's iteration
1,330, while its worst endpoint stood at -0.3 ps on
``u_tone_out/tone_index[4]`` (r12's repair passed the same endpoint after
850 iterations); the second attempt ran to the end::

   [INFO RSZ-0046] Found 2718 endpoints with hold violations.
       final |      12 |       2 |            0 |    +0.5% |  14.148 |   0.000 | u_tone_out/tone_line[0]$_SDFFE_PN0P_/D
   Took 2068 seconds: repair_timing -setup_margin 20 -hold_margin 16 -repair_tns 100 -verbose
   [INFO FLW-1063] after the global-routing step: setup 20.03 ps, hold 16.00 ps, slew 0, capacitance 0

The stage took 47 min 57 s against r12's 24 min 55 s (hold repair 2,068 s
against 714 s), and ended with setup at its 20 ps and hold at its 16 ps.
r12's sign-off missed hold by at most 5.6 ps on paths that this stage had
left at 8.2 ps or more, so 16 ps covers the gap seen in r12 if it stays the
same; that is for the next whole run to show. The commit that carries this
part of the record sets 16 ps in ``flow/pre_global_route.tcl``; the tree
stage keeps 10 ps.

**k2: gate copies down to groups of 4 registers.** ``make cts
RFE_CLONE_LEAST=4`` from r12's placed database, at 6 threads (r12 ran at
8). Leaves counted by the same short script on each tree database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (least 16)
     - k2 (least 4)
   * - gate copies (FLW-1040)
     - 293
     - 489
   * - leaves spanning more than 60 um
     - 39, with 291 registers
     - 11, with 22 registers
   * - leaves spanning 40 to 60 um
     - 62
     - 39
   * - balanced registers' mean arrival, estimate (FLW-0960)
     - 605.7 ps
     - 626.8 ps
   * - leaf units from the mean after balancing, estimate (FLW-1000)
     - 9.0 ps on average, worst 51.6 ps
     - 10.3 ps on average, worst 60.6 ps
   * - hold repair of the tree stage
     - 5,527 endpoints, 7,280 buffers, +1.4% area
     - 5,504 endpoints, 1,058 buffers, +1.4% area
   * - stage time
     - 13 min 45 s
     - 11 min 50 s

The wide leaves, the cause read above for the clock slew and the late
capture clocks in ``u_feq``, are mostly gone. The estimate's worst leaf
unit is 9 ps further from the mean, and what the change does to the
routed clock slew and skew is for the next whole run to show. The same
commit sets 4 as the flow's value in ``flow/cts_clone.tcl``.
