Run c1: the flow and the whole sign-off from a clean checkout
=============================================================

Run c1 is ``make signoff NUM_CORES=8`` in a clean clone of commit 9d809ac
(the frozen RTL of commit 29efbef), with ``build/`` linked to an empty
folder. It was stopped twice by hand and resumed with the same target, so
the stages before each stop are those of the first start. The first stop
came at the start of the clock tree, to read the tree in a separate probe.
The second came during the repair after global routing, which had added
1,182 hold buffers in 20 minutes with hold still at -112 ps. The run was
resumed from global routing with ``SKIP_INCREMENTAL_REPAIR=1`` and
``DETAILED_ROUTE_END_ITERATION=0`` on the command line, so that the router
makes one pass and the sign-off run ends within the session. The layout
it judges is therefore a first routing pass on a clock tree with a known
skew problem, and every miss is in ``signoff/pending``.

Placement
---------

The router of run a1 left most of its violations on M2 where placement had
packed cells to the target density of 60% beside the macros. Run c1 places
at a target of 0.45 with one site of padding on each side of every cell.
Its database is the same as that of the placement in the working tree
(equal checksums of ``3_5_place_dp.odb``), whose report is quoted here::

   SLVT 16907 of 139411 cells (12.1%, limit 32%), standard cell area 19718 um2
   starting utilization 52.0% (19787 um2 of cells, 30306 um2 of macros, core 96336 um2)
   worst setup slack, slow corner: 35.5 ps, total negative 0.0 ps
   worst hold slack, fast corner: -14.1 ps

Setup after placement is 2.7 ps better than in run p3 at a density of 0.60.
Global placement took 19 minutes.

Power grid
----------

The M5 to M8 via stacks now keep to five rows of cuts. The M6 pads of the
stacks under the 1.6 um M8 straps are 0.344 to 0.366 um tall, read from
the vias of the floorplan, where run a2 had 1.6 um pads that broke M6.W.2
610 times.

Clock tree
----------

The tree builder puts the free core registers on a net of their own (7,300
sinks) at a depth of 7 to 8 buffers, builds a subtree under each of the 146
clock gates (5 hold gates and 141 inferred ones), and then inserts delay
buffers (127 on ``core_clk``) to bring the branches together. The result, read at the slow corner with placement
parasitics::

   free registers   6,660 at 21 to 22 levels (13 of them delay buffers), 650 to 800 ps
   gated registers  12,100 at 3 to 12 levels, 550 to 850 ps
   gate clock pins  233 to 750 ps

   Clock core_clk
    730.86 source latency u_seq/hold$_SDFF_PN1_/CLK ^
   -206.10 target latency u_feq/u_gate_coef/u_cell/CLK ^

Repair after the tree then met neither check. Hold repair inserted 18,266
buffers and left -146.5 ps (-81.8 ns in all); its worst endpoints were
scan inputs, whose chain neighbours sit on differently gated branches.
Setup was left at -33.5 ps on four endpoints.

Three trees were tried on the same placement, each with the SRAM clock pins
off the net as in the flow, and read at the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - core register arrivals, 1st to 99th percentile (ps)
     - minimum to maximum (ps)
   * - stock builder (run c1)
     - not read (about 550 to 850)
     - about 550 to 850
   * - trees only on the root nets and the 33 gated nets of more than 64
       registers (``-clk_nets``)
     - 283 to 708
     - 265 to 770
   * - gates of up to 64 registers off the tree, then clocked from the
       nearest leaf net and driving their registers directly
     - 544 to 958
     - 530 to 1037
   * - stock builder, then each gate moved up the tree or given delay
       buffers until its registers arrive with the free ones
       (``flow/cts_balance.tcl``)
     - 699 to 787
     - 679 to 800

Driving 32 to 64 registers straight from a gate costs 80 to 450 ps, so the
third tree was dropped. The fourth moved 106 gates up the tree, added 150
delay buffers and removed 63 buffers that the moves left idle; the spread
fell from about 300 ps to 121 ps, and 90% of the registers lie within 56
ps. It is now in the post-tree hook ahead of timing repair, and has not yet
run there with the repair and the routing that follow.

Global route
------------

No overflow, 19.7% of the derated resources in use (M2 37.4%, M3 34.8%,
M4 22.5%), 1,590,565 um of wire, 162,567 nets. Repair was skipped (see
above).

Detailed route
--------------

One pass on 8 threads took 75 minutes and peaked at 42.2 GB, and left
42,685 violations, against 54,544 after the first pass of run a1 on the
denser placement without the 18,266 hold buffers. Most are still on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    371      0    210      0
   EOL                  0      0   2846      0    390      0    129      0     10
   Metal Spacing      191      0   1048      0   2024      0    328      0    142
   Recheck             40      0   7173      0   3946      0    865      0    131
   Short                0      1   3968    117   1590     50    250     48    162
   eolKeepOut           0      0  14781      0   1139      0    582      0     48

