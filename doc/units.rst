Lecce-RFE units
===============

This document gives the ports between the units of ``lecce_rfe``. Function
and arithmetic are in *Lecce-RFE specification*. Every unit on ``core_clk``
takes ``clk`` and ``rst_n``, a synchronous active-low reset from the core
reset synchronizer, forced inactive by ``test_mode``. A pulse is high for
one cycle. Read data of every SRAM wrapper comes from its capture register:
a read issued in cycle t is in the capture register from cycle t+2 until the
next read, and ``rd_valid`` is high in cycle t+2.

Ingest (``rfe_ingest``, one per line)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``smp_valid``, ``smp_data[11:0]``, ``frm_sym``, ``frm_tdd``,
       ``frm_sf``
     - in
     - the line's port bits, registered first inside the unit
   * - ``ce_len[9:0]``
     - in
     - cyclic extension length
   * - ``inject_parity``
     - in
     - pulse: invert the parity of the next word written
   * - ``pend_valid``, ``pend_base[10:0]``, ``pend_read[10:0]``
     - in
     - the line's pending symbol, its start and the number of its words
       the load has read (0 before the load starts)
   * - ``lb_wr_en``, ``lb_wr_addr[10:0]``, ``lb_wr_data[38:0]``
     - out
     - line-buffer write, which always wins the port
   * - ``sym_start``, ``sym_tdd``, ``sym_sf``
     - out
     - pulse at a sample with ``frm_sym``, with its strobes
   * - ``sym_done``, ``sym_base[10:0]``
     - out
     - pulse in the cycle of the symbol's last word write, with the
       symbol's start
   * - ``sym_abandon``
     - out
     - pulse when a ``frm_sym`` abandons an incomplete symbol
   * - ``overrun``
     - out
     - pulse when a write hits an unread word of the pending symbol

Line buffer (``rfe_lb_ram``, one per line)
------------------------------------------

Ports ``scan_en``, ``wr_en``, ``wr_addr[10:0]``, ``wr_data[38:0]``,
``rd_en``, ``rd_addr[10:0]`` in, and ``rd_grant``, ``rd_data[38:0]``,
``rd_valid`` out. ``rd_grant`` = ``rd_en`` and not ``wr_en``; only a granted
read is carried out. ``scan_en`` forces the chip enable low. The macro
instance is ``u_ram``.

Load (``rfe_load``)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``start``, ``line[1:0]``, ``base[10:0]``
     - in
     - pulse: load the symbol of ``line`` that starts at ``base``
   * - ``lb_rd_en[3:0]``, ``lb_rd_addr[10:0]``
     - out
     - read request to the line buffer of ``line``
   * - ``lb_rd_grant[3:0]``, ``lb_rd_valid[3:0]``,
       ``lb_rd_data0[38:0]`` to ``lb_rd_data3[38:0]``
     - in
     - from the four line buffers
   * - ``tm_wr_en``, ``tm_addr[7:0]``, ``tm_wr_data[255:0]``
     - out
     - transform-bank write; the sequencer routes it to the bank it owns
   * - ``busy``, ``done``
     - out
     - load in progress, pulse after the last bank write
   * - ``read_count[10:0]``
     - out
     - words of the current symbol read so far
   * - ``peak[15:0]``
     - out
     - input peak, valid from ``done`` until the next ``start``
   * - ``parity_error[3:0]``
     - out
     - pulse per line for each word read with a parity error

Transform bank (``rfe_tm_ram``, two)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``scan_en``
     - in
     - forces the chip enable low
   * - ``owner[1:0]``
     - in
     - 0 none, 1 load, 2 FFT, 3 output phase
   * - ``ld_wr_en``, ``ld_addr[7:0]``, ``ld_wr_data[255:0]``
     - in
     - load port
   * - ``ft_en``, ``ft_we``, ``ft_addr[7:0]``, ``ft_wr_data[255:0]``
     - in
     - FFT port
   * - ``op_rd_en``, ``op_addr[7:0]``
     - in
     - output-phase read port
   * - ``rd_data[255:0]``, ``rd_valid``
     - out
     - capture register

Only the owner's requests reach the macro. The macro instance is ``u_ram``.

