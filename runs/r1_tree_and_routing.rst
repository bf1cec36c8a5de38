Run r1: the fixes of run c1 through the clock tree and global routing
=====================================================================

Run r1 is ``make finish NUM_CORES=8`` in the working tree, from synthesis,
with the changes that run c1's reports called for: the twelve master
families with poor M2 access left unused and the core grid's M5 straps at
0.12 um (``runs/c1_route_markers.rst``), a 320 ps slew limit on every pin,
the coefficient memories' bus lane and word staged in their wrappers, the
synthesis that keeps register names, the SRAM clock branches and the scan
restitch after the tree, and a router bound of 16 passes. Its inputs are
the files of commits 6c21887 to e218ff6 (the placement and tree before
c41b4b3, which changed only the skew check). It was run with the swap file
of run c1 still on the machine, and is the layout that the records below
describe up to the stage that it had reached when this record was written.

Synthesis and placement
-----------------------

Synthesis gave 142,500 cells and 48,927 um2 with the macros (run c1:
141,853 and 48,341). None of the twelve families is left in the netlist.
The placer's report::

   SLVT 19248 of 139308 cells (13.8%, limit 32%), standard cell area 20146 um2
   starting utilization 52.6% (20372 um2 of cells, 30306 um2 of macros, core 96336 um2)
   worst setup slack, slow corner: 48.1 ps, total negative 0.0 ps
   worst hold slack, fast corner: -14.2 ps

With the slew limit on every pin, timing of the placed database against the
sign-off SDC finds 42 pins over 320 ps, nearly all on the scan nets that
the stitch adds after repair (run c1's placement: 878, the worst
``u_fft/u_twiddle2/_1784_`` with 114 loads). The largest signal fanout left
is 109, on a repair buffer's net. One register output (``u_feq/coef_first``)
is still over its capacitance limit at placement.

The placement with the units in colour, west to east along the north edge
the SRAMs ``u_lb0``, ``u_lb1`` and ``u_lb2``, ``u_lb3`` with ``u_tm0`` above
``u_tm1``, ``u_fq0`` above ``u_fq1`` and ``u_fq2`` above ``u_fq3`` (macros
dark grey; ``u_ingest`` red, ``u_lb`` orange, ``u_load`` yellow, ``u_fft``
green, ``u_tm`` cyan, ``u_split`` blue, ``u_seq`` purple, ``u_feq`` magenta,
``u_fq`` maroon, ``u_tone_out`` brown, ``u_regs`` navy, ``u_ahb`` olive,
``u_passthru`` teal, the flow's cells grey), drawn by
``scripts/unit_picture.py``:

.. image:: ../doc/images/placement_units.png

The FFT (green) fills the west of the south band and the middle column, the
split (blue) sits between its two halves, and the equalizer (magenta) takes
the south-east, below its coefficient memories' wrappers (maroon), which
stand in the channel between ``u_fq0/1`` and ``u_fq2/3``. The register file
(navy) sits at the north edge between the twiddle and coefficient memories.

Clock tree
----------

The post-tree hook moved 102 gates up the tree, added 114 delay buffers and
removed 51 idle ones, then fed each SRAM through a branch of its own::

   u_fq0/u_ram    round 2  clock at 657.1 ps, -6.3 ps from the target
   u_lb0/u_ram    round 2  clock at 662.6 ps, -0.9 ps from the target
   u_tm1/u_ram    round 2  clock at 686.2 ps, +22.8 ps from the target

All ten SRAMs lie from -10.1 to +22.8 ps of their target, 30 ps ahead of the
free registers' mean of 693.5 ps. The chains were then restitched::

   [INFO FLW-0992] SI links across clock leaf nets: 11390 before, 2117 after; across clock gates: 7681 before, 731 after
   [INFO FLW-0993] scan wire between cell centres: 38256 um before, 68786 um after

.. list-table::
   :header-rows: 1

   * - After the tree
     - run c1
     - run r1
   * - hold repair
     - 18,266 buffers, -146.5 ps left
     - 7,134 buffers, met with the 10 ps margin
   * - setup after repair
     - -33.5 ps on four endpoints
     - +0.5 ps
   * - core register arrivals, slow corner, placement parasitics
     - about 550 to 850 ps
     - 636.7 to 771.7 ps (135.0 ps), 1st to 99th percentile 667.7 to 735.9 ps
   * - stage time
     - 22 minutes
     - 26 minutes

Of the 146 gated branches, 98 now have their registers within 5 ps of each
other, while the large ones spread further (``u_fft/_63797_``, 256 registers,
70 ps; ``u_feq/u_gate_multiply``, 880 registers, 53 ps). The earliest and
the latest registers are both on the free net (``u_fft/direct_delay[0][29]``
and ``u_fft/direct_delay[1][3]``), which the stock builder spreads over
135 ps by itself. The next step is therefore to balance the leaf buffers of
the free net and of the large gated branches as the gates are balanced.
``make check-clock`` first read
184 ps here, because it estimated the parasitics before propagating the
clocks; it now propagates them first (commit c41b4b3).

Global route
------------

No overflow, 19.9% of the derated resources in use (M2 39.1%, M3 35.2%, M4
21.8%). Repair after global routing, which run c1 skipped, fixed 212 setup
endpoints (+1.4 ps after) and 851 hold endpoints with 831 buffers, all in 33
minutes, 24 of them in hold repair.

Detailed route
--------------

The first pass on 8 threads took 81 minutes and peaked at 41.5 GB, with the
swap file still on the machine, and left 33,687 violations against run
c1's 42,685::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    262      0    243      0
   EOL                  0      0   1682      0    367      0    154      0      8
   Metal Spacing      558      0    860      0   2123      0    345      0    115
   Recheck             40      0   6796      0   3838      0    764      0    121
   Short                0      1   3487    102    730     27    254     25    146
   eolKeepOut           0      0   8580      0   1273      0    662      0     54

.. list-table::
   :header-rows: 1

   * - After the first pass
     - run c1
     - run r1
   * - M2 end-of-line keep-out
     - 14,781
     - 8,580
   * - M2 end-of-line spacing
     - 2,846
     - 1,682
   * - M2 shorts
     - 3,968
     - 3,487
   * - M3 shorts
     - 1,590
     - 730
   * - M3 metal spacing
     - 2,024
     - 2,123
   * - M1 metal spacing
     - 191
     - 558
   * - all
     - 42,685
     - 33,687

The unused masters took 42% off the M2 keep-out markers and the narrower
straps half of the M3 shorts, but the M3 spacing markers did not fall, M1
spacing rose, and the pass is as slow and as large as before: its memory
rose from 5 GB to 16 GB within the first tenth of the work and to 39 GB by
the end, with a fifth fewer markers on the way. The memory therefore does
not follow the markers, and the router does not yet fit the machine's
48 GB without the swap file at 8 threads. The markers of this pass have not
been binned, since the router writes its report at its end, and the second
pass was still running when this record was written.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes (8 threads)
     - Peak memory (GB)
   * - synthesis
     - 17
     - 0.9
   * - floorplan and grid
     - 3
     - 1.3
   * - global placement, repair, detailed placement
     - 41
     - 2.7
   * - clock tree with the post-tree hook and repair
     - 26
     - 3.3
   * - global route with repair
     - 33
     - 5.1

Synthesis and global placement took 6 and 14 minutes longer than in run c1,
while three other jobs of four threads shared the machine.

What was not done
-----------------

No sign-off run was made on this layout. The rtl check ran on its placed
database only (it passes, with 6 of 59,231 compare points resting on random
runs). The own skew check ran on the database after the tree, with
placement parasitics, not on extracted ones.
