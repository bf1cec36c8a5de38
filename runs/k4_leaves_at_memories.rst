Clock leaves across the memory columns (probes on run r12, trials t17 to t19)
=============================================================================

Run r12's sign-off missed clock slew at TT on 50 of 18,848 register clock
pins (103.2 ps at worst, limit 60 ps). This record reads where those pins
sit, measures the same figure on the global-route estimate, and follows
three trials of the tree stage on r12's placement database at 6 threads,
beside run r14. The changes they led to are in commit 78d00a6 and were not
in runs r12 to r14.

The misses
----------

Read on r12's final database with the sign-off command's extracted TT
parasitics and the TT libraries, clocks propagated, every
register clock pin over 50 ps of slew, with the net's driver:

* 49 of the 50 pins over 60 ps hang on the leaf nets of gate copies, each
  driven by a BUFx12 that the builder put under a copy of a clock gate
  (``clkbuf_1_0__f_u_feq/_45927__copy10`` and the like).
* One group stands on both sides of an FQ memory column. The registers of
  gate copies of ``u_feq/_45927``, ``u_fq2/_1751`` and ``u_fq3/_1751`` lie
  at x = 303 to 305 um and at x = 344 to 350 um, on either side of
  ``u_fq2`` and ``u_fq3`` (x 308.9 to 342.1 um). The builder placed the
  copy's leaf buffers over the memory and legalisation set each on one side
  or the other, so that a leaf buffer at x = 344 um drove registers at
  x = 304 um, and for ``_45927__copy11`` the two leaves of one copy crossed
  each other. The worst pin, ``u_feq/fq_wr_data[163]``, hangs on such a net
  (103.2 ps): its route goes up to M6 over the memory, down at the far side
  and along M2 and M3 to the pins.
* The other group lies below the ``u_fq1`` column: copies of
  ``u_feq/_45924`` to ``_45940`` with 20 registers each, at x = 222 to
  232 um and x = 289 to 292 um (70 um), driven from x = 249 um. The gate
  copy step split a group only if it had at least twice 16 registers, so
  these stayed whole (up to 87.6 ps).
* One ungated leaf of the builder, ``clknet_leaf_465_core_clk_regs``
  (80.2 ps), drove registers at x = 300 um and x = 344 um at the joint of
  ``u_fq2`` and ``u_fq3``.

The global-route estimate sees the same pins. ``global_route`` on r12's
tree database (``4_cts.odb``) with the flow's layer settings, then
``estimate_parasitics -global_routing`` at TT with clocks propagated, finds
77 register pins over 60 ps on 17 leaf nets, the same nets as the sign-off,
worst 131.8 ps on ``u_feq/fq_wr_data[163]``. The estimate reads these wires
slower than extraction does, so it is the stricter judge; the probe takes
about 5 minutes at 2 threads.

Trials
------

Each trial ran the tree stage (``make ... cts``) on r12's placement
database with the flow of the day, and the probe above on its result. The
spread is the earliest to the latest clock arrival of the 18,753 core
registers (clock pins of flip-flops, arrival over 250 ps, which leaves out
the 95 of ``fab_clk``) on the same estimate at TT. It is not the own skew
check's figure, which is read at SS on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Database
     - Change
     - Gate copies
     - Pins over 60 ps
     - Worst slew (ps)
     - Spread at TT (ps)
     - Tree-stage trim
   * - r12
     - none
     - 293
     - 77
     - 131.8
     - 127.8 (454.3 to 582.1)
     - 307 delay buffers
   * - t17
     - gate copies split at memories, and down to 8 registers when wider than 60 um
     - 321
     - 1 (``clknet_leaf_465``)
     - 89.8
     - 87.1 (482.8 to 569.9)
     - 7
   * - t18
     - t17, and builder leaves split at memories (2 nets)
     - 321
     - 0
     - 43.5
     - 78.9 (498.5 to 577.4)
     - 1,845
   * - t19
     - t18, and the trim's lifts taken back when they made a unit later
     - 321
     - 0
     - 38.4
     - 93.4 (486.4 to 579.8)
     - 12

In t18 the tree stage's last trim (``rfe_trim`` in
``flow/cts_balance.tcl``) lifted three late units one buffer up; one of
them came 25 ps later on the net above (710.3 to 735.8 ps), and the trim,
which counted its floor from the single latest sink, then put 1,845 delay
buffers ahead of 1,608 of 2,183 units. That is the weakness noted in the
record "Clock detours at the memory columns and the slew of wide nets"
(trial t14). t18's narrower spread comes from those buffers: every unit
was pulled towards the one late sink. In t19 the trim takes a lift back
when its unit comes later than before (all three here) and counts its
floor from the last 0.1% of the sinks; it added 12 delay buffers.

