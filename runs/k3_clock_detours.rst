Clock detours at the memory columns and the slew of wide nets (probes on run r12)
==================================================================================

Probes on run r12's databases (``runs/r12_clean_run.rst``), read with
OpenROAD beside run r13, and trials: f1 (placement with a fanout limit),
t14 (the tree stage on f1's placement), t14a (a trim of the clock tree on
global-route parasitics, on r12's global-route database) and t15 (that
trim inside the global-routing stage, on r13's tree database), and t16 (a
fanout limit at global routing, on r12's tree database, after release 1.0).
None of these changes was in run r13.

Clock wires: the estimate against extraction
--------------------------------------------

For every clock net of r12's final database, the wire delay from the
driver's output to each load (arrival at the load less arrival at the
driver, slow corner, mode ``func``) was read twice: with the sign-off
command's extracted SS parasitics, and with the tree stage's estimate
(placement parasitics from ``flow/setrc.tcl``, clocks propagated). Over
24,822 loads, by the driver-to-load distance:

.. list-table::
   :header-rows: 1

   * - Distance (um)
     - Loads
     - Extracted mean (ps)
     - Estimated mean (ps)
     - Largest excess (ps)
   * - 0 to 10
     - 21,001
     - 0.9
     - 0.6
     - 13.2
   * - 10 to 20
     - 2,564
     - 3.2
     - 2.4
     - 9.6
   * - 20 to 30
     - 533
     - 5.9
     - 5.0
     - 21.7
   * - 30 to 40
     - 291
     - 8.6
     - 7.0
     - 19.4
   * - 40 to 50
     - 193
     - 12.6
     - 9.8
     - 40.6
   * - 50 to 60
     - 111
     - 15.4
     - 13.3
     - 40.9
   * - 60 and more
     - 129
     - 13.0 to 26.9
     - 13.5 to 27.1
     - 37.3

The estimate holds on average, but 20 nets read 12 to 41 ps later
extracted than estimated. The worst is
``clknet_6_46__leaf_core_clk_regs``: a BUFx12 at (306, 143) um drives three
leaf delay buffers beside it and four at x = 352 um, across ``u_fq3``'s
memory (x 308.9 to 342.1 um, y 106.0 to 190.0 um). Its extracted wire
delay to ``clkdly_trim_254`` is 50.3 ps against 9.4 ps estimated. The
router laid 166 um of wire for the 60 um span (M4 37.6 um, M5 95.6 um,
M6 20.2 um, M7 11.1 um): down the west side of the memory to y = 104 um,
east below it on M4, and up the east strip on M5. The memories take M1 to
M4 and M6 is the only horizontal signal layer over them (``flow/pdn.tcl``).
The other large excesses lie on nets at the same columns
(``clknet_6_47``, ``clknet_leaf_48``, ``delaynet_6``, ``clkrep_far_net_1``,
and the gated leaves of ``u_feq`` and ``u_fq3`` beside them).

