Lecce-RFE interface
===================

This document gives what is seen at the ports and registers of
``lecce_rfe``. The design and its arithmetic are in *Lecce-RFE
specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     -
     - north
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - async
     - north
     - core reset, active low
   * - ``fab_clk``
     - in
     -
     - north
     - fabric clock, 250 MHz
   * - ``fab_rst_n``
     - in
     - async
     - north
     - fabric reset, active low
   * - ``smp_valid[3:0]``
     - in
     - core
     - west
     - sample valid, one bit a line
   * - ``smp_data[47:0]``
     - in
     - core
     - west
     - samples, line n in bits 12n+11 to 12n, two's complement
   * - ``frm_sym[3:0]``
     - in
     - core
     - west
     - first sample of a symbol
   * - ``frm_tdd[3:0]``
     - in
     - core
     - west
     - first symbol of a TDD frame
   * - ``frm_sf[3:0]``
     - in
     - core
     - west
     - first TDD frame of a superframe
   * - ``pt_in_valid``
     - in
     - core
     - west
     - pass-through valid
   * - ``pt_in_data[255:0]``
     - in
     - core
     - west
     - pass-through data
   * - ``tone_valid``
     - out
     - core
     - east
     - tone beat valid
   * - ``tone_ready``
     - in
     - core
     - east
     - canceller ready
   * - ``tone_data[127:0]``
     - out
     - core
     - east
     - four tones, lane l in bits 32l+31 to 32l, I in the upper half
   * - ``tone_exp[4:0]``
     - out
     - core
     - east
     - block exponent of the beat
   * - ``tone_line[1:0]``
     - out
     - core
     - east
     - line of the beat
   * - ``tone_index[10:0]``
     - out
     - core
     - east
     - tone of lane 0
   * - ``tone_err``
     - out
     - core
     - east
     - the beat carries errors
   * - ``tone_last``
     - out
     - core
     - east
     - last beat of the line-symbol
   * - ``pt_out_valid``
     - out
     - core
     - east
     - pass-through valid, two cycles after ``pt_in_valid``
   * - ``pt_out_data[255:0]``
     - out
     - core
     - east
     - pass-through data, two cycles after ``pt_in_data``
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - fabric
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - fabric
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     -
     - north
     - scan shift enable, 0 in mode ``func``
   * - ``test_mode``
     - in
     -
     - north
     - test mode, 0 in mode ``func``
   * - ``scan_in[15:0]``
     - in
     -
     - north
     - scan chain inputs, chain 15 on ``fab_clk``
   * - ``scan_out[15:0]``
     - out
     -
     - north
     - scan chain outputs

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (ns)
     - Output delay (ns)
   * - ``smp_*``
     - func
     - 0.36
     -
   * - ``frm_*``, ``tone_ready``
     - func
     - 0.44
     -
   * - ``pt_in_*``
     - func
     - 0.48
     -
   * - ``tone_*``
     - func
     -
     - 0.40
   * - ``pt_out_*``
     - func
     -
     - 0.44
   * - ``ahb_*``
     - func
     - 1.8
     - 1.8
   * - ``scan_in``, ``scan_en``
     - shift
     - 2.0
     -
   * - ``scan_out``
     - shift
     -
     - 2.0

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs load 5 fF.

Samples and frame strobes
-------------------------

A sample of line n is taken in every cycle in which ``smp_valid[n]`` is
high. ``frm_sym[n]``, ``frm_tdd[n]`` and ``frm_sf[n]`` are read only in such
cycles. The samples of a symbol, its cyclic extension and the sync-symbol
rule are given in the specification (*Ingest and line buffer*, *Sequencer*).
While the core is in reset, samples and strobes are ignored. Between
samples of one line at least two cycles must pass (``smp_valid[n]`` is
never high in two consecutive cycles); the nominal rate is one sample per
5.3 cycles.

Tone link
---------

A beat is transferred in a cycle in which ``tone_valid`` and
``tone_ready`` are both high. While ``tone_valid`` is high and
``tone_ready`` low, every output of the link holds its value. ``tone_ready``
may change in any cycle, and the canceller may keep it low until it sees
``tone_valid`` high. The block offers the first beat of a run whatever
``tone_ready`` is, and stops its output pipeline only while a beat is
offered and not taken. ``tone_valid`` is low while the core is in reset
and in the cycle after the reset ends.

Beat order
~~~~~~~~~~

A line-symbol leaves as one run of beats, and the line-symbols leave in the
order in which the sequencer served them. The run has 512 beats, or 1,024
on a sync symbol with errors, where each tone beat is followed by its error
beat. ``tone_last`` is high on the last beat of the run, which on a sync
symbol with errors is an error beat.

