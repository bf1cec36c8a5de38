Lecce-RFE integration
=====================

``lecce_rfe`` is a hard block of 358.29 x 276.48 um on ASAP7 with two clock
domains and ten SRAM macros, and a 16-line chip places four instances of it.
This document gives what that chip needs to place, supply, clock, time and
test the block, and the views that are handed off with it. Function, ports
and registers are in *Lecce-RFE specification* and *Lecce-RFE interface*.

These notes are those of release 1.0 (tag ``v1.0``), whose layout is run
r12's. The block is not signed off. Every figure here comes from run r12, one
uninterrupted ``make signoff`` from a clean clone of commit 2ef0fed, or from
the views that this run built from its final database (see the run record
*Run r12: one uninterrupted make signoff from a clean checkout*). Run r12
ends SIGNOFF FAIL. Of its checks 24 pass, LVS and DRC among them, and the
checks in the table below are open. The ``rtl`` check fails in that run as
well, but passes on the same final database when run alone and in the
release run (see the run record). The project's own check of the
core-domain clock skew fails too (see *Clocks*). Figures that rest on the
SRAMs' typical-only timing views or on their stated powers are marked as
estimates. The figures are gathered from the run's folders by ``make
integration-figures``.

.. list-table::
   :header-rows: 1

   * - Open in run r12
     - Worst
     - Limit
   * - hold
     - -3.1 ps at SS and TT on 1 endpoint, -5.6 ps at FF on 60 endpoints,
       all inside the block
     - 0 ps
   * - clock arrival of the ``core_clk`` port registers away from the mean
       arrival (see *Clocks*)
     - 69.1 ps at SS, 35 of the 743 port registers over the limit
     - 44.5 ps
   * - clock slew at the register clock pins
     - 103.2 ps at TT, 50 pins over the limit
     - 60 ps
   * - slew at data pins
     - 0.3476 ns at SS on 2 pins, 0.3322 ns at FF on 18 pins
     - 0.32 ns

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (the block's outline)
     - 358.29 x 276.48 um, 99,060 um2, origin at the lower left corner
   * - core, inside the die
     - 353.97 x 272.16 um, 2.16 um in from every edge
   * - ring between die and core
     - pins only, no cells
   * - macros inside
     - 4 x ``fakeram7_2048x39``, 6 x ``fakeram7_256x256``, along the
       north core edge
   * - placement halo kept by the chip
     - 2 um on every side, as the block keeps around its own SRAMs

The ``fakeram7_256x256`` macros stand in three columns of two, 0.288 um
apart, and the upper macro of each column has its top edge on the north core
edge. The four ``fakeram7_2048x39`` macros end 0.008 um below that edge,
because the flow puts the lower edge of each macro on the M4 pitch.

Edges, spans and layers below hold for the unrotated orientation (R0). A
flipped instance moves its pins and its supply straps with it, and the
bumps above it must follow the straps (see *Supply and static drop*).

Pins
----

Every signal pin is a rectangle of 0.024 x 0.084 um at the outline, on M4
on the west and east edges and on M5 on the north edge, at a pitch of at
least 0.096 um. The south edge has no pins. Spans give the pin centres,
measured along the edge from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um, run r12)
     - Pins
   * - pass-through in
     - ``pt_in_valid``, ``pt_in_data[255:0]``
     - west
     - M4
     - y 4.24 to 84.01
     - 257
   * - samples
     - ``smp_*``, ``frm_*``
     - west
     - M4
     - y 98.89 to 104.94
     - 64
   * - pass-through out
     - ``pt_out_valid``, ``pt_out_data[255:0]``
     - east
     - M4
     - y 4.24 to 104.94
     - 257
   * - tone link
     - ``tone_*``
     - east
     - M4
     - y 107.05 to 138.16
     - 150
   * - test
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - north
     - M5
     - x 146.89 to 177.13
     - 34
   * - core clock and reset
     - ``core_rst_n`` at x 178.19, ``core_clk`` at x 180.11
     - north
     - M5
     -
     - 2
   * - bus, fabric clock and reset
     - ``ahb_*``, ``fab_rst_n`` at x 225.42, ``fab_clk`` at x 237.23
     - north
     - M5
     - x 181.16 to 239.63
     - 92

Inside its span each interface is in the order that the pin placer chose
for run r12's placement, not in bit order, and the order changes from one
layout to the next. The positions are taken from run r12's abstract, and
they equal run r7's. The two
halves of the pass-through bus do not face each other bit for bit
(``pt_in_data[0]`` is at y 74.03 on the west edge, ``pt_out_data[0]`` at y
101.20 on the east edge, and the two pins of one bit lie up to 39.46 um
apart in height), so instances that pass the bus from one to the next need a
routing channel between them.

