Run r11: one uninterrupted make signoff from a clean clone
==========================================================

Run r11 was ``make signoff`` from a fresh clone of commit 8a62065, with
committed settings only, at 8 threads, on a newly set-up machine without a
swap file. Nothing else ran beside it but short database reads at one
thread. The sign-off command ended::

   SIGNOFF FAIL lecce_rfe (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

and the own checks all passed but ``check-clock-final``. The command
recorded ``runs/signoff.csv`` in that clone; the file here is that record.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 9 min 41 s
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 1 min 45 s
     - 1.3 GB
   * - placement (global 15 min 18 s)
     - 22 min 26 s
     - 2.7 GB
   * - clock tree, balancing, restitch, repair
     - 22 min 20 s
     - 3.3 GB
   * - global routing and its repairs
     - 37 min 14 s
     - 5.4 GB
   * - detailed routing, 7 passes
     - 1 h 29 min 42 s
     - 42.1 GB
   * - fill, merge and reports
     - 6 min 0 s
     - 4.3 GB
   * - sign-off command and own checks beside it
     - 1 h 21 min 48 s
     - not read
   * - in all, 09:13:55 to 13:45:50 UTC
     - 4 h 32 min
     -

The router's passes left 18,556, 1,402, 457, 8, 3, 3 and 0 violations,
the same course as runs r7 and k1, but it took 1 h 30 min against their 48
and 53 minutes. The machine is new and the cause of the slower router was
not read. The whole run still fits the five hours that the flow is bound
to.

Global-route stage
------------------

::

   [INFO FLW-1075] 0 output ports taken from a hold cell to BUFx4
   [INFO FLW-1063] after the global-routing step: setup 20.10 ps, hold 9.98 ps, slew 0, capacitance 0

With ``BUFFER_PORTS_ARGS`` naming BUFx4, no repair left an output port on a
hold cell in this run, so the swap of commit 8a62065 had nothing to do; it
stays as the guard against the r8b case.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r7 (commit 61e31d7)
     - r11 (commit 8a62065)
   * - setup, SS, func
     - -20.0 ps, 1 endpoint
     - +2.8 ps, met
   * - hold, SS / TT / FF
     - -12.6 / -10.6 / -13.1 ps
     - +10.0 / -1.1 / -13.0 ps; 2 endpoints at TT (inside ``u_fft``), 82 at FF (worst ``u_fft/tm_wr_data[84]`` to ``u_tm1/u_ram``)
   * - slew, SS
     - 3 pins, worst 0.3252 ns
     - 3 pins, worst 0.345 ns at ``u_feq/coef_first[172]`` D, then ``u_feq/_61859_/B`` 0.3302 ns
   * - clock slew, TT
     - 95.1 ps on 26 pins
     - 94.8 ps on 55 of 18,848 pins, worst ``u_ahb/hrdata[20]``
   * - port-register skew, SS
     - 87.9 ps, 114 of 744 over
     - 44.3 ps, within 44.5 ps: passes
   * - core-domain skew, SS, extracted (``make check-clock-final``)
     - 168.5 ps
     - 135.8 ps (519.9 to 655.7 ps, latest ``u_feq/update_pair[508]``)
   * - static drop
     - VSS 2.56%
     - 2.62% (18.3 mV), passes
   * - power
     - 121.2 mW
     - 121.3 mW
   * - SLVT share
     - 12.4%
     - 12.5%
   * - rtl check
     - passes, 7 of 7 items
     - fails, 4 of 6 items

The gathering of the register tree's chain at the end of the clock port's
net (commit 2925249) took the port-register skew inside its limit and the
core-domain skew from 168.5 to 135.8 ps. Setup is met after the global-route
stage's 20 ps margin. Hold at FF stays at -13 ps on 82 endpoints. The report's worst paths at
FF end at the SRAM inputs (``u_tm1``, ``u_tm0`` from ``u_fft/tm_wr_data``,
``u_lb3`` from ``u_ingest3`` and ``u_load``), whose timing views are typical
only; how the other endpoints fall by unit was not read. Global routing had
repaired all of them to its 10 ps margin on estimated wires.

The rtl check
-------------

The check failed on a run of the same RTL and synthesis script that passed
it in run r7::

   fail registers: 745 of 18989 registers' next states differ from the RTL: lb_rd_en, u_load.line_held, ...
   fail macros: 536 of 1814 macro inputs differ from the RTL: u_tm1.u_ram/addr_in[0], ...
   note: 98 registers of the RTL have no partner: u_fft.x_imag[0][17], u_feq.align_first[7][17], ...
   note: 26 registers of the final netlist have no partner: u_load.lb_rd_en[0], u_load.lb_rd_en[1], ...

Its ``points.txt`` holds 743 unmatched registers, 536 unmatched macro
inputs, 35 undecided registers, 2 that differ and 124 without a partner.
The RTL's ``lb_rd_en`` and ``u_load.line_held`` stand against
``u_load.lb_rd_en[0]`` to ``[3]`` and ``u_load.line_held[0]`` in the
netlist, so the register names kept through synthesis differ from r7's.
In the synthesized netlist (``1_2_yosys.v``) these flip-flops stand at the
top level as ``lb_rd_en[0]$_SDFFE_PN0P_`` to ``[3]`` and
``line_held[0]$_SDFFE_PN0P_``, named after the top level's nets, while the
RTL's registers are in ``u_load``; r7's synthesized netlist is no longer
at hand to compare. The machine and its tool installation are new; which tool changed and how
was not read. The check stays failed and is not on the pending list.

Read later (record "Run r12"): the flip-flops stand in ``u_load``'s module
of the synthesized netlist, not at its top level as written above, and the
check passes alone on every database of run r12, the final one included.