The clock path of ``u_tone_out/tone_exp[0]``, r12's worst port register
(607.1 ps on the command's measure against a mean of 537.9 ps), runs
through that net: 50.3 ps of wire, then the tree stage's trim buffer
``clkdly_trim_254`` (54.0 ps with the slow edge at its input), then the leaf
buffer. The tree stage had taken that leaf for early on the estimate and
delayed it. The port registers found by a walk through buffers from each
port (741 on ``core_clk``, the command counts 743) arrive at 545.8 to
644.2 ps on this probe's measure; the 34 registers of ``u_tone_out`` sit
alone at 630 to 645 ps.

The global-route estimate sees the detours. Read on r12's global-route
database (``5_1_grt.odb`` with its stored routes, ``estimate_parasitics
-global_routing``), the same wire delays are within -10.8 to +7.1 ps of
extraction on the 9,680 loads that the two databases share (0.3 ps early
on average), and 43.1 ps on ``clkdly_trim_254`` against 50.3 extracted.

Trial t14a: the tree trimmed on global-route parasitics
-------------------------------------------------------

``flow/trials/grt_retrim.tcl`` takes the tree's leaf units (leaf nets and
gates with registers only) on global-route parasitics. In this first
version a unit with sinks more than 36 ps after the mean lost delay buffers
that feed it alone, or took its clock one buffer further up, when that did
not bring its first sink more than 45 ps before the mean; then units whose
first sink fell more than 72 ps before the latest got delay buffers, as in
the tree stage's trim. Changed nets are routed again incrementally. Run standalone on r12's
global-route database at 4 threads (118 s)::

   [INFO FLW-1092] global-route trim round 0: 18753 sinks, mean 632.4 ps, 605.2 to 706.1 ps; 6 delay buffers dropped, 24 added under 613.6 ps, 2 units lifted
   [INFO FLW-1092] global-route trim round 1: 18753 sinks, mean 632.4 ps, 580.8 to 685.6 ps; 0 delay buffers dropped, 5 added under 613.6 ps, 0 units lifted
   [INFO FLW-1092] global-route trim round 2: 18753 sinks, mean 632.5 ps, 613.7 to 685.6 ps; 0 delay buffers dropped, 0 added under 613.6 ps, 0 units lifted
   [INFO FLW-1093] global-route trim: 18753 sinks, mean 632.5 ps, 613.7 to 685.6 ps (71.9 ps); 6 delay buffers dropped, 29 added, 2 units lifted

The four ``u_tone_out`` leaves behind ``clknet_6_46`` each lost their trim
buffer. The spread of the core registers' clock on the global-route
estimate went from 100.9 to 71.9 ps. The latest sinks left are gated
leaves of ``u_feq`` and ``u_fq3`` at 668 to 686 ps, which have no delay
buffer of their own; their gates were not moved. This probe used the slow
libraries only and left out the stage's repairs; it shows the step's
effect, not the figures of a run.

Trial t15: the trim inside the global-routing stage
---------------------------------------------------

Hooked before the stage's first repair (a wrapper on ORFS's
``repair_design_helper``) and run on r13's tree database at 6 threads, the
trim went wrong::

   [INFO FLW-1092] global-route trim round 0: 18753 sinks, mean 655.8 ps, 630.6 to 788.0 ps; 7 delay buffers dropped, 1271 added under 653.7 ps, 36 units lifted
   [INFO FLW-1092] global-route trim round 1: 18753 sinks, mean 667.5 ps, 632.5 to 811.6 ps; 0 delay buffers dropped, 11098 added under 739.6 ps, 1 units lifted
   [INFO FLW-1093] global-route trim: 18753 sinks, mean 785.6 ps, 729.8 to 818.6 ps (88.8 ps); 12 delay buffers dropped, 12423 added, 37 units lifted
   [ERROR EST-0104] inconsistent parasitics state

On r13's tree the ``u_tone_out`` leaves had no delay buffer of their own,
so they were lifted past the BUFx12 that drives the long wire round
``u_fq3``; hung on the net above, with its other loads, they came later
still (832 to 849 ps). The add step then counted from that latest sink and
delayed nearly every other unit. The stage stopped in its repair with
EST-0104.

The lift is taken out, and the add step now counts from the mean less 36
ps when the latest sink is later than the mean plus 36 ps, so that a late
unit that cannot move does not pull the rest after it. Standalone
reproductions on r13's tree database (global route, then the step, then
``repair_design``, at 3 to 4 threads) found the EST-0104 cause: the same
error follows the step with no change made, and follows the bare sequence
``global_route -start_incremental``, ``global_connect``,
``detailed_placement``, ``global_route -end_incremental``,
``estimate_parasitics -global_routing``; without ``global_connect``,
``repair_design`` runs. The step no longer calls ``global_connect``; the
supply pins of its buffers would be connected by the ``global_connect`` of
``flow/post_global_route.tcl``.