The tone beats of a run carry ``tone_index`` values in this order:

* 0 and 512 (word 0),
* for b = 1 to 127: b, b + 512, b + 1024 and b + 1536,
* 128 and 640.

Lane indices
~~~~~~~~~~~~

With t the value of ``tone_index``, the lanes of a beat carry these tones.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits of ``tone_data``
     - Tone for t > 0
     - Tone for t = 0
   * - 0
     - 31 to 0
     - t
     - 0
   * - 1
     - 63 to 32
     - 2048 - t
     - 1024
   * - 2
     - 95 to 64
     - t + 256
     - 256
   * - 3
     - 127 to 96
     - 1792 - t
     - 1792

An error beat carries the same ``tone_index``, the errors of the same four
tones in the same lanes, and ``tone_exp`` equal to the line's ``REF_EXP``.
A tone beat carries the symbol exponent.

Pass-through bus
----------------

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and
``pt_in_data`` of two ``core_clk`` cycles before, in every cycle in which
``core_clk`` runs in mode ``func``, whatever the resets, the hold or the
traffic. In mode ``shift`` the two stages are part of the scan chains. The
stages have no reset, so ``pt_out_valid`` is unknown until two cycles after
``pt_in_valid`` is first driven.

AHB-Lite
--------

The slave decodes 16 address bits and accepts only 32-bit transfers
(``ahb_hsize`` = 2) at word-aligned addresses. A transfer starts in a cycle
with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. Every transfer
crosses to the core, so its data phase lasts several fabric cycles with
``ahb_hreadyout`` low. Every transfer ends within 32 ``fab_clk`` cycles of
its address phase, whatever ``tone_ready`` does. A transfer ends with an
OKAY response, or with the two-cycle ERROR response (``ahb_hresp`` high
with ``ahb_hreadyout`` low, then ``ahb_hresp`` high with ``ahb_hreadyout``
high) in these cases:

* the size is not 32 bits or the address is not word-aligned,
* the address is not mapped,
* the core-ready level is low when the transfer starts, or falls while it
  waits for the core,
* a write to a read-only register,
* a coefficient access to a line whose fill is pending or running (its bit
  in ``STATUS`` is set),
* a coefficient access to a word whose update is pending in an output
  pipeline stopped by the tone link (see *Order of requests*).

A transfer with an ERROR response has no effect, except for one already
taken by the core before a core reset fell (see *Resets* in the
specification). Read data is valid in the last cycle of an OKAY read. After
a fabric reset the slave answers ERROR until it sees the core-ready level
high. In the first fabric cycle after either reset ends, with no transfer
in its data phase, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 to 0x003C
     - global registers
   * - 0x0100 + 0x40 n
     - registers of line n (n = 0 to 3)
   * - 0x1000 + 0x20 n + 4 i
     - probe sequence of line n, word i (i = 0 to 7)
   * - 0x8000 + 0x2000 n + 4 k
     - coefficient of tone k (0 to 2,047) of line n

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x52464501
     - block identifier and version
   * - 0x04
     - ``CE_LEN``
     - RW
     - 320
     - [9:0] cyclic extension length in samples, all lines; read at each
       ``frm_sym``, so a write takes effect from the next symbol
   * - 0x08
     - ``FILL_VALUE``
     - RW
     - 0x20000000
     - [31:16] I and [15:0] Q of the coefficient fill value (1.0 in Q3.13)
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - [3:0] fill busy by line, [4] output phase active (the output phase
       ends when its last beat has entered the tone output and its last
       coefficient write-back is done), [5] transform active, [6] load
       active. Bits 5 and 6 are high while a transform or a load runs, the
       load of a symbol that is dropped included.
   * - 0x10
     - ``SYMBOLS``
     - RO
     - 0
     - [31:0] line-symbols whose output phase has ended, wrapping; the
       output phase ends when its last beat has entered the tone output and
       its last coefficient write-back is done, so with ``tone_ready`` low
       the count can rise before the last beat is transferred

Line registers
~~~~~~~~~~~~~~

