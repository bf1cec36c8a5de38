Run r16: the sync-symbol counter change through a whole make signoff
=====================================================================

Run r16 was ``make signoff`` from a fresh clone of commit fe3b8fd, with
committed settings only, at 8 threads, without a swap file, and with no
other run of the flow beside it (the function checks of commit fe3b8fd
ran beside its synthesis, and a local ``.ci/run`` beside its placement,
tree stage and the start of global routing). Against run r15 (commit 78d00a6) it changes
the RTL alone: the sync-symbol counter of ``rfe_seq`` takes ``(count + 1)
mod PROBE_LEN`` with the ``PROBE_LEN`` of the record copy, through a
restoring divider of one dividend bit a cycle, where r15's RTL subtracted
the live ``PROBE_LEN`` once a cycle with every step visible. The flow and
the constraints are r15's. The command ended::

   SIGNOFF FAIL lecce_rfe (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` failed on its pending row alone: every electrical item
passed, and the command reported ``nothing fails under the pending row
lecce_rfe:electrical: remove the row``. ``rtl`` passed 7 of 7 items within
the whole run, and the command noted that nothing failed under its pending
row. Both rows are removed with this record.

An earlier form of the change (commit a20d08e, two quotient bits a cycle
through four pairs of compare-subtract stages a line) was started as r16
at 22:30 UTC and stopped by hand at its tree stage, when a local
``.ci/run`` on a clean clone of commit e1db6ad read 54.0% starting
utilization (21,740 um2 of cells), over the floorplan check's 52 +/- 2%.
Commit fe3b8fd holds the smaller divider; this run's floorplan check reads
53.9% (21,623 um2; r15 53.8%). The run below is the second start.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 5 min 30 s
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 0 min 41 s
     - 1.3 GB
   * - placement (global 6 min 8 s)
     - 9 min 23 s
     - 2.7 GB
   * - clock tree, balancing, restitch, repair
     - 12 min 55 s
     - 3.5 GB
   * - global routing and its repairs
     - 41 min 24 s
     - 5.4 GB
   * - detailed routing, 0 violations
     - 46 min 5 s
     - 42.3 GB
   * - fill, merge and reports
     - 2 min 58 s
     - 4.3 GB
   * - to the final database, 23:03:41 to 01:00:31 UTC
     - 1 h 57 min
     -
   * - sign-off command, to 01:37:11 UTC
     - about 34 min
     - not read
   * - own checks, to 01:56:13 UTC
     - 19 min
     - not read

The whole run took 2 h 53 min. The tree stage split 85 clock gates into
318 more copies, split 4 leaf nets at the memories, and added 243 delay
buffers while balancing. Global routing found 50 fanout violations and
ended at setup -7.50 ps (``u_tone_out/tone_data[77]``) and hold +10.00 ps
on its estimate (r15: +20.23 and +3.32 ps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - setup at SS, inside the block
     - +1.7 ps
     - -4.7 ps on 1 endpoint (``u_regs/fq_bus_lane[0]`` to ``u_regs/bus_rdata[28]``)
   * - setup at SS, outputs
     - -1.4 ps on ``pt_out_data[119]``
     - -4.7 ps on ``pt_out_data[134]``
   * - hold at SS / TT / FF
     - -9.8 / -11.3 / -14.1 ps (16 / 31 / 119 endpoints)
     - -6.0 / -6.7 / -8.2 ps (1 / 2 / 17); SS and TT worst ``scan_in[0]`` to the scan input of ``u_ingest0/base[9]``, FF worst ``u_feq/merge_a[1][15]`` to ``u_feq/update_pair[385]``
   * - slew and capacitance
     - 3 pins at SS
     - none over
   * - clock slew at TT (at most 60 ps)
     - 40.4 ps
     - 29.9 ps
   * - port-register skew (at most 44.5 ps)
     - 36.5 ps
     - 26.0 ps
   * - the command's clock skew figure
     - 138.0 ps
     - 90.8 ps
   * - clock latency at SS
     - 586.1 ps
     - 557.7 ps
   * - power
     - 121.7 mW
     - 121.8 mW (clock 17.2 mW)
   * - IR drop
     - 2.50%
     - 2.70% (18.9 mV)
   * - synthesized cells
     - not read
     - 147,825
   * - utilisation (the command's figure)
     - 56.0%
     - 56.0%
   * - router
     - 52 min, 41.2 GB
     - 46 min, 42.3 GB, 0 violations

The RTL change moved the placement, and with it the whole layout: the
same flow now misses setup by 4.7 ps on two endpoints and hold on 17 at
FF by up to 8.2 ps, and meets every electrical item. The hold miss at SS
and TT sits on a scan input port's path into its first flip-flop, which the
port budgets time in both modes.

The own checks ran after the command (``make signoff``'s last step)::

   check-floorplan   PASS  utilization 53.9% (target 52 +/- 2), 856 signal pins on their edges, signals M2 to M7
   check-vt          PASS  SLVT share 13.6% within 32% (21,577 of 158,444 cells)
   reset-sim         PASS
   scan-shift        PASS  16 chains of the final netlist, in Icarus and from two start states in Verilator
   check-views       PASS
   check-clock-final FAIL  core_clk skew 99.0 ps over the limit of 80 ps
                           (551.7 to 650.7 ps at SS, extracted; earliest u_ingest0/lane1_word[6],
                           latest u_feq/coef_pair[493])

Each ``-bad`` companion failed on its spoiled input as it should. The
core-domain skew of 99.0 ps is the lowest of any run (r12 114.8 ps, r15
146.4 ps); no tree setting changed, so the gain comes from the new
placement. The README's layout picture is r16's (``make layout-picture``
on its final database).

Decision
--------

The layout of r16 is the block's current layout. The pending rows
``lecce_rfe:electrical`` and ``lecce_rfe:rtl`` are removed, the slack row
carries r16's figures and the skew row r16's. Open: setup on two
endpoints, hold on 17 at FF and on one scan input path, and the
core-domain skew.
