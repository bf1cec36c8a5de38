Run p2: equalizer fix on the 52% outline
========================================

The RTL of commit b1255df, with the equalizer's update stage split in two,
was placed on a core of 356.0 x 274.1 um, sized at 52% starting
utilization from the synthesized area of run p1. The macros keep their
places against the north edge, and the south channel grows to about 107 um.
The run used NUM_CORES = 8 and took about 65 minutes to detailed placement,
24 of them in global placement. Scan flip-flops were not yet swapped in.

Results
-------

.. code-block:: text

   starting utilization 51.8% (20237 um2 of cells, 30306 um2 of macros, core 97568 um2)
   SLVT 16047 of 155862 cells (10.3%, limit 32%), standard cell area 19973 um2
   worst setup slack, slow corner: -18.4 ps, total negative -33.3 ps
   worst hold slack, fast corner: -17.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - p1
     - p2
   * - core (um)
     - 322.0 x 248.1
     - 356.0 x 274.1
   * - starting utilization
     - 63.2%
     - 51.8%
   * - placed standard cells
     - 160,227
     - 155,862
   * - worst setup slack (ps)
     - -323.3
     - -18.4
   * - total negative slack (ns)
     - -269.5
     - -0.033
   * - failing endpoints
     - 1,056
     - 2

Both remaining endpoints are in the FFT's third twiddle table. The octant
fold and the table lookup share one stage, and an ``AOI22x1`` at the end of
the lookup drives a long wire with a slew of 211 ps:

.. code-block:: text

   u_fft/twiddle_index[0][22]/QN              52.2 ps
   u_fft/u_twiddle3/_2505_/Y (OR3x1)         312.9
   u_fft/u_twiddle3/_4105_/Y (AOI22x1)       779.6   slew 211.4
   u_fft/u_twiddle3/octant_value[16]/D       862.5   required 844.1   slack -18.4

Hold misses of up to 17.3 ps at the fast corner are expected with ideal
clocks, before the tree is built and hold is repaired. The macro address
inputs have only 2.6 ps of hold slack.

The static IR analysis on this placement (``make ir-drop``, typical corner,
20% toggle rate, 3 mW per 2048x39 and 5 mW per 256x256 macro, one feed
point a rail every 40 um on M9) reads 6.9% on VDD and 5.1% on VSS against
3%. The worst drops sit at the equalizer's three clock gates, each of which
still drives its whole gated net, because there is no clock tree yet. More
than 30 um from a clock gate the drop is 0.50% (VDD) and 0.59% (VSS). The
figure is rerun after the clock tree, with the activity of the workload.

An earlier analysis of run p1 read about 40%. It had two causes: the grid
left a 40 um gap with no M8 strap at the top of the south channel, and the
tool's default activity, propagated through the multipliers' XOR trees,
made hot spots that no workload reaches. The grid now closes the gap, and
the analysis uses a flat 20% toggle rate until the workload's activity is
read.

The check of the placed database (``flow/check_place.tcl``) found 19,996
supply pins on no net in run p1: the buffers that timing-driven global
placement and repair add had no supply connection. The flow now runs
``global_connect`` after global placement, repair and detailed placement.
This was the check's first failing input.
