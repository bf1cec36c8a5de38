Run r2: three more master families unused, the leaf pass of the clock tree
==========================================================================

Run r2 is ``make finish NUM_CORES=8`` in a clean worktree of commit
bc0eec3, from synthesis: run r1's flow with the global-route layer
adjustments and AO21, AND3x1 and OR3x1 left unused (``runs/g1_route_layers.rst``),
and the first leaf pass of the clock tree (``rfe_balance_leaves``). The
later trim of the tree (commit b3c3126) and the freed hold buffers (commit
4e693f2) came after its start and are not in it. It was run beside
clock-tree probes of 3 to 4 threads.

Synthesis and placement
-----------------------

Synthesis gave 146,312 cells and 49,467 um2 with the macros (r1: 142,500
and 48,927). None of the three families is left; synthesis took AND3x2
(3,245) and OR3x2 (5,689) in their place, and OA21x2 went from 7,296 to
13,426 instances. The placer's report::

   SLVT 23478 of 143880 cells (16.3%, limit 32%), standard cell area 20780 um2
   starting utilization 53.2% (20912 um2 of cells, 30306 um2 of macros, core 96336 um2)
   worst setup slack, slow corner: 30.0 ps, total negative 0.0 ps
   worst hold slack, fast corner: -13.9 ps

Synthesis took 15 minutes and global placement 25; the placed database was
written 55 minutes after the start.

Clock tree
----------

The gate pass moved 168 gates up the tree and added 51 delay buffers; the
leaf pass then fed 123 gates and leaf buffers from nearer nets and added 60
leaf buffers and 211 delay buffers::

   [INFO FLW-1000] leaves round 0: 2261 units 13.7 ps from 671.9 ps on average, at worst 84.8 ps
   [INFO FLW-1000] leaves round 4: 2262 units 12.2 ps from 671.9 ps on average, at worst 81.9 ps (clkbuf_leaf_312_core_clk_regs)

The SRAM branches ended within -11.6 to +6.2 ps of their target, 30 ps
ahead of the free registers. The scan restitch left 2,123 SI links across
leaf nets (11,492 before) and 734 across clock gates (7,688), and
lengthened the scan wire from 39.7 to 68.3 mm.

``make check-clock`` on ``4_1_cts.odb`` (slow corner, placement
parasitics)::

   core_clk     18763     10    630.8    679.8    754.9    124.1       80
   FAIL core_clk skew 124.1 ps over the limit of 80 ps

The same leaf pass gave 104.2 ps on run r1's placement, so its result
depends on the placement; the trim that followed it (70.1 ps on r1's
placement) is not in this run.

Hold repair after the tree met the 10 ps margin with 14,176 buffers, from
5,731 endpoints at -123.3 ps (-67.6 ns in all), most of them scan inputs;
r1 needed 7,134 from 5,641 endpoints at -131.2 ps. Setup after repair was
+0.58 ps. The stage took 27 minutes.

Global routing
--------------

Global routing had no overflow (M2 49.4%, M3 41.7%, M4 29.7%). Repair then
buffered 33 slew and one capacitance violation (62 buffers), brought 143
setup endpoints to +0.65 ps and added 1,293 hold buffers for 1,159
endpoints. The stage took 46 minutes, most of it in hold repair, which
added about one buffer per iteration.

Detailed routing
----------------

The router's first pass started 2 hours 7 minutes after synthesis. Its
count of violations at the same points of the pass as in run g1 (same
outline, macros and grid; a different placement):

.. list-table::
   :header-rows: 1

   * - Point of the pass
     - g1 violations
     - r2 violations
     - r2 memory (MB)
   * - 20%
     - 2,693
     - 2,601
     - 31,244
   * - 30%
     - 4,502
     - 4,466
     - 31,409
   * - 50%
     - 7,298
     - 6,571
     - 32,853
   * - 60%
     - 9,021
     - 8,062
     - 33,992
   * - 70%
     - 10,753
     - 9,427
     - 38,218

Leaving out AO21, AND3x1 and OR3x1 took a tenth to an eighth of the markers
away by 70% of the pass, far less than the 4,300 M2 markers that lay
under them in g1. Synthesis took AND3x2 and OR3x2 in their place, with the
same input pins, so most of those markers moved with the pins rather than
going away. The pass was still running when this record was written and
was ended by the end of the working session, so its last figures, its
report and the later passes are missing.

What failed or was not done
---------------------------

* The skew check fails at 124.1 ps. The trim and the cloned clock gates
  (commits b3c3126 and 3e1be84) came after this run.
* Hold repair needed 15,469 buffers in all. The freed HB cells (commit
  4e693f2) came after this run.
* No sign-off run, no own checks beyond ``make check-clock``, the floorplan
  check (passes: 53.2% utilization, 856 pins on their edges) and the early
  sign-off run on the placed database (5 checks pass).
