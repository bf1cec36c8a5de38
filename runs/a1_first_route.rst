Run a1: clock tree, routing and the first whole sign-off
=======================================================

Run a1 takes the placed database of run p3 (the trial RTL, commit 3ed8b1f
through placement) through the clock tree, global and detailed routing,
fill and GDS with the flow of commit 5874555, at NUM_CORES = 8. Its chains
are not stitched and its synthesis infers no clock gates, because both came
after p3 was placed.

Clock tree
----------

The first build stopped in repair with 15,135 endpoints at -79 ps, every
one a scan-enable pin::

   287* | ... |  -79.473 |   -15837.5 |  -173023.1 |  15135 | u_fft/out_buffer\[767\]$_DFF_P_/SE

The flow SDC timed ``scan_en`` and ``test_mode`` against a core cycle with
a 356 ps input budget, and after the tree their 19,841-pin nets could not
meet it. Both change only between shift and capture, so the flow now bounds
them at 3.0 ns, the shift cycle less the shift-mode input budget.

The second build hung each SRAM on the nearest register leaf buffer. The
SRAMs then arrived 60 to 125 ps after the registers that feed them (a shared
leaf slowed by the SRAM pin's 25 fF), and hold repair put 8,204 buffers on
their inputs. With a buffer of its own beside each SRAM the SRAMs still
arrived late, because that buffer sat at the far end of its feed wire::

   12   42.7   48.5   34.8  405.3 ^ clkbuf_7_46__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
    1   25.6   42.0  116.8  522.1 ^ clkbuf_macro_u_lb3_u_ram/Y (BUFx12_ASAP7_75t_L)

Run a1 continued with that tree. The committed hook now takes the feed net
whose driver is nearest and puts the buffer halfway (run b1).

.. list-table::
   :header-rows: 1

   * - Figure
     - first build
     - SRAM on a shared leaf
     - SRAM on its own buffer (a1)
   * - setup after repair (ps)
     - -79.5, stopped
     - +1.9
     - +1.9
   * - hold buffers
     - not reached
     - 8,204
     - 6,083
   * - core-domain skew, ``make check-clock`` (ps)
     - not built
     - 81.7
     - 79.5

The skew is taken over 19,753 register and 10 SRAM clock pins at the slow
corner with placement parasitics: 232.0 ps to 311.6 ps, the latest being
an SRAM (``u_lb0/u_ram``).

Global route
------------

No overflow, and 17% of the derated resources in use (M2 32.7%, M3 28.3%,
M4 21.6%). Repair at global route left setup at +0.013 ps and added 229
hold buffers; the antenna check found no violation.

Detailed route
--------------

The router's first pass took 64 minutes on 8 threads and peaked at 41.8 GB,
and left 54,544 violations, most of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   3346      0    587      0    180
   Metal Spacing      382      0   1306      0   2255      0    127
   Recheck             37      0  10393      0   6062      0   1058
   Short                0      1   5025    134   1652     33    191
   eolKeepOut           0      0  18489      0   1693      0    781

The second pass was still at 41,385 after 28 minutes, 40% of its work, so
the run was stopped: at that rate the router would not have finished within
the session. Global routing had shown no overflow, so the cause is local.
The pin density after the clock tree (``doc/images/a1_pin_density.png``)
is highest in the equalizer channel between the two
columns of coefficient memories, where four 256-bit SRAMs face about 33 um
of logic and their input hold buffers, and in the FFT area beside the
transform banks. The placer packs every area to its target density of 60%,
while the south-west corner and the die's edges stay empty. The next run
lowers the target density so that cells spread into the free area, and
widens the equalizer channel within the frozen outline.

Run a2 routes the same global route again with DETAILED_ROUTE_END_ITERATION
= 1, which stops the router after its second pass, and without antenna
repair after it, so that the layout has wires for extraction. The second
pass ran to the end this time (71 minutes) and left 8,521 violations, down
from 54,544. Fill, the final database and the GDS follow, and that layout
is what the whole sign-off run judges.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      0      0    127      0     27      0      0      0
   EOL                  0    732      0    123      0     48      0      0      0      2
   Metal Spacing      184    186      0    906      0     26      0      2      6      2
   Recheck             17    572      0    464      0     56      0      0      0      0
   Short                0    441      5    602      0     25      0      0      0      5
   eolKeepOut           0   3378      0    371      0    207      0      3      0      4

Whole sign-off run on run a2
----------------------------

``signoff run signoff/lecce_rfe.toml -D run=build/flow_a2 -j 8 --record``
was run on commit 5874555 with the trial RTL and bench of that commit, and
had not ended when this pass was landed: after 68 minutes the routing check was still tracing the layout's shapes, so routing, goals, faults, levels and the record had not reported, and ``runs/signoff.csv`` was not written. Every check that reported a failure is in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, size, bench, design, coverage, equiv, placement, grid, crossings, mutants, parasitics, corners, macros, clocks, sdc, constrained, exceptions
     - pass
     - bench 13 of 13 items, mutants 2 of 2, coverage 3 of 3, crossings 6 of 6, clocks 16 of 16, sdc 21 of 21
   * - structure
     - fail
     - scan ports unread and constant (a2 predates the stitch)
   * - gatesim
     - fail, 9 of 18
     - final netlist fails from the second start state, first bus read
   * - power, ir
     - could not run
     - the workload fails on the final netlist
   * - slack
     - fail, 29 of 36
     - setup -41.2 ps at SS (27 endpoints), hold -12.5 ps at FF (97), -9.4 ps at SS (6)
   * - electrical
     - fail, 7 of 13
     - 1,418 pins over the slew limit at SS (worst 1.12 ns)
   * - lvs
     - fail, 6 of 7
     - 307 shorts, VDD to VSS among them
   * - drc
     - fail, 3 of 14
     - 11 rules beyond the stock markers, M6.W.2 (610) the largest
   * - rtl
     - fail, 4 of 6
     - 3,956 registers and 536 macro inputs differ in the random runs
   * - antenna, frozen, rebuilt
     - N/A
     - the kit has no antenna rules; nothing frozen; no rebuilt view
   * - routing, goals, faults, levels, record
     - not reported
     - the routing check was still running when the pass was landed

Gate-level simulation of the final netlist fails in every run from the
second start state, at the first bus read: the slave answers OKAY after no
wait cycle at fabric cycle 15. The synthesized netlist passes from both
start states, so the cause lies in what the layout flow changed (scan
swap, buffers, tree). It was not found in this session. The power and IR
checks run the workload on the same netlist and could not start.