The hold repair of the tree stage inserted 1,716 (t17), 2,193 (t18) and
1,786 (t19) buffers, against 7,280 in r12's tree stage, which had put 307
delay buffers ahead of early units.

The global-route trim of ``flow/trials/grt_retrim.tcl`` was run standalone
on t17 and t19 at SS (3 threads, 64 to 84 s). On t19 it changed nothing:
18,753 sinks, mean 673.8 ps, 640.9 to 743.3 ps (102.4 ps), with no late
unit that has a delay buffer of its own and no early unit below its floor
(637.8 ps). The latest are gate copies of ``u_feq/_45927`` (740.5 to
743.3 ps) and three ungated leaves of the builder (724.9 to 731.6 ps). On
r12's database the same step read 100.9 ps before its changes (record
above). The split thus does not narrow the core registers' spread on this
estimate; it takes the leaves off the memories.

The global-route trim, second version (trials t20 and t21)
----------------------------------------------------------

Read on t19's tree with the global-route estimate at SS, the latest units
(gate copies of ``u_feq/_45927`` at 738 to 743 ps) hang below their gate
copy, whose clock comes through three delay buffers (BUFx4, 26 to 29 ps
each) that the tree stage's gate balancing had put there on the placement
estimate, and above that through ``clkbuf_leaf_50_core_clk``, whose input
wire from (239, 221) to (350, 171) um takes 80 ps on this estimate. The
first version of ``flow/trials/grt_retrim.tcl`` looked for delay buffers
right above a unit only, found none, and left these units.

The second version walks up from each late unit, the latest first, and
takes delay buffers that feed a single load anywhere on the way, nearest
first, as long as the earliest register below each one stays above the
mean less the half band; the units below a dropped buffer wait for the
next round. Standalone on t19's tree (global route, then the trim; 2 to 3
threads, 64 to 94 s for the trim):

.. list-table::
   :header-rows: 1

   * - Trim
     - Delay buffers
     - Core registers at SS on the estimate
   * - none
     - -
     - 640.9 to 743.3 ps (102.4 ps), mean 673.8 ps
   * - first version, half band 36 ps, width 72 ps
     - none dropped, none added
     - 640.9 to 743.3 ps (102.4 ps)
   * - second version, 36 and 72 ps
     - 14 dropped
     - 640.9 to 728.4 ps (87.5 ps)
   * - second version, 30 and 64 ps
     - 27 dropped, 3 added
     - 649.6 to 728.4 ps (78.8 ps)

The latest units left (``u_fft/_35091__copy1`` at 726 to 728 ps and
``u_fq2/_1751__copy4`` at 721 to 724 ps) have no delay buffer anywhere
above them.

Hooked into the global-routing stage before its first repair (trial t20,
the stage on t19's tree database at 6 threads, through a trial copy of the
stage's hook), the trim read 643.6 to 761.2 ps and left 650.0 to 732.1 ps
(82.1 ps), and the stage then stopped::

   [INFO FLW-1093] global-route trim: 18753 sinks, mean 675.1 ps, 650.0 to 732.1 ps (82.1 ps); 18 delay buffers dropped, 3 added
   [ERROR EST-0104] inconsistent parasitics state

The same error followed the trim standalone when ``repair_design`` ran
after it. The trim had destroyed each dropped buffer and its net with
database calls; with the resizer's ``remove_buffers`` for the drops
instead, ``repair_design`` ran to its end on the same database. Trial
t21 repeated t20 with that change: the trim read the same 643.6 to 761.2
ps, left 650.0 to 736.9 ps (86.8 ps; 18 delay buffers dropped, 3 added),
and the stage ran to its end in 47.5 minutes at 6 threads::

   [INFO FLW-1063] after the global-routing step: setup 20.23 ps, hold 3.32 ps, slew 0, capacitance 0

the same figures as run r15's stage without the trim, whose hold repair
also stopped at +3.3 ps (``RSZ-0064``) on paths into ``u_fft`` and
``u_tone_out``. t21 was not routed.

Decision
--------

The three changes of t19 are in the flow (commit 78d00a6) and went into
run r15, a whole ``make signoff`` from a clean clone
(``runs/r15_clean_run.rst``): clock slew 40.4 ps at TT and port-register
skew 36.5 ps at SS, both met, but the own check's core-domain skew read
146.4 ps (r12: 114.8 ps). The second version of the global-route trim runs
inside the stage (t21) and narrows the spread on the estimate; it stays in
``flow/trials/`` until a whole run shows what it does to the extracted
skew and to hold.
