Run r13: one uninterrupted make signoff from a clean clone
==========================================================

Run r13 was ``make signoff`` from a fresh clone of commit b73c804, with
committed settings only, at 8 threads, without a swap file. The clone lay
beside the specification's files, so the ``lock`` comparison ran and
passed. The own checks ran after the command, not beside it. Beside the
run, before and after its detailed route but not during it, ran the probes
and trials of the record "Clock detours at the memory columns and the slew
of wide nets" at 2 to 6 threads. The sign-off command ended::

   SIGNOFF OPEN lecce_rfe (not signed off): 24 passed; open: rtl, slack, clocks, electrical

(OPEN: each failed check is on the pending list). The own checks passed but
``check-clock-final``.

The two changes against run r12 (commit 2ef0fed) were both in commit
775363a: hold repaired to 16 ps instead of 10 ps at global routing (trial
t13), and clock gates copied down to groups of 4 registers instead of 16
(trial k2). Both made the layout worse, and the flow goes back to r12's
settings (see Decision).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 5 min 17 s
     - 0.9 GB
   * - floorplan, macros, taps, grid
     - 56 s
     - 0.8 GB
   * - placement (global 7 min 54 s)
     - 11 min 28 s
     - 2.7 GB
   * - clock tree, balancing, restitch, repair
     - 13 min 56 s
     - 3.3 GB
   * - global routing and its repairs
     - 1 h 1 min 18 s
     - 5.5 GB
   * - detailed routing, 5 passes
     - 49 min 10 s
     - 42.6 GB
   * - fill, merge and reports
     - 3 min 3 s
     - 4.4 GB
   * - sign-off command
     - 47 min 6 s
     - not read
   * - own checks after it
     - 27 min 28 s
     - not read
   * - in all, 21:25:54 to 01:05:36 UTC
     - 3 h 39 min 42 s
     -

The sign-off command gave its verdict at 00:38:08 UTC, 3 h 12 min after the
start; ``make signoff`` exits with status 2 since ``check-clock-final``
fails, as in r12. The placed database is byte for byte the size of r12's and the
tree database that of trial k2, as the flow repeats at a fixed thread count.
The router's passes left 18,584, 1,425, 537, 4 and 0 violations.

Figures against run r12
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - r12
     - r13
   * - setup, SS, mode func
     - +5.3 ps
     - -8.1 ps on 11 of 40,125 endpoints, worst ``u_regs/fq_bus_fill`` to ``u_fq1/u_ram/wd_in[74]``
   * - hold, SS and TT
     - -3.1 ps on 1 endpoint
     - met
   * - hold, FF
     - -5.6 ps on 60 endpoints
     - -16.1 ps on 46 endpoints, worst ``tone_ready`` to ``u_tone_out/tone_last``
   * - slew
     - 2 pins at SS, 18 at FF (0.3322 ns)
     - 20 pins at FF (0.3361 ns, the same net of ``u_fft``), none at SS
   * - clock slew, TT
     - 103.2 ps on 50 pins
     - 98.0 ps on 10 pins (``u_feq/fq_wr_data[119]``)
   * - port-register skew, SS
     - 69.1 ps
     - 78.3 ps (``u_tone_out/tone_exp[0]`` at 645.0 ps against a mean of 566.7 ps)
   * - core-domain skew (``make check-clock-final``)
     - 114.8 ps (532.9 to 647.7 ps)
     - 178.5 ps (566.1 to 744.5 ps, latest ``u_feq/fq_wr_data[119]``)
   * - power
     - 121.7 mW
     - 122.8 mW
   * - SLVT share, utilization
     - 12.3%, 53.8%
     - 12.0%, 53.8%
   * - rtl
     - failed in the whole run (own checks beside it)
     - failed the same way in the whole run with the own checks after it

The other checks pass as in r12: routing, DRC, LVS, IR (both rails within
3%), equivalence, gate-level simulation, bench, mutants, coverage, scan
shift on all 16 chains, the four-state reset simulation, pins and layers.

What the two changes did
------------------------

* Global routing's hold repair at 16 ps did not converge on r13's tree: it
  took 2,672 s and ended at -7.41 ps on ``u_tone_out/tone_line[0]``, fed
  from the port ``tone_ready``::

     [INFO FLW-1063] after the global-routing step: setup 19.71 ps, hold -7.41 ps, slew 0, capacitance 0

  On r12's tree (trial t13) the same margin had met 16.00 ps. The sign-off
  command then found hold at FF -16.1 ps from ``tone_ready`` into the
  ``u_tone_out`` registers, whose clock comes 78.3 ps after the port
  registers' mean. Their clock wire goes round the south end of ``u_fq3``
  (record "Clock detours at the memory columns and the slew of wide nets").
  Why the repair stopped short on those port paths was not read beyond
  that late capture clock.
* The gate copies in groups of 4 spread the core registers' clock to 178.5
  ps. On the global-route estimate of r13's tree database, read with the
  same probe as that record, the latest sinks are gated leaves of
  ``u_feq`` (copies of the gate of ``_45927_``) at 718 to 783 ps against a
  mean of 651.7 ps; none of them has a delay buffer of its own, so neither
  the tree stage nor a trim after global routing can take delay off them.
  The tree stage had read its worst leaf at 60.6 ps from the mean (trial
  k2). Clock slew fell from 50 pins to 10.

The rtl check
-------------

The check failed with the figures of r12 (745 of 18,989 registers and 536
of 1,814 macro inputs differ, 98 RTL registers unpaired) although the own
checks no longer ran beside it. As in r12, its folder holds three readings
of the RTL: ``read_verilog`` (stops on ``rtl/rfe_booth.sv`` line 25), the
written ``read_slang`` course from 23:52:50 to 00:27:49, and an optimised
``read_slang`` course after it; in r12 the written course also ran 35
minutes (17:30:40 to 18:05:31) before the optimised one. On r13's final
database the same check alone (``make rtl-alone`` in the run's clone, at 8
jobs, after the run) passed::

   PASS  rtl          7 of 7 items passed, 649 s

with the written course alone, as on r12's final database alone and in
r12's release run. Why the command turns to the optimised course in a whole run
was not read; the row in ``signoff/pending`` stays 'tool:'.

Decision
--------

Both changes of commit 775363a are taken back: the hold margin at global
routing returns to 10 ps and the gate copies to groups of 16, which is
r12's flow. Run r12 stays the block's best layout. Every miss left has
been missed by at least three different attempts (``signoff/pending``), so
release 1.0 is tagged (``v1.0``) on the commit that carries this record,
with r12's layout and its release run (record of run r12) as the release.
