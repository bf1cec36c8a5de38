Clock estimate against extraction, stage by stage
=================================================

Run r7's record set the registers' clock arrivals on the tree database
(placement estimate) against those of the final database (extraction). Two
databases differ by the repairs and legalisation between them, so that
comparison could not say where the difference arises. This record reads one
database, run r8b's final one (commit 358af03, from r7's tree), with two
parasitic sources, and splits the difference stage by stage.

How it was read
---------------

``scripts/clock_estimate/arrivals.tcl`` walks both clock trees from their
ports through buffers, inverters and clock gates and writes the arrival and
slew at each pin, once with the sign-off command's extraction of r8b's
final database (``SS.spef``) and once with ``estimate_parasitics
-placement`` and ``flow/setrc.tcl``, as the balancing step sees the tree.
Both runs use the sign-off command's constraints of mode ``func`` at SS
(``effective.sdc``). ``scripts/clock_estimate/stage_error.py`` compares
them; a stage is a driver's input to the mean of its sinks. Its output::

   registers 18848: extraction - estimate mean -42.5 ps, sd 13.7, min -79.6, max 78.2
   stages 4311: error mean -0.13 ps, sd 2.23, over +10 ps 27, under -10 ps 7

The routed length of the nets named below was read from the final
database's DEF (segment lengths by layer, vias aside), and the port net's
capacitance from the SPEF's total for the net.

What it shows
-------------

* Most stages are estimated well: 4,311 stages have a mean error of
  -0.13 ps with a spread of 2.2 ps.
* The mean offset of -42.5 ps arises at the root. The clock port's net
  runs 140 um from the north edge to the core's centre. The estimate puts
  the gated tree's root buffer (``clkbuf_0_core_clk``, at the centre) at
  60.8 ps and the register tree's first delay buffer (``delaybuf_149``,
  17 um from the port) at 36.4 ps; extraction gives 36.3 and 22.2 ps. The
  net's extracted capacitance is 13.0 fF, where M5's capacitance over the
  140 um Steiner length gives 24 fF. The slower edges that the estimate
  carries into the next stages add another 7 to 9 ps on each side.
* So the two halves of the tree split on one net whose error differs for
  its two loads: the estimate puts the roots 24.4 ps apart, extraction
  14.1 ps. The tree builder hangs the register tree on the port net through
  a chain of seven delay buffers spread from the port to the centre
  (``delaybuf_149`` to ``delaybuf_155``), while the gated tree starts at
  the centre.
* The hold misses inside ``u_fft`` at sign-off are this split. The worst at
  FF, ``u_fft/hold[2][109]`` to ``u_fft/work[2][141]``, launches on a gated
  branch and captures on the register tree. At SS the estimate puts the
  launch clock 51.7 ps late and the capture clock 34.2 ps late, a relative
  error of 17.5 ps. 10.4 ps of that arises on the port net, and the rest
  on the gated side's upper stages.
* The tail after the mean: 27 stages are more than 10 ps slower after
  extraction. The largest are routed detours. ``u_fq3/_1751__copy5`` (a gate
  copy's output) spans 43 um and was routed in 97 um (+41.3 ps).
  ``clknet_0_u_fq3/_1751__copy5`` spans 40 um in 103 um (+23.4 ps).
  ``clknet_6_47__leaf_core_clk_regs`` spans 102 um in 210 um (+55.2 ps).
  ``clknet_6_46__leaf_core_clk_regs`` spans 69 um in 143 um (+41.7 ps).
  These lie at the east edge, on the branches of the latest registers in
  r7's record (``u_fq3``, the tone link). Short leaf nets below such stages
  read 15 to 23 ps slower, some of it from their feeds' edges.

Consequences
------------

* ``flow/cts_root.tcl``, in the tree stage, gathers the register tree's
  delay buffers beside the gated tree's root buffer, so that the long port
  wire is common to both halves and its error moves both alike. The
  balancing step then takes the gates to the registers' new arrival. In
  trial k1 (record "Runs r9, t1 and k1") this took hold inside ``u_fft`` at
  FF from 42 endpoints and -142 ps in all to 19 and -52 ps, and hold at SS
  and TT to -3.3 and -4.4 ps.
* The estimate's error by unit, against the registers' mean error, is
  largest for ``u_tone_out`` (+28.4 ps, 298 registers), ``u_fq3`` (+14.8)
  and ``u_tm1`` (+11.6); the estimate had put ``u_tone_out`` 10.6 ps after
  the registers' mean, and extraction puts it 39.0 ps after. These are the
  port registers over their bound in the clock check.
* Routed detours are not in any estimate before detailed routing. Balancing
  on them needs the routed clock nets, which the router here only gives at
  the end of the flow (``runs/e1_route_eco.rst``). This is left open.