FFT (``rfe_fft``)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``start``, ``pass[2:0]``, ``shift[1:0]``, ``bank``
     - in
     - pulse: run pass 0 to 5 (radix-4 passes 0 to 4, radix-2 pass 5) on
       ``bank`` with the input shift; ``shift`` and ``bank`` are stable
       for the whole pass
   * - ``tm_en``, ``tm_we``, ``tm_addr[7:0]``, ``tm_wr_data[255:0]``
     - out
     - transform-bank access, routed by the sequencer to ``bank``
   * - ``tm0_rd_data[255:0]``, ``tm0_rd_valid``, ``tm1_rd_data[255:0]``,
       ``tm1_rd_valid``
     - in
     - capture registers of both banks; the unit uses those of ``bank``
   * - ``busy``, ``done``
     - out
     - pass in progress, pulse after the last write of the pass
   * - ``peak[15:0]``
     - out
     - peak of the pass outputs, valid from ``done`` until the next
       ``start``

Twiddle (``rfe_twiddle``)
-------------------------

Ports ``clk``, ``enable``, ``index[11:0]`` in and ``wr[15:0]``, ``wi[15:0]``
out. The output is W4096^index two cycles after the index, in cycles with
``enable`` high (both internal stages load only when ``enable`` is high). No
reset.

Output path (``rfe_split``, ``rfe_feq``, ``rfe_tone_out``)
-----------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``op_start``, ``op_bank``, ``op_line[1:0]``, ``op_exp[4:0]``,
       ``op_split_shift``, ``op_sync``, ``op_probe[1:0]``, ``op_mu[3:0]``,
       ``op_ref_exp[4:0]``
     - in (``rfe_split``, ``rfe_feq``)
     - pulse: start the output phase of ``op_bank`` with the line-symbol's
       record; ``op_probe`` uses the probe code (01 +1, 11 -1, else 0);
       the values stay stable until ``op_done``
   * - ``hold``
     - in
     - the global hold
   * - ``op_tm_rd_en``, ``op_tm_addr[7:0]``
     - out (``rfe_split``)
     - transform-bank read
   * - ``tm0_rd_data``, ``tm1_rd_data`` with valids
     - in (``rfe_split``)
     - capture registers of both banks
   * - ``op_bank_release``
     - out (``rfe_split``)
     - pulse when the last read of the bank has been captured
   * - ``fq_rd_en[3:0]``, ``fq_rd_addr[7:0]``
     - out (``rfe_split``)
     - coefficient read of the line, issued with each transform read
   * - ``fq_wr_en[3:0]``, ``fq_wr_addr[7:0]``, ``fq_wr_data[255:0]``
     - out (``rfe_feq``)
     - coefficient write-back on sync symbols
   * - ``fq_rd_data0`` to ``fq_rd_data3`` with valids
     - in (``rfe_feq``)
     - capture registers of the four coefficient memories
   * - ``op_active``
     - out (``rfe_feq``)
     - from ``op_start`` until the last beat has entered the tone output
       and the last write-back is done
   * - ``op_done``
     - out (``rfe_feq``)
     - pulse at the end of ``op_active``
   * - ``query_addr[7:0]``, ``query_busy``
     - in, out (``rfe_feq``)
     - the word is in flight (read and not yet written back) in the line
       of the output phase
   * - ``beat_valid``, ``beat_data[127:0]``, ``beat_exp[4:0]``,
       ``beat_line[1:0]``, ``beat_index[10:0]``, ``beat_err``,
       ``beat_last``
     - out (``rfe_feq``), in (``rfe_tone_out``)
     - a beat for the skid buffer, pushed in a cycle without hold
   * - ``tone_*``
     - ports (``rfe_tone_out``)
     - the tone link

The split passes the beat's index, lanes, line, last flag and the word
addresses for the write-back to the equalizer beside its data.

Coefficient memory (``rfe_feq_ram``, one per line)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``scan_en``
     - in
     - forces the chip enable low
   * - ``eq_rd_en``, ``eq_rd_addr[7:0]``
     - in
     - equalizer read
   * - ``eq_wr_en``, ``eq_wr_addr[7:0]``, ``eq_wr_data[255:0]``
     - in
     - equalizer write-back
   * - ``bus_en``, ``bus_we``, ``bus_fill``, ``bus_addr[7:0]``,
       ``bus_lane[2:0]``, ``bus_wdata[31:0]``
     - in
     - bus port. A read loads the capture register. A write stores the
       capture register with lane ``bus_lane`` replaced by ``bus_wdata``,
       so it must follow a read of the same word with no other access in
       between; with ``bus_fill`` it stores ``bus_wdata`` in all eight
       lanes
   * - ``rd_data[255:0]``, ``rd_valid``, ``bus_rdata[31:0]``
     - out
     - capture register, and its lane ``bus_lane``

