Run r14: the fanout limit through a whole flow (sign-off stopped by hand)
=========================================================================

Run r14 was ``make signoff`` from a fresh clone of commit 9710c0a, which
adds one change to release 1.0's flow (run r12's): no net of more than 64
loads from global routing on (``set_max_fanout 64`` in
``flow/pre_global_route.tcl``, trial t16). It ran at 8 threads without a
swap file. The flow ran uninterrupted to the final database. The sign-off
command and the own checks after it were stopped by hand: run r15 started
beside it at 04:11 UTC, and when r15's detailed route took the machine's
memory down to 6.2 GB available while r14's sign-off held about 20 GB (its
own process 10 GB, up to 8 tools beside it), a watch stopped the command at
05:30:55, 30 minutes in, and the own checks were stopped at 05:46, when
4.4 GB were left. So r14 is not a result that counts; its figures below are
those of the checks that had finished.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 5 min 34 s
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 48 s
     - 1.3 GB
   * - placement (global 8 min 23 s)
     - 11 min 55 s
     - 2.6 GB
   * - clock tree, balancing, restitch, repair
     - 13 min 32 s
     - 3.2 GB
   * - global routing and its repairs
     - 39 min 36 s
     - 5.3 GB
   * - detailed routing (0 violations)
     - 55 min 49 s
     - 41.2 GB
   * - fill, merge and reports
     - 3 min 26 s
     - 4.2 GB
   * - to the final database, 02:48:51 to 04:59:51 UTC
     - 2 h 11 min
     -
   * - sign-off command, stopped after 23 of its checks had reported
     - 30 min
     - about 20 GB with its tools

Global routing found 37 nets over 64 loads and put 846 buffers in 175
nets, as in trial t16, and ended at setup +20.08 ps and hold +8.02 ps on its
estimate, the same figures as t16 on the same tree database.

What the command read before the stop
-------------------------------------

Passed: lock, size, bench, structure, design, coverage, equiv, placement,
crossings, lvs, grid, power, parasitics, corners, gatesim, macros, ir and
mutants. Not finished: rtl, routing, drc, clocks, sdc, constrained,
exceptions, goals, levels, faults and the record. Open::

   OPEN  electrical   11 of 13 items passed, 1422 s
         fail slew/func/SS: 2 pins over; worst u_fq2/_2129_/A1 0.3488 ns (at most 0.32), u_fq2/hold25946/Y 0.3474 ns (at most 0.32)
   OPEN  slack        33 of 36 items passed, 1426 s
         fail setup/func/SS: -0.003023 ns (at least 0), u_regs/fq_bus_fill$_SDFFE_PN0P_/QN to u_fq1/u_ram/wd_in[74]; 3 of 39929 endpoints miss
         fail hold/func/FF: -0.004595 ns (at least 0), u_tm0/rd_data[189]$_DFFE_PP_/QN to u_split/first_word[189]$_DFFE_PP_/D; 35 of 39870 endpoints miss

(the ``shift`` lines repeat the ``func`` ones). Against run r12:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - slew at FF
     - 18 pins, 0.3322 ns, on one 72-load net in ``u_fft``
     - none
   * - slew at SS
     - 2 pins, 0.3476 ns, behind ``u_fq2/hold25946``
     - the same 2 pins, 0.3488 ns
   * - setup at SS
     - +5.3 ps
     - -3.0 ps on 3 endpoints (a bus register into ``u_fq1``'s write data)
   * - hold at SS and TT
     - -3.1 ps on 1 endpoint
     - met
   * - hold at FF
     - -5.6 ps on 60 endpoints
     - -4.6 ps on 35 endpoints

The fanout limit took the FF slew misses away. The two SS pins left are
one net: the hold buffer ``u_fq2/hold25946`` (HB4xp67, the strongest of
the hold cells) at (344.4, 239.8) um, east of the ``u_fq2`` memory
(x 308.9 to 342.1 um), drives one load, ``u_fq2/_2129_/A1`` at
(306.0, 255.7) um on the memory's west side. The hold repair put the
buffer at its driver, the read-data register ``u_fq2/rd_data[221]`` on the
east side, and the wire crosses the memory after it. Read on r14's final
database; not yet changed in the flow.
