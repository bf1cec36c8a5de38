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

Run a2 repeats the first pass alone (DETAILED_ROUTE_END_ITERATION = 1, no
antenna repair after it) on the same global route, so that the layout has
wires for extraction, and continues to fill and GDS. Its layout is what
the whole sign-off run judges.