The equalizer and the bus never access the memory in the same cycle. The
macro instance is ``u_ram``.

Sequencer (``rfe_seq``)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``sym_start[3:0]``, ``sym_tdd[3:0]``, ``sym_sf[3:0]``,
       ``sym_done[3:0]``, ``sym_abandon[3:0]``, ``sym_base0`` to
       ``sym_base3``, ``overrun[3:0]``
     - in
     - from the ingest units
   * - ``pend_valid[3:0]``, ``pend_base0`` to ``pend_base3``,
       ``pend_read0`` to ``pend_read3``
     - out
     - to the ingest units
   * - ``line_enable[3:0]``, ``err_enable[3:0]``, ``mu0`` to ``mu3``,
       ``sync_pos0`` to ``sync_pos3``, ``ref_exp0`` to ``ref_exp3``,
       ``probe_len0`` to ``probe_len3``, ``sync_start0`` to
       ``sync_start3``, ``sync_start_write[3:0]``
     - in
     - configuration from the register file, and a pulse for each write
       of ``SYNC_START``
   * - ``probe_line[1:0]``, ``probe_index[6:0]``, ``probe_code[1:0]``
     - out, out, in
     - probe element lookup in the register file
   * - ``ld_start``, ``ld_line``, ``ld_base``, ``ld_busy``, ``ld_done``,
       ``ld_read_count``, ``ld_peak``
     - out and in
     - load control
   * - ``ft_start``, ``ft_pass``, ``ft_shift``, ``ft_bank``, ``ft_busy``,
       ``ft_done``, ``ft_peak``
     - out and in
     - FFT control
   * - ``tm0_owner[1:0]``, ``tm1_owner[1:0]``
     - out
     - bank ownership
   * - ``op_start`` and the record, ``op_bank_release``, ``op_active``,
       ``op_done``
     - out and in
     - output phase control
   * - ``tone_valid``, ``tone_ready``, ``coef_hold_req``, ``hold``
     - in, in, in, out
     - the global hold register
   * - ``frame_count0`` to ``frame_count3``, ``symbol_count0`` to
       ``symbol_count3``, ``sync_count0`` to ``sync_count3``,
       ``sf_seen[3:0]``, ``overrun_event[3:0]``, ``symbols_done``,
       ``load_active``, ``fft_active``
     - out
     - status for the register file

``tone_ready`` is registered once into the hold, and only while a beat is
offered (``tone_valid`` high), so that a canceller may wait for valid before
it raises ready. It reaches no other register.

Register file (``rfe_regs``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``bus_req``
     - in
     - request level from the fabric, synchronized inside the unit
   * - ``bus_addr[15:0]``, ``bus_write``, ``bus_wdata[31:0]``
     - in
     - held stable by the fabric while the request is high
   * - ``bus_ack``, ``bus_rdata[31:0]``, ``bus_error``
     - out
     - acknowledge level, and the result held while it is high
   * - ``core_ready``
     - out
     - core-ready level
   * - configuration, probe lookup, status
     - out, in
     - to and from the sequencer and the ingest units
   * - ``inject_parity[3:0]``, ``ce_len[9:0]``
     - out
     - to the ingest units
   * - ``parity_error[3:0]``
     - in
     - from the load
   * - ``fq_bus_en[3:0]``, ``fq_bus_we``, ``fq_bus_fill``,
       ``fq_bus_addr[7:0]``, ``fq_bus_lane[2:0]``, ``fq_bus_wdata[31:0]``,
       ``fq_bus_rdata0`` to ``fq_bus_rdata3``
     - out, in
     - bus ports of the coefficient memories
   * - ``op_active``, ``op_line[1:0]``, ``hold``, ``query_addr[7:0]``,
       ``query_busy``, ``coef_hold_req``
     - in and out
     - coefficient access window

Bus interface (``rfe_ahb``)
---------------------------

It takes ``fab_clk``, ``fab_rst_n`` (synchronized and forced as for the
core), the AHB-Lite ports, and on the core side drives ``bus_req``,
``bus_addr``, ``bus_write`` and ``bus_wdata`` and reads ``bus_ack``,
``bus_rdata``, ``bus_error`` and ``core_ready``. It synchronizes
``bus_ack`` and ``core_ready`` itself. ``bus_rdata`` and ``bus_error`` are
read only after the synchronized ``bus_ack`` has risen.
