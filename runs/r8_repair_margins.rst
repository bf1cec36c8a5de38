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
