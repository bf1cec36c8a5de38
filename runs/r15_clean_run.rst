Run r15: one uninterrupted make signoff from a clean clone
==========================================================

Run r15 was ``make signoff`` from a fresh clone of commit 78d00a6, with
committed settings only, at 8 threads, without a swap file. Against run
r12 (release 1.0's flow) it carries the fanout limit of 64 from global
routing (commit 9710c0a, run r14) and the clock-tree changes of the record
"Clock leaves across the memory columns": gate copies split at the
memories and down to 8 registers when wider than 60 um, the builder's
leaves split at the memories, and the tree trim taking back lifts that made
their unit later. Run r14 ran beside it until 05:46 UTC; r14's sign-off and
own checks were stopped by hand to keep memory for r15's detailed route
(record of r14). r15 itself was not touched. The command ended::

   SIGNOFF FAIL lecce_rfe (not signed off): 24 passed; failed: clocks; open: rtl, slack, electrical

``clocks`` failed on its pending row alone: every clock item passed, and
the command reports a pending row under which nothing fails (``nothing
fails under the pending row lecce_rfe:clocks: remove the row``). The row is
removed with this record.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis (beside r14's detailed route)
     - 6 min 41 s
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 1 min 5 s
     - 1.3 GB
   * - placement (global 10 min 13 s)
     - 14 min 42 s
     - 2.6 GB
   * - clock tree, balancing, restitch, repair
     - 15 min 0 s
     - 3.5 GB
   * - global routing and its repairs
     - 39 min 16 s
     - 5.3 GB
   * - detailed routing, 0 violations
     - 51 min 34 s
     - 41.2 GB
   * - fill, merge and reports
     - 3 min 40 s
     - 4.2 GB
   * - to the final database, 04:11:02 to 06:23:22 UTC
     - 2 h 12 min
     -
   * - sign-off command (beside trials t20 and t21 and standalone probes)
     - about 62 min
     - not read

The tree stage's database is the same as trial t19's (same checksum of
``4_1_cts.odb``): 321 gate copies, 2 builder leaves split at the memories,
3 lifts taken back, 12 trim delay buffers, 1,786 hold buffers. Global
routing split 38 nets over 64 loads (888 buffers) and ended at setup
+20.23 ps and hold +3.32 ps on its estimate (r14: +20.08 and +8.02 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release)
     - r15
   * - setup at SS, inside the block
     - +5.3 ps
     - +1.7 ps (``u_regs/fq_bus_fill`` to ``u_fq3``'s write data)
   * - setup at SS, outputs
     - met
     - -1.4 ps on ``pt_out_data[119]``
   * - hold at SS / TT / FF
     - -3.1 / -3.1 / -5.6 ps (1 / 1 / 60 endpoints)
     - -9.8 / -11.3 / -14.1 ps (16 / 31 / 119), worst ``u_tm0/rd_data[21]`` to ``u_split/first_word[21]``
   * - slew
     - 2 pins at SS, 18 at FF
     - 3 pins at SS (0.333 ns behind ``u_fq2/hold28098``), none at FF
   * - clock slew at TT (at most 60 ps)
     - 103.2 ps on 50 pins
     - 40.4 ps, none over
   * - port-register skew at SS (at most 44.5 ps)
     - 69.1 ps on 35 registers
     - 36.5 ps, none over
   * - the command's clock skew figure
     - not read
     - 138.0 ps
   * - clock latency at SS
     - not read
     - 586.1 ps
   * - power
     - 121.7 mW
     - 121.7 mW (clock 17.4 mW)
   * - IR drop
     - 2.55%
     - 2.50%
   * - utilisation (the command's figure)
     - not read
     - 56.0%

The clock changes did what they were for: no register clock pin over the
clock slew limit and the port registers within their skew limit, both for
the first time. Hold went the other way. The worst paths run from the TM0
memory's read-data registers into ``u_split``, the same short paths that
led r12's FF misses, and global routing ended its hold repair at +3.3 ps
on its estimate against its 10 ps margin, 4.7 ps less than r14 on the
release tree. The slew pins at SS are again a hold buffer of ``u_fq2``
driving one load across the memory (record of r14).

The rtl check failed as in r12 and r13 (745 of 18,989 registers and 536
of 1,814 macro inputs differ, 98 RTL registers unpaired) after 2,956 s.
Alone on r15's final database after the run (``make rtl-alone``, 07:54
to 08:06 UTC) it passed 7 of 7 items in 669 s, as on r12's and r13's.

The own checks ran after the command (``make signoff``'s last step)::

   check-floorplan   PASS  utilization 53.8% (target 52 +/- 2), 856 signal pins on their edges, signals M2 to M7
   check-vt          PASS  SLVT share 12.6% within 32%
   reset-sim         PASS
   scan-shift        PASS  16 chains of the final netlist, in Icarus and from two start states
   check-clock-final FAIL  core_clk skew 146.4 ps over the limit of 80 ps
                           (575.8 to 722.1 ps at SS, extracted; earliest u_regs/engine_line[1],
                           latest u_fq2/rd_data[214])

``check-views`` passed on the hand-off views built from r15's final
database, and each ``-bad`` companion failed on its spoiled input as it
should. The own checks ended at 07:53:43 UTC, 3 h 42 min after the start. The
latest register, ``u_fq2/rd_data[214]``, hangs below the gate copy
``u_fq2/_3762__copy2``, which the tree stage had fed through a delay buffer
of 42 ps on the estimate (``clkdly_153``, read on t19's identical tree,
record "Clock leaves across the memory columns"). r12's skew was 114.8 ps.

The README's layout picture is r15's (``make layout-picture`` on its
final database, 27 s).

Decision
--------

The clock changes stay. The pending row ``lecce_rfe:clocks`` is removed;
the slack, electrical and rtl rows carry r15's figures. Next: the hold
repair at global routing on the TM0 read paths, hold buffers whose load
lies across a memory, and the tree trim on global-route parasitics
(trial t21) for the core-domain skew.