With these changes the step on r13's tree drops 3 delay buffers and adds
none: the latest sinks (718 to 783 ps against a mean of 651.7 ps) are the
gated leaves of ``u_feq`` that r13's gate copies in groups of 4 made late,
and the ``u_tone_out`` leaves (716 to 719 ps), none with a delay buffer of
its own. On r12's tree the late ``u_tone_out`` leaves had one each. A step
that also feeds such a leaf from a nearer net of the tree, judged on the
global-route estimate, is the next piece of work; the script stays in
``flow/trials/`` and is not in the flow.

The slew of wide nets at FF
---------------------------

r12's 18 slew misses at FF lie on the loads of ``u_fft/net18978``
(``u_fft/place18979``, BUFx10, 72 loads over 28 um). At FF with extracted
parasitics the driver's output edge is 20.3 ps and the far loads see
324.9 ps after 108.3 ps of wire: the net has 71.9 um of wire on M2 (39.3 um)
and M3 (30.9 um) and 72 via stacks down to the pins, 2.8 kOhm from the
driver to the farthest load, and 82.3 fF of pins at FF against 68.6 fF at
SS. The edge is made by the wire's resistance, which the placement estimate
of the global-routing stage's last check undercounts on such nets (11.6 fF
of wire, no load over 270 ps, record of run r12).

Over all nets with 16 loads or more (3,144), the slowest loads at FF are on
the widest nets: 332.2 ps on 72 loads, 313.8 ps on 83, 312.7 ps on 105,
288.8 ps on 73 and 71; no net of 64 loads or fewer reads over 280.5 ps.
r12's final database holds 34 signal nets of more than 64 loads.

Trial f1: a fanout limit of 64
------------------------------

The flow's constraints have no fanout limit, so repair never splits a net
by its load count. Trial f1 ran the placement stage on r12's floorplan
database at 6 threads with ``set_max_fanout 64`` added to the stage's
constraints. The timing-driven placer's repair found 271 fanout violations
and inserted 5,780 buffers (r12: 3,893, none for fanout), 1.4% more area
(r12: 1.1%). After placement no signal net has more than 64 loads (r12:
35, the widest 105). The placement estimate reads -56.4 ps of setup (r12:
+19.2 ps), on a path inside ``u_load``; this is before the tree and the
repairs, and was not read further.

Trial t14 built the tree on f1's placement (tree stage, 6 threads,
15 min 33 s). The leaf pass left the gated leaf
``clkbuf_1_1__f_u_regs/_08883__copy2`` 106.7 ps after the mean (r13's tree
stage on r12's placement: 60.6 ps at worst), the trim then found its latest
sink at 733.2 ps and put 6,088 delay buffers ahead of 2,357 of 2,525 units
(r13: 461). A limit from placement on thus moves the placement and with it
the tree, whose gated leaves the leaf pass does not always bring in. The
next run sets the limit in the global-routing stage instead, after the
tree, where the stage's repairs split the wide nets before the router; the
flow's constraints stay without it. Trial t14 was stopped after the tree
stage.

Trial t16: the fanout limit at global routing
---------------------------------------------

After release 1.0, ``set_max_fanout 64`` went into
``flow/pre_global_route.tcl`` (r12's flow otherwise). Trial t16 ran the
global-routing stage with it from r12's tree database at 6 threads. The
stage's first repair found 37 fanout violations and inserted 846 buffers in
175 nets in 729 s (r12: 238 buffers in 140 nets); its timing repair took
1,115 s. The stage ended::

   [INFO FLW-1063] after the global-routing step: setup 20.08 ps, hold 8.02 ps, slew 0, capacitance 0

against r12's setup 17.62 ps and hold 8.24 ps, in 42 min 12 s at 6 threads
(r12: 24 min 54 s at 8). No signal net of its database has more than 64
loads (r12's: 34). Whether the FF slew misses go is for the next whole run
to show; the trial did not route.