Layers and routing over the block
---------------------------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Inside the block
     - In the abstract
     - Open to the chip over the block
   * - M1 to M7
     - cells, signal routing, M1 and M2 rails, M5 straps
     - obstructed over the whole outline
     - nothing
   * - M8
     - horizontal supply straps, 1.6 um wide, a pair every 15 um below the
       macros and every 10 um over them
     - ``VDD`` and ``VSS`` pin shapes
     - the chip's supply connection only
   * - M9
     - vertical supply straps, 1.6 um wide, one rail every 20 um (``VSS``
       from x 6.36 um, ``VDD`` from x 16.36 um, 10 um apart)
     - ``VDD`` and ``VSS`` pin shapes
     - the chip's supply connection and the bumps only

The chip routes no signal over the block on any layer. The abstract leaves
M8 and M9 open beside the straps only so that the chip's grid can join
them, and the block's parasitics were extracted with nothing above M7 but
its own straps.

Supply and static drop
----------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal (0.63
V at SS, 0.77 V at FF), with pins on its M8 and M9 straps. Its static drop
was analysed with ideal sources at points standing for the chip's bump
array, one rail every 40 um on the M9 straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points
     - x (um)
     - y (um)
   * - ``VDD``
     - 63
     - 17.16 + 40 k, k = 0 to 8
     - 20 + 40 j, j = 0 to 6
   * - ``VSS``
     - 54
     - 27.16 + 40 k, k = 0 to 8
     - 40 + 40 j, j = 0 to 5

The block's drop and the drop of the chip's grid up to the feed points add,
so they share one budget of 3% of the supply on each rail. The block's own
share is its drop measured from the feed points, and the rest is left to the
chip. The drop is an estimate, because each SRAM draws the power of its
Liberty view and its stated power (see *Power*).

.. list-table::
   :header-rows: 1

   * - Rail
     - Budget
     - Block, at its feed points (run r12)
     - Left to the chip's grid and bumps
   * - ``VDD``
     - 3% (21.0 mV)
     - 2.03% (14.2 mV)
     - 0.97% (6.8 mV)
   * - ``VSS``
     - 3% (21.0 mV)
     - 2.55% (17.9 mV)
     - 0.45% (3.1 mV)

The worst drop of both rails lies near (33.8, 121.0) um.

The drop holds only if the chip's bumps land on these points. Bumps at
other places, or fewer of them, change the block's share and need a new
analysis of the block.

Power
-----

Power is taken at TT on the testbench's sustained workload, with the
activity of its simulation, in mode ``func``. For each SRAM the sign-off
counts the power that the SRAM's Liberty view gives on the workload and adds
the SRAM's stated power. The table lists both parts, so that the rows add up
to the block's total. Both SRAM parts are estimates, as the SRAMs have only a
typical Liberty view and a stated power.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW, run r12)
   * - standard cells, internal
     - 29.7
   * - standard cells, switching
     - 17.8
   * - standard cells, leakage
     - 0.5
   * - 4 x ``fakeram7_2048x39``, from the Liberty view (estimate)
     - 12.6
   * - 6 x ``fakeram7_256x256``, from the Liberty view (estimate)
     - 19.1
   * - 4 x ``fakeram7_2048x39`` at 3.0 mW each (stated, estimate)
     - 12.0
   * - 6 x ``fakeram7_256x256`` at 5.0 mW each (stated, estimate)
     - 30.0
   * - block
     - 121.7
   * - four instances
     - 487

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin capacitance (SS, run r12)
     - Domain
   * - ``core_clk``
     - 0.889 ns (1.125 GHz)
     - 15.3 fF
     - datapath, memories, sequencer, register file, pass-through
   * - ``fab_clk``
     - 4.0 ns (250 MHz)
     - 17.0 fF
     - AHB-Lite slave and its half of the handshake