The pass slowed as it went (10% of the work in 2.4 minutes at the start,
12 minutes a tenth near the end) while its memory rose from 16 to 42 GB, so
a swap file of 20 GB was added to the machine for the rest of the pass.
Lower density and padding did not remove the M2 end-of-line and keep-out
markers; their cause is still to be read from the markers themselves
(``5_route_drc.rpt``), and the next pass starts from a tree that needs far
fewer hold buffers.

Fill, the final database, extraction and the GDS took 10 minutes. The whole
flow from synthesis took 158 minutes of stage time (``make`` summary), 79 of
them in the router.

Whole sign-off run
------------------

``make signoff`` then ran ``signoff run signoff/lecce_rfe.toml -D
run=build/flow -j 8 --record`` on the layout of the clean checkout, with the
pending list of commit 9d809ac, whose rows were written for run a2. The
checks that passed there only because of a stale row (structure, gatesim,
power) fail on the pending item alone; the list now follows this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, bench, coverage, equiv, placement, crossings, grid,
       parasitics, corners, mutants, exceptions, constrained, sdc, macros
     - pass
     - bench 16 of 16 items, crossings 6 of 6, equiv 6 of 6, sdc 21 of 21
   * - ir
     - pass, but for the stale pending row
     - 1.73% on VDD (12.1 mV) and 1.47% on VSS (10.3 mV), against 3%; 4.11%
       and 4.71% at placement in run p3 with a flat toggle rate
   * - structure, gatesim
     - pass, but for the stale pending row
     - scan ports read and driven; every run passes on both netlists from
       four starts, where run a2's final netlist failed
   * - power
     - computed, but for the stale pending row
     - 116.5 mW at TT on the sustained workload, 74.5 mW of it in standard
       cells (57.3 internal, 15.5 switching, 1.7 leakage)
   * - slack
     - open, 29 of 36
     - setup -149.4 ps at SS in mode func (491 endpoints); hold -139.0 ps
       at SS and -104.9 ps at FF in both modes, at scan inputs
   * - clocks
     - fail, 11 of 16
     - port-register skew 99.5 ps at SS (limit 44.5), clock slew 150.1 ps
       at TT on 188 pins (limit 60)
   * - electrical
     - open, 0 of 13
     - 1,153 slew pins at SS, worst 1.249 ns on u_fft/u_twiddle2/_1784_
       (114 loads on one AND3x1); one capacitance pin
   * - lvs
     - open, 6 of 7
     - 2,555 shorts between signal nets
   * - drc
     - open, 3 of 21
     - 18 rules beyond the stock markers on 202 of 1,008 windows; no
       M6.W.2
   * - rtl
     - open, 4 of 6
     - 3,148 of 17,772 registers and 536 macro inputs differ in the random
       runs; equiv and gatesim pass
   * - routing
     - fail, 4 of 41
     - 29,508 router violations in the command's own check of the layout;
       37 of its 41 items fail, corner spacing on M2 first
   * - goals; levels, faults, record
     - pass; not applicable
     - 14 figures written to ``runs/signoff.csv``: setup -0.149 ns, hold
       -0.139 ns, power 116.5 mW, 1,313,803 um of wire, 141,843 synthesized
       cells

The run ended ``SIGNOFF FAIL`` after 159 minutes: 17 checks passed and 6
did not apply. Power is 116.5 mW with the stated macro powers; the standard
cells' share is 74.5 mW, summed from ``power/instances.tsv``.

The own checks ran on the same final database beside the command, as
``make own-checks SIGNOFF_OUT=build/signoff/preview`` in the clean checkout,
because those that ``make signoff`` runs after the command had not ended when
this pass was landed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``check-floorplan``
     - pass
     - 52.0% starting utilization, 1.30:1, 856 pins on their edges, signals
       on M2 to M7
   * - ``check-clock-final``
     - fail
     - core_clk skew 264.0 ps (500.3 to 764.3 ps, extracted, SS) against
       80 ps; fab_clk 16.6 ps
   * - ``check-vt``
     - pass
     - SLVT 11.0% of 162,221 cells
   * - ``reset-sim``
     - pass
     - no X or Z on the six control outputs after reset, final netlist
   * - ``scan-shift``
     - pass
     - 16 chains, 18,846 flip-flops, in Icarus and twice in Verilator
   * - each ``-bad`` target
     - pass
     - every check failed on its spoiled input, for the stated reason
