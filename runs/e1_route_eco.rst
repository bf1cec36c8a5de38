Run e1: repair after detailed routing
=====================================

Run e1 is a trial of a repair step after detailed routing, on run r5's
routed database (``5_2_route.odb``, commits cec5e8b and 9786e5a), at 4
threads. The step is ``flow/trials/post_route_eco.tcl`` as a fill-cell
hook; it is not in the flow.

What r5's sign-off left
-----------------------

Run r5's sign-off command timed its own extraction of the routed layout
and found a setup miss of 7.2 ps, hold misses of 40 to 61 ps from the
``tone_ready`` input into ``u_tone_out``, 233 pins over the 320 ps slew
limit and 8 scan ports wired straight to flip-flops (record "Run r5").
Repair up to global routing works on estimated wires and on the
constraints of the estimated tree.

The step's figures
------------------

Extraction with the kit's rules (the sign-off command's rules file) took
about a minute and gave the same setup slack as sign-off::

   [INFO FLW-1063] after detailed routing, extracted: setup -7.25 ps, hold -10.34 ps, slew 233, capacitance 0

(The trial's messages were numbered FLW-1060 to FLW-1070 in e1; they are
FLW-1080 to FLW-1090 in the file now, since the flow took 1062 to 1064.)

Hold reads -10.3 ps here against -40.2 ps in sign-off because the flow's
constraints still name the reference register of the port budgets that
``flow/post_cts.tcl`` chose on the estimated tree
(``u_feq/fq_wr_data[112]``); sign-off chooses it on the extracted tree
(``u_regs/fq_bus_en[2]``, 161 ps ahead of the ``u_tone_out`` registers).

The slew misses sit behind one net: ``u_regs/load_slew28362``, a
``BUFx8_ASAP7_75t_L`` driving 104 loads with 124 fF (37 fF of wire) at
0.62 ns. It was inserted by the repair of the global-routing stage, which
ran its timing repair (15 minutes) after its slew repair and did not check
slew again.

The repairs themselves took under two minutes: 10 scan ports buffered, 52
slew nets (40 buffers, 24 cells resized), setup to -5.75 ps on the enable of
a cloned clock gate, and 449 hold buffers on 522 endpoints (hold +8.0 ps at
the step's margin). Detailed placement moved only the 525 new or resized
cells; 998 nets changed and 499 lost their wires.

The router
----------

The router did not route the changed nets alone. It took every net's guide
and routed the whole design again over the standing wires::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:28, memory = 24881.76 (MB).
       Completing 20% with 1089173 violations.
       elapsed time = 00:07:04, memory = 45000.67 (MB).

It was stopped there, before the machine ran out of memory. An incremental
route of a routed database is therefore not shown with this router here,
and a repair after routing would cost a second full route (about an hour
and 42 GB).

Decision
--------

The flow repairs before the router instead: ``flow/post_global_route.tcl``
buffers the scan ports and repairs slew and capacitance once more after the
global-routing stage's timing repair, with a margin of 20% for the gap
between estimates and extraction. The hold misses at ``tone_ready`` follow
the skew of the ``u_tone_out`` registers, which is a matter of the tree
(signoff/pending, item clocks).
