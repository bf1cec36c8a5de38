Lecce-RFE design review
=======================

The plan of Lecce-RFE was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. Each
finding below was shown with a concrete failing case, and the plan was
changed as given. The last column names the testbench run or flow run that
covers the finding. The runs of the testbench are described in the
testbench's own README.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With the sync position at 5, symbol 6 has started by the time line 2
       is equalized, so a live symbol counter marks symbol 5 as data and
       lets symbol 4 update the coefficients. Probe element and MU are one
       symbol late in the same way.
     - At the last sample of a symbol the sequencer copies sync flag, probe
       element, MU, reference exponent and enables into a line-symbol
       record, and every phase uses only the record.
     - bench run ``sync``: error beats and updates on exactly the sync
       symbol, against the model
   * - R2
     - serious
     - Line 0 ends its last pass with exponent 11 while line 1 starts its
       first passes and sets its own shifts, so a single exponent register
       gives the late beats of line 0 the wrong exponent.
     - One exponent register per transform bank, written at the end of the
       last pass and read by that bank's output phase.
     - bench run ``workload`` with lines at different levels:
       ``tone_exp`` of every beat against the model
   * - R3
     - moderate
     - With symbol exponent 12 and reference exponent 10, errors formed at
       scale 10 but sent with exponent 12 read four times too large.
     - Error beats carry the reference exponent.
     - bench run ``sync``: ``tone_exp`` of every error beat
   * - R4
     - moderate
     - The radix-2 pass can end near full scale, and the split can double a
       tone: 20,000 + j20,000 at tones 1 and 2047 gives about 40,000,
       which saturates.
     - A split shift of 0 or 1 bit, chosen from the last pass's peak and
       added to the exponent, which then reaches at most 19.
     - model test with a sloped spectrum near full scale, and the bench
       runs that use its vectors
   * - R5
     - moderate
     - Ingest writes, one every 16 cycles, meet the loads of lines 1 to 3
       65 to 90 times on a single-port line buffer, and the plan gave them
       no slot.
     - An ingest write takes the cycle and the load skips it, with one word
       pending in the ingest. A load takes about 1,460 cycles.
     - bench run ``workload``: no overrun in steady state, output
       bit-exact
   * - R6
     - moderate
     - 4,096 samples are 1,365 words and one sample, so two symbols in three
       end inside a word. With full words only, that word is written 1,707
       cycles late or its lanes are cleared by the next write, because the
       macro has no write mask.
     - Each symbol starts on a word boundary and takes 1,366 words. The
       last word holds one sample and two zero lanes and is written at the
       last sample.
     - bench run ``workload`` over three consecutive symbols
   * - R7
     - moderate
     - The tone pairs k and 2048-k lie in word pairs that are far apart in
       address order, so tones cannot leave in memory order without a
       buffer of about 190 words. Word 0 pairs its lanes differently and
       holds tones 0 and 1024 alone.
     - The link order is the split's pair order, and the interface
       specification gives every lane's tone as a formula of
       ``tone_index``, with word 0 as its own case.
     - every bench run checks the tone of every lane of every beat
   * - R8
     - serious
     - Two output-phase reads of one macro in cycles c-1 and c with
       ``tone_ready`` low in c: the hold rises in c+1, the capture register
       takes the second word while the next stage is held, and the first
       word is lost.
     - Output-phase reads of one macro are at least two cycles apart, which
       costs nothing at 256 reads for 512 beats, so one capture register is
       enough.
     - bench run ``backpressure`` with single-cycle and long drops of
       ``tone_ready`` at random phases
   * - R9
     - serious
     - With the core in reset and the fabric running, a bus transfer waits
       for an acknowledge that never comes, cannot end with ERROR, and is
       carried out after the reset.
     - A core-ready level crosses to the fabric clock. While it is low the
       fabric keeps its request low and answers ERROR. The core raises it
       only after its reset and after seeing the request low.
     - bench run ``core_reset``: ERROR during the reset, no late access, an
       access in the first cycle after the reset
   * - R10
     - serious
     - A core reset that ends in TDD frame 5 of 8 restarts the frame
       counter at 0, so a data symbol is taken as the sync symbol and the
       probe index is wrong until the next reset.
     - A superframe strobe ``frm_sf`` per line. No sync detection until it
       has been seen, the sync-symbol counter is loaded at ``frm_sf``, and
       errors and updates stay off until ``ERR_EN`` is set.
     - bench run ``core_reset`` with sync symbols
   * - R11
     - moderate
     - A canceller that holds ``tone_ready`` low for 1 ms during line 2's
       output phase would hold a bus readback of a line-2 coefficient, and
       ``ahb_hreadyout`` low, for about 250,000 fabric cycles.
     - Bus accesses use the coefficient cycles that the equalizer leaves
       free, held cycles included. A bus read-modify-write never interleaves
       with the equalizer's read and write-back of the same word, and the
       first to read completes first.
     - bench run ``coef_access`` under long backpressure and on the word in
       flight
   * - R12
     - moderate
     - The precoder streams on ``pt_in_*`` when the core reset falls. Two
       cycles later both stages clear, and every beat of the reset window is
       lost, though the downstream bus does not depend on this block.
     - The pass-through stages have no reset. The four-state simulation
       holds ``pt_in_valid`` low during reset.
     - bench run ``core_reset``: ``pt_out`` follows ``pt_in`` two cycles
       later throughout
   * - R13
     - moderate
     - A 256x256 macro draws about 7.1 mA per rail at 5 mW. Stock M5
       straps over it carry about 1.2 mA each to an M8 strap up to 20 um
       away, about 11 mV (1.6% of 0.7 V) before the mesh and the feed
       points, against 3% in all.
     - Wider M5 straps and a finer M8 pitch over macros. The drop is
       analysed on the first placed floorplan.
     - static IR analysis at the first placement, in the run records
   * - R14
     - moderate
     - The units add to about 56,000 cells, and with hold buffers on the
       SRAM inputs and on scan paths about 66,000 are placed, against about
       50,000 in the statement of work.
     - The estimate carries the hold buffers. The first synthesis and
       placement count cells by unit, and the specification corrects the
       planned size from the counts, without padding or removing function.
     - cell counts by unit at the first synthesis and placement, in the run
       records

