Run g1: global-route layer adjustments on run r1's tree
=======================================================

Run g1 re-routes run r1's clock-tree database (``4_cts.odb`` of the flow of
commit e218ff6) with only the global router's layer adjustments changed, to
judge them on the router's first pass before a whole run. It was run with
the platform's stage scripts in a scratch folder, at 8 threads, and with
timing repair after global routing skipped, so its timing is not read.

Cause
-----

Run r1's first pass left 21,000 of its 33,687 markers on M2 and 8,500 on
M3, where global routing had put 39% and 35% of the derated capacity, while
M4 to M7 stayed at 22% or less. The platform adjusts every layer by 0.25.
``flow/grt_layers.tcl`` now adjusts M2 by 0.55, M3 by 0.40 and M4 to M7 by
0.25 before global routing only; the placer keeps the platform's setting.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - r1 demand
     - r1 usage
     - g1 demand
     - g1 usage
   * - M2
     - 699,566
     - 39.1%
     - 474,852
     - 47.9%
   * - M3
     - 838,290
     - 35.2%
     - 739,810
     - 40.6%
   * - M4
     - 397,178
     - 21.8%
     - 552,940
     - 30.4%
   * - M5
     - 196,345
     - 9.8%
     - 274,208
     - 13.7%
   * - M6
     - 160,464
     - 8.9%
     - 223,873
     - 12.4%
   * - M7
     - 19,518
     - 1.1%
     - 46,861
     - 2.6%

Neither run has overflow.

First detailed pass
-------------------

The router's count of violations at the same points of its first pass (the
pass visits the die in the same order in both runs):

.. list-table::
   :header-rows: 1

   * - Point of the pass
     - r1 violations
     - r1 time
     - g1 violations
     - g1 time
   * - 30%
     - 6,430
     - 16:17
     - 4,502
     - 12:43
   * - 50%
     - 10,360
     - 35:23
     - 7,298
     - 23:44
   * - 80%
     - 17,938
     - 59:48
     - 12,339
     - 45:49
   * - end of pass
     - 33,687
     - 80:53
     - 25,449
     - 67:27

At the end of g1's pass::

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl       0      0      0      0    333      0    326      0
   EOL             0    736      0    140      0    108      0     12
   Metal Spacing 634    629      0   1518      0    436      0    155
   Recheck        29   6198      0   3390      0    828      0    133
   Short           0   1824     54    366     23    415     40    222
   eolKeepOut      0   5712      0    520      0    533      0     54
   cpu time = 08:21:46, elapsed time = 01:07:50, peak = 41374.43 (MB)

The adjustments took a quarter of the markers and a sixth of the time away,
but the pass still peaks at 41 GB. Memory follows the same curve as in r1
(16 GB at a tenth of the pass, 31 GB at a fifth, 38 GB at the end).

Markers
-------

The report of that pass was binned by ``scripts/route_markers.py``. Of the
14,819 markers on M2, 14,291 lie between signal wires only and 515 touch a
scan flip-flop's own shape; none touch a supply net. On M3, 1,341 of the
1,518 spacing markers lie at the M5 straps and touch a supply net. The M2
markers are spread evenly over all the logic (2 um bins, black at half the
densest bin, macros grey):

.. image:: ../doc/images/g1_route_markers.png

By master, per 100 instances and per um2 of the master's area::

   master                 instances  M2 markers  per 100  per um2
   AO21x1_ASAP7_75t_L         10817        1890     17.5     2.0
   AND3x1_ASAP7_75t_L          4107         806     19.6     2.2
   OR3x1_ASAP7_75t_L           4284         732     17.1     2.0
   SDFHx1_ASAP7_75t_L         18848        3815     20.2     0.56
   NAND2x1_ASAP7_75t_L         4259         139      3.3     0.37
   BUFx2_ASAP7_75t_L          17285         262      1.5     0.21
   XNOR2x2_ASAP7_75t_L         9083         238      2.6     0.16

AO21, AND3x1 and OR3x1 carry about 4,300 of the M2 markers with a seventh of
the instances. Their inputs are short M1 bars (0.09 to 0.13 um) on adjacent
tracks 54 nm apart. OA21x2 has inputs at the same pitch but longer or bent,
and carries 4 markers per 100, so the pin pitch alone does not explain the
rate. The scan flip-flop carries more markers, but for its size it sits
near the logic's average: it has M2 pins and obstructions of its own on five
tracks over most of its width, and it has no alternative.

Fix
---

* The layer adjustments are in the committed flow (``flow/grt_layers.tcl``,
  ``PRE_GLOBAL_ROUTE_TCL``).
* AO21, AND3x1 and OR3x1 are left unused by synthesis and repair
  (``flow/flow.mk``). This needs a new synthesis, and is judged in the next
  whole run. Synthesis then takes AND3x2 and OR3x2, whose input pins are
  those of the x1 masters, so that run shows whether the rate follows the
  pins or the master.

What failed or was not done
---------------------------

* A first g1 pass was stopped in its second pass, since the router writes
  its report only at its end, and the first pass was run again with a
  bound of one pass to get the report.
* A pass with ``MALLOC_ARENA_MAX=2`` in the router's environment, to see
  whether memory held by the allocator explains the peak, was stopped after
  twelve minutes: pin access took 101 s against 14 s, and routing had not
  reached a tenth of the pass. The cause of the memory peak is not known.
* The same first pass on 4 threads was stopped at a fifth of the pass. It
  held 15.5 GB at a tenth and 30.3 GB at a fifth (8 threads: 16.1 and 31.0
  GB), so the router's memory does not follow its thread count, and fewer
  threads only make the pass slower.
* The pass peaked at 41.4 GB against the machine's 47 GB, and ``free``
  showed less than 1 GB of swap in use at each reading during g1, although
  the swap file was still on. The later passes of g1 were not run.
