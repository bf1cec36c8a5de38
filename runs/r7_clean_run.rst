Run r7: one uninterrupted make signoff from a clean checkout
============================================================

Run r7 is ``make signoff`` in a fresh clone of commit 61e31d7, started
once and left alone, at 8 threads, with the machine's swap file switched
off before the run began. It is the first run of the current flow from
synthesis to the sign-off verdict without a stop or a setting on the
command line. Against run r5 it carries the 0.288 um gap in each macro
column (commit c506b32), clock nets on M4 to M7 (commit e5a67ae), and the
global-route stage's additions of commit 61e31d7 (scan port buffers before
the first global route, and slew and hold repaired again after the stage's
timing repair).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - r7 (min)
     - r5 (min)
     - Peak memory (GB)
   * - synthesis
     - 4.8
     - 8
     - 0.9
   * - floorplan
     - 0.8
     - 1.5
     - 1.3
   * - placement
     - 10.0
     - 18
     - 2.6
   * - clock tree
     - 12.7
     - 17
     - 3.2
   * - global routing with repair
     - 22.8
     - 25
     - 5.2
   * - detailed routing
     - 49.4
     - 59
     - 41.4
   * - fill, GDS, final report
     - 3.2
     - 3.5
     - 4.2

The flow took 1 h 42 min from 23:31 to the final database at 01:13 (ORFS
step times of the run's log). Synthesis, floorplan and the first minutes
of placement ran beside a 4-thread trial of the stage's new steps (until
23:43); the rest ran alone. Run r5's stages had run beside router trials,
which accounts for most of the difference.

Global routing
--------------

The tree database is the one of run r6 (commit bb2558b) bit for bit
(``4_cts.odb`` sha1 36b4b058...), since nothing before global routing
changed. The new steps of the stage::

   [INFO FLW-1064] 18 scan ports buffered
   [INFO RSZ-0034] Found 133 slew violations.
   [INFO RSZ-0038] Inserted 159 buffers in 103 nets.
   [INFO RSZ-0046] Found 46 endpoints with hold violations.
       final |      21 |       0 |            0 |    +0.0% |  -3.923 |  -7.666 | u_tone_out/tone_exp[3]$_SDFFE_PN0P_/D
   [INFO FLW-1063] after the global-routing step: setup -8.06 ps, hold -3.92 ps, slew 4, capacitance 0

The stage's own repair had left setup at +0.18 ps and hold at -4.1 ps (the
``tone_exp[3]`` register of ``u_tone_out``, whose clock arrives late, and
whose hold cannot be repaired further without breaking its setup).

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - r7 violations
     - 18,282
     - 1,455
     - 489
     - 5
     - 2
     - 2
     - 0
   * - r5 violations
     - 18,626
     - 1,518
     - 511
     - 9
     - 3
     - 3
     - 3

The router ended with no violation after its seventh pass, in 47 min 54 s
(first pass 18 min 49 s), with a peak of 41.4 GB and no swap file. The
three M4 spacing violations that r5 kept at its abutted macro columns are
gone with the 0.288 um gap.

Sign-off
--------

