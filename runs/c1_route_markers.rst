Run c1: where the router's markers lie
======================================

Global routing of run c1 had no overflow and used 19.7% of the derated
resources (M2 37.4%), yet the first detailed pass left 42,685 violations and
its memory climbed from 16 to 42 GB. The markers of that pass were binned
from ``5_route_drc.rpt`` (33,968 markers written there) against the routed
database by ``scripts/route_markers.py``::

   openroad -python -exit scripts/route_markers.py \
     build/flow/reports/asap7/lecce_rfe/base/5_route_drc.rpt \
     build/flow/results/asap7/lecce_rfe/base/5_route.odb build/markers/c1

Type and layer
--------------

Two thirds of the markers are on M2, and almost a third of all are within
0.1 um of an M5 strap of the core grid, where each strap lands on every rail of its
net through M3 and M4 pads as wide as the strap (0.216 um in run c1). The
strap pairs cover 15% of the core's width.

.. list-table::
   :header-rows: 1

   * - Type and layer
     - Markers
     - At M5 straps
     - With a supply net
   * - end-of-line keep-out, M2
     - 9,192
     - 2,376
     - 0
   * - recheck, M2
     - 5,815
     - 1,364
     - 0
   * - short, M2
     - 3,968
     - 867
     - 0
   * - recheck, M3
     - 3,288
     - 787
     - 0
   * - end-of-line spacing, M2
     - 2,846
     - 672
     - 0
   * - metal spacing, M3
     - 2,024
     - 1,730
     - 1,661
   * - short, M3
     - 1,590
     - 1,143
     - 1,066

On M3, 4,000 of 7,900 markers are at the straps and 2,900 of those touch a
supply net, so the stacks' pads are their cause. On M2, 24% of the markers
are at the straps, against the 15% that their share of the width would give,
and the supply nets take part in almost none. The M2 markers are spread over all the logic with the densest patch over the twiddle tables in the south-west
(``doc/images/c1_route_markers.png``, 2 um bins, black at half the densest
bin, macros grey).

.. image:: ../doc/images/c1_route_markers.png

Masters under the M2 markers
----------------------------

The count of M2 markers inside each instance's outline, against the number
of instances of its master, separates the masters sharply. Some lines of the
table::

   master                          instances  markers  per 100 instances
   AO221x1_ASAP7_75t_L                   473      827              174.8
   AO221x1_ASAP7_75t_SL                  597     1026              171.9
   OA222x2_ASAP7_75t_L                   124      131              105.6
   AO32x1_ASAP7_75t_L                    530      428               80.8
   OR4x1_ASAP7_75t_L                     283      131               46.3
   OA211x2_ASAP7_75t_L                  5300     2280               43.0
   OA22x2_ASAP7_75t_L                   3001     1243               41.4
   AND4x1_ASAP7_75t_L                    254       68               26.8
   SDFHx1_ASAP7_75t_L                  18856     4501               23.9
   AO21x1_ASAP7_75t_L                  10155     2209               21.8
   OAI22x1_ASAP7_75t_L                  1595      167               10.5
   OA21x2_ASAP7_75t_L                   6043      343                5.7
   NAND2x1_ASAP7_75t_L                  8143      344                4.2
   XNOR2x2_ASAP7_75t_L                 10740      317                3.0
   AND2x2_ASAP7_75t_L                   5788      128                2.2

The masters at 25 per 100 and above (AO221, AO222, AO32, AO33, OA211, OA22,
OA222, OA33, OR4, OR5, AND4 and AND5) hold 7,700 of the 22,900 M2 markers
with a tenth of the logic's instances. The scan flip-flop, which has no
alternative, holds 4,500 at 24 per 100.

Fixes
-----

* Those twelve families go on the list of cells that synthesis and repair
  leave unused (``flow/flow.mk``).
* The core grid's M5 straps return to the kit's width of 0.12 um, which
  narrows every stack's M3 and M4 pads (``flow/pdn.tcl``). Run c1's static
  drop was 1.73% VDD against the limit of 3%.
* The thirteen V6.S.1-2-3 markers of run c1's sign-off lie at three places
  (near x 83.8, 238.7 and 283.3 um, y 104 to 108 um). Two are clear of any
  via array of the grid, and the third sits between an M5-to-M8 array and
  signal wiring, so they are counted with the routing leftovers rather than
  the grid's cut pitch. They are read again after a clean route.

What was not done: the markers were not binned by the global router's M2
usage per tile, and no short detailed pass was run on the old placement to
isolate either fix.