The clocks are asynchronous to each other. Each is propagated from its pin
through the block's own tree. The insertion delays below are those of run
r12's sign-off timing in mode ``func``, taken midway between early and late
arrival at each register clock pin (18,753 of ``core_clk`` and 95 of
``fab_clk``, the SRAMs' clock pins left out).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest register (ps)
   * - ``core_clk``
     - SS
     - 500.2
     - 537.9
     - 610.4
   * - ``core_clk``
     - FF
     - 306.6
     - 332.6
     - 395.7
   * - ``fab_clk``
     - SS
     - 127.2
     - 144.4
     - 159.3
   * - ``fab_clk``
     - FF
     - 73.6
     - 82.9
     - 89.8

The core-domain skew over the register and SRAM clock pins is 114.8 ps at
SS in run r12 (``make check-clock-final``, late arrival with extracted
parasitics, from 532.9 to 647.7 ps), against the specification's 80 ps, and
is open. The fabric domain's is 34.9 ps.

Every port budget counts from the mean arrival at the block's registers (see
*Port budgets*). The chip's tree therefore balances the block's clock pin
as a sink whose insertion delay is that mean, 537.9 ps for ``core_clk`` and
144.4 ps for ``fab_clk`` at SS, so that the chip's registers that talk to
the block are clocked with the block's mean register. The budgets hold only
as far as the block's port registers are clocked near that mean. In run r12
the ``fab_clk`` port registers lie within 17.2 ps of it at SS, but the
``core_clk`` ones do not meet the sign-off's limit (see the table at the
start of this document). The timing models fold the insertion into every
arc, and give its range over every clock sink on their clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``, 467.5 to 591.9 ps for
a rising ``core_clk`` at SS and 292.8 to 390.6 ps at FF, without on-chip
variation).

Port budgets
------------

A budget is the chip's share of a path that crosses the block's edge,
counted from the mean clock arrival at the block's registers. An input
budget is the time from that arrival to the input at the block's pin, and
an output budget is the time from the block's pin to the capturing edge at
that arrival. The block takes the rest of the cycle, less the clock
uncertainty. Every minimum delay is 0. The block is built to meet hold for
an input that changes at the mean arrival, and its outputs change no earlier
than that arrival, so the hold time of the chip's capturing register is the
chip's to meet. In run r12 the outputs keep at least 46.2 ps of hold slack at
every corner (``scan_out[4]`` at FF), and no path from an input misses hold.
The budgets are set in
``constraints/ports_*.tcl``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode ``func`` (ps)
     - Mode ``shift`` (ps)
   * - ``smp_*`` in
     - ``core_clk``
     - 360
     - 2000
   * - ``frm_*``, ``tone_ready`` in
     - ``core_clk``
     - 440
     - 2000
   * - ``pt_in_*`` in
     - ``core_clk``
     - 480
     - 2000
   * - ``tone_*`` out
     - ``core_clk``
     - 400
     - 2000
   * - ``pt_out_*`` out
     - ``core_clk``
     - 440
     - 2000
   * - ``ahb_*`` in and out
     - ``fab_clk``
     - 1800
     - 2000
   * - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``core_clk``
     - 356, ``scan_out`` not timed for setup
     - 2000
   * - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``fab_clk``
     - 1600, ``scan_out`` not timed for setup
     - 2000
   * - ``scan_en`` in
     - ``core_clk``
     - held at 0
     - held at 1
   * - ``test_mode`` in
     -
     - held at 0
     - held at 1

Every input is assumed driven by a ``BUFx4_ASAP7_75t_L``, the clock and
reset pins included, and every output to carry 5 fF. The reset pins have no
budget. Each is bounded by one period of its own clock, with the clock
latency left out, and has no hold check, because it reaches only its
synchronizer.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each
must be held low for at least four cycles of its own clock with that clock
running, reaches only the two-stage synchronizer of its domain, and resets
every register of the domain synchronously from the synchronizer's output.
Either domain can be reset while the other runs.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the chip sees
   * - ``core_rst_n``
     - The datapath, sequencer, register file and core-ready level are
       cleared, and memory contents are undefined. Samples are ignored
       while the core is in reset, and ``tone_valid`` is low until the
       cycle after it ends. After ``core_rst_n`` falls, ``tone_valid`` can
       stay high, and beats can be transferred, up to the third rising
       edge of ``core_clk`` (the fourth when the pin falls close to an
       edge). After ``core_rst_n`` rises, samples are taken from the cycle
       that begins at the second rising edge of ``core_clk`` (the third
       when the pin rises close to an edge). The bus answers ERROR until
       the fabric side has seen core-ready high again, at most 24
       ``fab_clk`` cycles after the reset ends. The ingest then waits for a
       ``frm_sym`` on each line.
   * - ``fab_rst_n``
     - The bus interface is cleared. An access that the core had taken is
       completed, one it had not seen is dropped, and the bus answers
       ERROR until it sees core-ready high again. The core runs on.

