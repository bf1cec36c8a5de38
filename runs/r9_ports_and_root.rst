Runs r9, t1 and k1: port buffers and the clock port's net
=========================================================

Three runs of this session lead to run r10. Run r9 was started as a
clean run and stopped itself in the tree stage. t1 and k1 are trials.

Run r9: port buffers in BUFx4, all kept at their master
-------------------------------------------------------

Commit 8c31fb1, from a fresh clone with ``make signoff``, at 8 threads.
In run r7's placement, ``buffer_ports`` had taken the free hold cell
HB3xp67 for 788 of the 805 port buffers. Setup repair later sized some
output buffers down to HB1xp67, and run r8b's sign-off found the
``ahb_hrdata`` outputs at up to 0.3394 ns of slew behind them. The commit
names ``BUFx4_ASAP7_75t_L`` in ``BUFFER_PORTS_ARGS``. It marks every port
buffer do-not-touch after global placement and aims the global-route
stage's slew repair at 270 ps (290 before).

Placement took the new masters. The tree stage's hold repair then stopped
at its first insertion::

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'pt_in_data[190]'.

A marked input buffer left the port's net no load that repair may buffer.
The run ended there (exit 2) after 29 minutes.

Trial t1: only the output buffers kept
--------------------------------------

The tree stage ran again at 4 threads, from r9's placed database. The input
buffers' mark was cleared there, and ``flow/post_global_place.tcl`` now
marks only the output buffers (440). The stage passed. Its setup repair
ended at +1.9 ps, and its hold repair found 5,056 endpoints short and met
its 10 ps margin::

   final |      13 |      99 |            0 |    +1.1% |  10.001 |   0.000 | u_fq1/u_ram/wd_in[239]

This is commit a6381f7.

Trial k1: the register tree's chain gathered at the far end of the port net
---------------------------------------------------------------------------

The record "Clock estimate against extraction, stage by stage" traced the
hold misses inside ``u_fft`` to the clock port's net. ``flow/cts_root.tcl``
moves the single-load buffers of the register tree's delay chain beside the
gated tree's root. Trial k1 ran r7's placed database (commit 61e31d7,
HB3xp67 port buffers) through the tree stage, global routing, the router
and the sign-off command's timing groups (``--only
slack,electrical,clocks``). It ran at 4 threads up to the tree, at 6 for
global routing and at 8 after that, with the global-route settings of
commit 8c31fb1. Its copy of ``flow/cts_root.tcl`` was an earlier one. That
copy also moved the first buffer of each register tree: ``fab_clk``'s
root by 40 um, and ``clkbuf_0_core_clk_regs`` by 14 um. Commit 2925249
leaves buffers that drive more than one load where they are::

   [INFO FLW-1074] core_clk: 9 buffers of the port net's other branches gathered beside clkbuf_0_core_clk, 140.4 um from the port
   [INFO FLW-0960] free core registers arrive at 626.7 ps on average

Stage times: tree 19 minutes, global routing 34, router 53 (7 passes,
18,601 -> 1,531 -> 459 -> 3 -> 2 -> 2 -> 0, peak 42.0 GB), the
command's timing groups 23.

At global routing::

   [INFO FLW-1063] after the global-routing step: setup 20.11 ps, hold -16.92 ps, slew 8, capacitance 0

The worst hold there is ``u_tone_out/tone_line[0]`` from the ``tone_ready``
input (r8b: -10.4 ps on ``u_tone_out/tone_exp[3]``). The sign-off
command's timing groups on k1's final database, against r8b's (same
placement, without the gathering):

.. list-table::
   :header-rows: 1

   * - Item
     - r8b
     - k1
   * - setup, SS
     - met
     - met (+0.05 ps)
   * - hold, SS
     - -7.8 ps, 5 endpoints
     - -3.3 ps, 2 endpoints (``u_tm0/rd_data[227]`` to a scan input in ``u_tm1``)
   * - hold, TT
     - -10.4 ps, 10 endpoints
     - -4.4 ps, 3 endpoints
   * - hold, FF
     - -12.7 ps, 91 endpoints, 291 ps in all
     - -14.6 ps, 64 endpoints, 256 ps in all
   * - hold inside ``u_fft`` at FF
     - 42 endpoints, worst -12.7 ps, -142 ps in all
     - 19 endpoints, worst -10.4 ps, -52 ps in all
   * - worst hold at FF
     - inside ``u_fft``
     - ``tone_ready`` to ``u_tone_out/tone_line[0]``
   * - slew over 0.32 ns, SS
     - 10 pins, worst 0.3394 ns
     - 5 pins, worst 0.3363 ns, all at ``ahb_hrdata`` outputs behind HB cells
   * - port-register skew, SS
     - r7: 87.9 ps, 114 over
     - 93.8 ps, 23 of 744 over, latest ``u_tone_out/spare_valid``
   * - clock slew, TT
     - r7: 95.1 ps, 26 pins
     - 144.2 ps, 34 pins, worst ``u_fq3/rd_data[214]``

(The per-unit counts and totals at FF come from the timing facts of each
run's ``func/FF`` group, ``sta.tsv``.)

The gathering takes most of the hold misses inside ``u_fft`` off, and SS
and TT nearly close. The misses left at FF are the ``tone_ready`` input
into ``u_tone_out`` and paths between ``u_fft`` and the twiddle memories'
wrappers. The slew misses are the HB port buffers that k1 still has from
r7's placement. The port registers over their bound fell from 114 to 23,
but the latest is further out. The ``u_tone_out`` registers are the latest
after extraction in both runs. On r8b's database the estimate put them
10.6 ps after the registers' mean, and extraction 39.0 ps after. Clock slew
is worse on the ``u_fq3`` branches, whose clock nets are the detoured ones
in the stage record.

Decision: run r10, a clean run of commit 9086816, takes the output-buffer
mark (a6381f7), the gathering (2925249) and the last slew repair of the
global-route stage (bb056ce).

Run r10
-------

Run r10 was ``make signoff`` from a fresh clone of commit 9086816. It
passed the tree stage as trial t1 did and stopped itself in the
global-route stage's first slew repair::

   [ERROR ODB-1211] Load pin output701/A is dont_touch ...
   RSZ-3006

The output port buffers marked at global placement (a6381f7) were loads
that the slew repair wanted to move behind a new buffer; a marked load
stops the repair as a marked driver stopped it in r9. The machine was
replaced after the run and its logs were lost with it; the two lines above
are what was read from them.

Fix (commit 8a62065): no port buffer is marked. The global-route stage
takes every output port buffer that repair left on a hold cell (HB*) back
to ``BUFx4_ASAP7_75t_L`` after its last timing repair and before its last
slew repair, with ``swapMaster`` on the database, and the legalization
and incremental route that follow see the new master. On a one-cell netlist
the step swapped ``HB1xp67`` to ``BUFx4`` and failed with FLW-1076 when its
master name was spoiled. The decision goes to run r11, a clean run of that
commit.