Each line n has these registers at 0x0100 + 0x40 n. Configuration takes
effect at the next line-symbol record of the line, that is at the last
sample of the line's next symbol to complete.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``LINE_CFG``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``ERR_EN`` (error beats and updates on sync
       symbols), [7:4] ``MU``, [13:8] ``SYNC_POS``, [20:16] ``REF_EXP``,
       [30:24] ``PROBE_LEN`` (1 to 127 elements, 0 for 128)
   * - 0x04
     - ``SYNC_START``
     - RW
     - 0
     - [6:0] value loaded into the sync-symbol counter at the line's next
       ``frm_sf`` after the write, once
   * - 0x08
     - ``LINE_STATUS``
     - RW1C
     - 0
     - [0] overrun, [1] parity error (both sticky, cleared by writing 1),
       [2] superframe strobe seen (read only)
   * - 0x0C
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - [15:0] overruns, saturating
   * - 0x10
     - ``PARITY_COUNT``
     - RO
     - 0
     - [15:0] line-buffer words read with a parity error, saturating. A
       dropped symbol counts no parity errors.
   * - 0x14
     - ``COUNTERS``
     - RO
     - 0
     - [7:0] TDD frame counter, [13:8] symbol counter, [22:16] sync-symbol
       counter
   * - 0x18
     - ``LINE_CTRL``
     - WO
     - 0
     - [0] write 1 to fill all coefficients of the line with
       ``FILL_VALUE``, [1] write 1 to invert the parity of the next
       line-buffer word that the ingest writes (error injection); reads 0

Writes to a RO register end with ERROR. Writes to reserved bits are
ignored, and reserved bits read 0.

Probe sequences
~~~~~~~~~~~~~~~

Word i of line n holds elements 16i to 16i+15, element e in bits 2(e mod
16)+1 to 2(e mod 16). The code 01 is +1, 11 is -1, and 00 or 10 is 0. The
words reset to 0. A probe element is read into the line-symbol record, so a
write takes effect for the next symbol to complete.

Coefficients
~~~~~~~~~~~~

The word at 0x8000 + 0x2000 n + 4k holds the coefficient of tone k of line
n in Q3.13, I in bits 31 to 16 and Q in bits 15 to 0. The contents are
undefined after power-up and after a core reset. A write is a
read-modify-write of the memory word that holds the tone. Software waits
for the fill bit of a line in ``STATUS`` to clear before it accesses the
line's coefficients.

Order of requests
-----------------

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - bus write of a coefficient while the equalizer has the same word in
       flight on a sync symbol
     - while the output pipeline runs, the bus write waits for the
       write-back, then overwrites the updated coefficient, and the
       equalizer used the old coefficient. If the tone link stops the
       pipeline (a beat offered and not taken) while the write waits, it
       ends with ERROR and has no effect.
   * - bus write of a coefficient whose word the equalizer has not read
       yet in this line-symbol
     - the equalizer reads the new value, and on a sync symbol updates it.
       The equalizer reads the two words of a pair during the line-symbol's
       output phase, at most 16 pairs before the pair whose beats are on
       the link
   * - bus read of a coefficient in flight
     - while the output pipeline runs, waits for the write-back and returns
       the updated value. If the tone link stops the pipeline while the
       read waits, it ends with ERROR.
   * - bus access to a coefficient of a line in its output phase, with
       ``tone_ready`` low for a long time
     - completes in held cycles within a few core cycles, except for a
       word in flight (above)
   * - bus access to a coefficient of a line whose fill is pending or
       running
     - ERROR, with no effect
   * - bus access to a coefficient of a line in its output phase, with
       ``tone_ready`` high
     - stops the line's output pipeline for the few cycles of the access
   * - write of ``FILL_VALUE`` while a fill is pending or running
     - each coefficient word takes the value that ``FILL_VALUE`` holds when
       the fill writes that word
   * - coefficient fill while the line is in its output phase
     - the symbol is equalized with a mix of old and fill values, in an
       order that is free
   * - configuration write while a symbol of the line is being received
     - takes effect for that symbol if the transfer ends before its last
       sample, for the next one if its address phase comes after the last
       sample, and for either when the transfer is in flight at the last
       sample
   * - write to ``SYNC_START`` and ``frm_sf`` in the same cycle
     - the ``frm_sf`` loads the value of an earlier write, if one is
       waiting, and the new value is loaded at the following ``frm_sf``
   * - write 1 to a sticky bit in the cycle in which it is set again
     - the bit stays set
   * - access in the first cycle after a core reset ends
     - ERROR, because core-ready is still low; accesses succeed once the
       fabric side has seen core-ready high, at most 24 ``fab_clk`` cycles
       after the reset ends
   * - fabric reset during a write
     - the core completes a write that it has taken and drops one that it
       has not seen, so the addressed register or coefficient holds its old
       or its new value, and nothing else changes
   * - access in the first cycle after a fabric reset ends
     - ERROR until the fabric side sees core-ready high, at most 24
       ``fab_clk`` cycles after the reset ends, then normal