The pass-through stages have no reset (see below).

Tone link and pass-through
--------------------------

The tone link is a valid/ready link on ``core_clk``. A beat moves in a cycle
in which ``tone_valid`` and ``tone_ready`` are both high, and every output of
the link holds while ``tone_valid`` is high and ``tone_ready`` low. The
block offers the first beat of a run whatever ``tone_ready`` is, so the
canceller may hold ``tone_ready`` low until it sees ``tone_valid``. A
line-symbol leaves as 512 beats, or 1,024 on a sync symbol with errors (see
*Tone link* in the interface specification).

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and
``pt_in_data`` of exactly two ``core_clk`` cycles before, in every cycle in
which ``core_clk`` runs in mode ``func``, whatever the resets or the traffic
of the block. In mode ``shift`` the two stages are part of the scan chains.
The two stages have no reset, so a reset of the block never breaks the
downstream bus, and ``pt_out_valid`` is unknown until two cycles after the
chip first drives ``pt_in_valid``.

Scan
----

Every flip-flop is an ``SDFH`` scan flip-flop. The chains are stitched by
location on the placed layout and stitched again after clock tree synthesis.
No chain crosses a clock domain. The chain list of the layout is handed off
with the views.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops, run r12)
     - Ports
   * - 0 to 14
     - ``core_clk``
     - 1,250, and 1,249 in chain 0
     - ``scan_in[14:0]``, ``scan_out[14:0]``
   * - 15
     - ``fab_clk``
     - 89
     - ``scan_in[15]``, ``scan_out[15]``

The chains hold 18,838 flip-flops. ``SDFH`` has only an inverted output, so
every stage inverts, and chains 0 and 15, of odd length, return their input
inverted at ``scan_out``. The ten synchronizer stages are in no chain, and
the SRAMs are not scanned.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 0.889 ns, ``fab_clk`` 4.0 ns
   * - ``shift``
     - 1
     - 1
     - both 5.0 ns (200 MHz), asynchronous

In shift, ``scan_en`` selects every scan input and forces every SRAM chip
enable low, and ``test_mode`` holds every clock gate open and both
synchronized resets inactive. ``scan_en`` and ``test_mode`` may change only
between shift and capture. ``scan_out`` is driven from the last flip-flop
of its chain through buffers only (a ``BUFx4_ASAP7_75t_L`` at the port),
with no lockup latch, so a chip that joins chains of different instances or
clocks adds its own.

Views
-----

