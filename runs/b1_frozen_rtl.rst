Run b1: the frozen RTL with clock gates and stitched chains
===========================================================

Run b1 is the flow of commit 9ec0b61 on the RTL of commit 29efbef: synthesis
with Yosys clockgate ahead of flip-flop mapping, the 52% outline, placement
with NUM_CORES = 5, the chains stitched after detailed placement, then the
clock tree at NUM_CORES = 4. It was not routed in this session.

Synthesis and placement
-----------------------

.. code-block:: text

   synthesized cells 141853, area 48341 um2 with 30306 um2 of macros
   148 inferred clock gates opened by test_mode, 18856 flip-flops swapped to scan flip-flops
   starting utilization 52.0% (19789 um2 of cells, 30306 um2 of macros, core 353.97 x 272.16 um)
   18846 flip-flops in 16 chains, 10 synchronizer stages left out, 43538 um of scan wire by Manhattan estimate

After detailed placement, with ideal clocks, only three paths miss, each
from a chain's last flip-flop to its ``scan_out`` port over a long wire
(-117.0 ps at ``scan_out[13]``). Only the tester samples those ports, in
shift mode, so commit d106caa takes their setup check off outside that
mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - p3 (trial RTL)
     - b1 (frozen RTL)
   * - synthesized cells
     - 162,023
     - 141,853
   * - clock gates
     - 5
     - 153
   * - flip-flops
     - 19,841
     - 18,856
   * - starting utilization
     - 53.3%
     - 52.0%
   * - core (um)
     - 356.0 x 274.1
     - 354.0 x 272.2
   * - chains
     - not stitched
     - 15 of 1,250 or 1,251 on ``core_clk``, 93 on ``fab_clk``

Clock tree
----------

The SRAMs now take their clock from the feed net whose driver is nearest,
55 to 110 um away. Repair after the tree met setup but for the three
``scan_out`` ports (-74.7 ps), and then met 9,357 hold endpoints, against
1,980 in run a1::

   0 |  0 |  0 |  0 | +0.0% | -197.608 | -161996.500 | u_split/g_twiddle[1].u_twiddle/_4857_/SE
  10 |  0 | 25 |  0 | +0.0% | -128.899 | -161509.703 | u_feq/tone_late$_SDFFE_PP0N_/SI

The new endpoints are scan inputs and scan enables of flip-flops behind the
inferred clock gates. The tree builder balances a gated branch against the
free ones only coarsely, so a chain that runs from a free flip-flop into a
late gated one needs a long delay on its scan input, and ``scan_en``, which
arrives with the mean clock, comes early at the late branches.