The command ran from 01:15 to 02:04 with the own checks beside it::

   SIGNOFF FAIL lecce_rfe (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``routing`` failed only on its pending row, which had nothing left to
fail (``fail pending/*: nothing fails under the pending row
lecce_rfe:routing: remove the row``); the row is removed, so the same
layout now reads SIGNOFF OPEN. ``lock`` is not applicable in a clone that
stands apart from the specification's files.

.. list-table::
   :header-rows: 1

   * - Item
     - r5
     - r7
   * - router violations
     - 3
     - 0
   * - setup, SS, func
     - -7.2 ps, 1 endpoint
     - -20.0 ps, 1 endpoint (``u_regs/fq_bus_lane[2]`` to ``u_regs/bus_rdata[0]``)
   * - hold, SS / TT / FF
     - -40.2 / -52.8 / -60.9 ps, 49 to 70 endpoints at ``tone_ready``
     - -12.6 / -10.6 / -13.1 ps on 10 / 30 / 98 endpoints, most from ``u_fft`` registers into ``u_fft`` (8 of 10 at SS), and at FF 8 from ``tone_ready`` (at most -2.7 ps)
   * - pins over the 0.32 ns slew limit, SS
     - 233, worst 0.62 ns
     - 3, worst 0.3252 ns
   * - scan ports without a buffer
     - 8
     - 0
   * - port-register skew, SS
     - 86.6 ps, 44 of 744 over
     - 87.9 ps, 114 of 744 over
   * - clock slew, TT
     - 157.7 ps on 17 pins
     - 95.1 ps on 26 pins (``u_fq3``)
   * - core-domain skew, own check
     - 133.2 ps
     - 168.5 ps (547.6 to 716.0 ps)
   * - static drop VDD / VSS
     - 1.73% / 1.76%
     - 1.73% / 2.56% (VSS worst at ``clkrep_far_18``, x 33.8 um)
   * - power, TT
     - 120.1 mW
     - 121.2 mW
   * - placed cells, hold buffers in the final netlist
     - 156,575, about 6,900
     - 157,337, 6,945

LVS, DRC (258 rules on the drawn windows, no class beyond a stock block's),
IR, power, gate-level simulation (24 of 24), ``rtl`` (7 of 7), equiv,
crossings, mutants, coverage, corners, sdc and macros pass. Own checks:
floorplan, Vt share, reset simulation, scan shift and the views' check pass
and each fails on its spoiled input; ``check-clock-final`` fails at 168.5
ps.

What the figures say
--------------------

The repair ahead of the router cleared most of what r5 left: the slew misses
fell from 233 pins to 3 that are 1.5% over, every scan port has its
buffer, and the hold misses at ``tone_ready`` fell from 40 to 61 ps to at
most 2.7 ps at FF. What remains of slack is the gap between the global-route
estimates and extraction: hold paths inside ``u_fft``, repaired to 10 ps of
estimated margin, miss by up to 13 ps (the count of endpoints per corner
comes from the sign-off timing's slack records), and the read path of the bus registers, read at -8.1 ps after the
stage's last repair, misses by 20 ps. Commit 06c1318 aims the stage's
repairs 20 ps inside setup and hold and 30 ps inside the slew limit.

Clock nets on M4 to M7 took the worst clock slew from 157.7 to 95.1 ps, but
the core-domain skew grew from 133.2 to 168.5 ps and the port registers over
their bound from 44 to 114. The registers' spread in sign-off's timing is
515.6 to 674.9 ps with the 1st to 99th percentile inside 70 ps; the tail
lies in ``u_tone_out`` (26 registers more than 60 ps after the mean),
``u_fq3`` (18), ``u_tm0`` and ``u_feq`` (8 each), the units at the east
edge and the memory wrappers, on the tree's longest branches. The VSS drop
rose from 1.76% to 2.56% on the same grid; its cause is not read yet.

Not checked in this run: the ``lock`` comparison (the clone has no copy of
the specification's files beside it).

Clock arrival, estimate against extraction
------------------------------------------

The register clock arrivals of r7's tree database (placement parasitics,
clock wire at M5's resistance, as the balancing step sees them) were set
against those of the final database with its extraction, both at SS with
the flow's constraints (a short OpenSTA script outside the flow, 18,848
register clock pins)::

   delta (ext-est) mean -42.6 sd 13.5 min -79.2 max 76.2
   100 latest ext: est mean 639.8 ext mean 666.2
   100 latest est: est mean 664.9 ext mean 627.1

Extraction is 42.6 ps earlier on average, but with a spread of 13.5 ps and
tails of 76 ps each way, and the two orderings barely agree: the registers
that the estimate put latest came out 38 ps earlier, and those latest after
extraction (57 of the 100 in ``u_tone_out``, then ``u_fq3``, ``u_fq2``,
``u_feq``, ``u_tm0``) were estimated near the mean. The balancing step
trims the tree to 72 ps on the estimate, so the extracted skew is set by the
estimate's error on each branch, largest on the long branches to the east
edge. Balancing on parasitics closer to the routed tree (global-route
estimates of the clock nets on their layers, or the clock nets routed and
extracted first) is the next attempt.