The views are built from the final database of the layout
(``6_final.odb`` in the flow's results folder) and the constraints in
``constraints/`` by ``make views``, and checked against the design by
``make check-views``. ``make check-views-bad`` must see the check fail on
spoiled copies. ``make signoff`` runs both among the project's own checks,
and in run r12 the check passed and failed on the spoiled copies as it
should. No view is committed. By default they go to
``build/flow/views``, and another layout's views are built with ``make
views RFE_FLOW_WORK=FOLDER VIEWS_OUT=FOLDER``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``lecce_rfe.gds``
     - layout, with the SRAMs as the kit's empty abstract cells, which the
       chip's GDS merge must allow as the block's does
     - the flow's ``6_final.gds``, copied
   * - ``lecce_rfe.lef``
     - abstract: size, signal pins, ``VDD`` and ``VSS`` on M8 and M9,
       M1 to M7 obstructed
     - ``write_abstract_lef``, with the M8 straps added to the supply pins
       and the obstructions set over the whole outline
   * - ``lecce_rfe.v``
     - final netlist without fill, tap and decap cells
     - ``write_verilog``
   * - ``lecce_rfe_max.spef``, ``lecce_rfe_min.spef``
     - parasitics at the maximum-RC and the minimum-RC corner
     - ``extract_parasitics`` with the kit's extraction rules
   * - ``lecce_rfe_ss.lib``, ``lecce_rfe_ff.lib``
     - timing model at SS and FF, late arrivals, for setup
     - ``write_timing_model``, one session a corner
   * - ``lecce_rfe_ss_early.lib``, ``lecce_rfe_ff_early.lib``
     - the same with the outputs' early arrivals, for hold
     - as above
   * - ``lecce_rfe_func.sdc``, ``lecce_rfe_shift.sdc``
     - the block's constraints in each mode, budgets resolved against the
       layout's mean arrival at SS
     - ``write_sdc`` after reading ``constraints/lecce_rfe_func.sdc`` and
       ``lecce_rfe_shift.sdc`` with the extracted layout
   * - ``lecce_rfe_scan_chains.txt``
     - the chains, each flip-flop from ``scan_in`` to ``scan_out``
     - the flow's scan stitch, copied

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own, with only that
corner's libraries loaded and the layout's parasitics read, because with
several corners loaded the fast model takes the slow clock-to-output. The
SRAMs have one typical view, which both corners use. The session reads only
the clocks and the internal exceptions, with no driving cell, because the
writer counts a driving cell on the clock pin into every arc. The arcs are
nominal, without on-chip variation, and the chip derates them as it derates
its own cells.

``scan_en`` and ``test_mode`` are left free when the models are written, so
one model serves both modes, and the chip holds the two pins by case
analysis as the block's own modes do. An input's setup and hold arcs assume
an ideal edge at the pin. The writer takes every clock-to-output arc from
the late arrival and puts an added load at the driver, ahead of the block's
own wire to the pin. Each output's tables are therefore shifted to the
arrival and slew measured at the pin with the 5 fF of the budgets, late in
the model for setup and early in the ``_early`` model for hold. A timer that
reads both, such as OpenSTA with ``read_liberty -max`` and ``-min``, takes
each for its check. A timer that reads only the late model sees the
outputs change up to 31.1 ps later at SS, and 17.2 ps at FF, than they can
(``scan_out[8]`` in run r12's views), so its hold checks on the block's
outputs are optimistic by that much. Away from 5 fF, an output's delay
follows the slope of its driver alone.

The kit's extraction rules hold one model, so ``lecce_rfe_max.spef`` and
``lecce_rfe_min.spef`` carry the same parasitics. The sign-off likewise
times every corner with one extraction.

Build and check
~~~~~~~~~~~~~~~

In run r12, ``make signoff`` built the views on the final database in 7
minutes, one step at a time with four threads a step (``VIEWS_THREADS`` at
its default), and checked them in 2 minutes more. Each step's time is
written to ``times.txt`` beside the views.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s, run r12)
     - Peak memory (GB)
   * - netlist, abstract and extraction, one session
     - 80
     - 1.2
   * - timing model at SS, with the outputs measured
     - 120
     - 2.1
   * - timing model at FF, with the outputs measured
     - 107
     - 2.1
   * - constraints of mode ``func``
     - 68
     - 2.5
   * - constraints of mode ``shift``
     - 63
     - 2.2
   * - GDS and chain list, copied
     - under 1
     -
   * - check, flat timing at SS and at FF
     - 50 and 48
     - 1.5
   * - check, the models in the wrapper at SS and at FF
     - 4 each
     - 0.2

``make check-views`` holds the views to the design. The abstract's size
must equal the die of ``flow/config.mk``, its signal pins and their
directions the ports of the netlist, each pin lie on the edge of its
interface as the floorplan check places it, ``VDD`` and ``VSS`` be on M8
and M9, and M1 to M7 be obstructed over the whole outline. Each model's
pins must equal the ports, and its supplies be supply pins. Its setup and
hold slack at every port must lie within 3 ps of flat timing of the final
netlist with its parasitics at the same corner, both timed in OpenSTA with
an ideal clock at the clock pins, every input changing at the clock edge
and 5 fF on every output. In run r12 the largest difference over the 1,706
port checks of each corner was 0.0 ps.
The early model must differ from the late one only in earlier outputs, and
every output of the FF model must be faster than at SS. Each mode's
constraints must have the mode's clocks and case analysis and a delay on
every other port. A missing or unreadable view stops the check with an
error.

Limits of what was checked
--------------------------

* The block is not signed off, and every figure here is run r12's.
* The SRAMs have one typical timing view, derated by 10% each way in the
  block's own timing, and stated powers. The block's internal timing
  through them, its power and its drop are therefore estimates.
* The check compares the timing models with flat timing only at the port
  loads and input edges of the budgets, where the outputs' tables were
  measured. Other loads and slower input edges were not compared for run
  r12's views.
* ``lecce_rfe_max.spef`` and ``lecce_rfe_min.spef`` are one extraction, so
  no spread of the interconnect between corners is covered.
* The abstract carries no antenna data, so the chip's antenna check does
  not see the nets that cross the block's edge.
* The views' own check tests the abstract against the die of the flow's
  configuration, the pin sides of the floorplan check and the netlist's
  ports, not against the GDS. LVS and DRC of the block pass in run r12's
  sign-off.
* The static drop is valid only for bumps on the feed points above. It was
  analysed at TT with each SRAM at the power of its Liberty view and its
  stated power.
