Run r8: repair margins at global routing
========================================

Run r8 takes run r7's tree database, which no later change touches, through
the global-route stage with wider repair margins, judged on run r7's
sign-off. Run r7 missed setup by 20 ps on one path that global routing had
read at -8.1 ps, hold by up to 13 ps on paths repaired to the stage's 10 ps
margin, and the slew limit by up to 5 ps (record "Run r7").

r8a: 20 ps of setup and hold, 290 ps of slew
--------------------------------------------

Commit 06c1318, at 8 threads. The setup repair met its margin::

   [INFO RSZ-0094] Found 294 endpoints with setup violations.
       final |       6 |     174 |       61 |      9 |    26 |    +0.0% |   20.036 |    -1989.6 |        0.0 |      0 | ...

The hold repair then found 9,851 endpoints short of 20 ps (r7: 631 short
of 10 ps) and stopped converging: its worst endpoint stayed at -37.8 ps on
``u_tone_out/tone_exp[0]`` from the 30th iteration, and its total at -558 ps
from the 400th, while it went on adding buffers.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Worst (ps)
     - Total (ps)
   * - 0
     - -62.8
     - -2,739
   * - 400
     - -37.8
     - -564
   * - 1,600
     - -37.8
     - -558

The ``u_tone_out`` registers receive their clock late (record "Run r7"), so
their setup leaves no room for hold buffers at that margin. The stage was
stopped 37 minutes in. Commit 358af03 keeps the 20 ps of setup and the 290
ps slew limit and returns hold to 10 ps.

r8b: 20 ps of setup, 10 ps of hold, 290 ps of slew
--------------------------------------------------

Commit 358af03, from the same tree database, at 8 threads. The stage took
29 minutes (r7: 23)::

   [INFO RSZ-0094] Found 294 endpoints with setup violations.
       final | ... |   20.036 | ...
   [INFO RSZ-0046] Found 666 endpoints with hold violations.
       final |      24 |       1 |            0 |    +0.1% | -10.199 | -60.609 | u_tone_out/tone_exp[3]$_SDFFE_PN0P_/D
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0046] Found 17 endpoints with hold violations.
   [INFO FLW-1063] after the global-routing step: setup 20.07 ps, hold -10.40 ps, slew 5, capacitance 0

Setup holds its 20 ps to the end of the stage (r7: -8.1 ps), and the last
slew repair found 3 nets (r7: 133) against the tighter limit. Hold at the
estimate is -10.4 ps on ``u_tone_out/tone_exp[3]`` (r7: -3.9 ps), the
register whose setup and hold meet on the same path, so the setup margin
costs that endpoint 6.5 ps of hold.

The router ended clean after its seventh pass, as in r7::

   violations = 18404, 1448, 434, 7, 1, 1, 0
   [INFO DRT-0267] cpu time = 06:34:04, elapsed time = 00:54:47, memory = 33805.25 (MB), peak = 41370.43 (MB)

The sign-off command's timing groups on r8b's final database (``signoff run
--only slack,electrical,clocks``, 04:07 to 04:22)::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst ahb_hrdata[3] 0.3394 ns (at most 0.32), ahb_hrdata[16] 0.3372 ns
   OPEN  slack        30 of 36 items passed
           fail hold/func/SS: -0.007751 ns, u_fft/hold[2][109]$_DFFE_PP_/QN to u_fft/work[2][141]$_DFFE_PP_/D; 5 of 39862 endpoints miss
           fail hold/func/FF: -0.012653 ns, ...; 91 of 39862 endpoints miss
   OPEN  clocks       11 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Item
     - r7
     - r8b
   * - setup, SS
     - -20.0 ps, 1 endpoint
     - met
   * - hold, SS / TT / FF
     - -12.6 / -10.6 / -13.1 ps on 10 / 30 / 98 endpoints
     - -7.8 / -10.4 / -12.7 ps on 5 / 10 / 91 endpoints; the worst inside ``u_fft`` (at FF 42 of the 91, and 17 from ``tone_ready``)
   * - pins over the slew limit, SS
     - 3, worst 0.3252 ns
     - 10, worst 0.3394 ns at the ``ahb_hrdata`` outputs
   * - port-register skew, SS; clock slew, TT
     - 87.9 ps; 95.1 ps on 26 pins
     - 88.1 ps; 97.4 ps on 25 pins

The setup margin closed setup. The new slew misses sit at the bus read
data outputs (``ahb_hrdata``), behind output port buffers that setup repair
had sized down to the hold cell HB1xp67 (read later: record "Runs r9, t1
and k1"). Hold inside
``u_fft`` is short by the same amount as in r7. r8b is not a whole run (it
starts from r7's tree database), so its figures do not replace r7's in the
README.
