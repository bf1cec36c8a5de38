module rfe_seq (
  input  logic        clk,
  input  logic        rst_n,

  // ingest
  input  logic [3:0]  sym_start,
  input  logic [3:0]  sym_tdd,
  input  logic [3:0]  sym_sf,
  input  logic [3:0]  sym_done,
  // an abandoned symbol never reaches sym_done, so nothing here needs it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  sym_abandon,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] sym_base0,
  input  logic [10:0] sym_base1,
  input  logic [10:0] sym_base2,
  input  logic [10:0] sym_base3,
  input  logic [3:0]  overrun,
  output logic [3:0]  pend_valid,
  output logic [10:0] pend_base0,
  output logic [10:0] pend_base1,
  output logic [10:0] pend_base2,
  output logic [10:0] pend_base3,
  output logic [10:0] pend_read0,
  output logic [10:0] pend_read1,
  output logic [10:0] pend_read2,
  output logic [10:0] pend_read3,

  // configuration
  input  logic [3:0]  line_enable,
  input  logic [3:0]  err_enable,
  input  logic [3:0]  mu0,
  input  logic [3:0]  mu1,
  input  logic [3:0]  mu2,
  input  logic [3:0]  mu3,
  input  logic [5:0]  sync_pos0,
  input  logic [5:0]  sync_pos1,
  input  logic [5:0]  sync_pos2,
  input  logic [5:0]  sync_pos3,
  input  logic [4:0]  ref_exp0,
  input  logic [4:0]  ref_exp1,
  input  logic [4:0]  ref_exp2,
  input  logic [4:0]  ref_exp3,
  input  logic [6:0]  probe_len0,
  input  logic [6:0]  probe_len1,
  input  logic [6:0]  probe_len2,
  input  logic [6:0]  probe_len3,
  input  logic [6:0]  sync_start0,
  input  logic [6:0]  sync_start1,
  input  logic [6:0]  sync_start2,
  input  logic [6:0]  sync_start3,
  input  logic [3:0]  sync_start_write,
  output logic [1:0]  probe_line,
  output logic [6:0]  probe_index,
  input  logic [1:0]  probe_code,

  // load
  output logic        ld_start,
  output logic [1:0]  ld_line,
  output logic [10:0] ld_base,
  input  logic        ld_busy,
  input  logic        ld_done,
  input  logic [10:0] ld_read_count,
  input  logic [15:0] ld_peak,

  // transform
  output logic        ft_start,
  output logic [2:0]  ft_pass,
  output logic [1:0]  ft_shift,
  output logic        ft_bank,
  input  logic        ft_busy,
  input  logic        ft_done,
  input  logic [15:0] ft_peak,
  output logic [1:0]  tm0_owner,
  output logic [1:0]  tm1_owner,

  // output phase
  output logic        op_start,
  output logic        op_bank,
  output logic [1:0]  op_line,
  output logic [4:0]  op_exp,
  output logic        op_split_shift,
  output logic        op_sync,
  output logic [1:0]  op_probe,
  output logic [3:0]  op_mu,
  output logic [4:0]  op_ref_exp,
  input  logic        op_bank_release,
  input  logic        op_active,
  input  logic        op_done,

  // global hold
  input  logic        tone_valid,
  input  logic        tone_ready,
  input  logic        coef_hold_req,
  output logic        hold,

  // status
  output logic [7:0]  frame_count0,
  output logic [7:0]  frame_count1,
  output logic [7:0]  frame_count2,
  output logic [7:0]  frame_count3,
  output logic [5:0]  symbol_count0,
  output logic [5:0]  symbol_count1,
  output logic [5:0]  symbol_count2,
  output logic [5:0]  symbol_count3,
  output logic [6:0]  sync_count0,
  output logic [6:0]  sync_count1,
  output logic [6:0]  sync_count2,
  output logic [6:0]  sync_count3,
  output logic [3:0]  sf_seen,
  output logic [3:0]  overrun_event,
  output logic        symbols_done,
  output logic        load_active,
  output logic        fft_active
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_LOAD = 2'd1;
  localparam logic [1:0] OWNER_FFT = 2'd2;
  localparam logic [1:0] OWNER_OUTPUT = 2'd3;

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_LOADING,
    BANK_LOADED,
    BANK_TRANSFORM,
    BANK_TRANSFORMED,
    BANK_OUTPUT
  } bank_state_t;

  // per-line views of the flat ports
  logic [3:0][10:0] symbol_base;
  logic [3:0][3:0]  line_mu;
  logic [3:0][5:0]  line_sync_pos;
  logic [3:0][4:0]  line_ref_exp;
  logic [3:0][6:0]  line_probe_len;
  logic [3:0][6:0]  line_sync_start;

  assign symbol_base = {sym_base3, sym_base2, sym_base1, sym_base0};
  assign line_mu = {mu3, mu2, mu1, mu0};
  assign line_sync_pos = {sync_pos3, sync_pos2, sync_pos1, sync_pos0};
  assign line_ref_exp = {ref_exp3, ref_exp2, ref_exp1, ref_exp0};
  assign line_probe_len = {probe_len3, probe_len2, probe_len1, probe_len0};
  assign line_sync_start = {sync_start3, sync_start2, sync_start1, sync_start0};

  // line state
  logic [3:0][7:0]  frame_count;
  logic [3:0][5:0]  symbol_count;
  logic [3:0][6:0]  sync_count;
  logic [3:0][6:0]  sync_rest;
  logic [3:0][8:0]  sync_bits;
  logic [3:0][6:0]  sync_length;
  logic [3:0]       sync_armed;
  logic [3:0][1:0]  probe_element;
  logic [3:0]       waiting;
  logic [3:0][10:0] pend_base;
  logic [3:0]       pend_sync;
  logic [3:0][1:0]  pend_probe;
  logic [3:0][3:0]  pend_mu;
  logic [3:0][4:0]  pend_ref_exp;

  // load state
  logic       load_running;
  logic [1:0] load_line;
  logic       load_bank;
  logic       load_dropped;
  logic       load_turn;
  logic [1:0] last_line;

  // bank state
  bank_state_t [1:0] bank_state;
  logic              older_bank;
  logic [1:0][1:0]   bank_line;
  logic [1:0]        bank_sync;
  logic [1:0][1:0]   bank_probe;
  logic [1:0][3:0]   bank_mu;
  logic [1:0][4:0]   bank_ref_exp;
  logic [1:0][1:0]   bank_first_shift;
  logic [1:0][4:0]   bank_exp;
  logic [1:0]        bank_split_shift;

  // transform and output state
  logic       fft_running;
  logic [4:0] exp_sum;
  logic       op_running;

  // scheduling
  logic [3:0] candidate;
  logic       line_found;
  logic [1:0] next_line;
  logic [1:0] bank_free;
  logic [1:0] bank_loaded;
  logic [1:0] bank_transformed;
  logic       load_go;
  logic       load_bank_next;
  logic       fft_go;
  logic       fft_bank_next;
  logic       op_go;
  logic       op_bank_next;
  logic       load_end_dropped;

  // events of this cycle
  logic [3:0] is_sync;
  logic [3:0] record;
  logic [3:0] drop;
  logic [3:0] sync_advance;

  for (genvar n = 0; n < 4; n++) begin : g_event
    assign is_sync[n] = sf_seen[n] & (frame_count[n] == 8'd0) & (symbol_count[n] == line_sync_pos[n]);
    assign record[n] = sym_done[n] & line_enable[n];
    assign drop[n] = overrun[n] & pend_valid[n];
    assign sync_advance[n] = sym_done[n] & is_sync[n];
  end

  // counters and sync symbols
  //
  // At the copy of a sync symbol's record the counter takes (count + 1) mod
  // PROBE_LEN, with the PROBE_LEN of the copy cycle. The remainder is formed
  // by restoring division, one dividend bit a cycle: the copy cycle holds
  // count + 1 with a marker bit below it in sync_bits and the PROBE_LEN field
  // in sync_length, and the eight cycles after it shift the bits into the
  // partial remainder. The counter keeps its old value until it takes the
  // remainder in the eighth, so it shows no other value, and a LINE_CFG
  // write after the copy has no part in it. A SYNC_START load at a
  // superframe strobe ends the steps.
  for (genvar n = 0; n < 4; n++) begin : g_count
    logic [7:0] divisor;
    logic [7:0] trial;
    logic [6:0] next_rest;

    // the remainder stays below the divisor, at most 128, so it fits 7 bits
    assign divisor = (sync_length[n] == 7'd0) ? 8'd128 : {1'b0, sync_length[n]};
    assign trial = {sync_rest[n], sync_bits[n][8]};
    assign next_rest = (trial >= divisor) ? 7'(trial - divisor) : trial[6:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_count[n] <= 8'd0;
        symbol_count[n] <= 6'd0;
        sf_seen[n] <= 1'b0;
        sync_count[n] <= 7'd0;
        sync_rest[n] <= 7'd0;
        sync_bits[n] <= 9'd0;
        sync_length[n] <= 7'd0;
        sync_armed[n] <= 1'b0;
      end else begin
        if (sym_start[n] & sym_sf[n]) begin
          frame_count[n] <= 8'd0;
          symbol_count[n] <= 6'd0;
          sf_seen[n] <= 1'b1;
        end else if (sym_start[n] & sym_tdd[n]) begin
          frame_count[n] <= frame_count[n] + 8'd1;
          symbol_count[n] <= 6'd0;
        end else if (sym_start[n]) begin
          symbol_count[n] <= symbol_count[n] + 6'd1;
        end

        // a written start is loaded once, at the next superframe strobe
        if (sym_start[n] & sym_sf[n]) begin
          sync_armed[n] <= sync_start_write[n];
        end else if (sync_start_write[n]) begin
          sync_armed[n] <= 1'b1;
        end

        if (sym_start[n] & sym_sf[n] & sync_armed[n]) begin
          sync_count[n] <= line_sync_start[n];
          sync_bits[n] <= 9'd0;
        end else if (sync_advance[n]) begin
          sync_rest[n] <= 7'd0;
          sync_bits[n] <= {{1'b0, sync_count[n]} + 8'd1, 1'b1};
          sync_length[n] <= line_probe_len[n];
        end else if (sync_bits[n][7:0] == 8'b1000_0000) begin
          // the marker has reached bit 7: the last dividend bit
          sync_count[n] <= next_rest;
          sync_bits[n] <= 9'd0;
        end else if (sync_bits[n][7:0] != 8'd0) begin
          sync_rest[n] <= next_rest;
          sync_bits[n] <= {sync_bits[n][7:0], 1'b0};
        end
      end
    end
  end

  // probe lookup, two cycles a line in turn. A record takes an element that
  // was looked up as much as nine cycles before, so a probe write that close
  // to the last sample of a symbol reaches only the next symbol.
  logic [2:0] probe_slot;

  assign probe_line = probe_slot[2:1];
  assign probe_index = sync_count[probe_line];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_slot <= 3'd0;
      probe_element <= '0;
    end else begin
      probe_slot <= probe_slot + 3'd1;
      if (probe_slot[0]) begin
        probe_element[probe_line] <= probe_code;
      end
    end
  end

  // pending symbols and their records
  for (genvar n = 0; n < 4; n++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pend_valid[n] <= 1'b0;
        waiting[n] <= 1'b0;
        pend_base[n] <= 11'd0;
        pend_sync[n] <= 1'b0;
        pend_probe[n] <= 2'd0;
        pend_mu[n] <= 4'd0;
        pend_ref_exp[n] <= 5'd0;
      end else begin
        if (ld_done & (load_line == n) & !load_dropped) begin
          pend_valid[n] <= 1'b0;
        end
        if (load_go & (next_line == n)) begin
          waiting[n] <= 1'b0;
        end
        if (drop[n]) begin
          pend_valid[n] <= 1'b0;
          waiting[n] <= 1'b0;
        end
        if (record[n]) begin
          pend_valid[n] <= 1'b1;
          waiting[n] <= 1'b1;
          pend_base[n] <= symbol_base[n];
          pend_sync[n] <= is_sync[n] & err_enable[n];
          pend_probe[n] <= probe_element[n];
          pend_mu[n] <= line_mu[n];
          pend_ref_exp[n] <= line_ref_exp[n];
        end
      end
    end
  end

  // A pending symbol is read in full, or dropped, before the next symbol of
  // its line can end, because the load reads a word a cycle and the ingest
  // writes one every six cycles at most. A second record never meets a first.
  for (genvar n = 0; n < 4; n++) begin : g_single_pending
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(record[n] & pend_valid[n]));
      end
    end
  end

  assign pend_base0 = pend_base[0];
  assign pend_base1 = pend_base[1];
  assign pend_base2 = pend_base[2];
  assign pend_base3 = pend_base[3];

  // words read so far, only while the load of that line runs
  logic [3:0] reading_line;

  for (genvar n = 0; n < 4; n++) begin : g_read
    assign reading_line[n] = load_running & !ld_start & (load_line == n);
  end

  assign pend_read0 = reading_line[0] ? ld_read_count : 11'd0;
  assign pend_read1 = reading_line[1] ? ld_read_count : 11'd0;
  assign pend_read2 = reading_line[2] ? ld_read_count : 11'd0;
  assign pend_read3 = reading_line[3] ? ld_read_count : 11'd0;

  // line order
  assign candidate = waiting & ~drop;

  always_comb begin
    line_found = 1'b0;
    next_line = 2'd0;
    for (int k = 1; k <= 4; k++) begin
      if (!line_found & candidate[2'(last_line + k)]) begin
        line_found = 1'b1;
        next_line = 2'(last_line + k);
      end
    end
  end

  // bank choice
  for (genvar b = 0; b < 2; b++) begin : g_bank_flags
    assign bank_free[b] = (bank_state[b] == BANK_FREE);
    assign bank_loaded[b] = (bank_state[b] == BANK_LOADED);
    assign bank_transformed[b] = (bank_state[b] == BANK_TRANSFORMED);
  end

  assign load_go = line_found & |bank_free & !load_running & !ld_busy;
  assign load_bank_next = bank_free[load_turn] ? load_turn : !load_turn;
  assign fft_go = |bank_loaded & !fft_running & !ft_busy;
  assign fft_bank_next = (&bank_loaded) ? older_bank : bank_loaded[1];
  assign op_go = |bank_transformed & !op_running & !op_active;
  assign op_bank_next = (&bank_transformed) ? older_bank : bank_transformed[1];
  assign load_end_dropped = load_dropped | drop[load_line];

  // load control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_start <= 1'b0;
      ld_line <= 2'd0;
      ld_base <= 11'd0;
      load_running <= 1'b0;
      load_line <= 2'd0;
      load_bank <= 1'b0;
      load_dropped <= 1'b0;
      load_turn <= 1'b0;
      last_line <= 2'd3;
    end else begin
      ld_start <= load_go;
      if (load_go) begin
        ld_line <= next_line;
        ld_base <= pend_base[next_line];
        load_running <= 1'b1;
        load_line <= next_line;
        load_bank <= load_bank_next;
        load_dropped <= 1'b0;
        load_turn <= !load_bank_next;
        last_line <= next_line;
      end else if (ld_done) begin
        load_running <= 1'b0;
      end else if (load_running & drop[load_line]) begin
        load_dropped <= 1'b1;
      end
    end
  end

  // pass control
  logic [1:0] radix4_shift;
  logic [1:0] radix2_shift;
  logic       split_shift;
  logic [1:0] pass_shift;
  logic [1:0] load_shift;
  logic       last_pass;

  assign radix4_shift = (ft_peak >= 16'd16384) ? 2'd3
                      : (ft_peak >= 16'd8192) ? 2'd2
                      : (ft_peak >= 16'd4096) ? 2'd1
                      : 2'd0;
  assign radix2_shift = (ft_peak >= 16'd32768) ? 2'd2
                      : (ft_peak >= 16'd16384) ? 2'd1
                      : 2'd0;
  assign split_shift = (ft_peak >= 16'd16384);
  assign pass_shift = (ft_pass == 3'd4) ? radix2_shift : radix4_shift;
  assign load_shift = (ld_peak >= 16'd16384) ? 2'd3
                    : (ld_peak >= 16'd8192) ? 2'd2
                    : (ld_peak >= 16'd4096) ? 2'd1
                    : 2'd0;
  assign last_pass = (ft_pass == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ft_start <= 1'b0;
      ft_pass <= 3'd0;
      ft_shift <= 2'd0;
      ft_bank <= 1'b0;
      fft_running <= 1'b0;
      exp_sum <= 5'd0;
    end else begin
      ft_start <= 1'b0;
      if (fft_go) begin
        ft_start <= 1'b1;
        ft_pass <= 3'd0;
        ft_shift <= bank_first_shift[fft_bank_next];
        ft_bank <= fft_bank_next;
        fft_running <= 1'b1;
        exp_sum <= {3'd0, bank_first_shift[fft_bank_next]};
      end else if (fft_running & ft_done & !last_pass) begin
        ft_start <= 1'b1;
        ft_pass <= ft_pass + 3'd1;
        ft_shift <= pass_shift;
        exp_sum <= exp_sum + {3'd0, pass_shift};
      end else if (fft_running & ft_done) begin
        fft_running <= 1'b0;
      end
    end
  end

  // output phase start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_start <= 1'b0;
      op_running <= 1'b0;
      op_bank <= 1'b0;
      op_line <= 2'd0;
      op_exp <= 5'd0;
      op_split_shift <= 1'b0;
      op_sync <= 1'b0;
      op_probe <= 2'd0;
      op_mu <= 4'd0;
      op_ref_exp <= 5'd0;
      symbols_done <= 1'b0;
    end else begin
      op_start <= op_go;
      symbols_done <= op_done;
      if (op_go) begin
        op_running <= 1'b1;
        op_bank <= op_bank_next;
        op_line <= bank_line[op_bank_next];
        op_exp <= bank_exp[op_bank_next];
        op_split_shift <= bank_split_shift[op_bank_next];
        op_sync <= bank_sync[op_bank_next];
        op_probe <= bank_probe[op_bank_next];
        op_mu <= bank_mu[op_bank_next];
        op_ref_exp <= bank_ref_exp[op_bank_next];
      end else if (op_done) begin
        op_running <= 1'b0;
      end
    end
  end

  // banks
  bank_state_t [1:0] bank_next;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      bank_next[b] = bank_state[b];
      case (bank_state[b])
        BANK_FREE: begin
          if (load_go & (load_bank_next == b)) begin
            bank_next[b] = BANK_LOADING;
          end
        end
        BANK_LOADING: begin
          if (ld_done & (load_bank == b)) begin
            bank_next[b] = load_end_dropped ? BANK_FREE : BANK_LOADED;
          end
        end
        BANK_LOADED: begin
          if (fft_go & (fft_bank_next == b)) begin
            bank_next[b] = BANK_TRANSFORM;
          end
        end
        BANK_TRANSFORM: begin
          if (ft_done & last_pass & (ft_bank == b)) begin
            bank_next[b] = BANK_TRANSFORMED;
          end
        end
        BANK_TRANSFORMED: begin
          if (op_go & (op_bank_next == b)) begin
            bank_next[b] = BANK_OUTPUT;
          end
        end
        BANK_OUTPUT: begin
          if (op_bank_release & (op_bank == b)) begin
            bank_next[b] = BANK_FREE;
          end
        end
        default: begin
          bank_next[b] = BANK_FREE;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[b] <= BANK_FREE;
      end else begin
        bank_state[b] <= bank_next[b];
      end
    end

    // record of the line-symbol in the bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_line[b] <= 2'd0;
        bank_sync[b] <= 1'b0;
        bank_probe[b] <= 2'd0;
        bank_mu[b] <= 4'd0;
        bank_ref_exp[b] <= 5'd0;
        bank_first_shift[b] <= 2'd0;
        bank_exp[b] <= 5'd0;
        bank_split_shift[b] <= 1'b0;
      end else begin
        if (load_go & (load_bank_next == b)) begin
          bank_line[b] <= next_line;
          bank_sync[b] <= pend_sync[next_line];
          bank_probe[b] <= pend_probe[next_line];
          bank_mu[b] <= pend_mu[next_line];
          bank_ref_exp[b] <= pend_ref_exp[next_line];
        end
        if (ld_done & (load_bank == b)) begin
          bank_first_shift[b] <= load_shift;
        end
        if (ft_done & last_pass & (ft_bank == b)) begin
          bank_exp[b] <= exp_sum + {4'd0, split_shift};
          bank_split_shift[b] <= split_shift;
        end
      end
    end
  end

  // the bank loaded first is the one not taken by the latest load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_bank <= 1'b0;
    end else if (load_go) begin
      older_bank <= !load_bank_next;
    end
  end

  // owners follow the next state, so the select of every bank mux is a flop
  logic [1:0][1:0] owner_next;

  for (genvar b = 0; b < 2; b++) begin : g_owner
    assign owner_next[b] = (bank_next[b] == BANK_LOADING) ? OWNER_LOAD
                         : (bank_next[b] == BANK_TRANSFORM) ? OWNER_FFT
                         : (bank_next[b] == BANK_OUTPUT) ? OWNER_OUTPUT
                         : OWNER_NONE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm0_owner <= OWNER_NONE;
      tm1_owner <= OWNER_NONE;
    end else begin
      tm0_owner <= owner_next[0];
      tm1_owner <= owner_next[1];
    end
  end

  // global hold
  // The link holds the pipeline only while a beat is offered and not taken,
  // because the canceller may wait for tone_valid before it raises
  // tone_ready. The beat that still arrives in the cycle after the stall
  // waits in the spare entry of the tone output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= (tone_valid & !tone_ready) | !op_active | coef_hold_req;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_event <= 4'd0;
    end else begin
      overrun_event <= drop;
    end
  end

  assign load_active = load_running;
  assign fft_active = fft_running;
  assign frame_count0 = frame_count[0];
  assign frame_count1 = frame_count[1];
  assign frame_count2 = frame_count[2];
  assign frame_count3 = frame_count[3];
  assign symbol_count0 = symbol_count[0];
  assign symbol_count1 = symbol_count[1];
  assign symbol_count2 = symbol_count[2];
  assign symbol_count3 = symbol_count[3];
  assign sync_count0 = sync_count[0];
  assign sync_count1 = sync_count[1];
  assign sync_count2 = sync_count[2];
  assign sync_count3 = sync_count[3];

endmodule
