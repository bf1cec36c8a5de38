Run p3: scan flip-flops, the flow as committed
=============================================

Run p3 is the flow of commit 3ed8b1f as ``make place`` runs it, with
NUM_CORES = 6: synthesis, the floorplan on the 356.0 x 274.1 um core, the
swap of every flip-flop to its scan twin after the floorplan, the power
grid, global placement, repair and detailed placement, with the supplies
of added buffers connected after each placement step. The scan inputs are
held at each flip-flop's own output until the chains are stitched.

Results
-------

.. code-block:: text

   standard cells        162023   156518
   SLVT 15895 of 156518 cells (10.2%, limit 32%), standard cell area 21469 um2
   starting utilization 53.3% (21694 um2 of cells, 30306 um2 of macros, core 97568 um2)
   worst setup slack, slow corner: 38.2 ps, total negative 0.0 ps
   worst hold slack, fast corner: -13.0 ps

Slack is at the slow corner in mode ``func``, with scan flip-flops, clock
gates, 5% derates, 27 ps setup uncertainty, placement parasitics and ideal
clocks. The twiddle path that missed by 18.4 ps in run p2 now meets, and
the worst path is in the split's sum stage (``u_split/sum_low_imag``), at
+40.6 ps after global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - p2
     - p3
   * - scan flip-flops
     - no
     - yes (19,841 swapped)
   * - starting utilization
     - 51.8%
     - 53.3%
   * - standard-cell area (um2)
     - 19,973
     - 21,469
   * - worst setup slack (ps)
     - -18.4
     - +38.2
   * - worst hold slack (ps)
     - -17.3
     - -13.0

The starting utilization counts the scan flip-flops of the floorplan
database, so it lies 1.3 points above the 52% that sized the core, within
the floorplan check's tolerance of 2 points.

Checks on the placed database
-----------------------------

* ``make check-floorplan``: all targets pass (utilization, outline, macro
  placement and orientation, keep-outs, pin sides, pin and routing layers).
  ``make check-floorplan-bad`` moves ``tone_valid`` to the west edge, and
  the check fails with ``FAIL pin sides: tone_valid (tone link) on the west
  edge, not east``.
* ``signoff run signoff/lecce_rfe.toml --early``: SIGNOFF PARTIAL, with
  lock, placement (taps), exceptions, constrained and sdc passing in both
  modes and corners.
* ``make ir-drop`` (typical corner, 20% toggle rate, stated macro powers,
  one feed point a rail every 40 um): VDD 4.11% and VSS 4.71%, against 3%. The worst spots
  are the unbuffered clock gates, as in run p2. The figure is rerun after
  the clock tree.

Not run: clock tree, routing, extraction, and the whole sign-off run.