Later findings
--------------

Findings made during design and implementation are added here in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - moderate
     - ``SYNC_START`` loaded at every ``frm_sf`` resets the sync-symbol
       counter once a superframe, and with one sync symbol a superframe
       the probe index never advances.
     - A write to ``SYNC_START`` is loaded once, at the line's next
       ``frm_sf``.
     - model test of the sync counter, bench run ``sync``
   * - L2
     - minor
     - On a tone that carries no energy (X = 0) the error equals D, so the
       update multiplies W by 1 + 2^-MU on every sync symbol with a
       non-zero probe element until W saturates.
     - None in the block. This is the behaviour of the specified update,
       and software keeps such tones at probe element 0 or a large
       ``MU``.
     - model test of the equalizer (records the growth)
   * - L3
     - serious
     - A canceller that raises ``tone_ready`` only after it has seen
       ``tone_valid`` meets an output phase that starts with the pipeline
       empty. The hold, set from ``tone_ready`` low alone, stops the
       pipeline before its first beat, so no beat is offered and the link
       deadlocks.
     - The link sets the hold only while a beat is offered and not taken.
       The two-entry skid buffer covers the cycle of lag, and a formal
       check proves that it never overflows and that the link never holds
       a pipeline that offers no beat.
     - bench run ``ready_wait``, formal check of the tone output, control
       unit testbench
   * - L4
     - serious
     - A bus read of another word of the line, in the held cycles right
       after an equalizer read, reloads the capture register of the macro.
       If the held stage took the equalizer's word from that register, the
       word would be lost.
     - None needed. The equalizer copies its word in the cycle in which it
       lands, two cycles after its read, and the earliest bus read replaces
       the capture register only two cycles later.
     - bench run ``hold_access``, output unit testbench (copy compared
       with the word read)
   * - L5
     - serious
     - A bus access to a word in flight waits for its write-back, which
       never comes while ``tone_ready`` stays low, so the transfer is
       blocked as in R11. A fill that meets such a word blocks every later
       coefficient access, and an access to a line being filled waits for
       the whole fill.
     - An access to a word whose write-back is pending in a pipeline
       stopped by the link ends with ERROR and no effect. An access to a
       line being filled ends with ERROR, and a fill that waits gives way to
       bus accesses. Every transfer ends within 32 fabric cycles.
     - bench runs ``hold_access`` and ``coef_access``, the transfer limit
       in every run, bus and output unit testbenches
   * - L6
     - minor
     - A fabric reset at the fabric edge after the request rises, while
       the core takes a write, would change its address, data or direction
       if the held fields were cleared. At the specified clocks the core has
       its own copy within 2.7 ns, before the reset acts, so only a slower
       core clock shows the fault.
     - None needed. The held fields have no reset and load only while the
       request is low, and the core works from its own copy. Core-ready
       falls long before a fabric reset of minimum length ends.
     - bench run ``fab_reset_window``, bus unit testbench at three clock
       ratios
   * - L7
     - minor
     - The slave's reset branch chose its next state from the present
       state, to finish an ERROR response begun before or during reset. A
       state register that powers up unknown then stays unknown through
       reset in a four-state simulation, and ``ahb_hreadyout`` and
       ``ahb_hresp`` are unknown at the first transfer. Silicon settles
       within two cycles, but no simulation shows that it does.
     - The reset branch steps on a copy of (state is ERROR) that a cycle
       without a transfer clears, so reset leaves the state known.
     - four-state reset simulation of the synthesized netlist
