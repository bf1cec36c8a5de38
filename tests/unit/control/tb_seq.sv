module tb_seq;

  localparam int PERIOD = 8000;
  localparam int LOAD_CYCLES = 1372;
  localparam int PASS_CYCLES = 40;
  localparam int RELEASE_CYCLES = 60;
  localparam int OUTPUT_CYCLES = 90;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // ingest side
  logic [3:0]       sym_start = '0;
  logic [3:0]       sym_tdd = '0;
  logic [3:0]       sym_sf = '0;
  logic [3:0]       sym_done = '0;
  logic [3:0]       sym_abandon = '0;
  logic [3:0][10:0] sym_base = '0;
  logic [3:0]       overrun = '0;
  logic [3:0]       pend_valid;
  logic [3:0][10:0] pend_base;
  logic [3:0][10:0] pend_read;

  // configuration
  logic [3:0]      line_enable = '0;
  logic [3:0]      err_enable = '0;
  logic [3:0][3:0] mu = '0;
  logic [3:0][5:0] sync_pos = '0;
  logic [3:0][4:0] ref_exp = '0;
  logic [3:0][6:0] probe_len = '0;
  logic [3:0][6:0] sync_start = '0;
  logic [3:0]      sync_start_write = '0;
  logic [1:0]      probe_line;
  logic [6:0]      probe_index;
  logic [1:0]      probe_code = '0;

  // phases
  logic        ld_start;
  logic [1:0]  ld_line;
  logic [10:0] ld_base;
  logic        ld_busy = 1'b0;
  logic        ld_done = 1'b0;
  logic [10:0] ld_read_count = '0;
  logic [15:0] ld_peak = '0;
  logic        ft_start;
  logic [2:0]  ft_pass;
  logic [1:0]  ft_shift;
  logic        ft_bank;
  logic        ft_busy = 1'b0;
  logic        ft_done = 1'b0;
  logic [15:0] ft_peak = '0;
  logic [1:0]  tm0_owner;
  logic [1:0]  tm1_owner;
  logic        op_start;
  logic        op_bank;
  logic [1:0]  op_line;
  logic [4:0]  op_exp;
  logic        op_split_shift;
  logic        op_sync;
  logic [1:0]  op_probe;
  logic [3:0]  op_mu;
  logic [4:0]  op_ref_exp;
  logic        op_bank_release = 1'b0;
  logic        op_active = 1'b0;
  logic        op_done = 1'b0;
  logic        tone_valid = 1'b0;
  logic        tone_ready = 1'b1;
  logic        coef_hold_req = 1'b0;
  logic        hold;
  logic [3:0][7:0] frame_count;
  logic [3:0][5:0] symbol_count;
  logic [3:0][6:0] sync_count;
  logic [3:0]  sf_seen;
  logic [3:0]  overrun_event;
  logic        symbols_done;
  logic        load_active;
  logic        fft_active;

  rfe_seq dut (
    .clk, .rst_n,
    .sym_start, .sym_tdd, .sym_sf, .sym_done, .sym_abandon,
    .sym_base0 (sym_base[0]), .sym_base1 (sym_base[1]), .sym_base2 (sym_base[2]), .sym_base3 (sym_base[3]),
    .overrun, .pend_valid,
    .pend_base0 (pend_base[0]), .pend_base1 (pend_base[1]), .pend_base2 (pend_base[2]), .pend_base3 (pend_base[3]),
    .pend_read0 (pend_read[0]), .pend_read1 (pend_read[1]), .pend_read2 (pend_read[2]), .pend_read3 (pend_read[3]),
    .line_enable, .err_enable,
    .mu0 (mu[0]), .mu1 (mu[1]), .mu2 (mu[2]), .mu3 (mu[3]),
    .sync_pos0 (sync_pos[0]), .sync_pos1 (sync_pos[1]), .sync_pos2 (sync_pos[2]), .sync_pos3 (sync_pos[3]),
    .ref_exp0 (ref_exp[0]), .ref_exp1 (ref_exp[1]), .ref_exp2 (ref_exp[2]), .ref_exp3 (ref_exp[3]),
    .probe_len0 (probe_len[0]), .probe_len1 (probe_len[1]), .probe_len2 (probe_len[2]), .probe_len3 (probe_len[3]),
    .sync_start0 (sync_start[0]), .sync_start1 (sync_start[1]), .sync_start2 (sync_start[2]), .sync_start3 (sync_start[3]),
    .sync_start_write,
    .probe_line, .probe_index, .probe_code,
    .ld_start, .ld_line, .ld_base, .ld_busy, .ld_done, .ld_read_count, .ld_peak,
    .ft_start, .ft_pass, .ft_shift, .ft_bank, .ft_busy, .ft_done, .ft_peak,
    .tm0_owner, .tm1_owner,
    .op_start, .op_bank, .op_line, .op_exp, .op_split_shift, .op_sync, .op_probe, .op_mu, .op_ref_exp,
    .op_bank_release, .op_active, .op_done,
    .tone_valid, .tone_ready, .coef_hold_req, .hold,
    .frame_count0 (frame_count[0]), .frame_count1 (frame_count[1]),
    .frame_count2 (frame_count[2]), .frame_count3 (frame_count[3]),
    .symbol_count0 (symbol_count[0]), .symbol_count1 (symbol_count[1]),
    .symbol_count2 (symbol_count[2]), .symbol_count3 (symbol_count[3]),
    .sync_count0 (sync_count[0]), .sync_count1 (sync_count[1]),
    .sync_count2 (sync_count[2]), .sync_count3 (sync_count[3]),
    .sf_seen, .overrun_event, .symbols_done, .load_active, .fft_active
  );

  int errors = 0;
  int checks = 0;

  // a bench that cannot finish fails
  initial begin
    #2000000;
    $fatal(1, "%m: no end after 2ms");
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
      if (errors == 20) begin
        $fatal(1, "%m: stopped after 20 errors");
      end
    end
  endtask

  // probe store with a registered lookup, as in the register file
  logic [1:0] probe_store [4][128];

  always @(posedge clk) begin
    probe_code <= probe_store[probe_line][probe_index];
  end

  // shift rules
  function automatic int bit_count(input int value);
    int count = 0;
    while (value > 0) begin
      count++;
      value = value >> 1;
    end
    return count;
  endfunction

  function automatic int radix4_rule(input int peak);
    int s = bit_count(peak) - 12;
    return s < 0 ? 0 : s > 3 ? 3 : s;
  endfunction

  function automatic int radix2_rule(input int peak);
    int s = bit_count(peak) - 14;
    return s < 0 ? 0 : s > 3 ? 3 : s;
  endfunction

  int peak_choices[11] = '{0, 1, 4095, 4096, 8191, 8192, 16383, 16384, 32767, 32768, 12345};

  function automatic int pick_peak();
    return peak_choices[$urandom_range(0, 10)];
  endfunction

  // line model
  typedef struct {
    int  line;
    int  base;
    bit  sync;
    bit  sync_err;
    int  probe;
    int  mu;
    int  ref_exp;
    int  bank;
    int  exp;
    int  split;
    int  first_shift;
    bit  dropped;
  } record_t;

  int      m_frame[4];
  int      m_symbol[4];
  int      m_sync[4];
  bit      m_sync_armed[4];
  bit      m_sf_seen[4];
  record_t m_pending[4];
  bit      m_pend_valid[4];
  bit      m_waiting[4];
  bit      m_waiting_d[4];
  int      m_last = 3;
  int      symbols_out = 0;
  int      drops_seen = 0;
  int      loads_seen[4];
  int      served_seen[4];
  int      sync_out = 0;

  function automatic int probe_length(input int n);
    return probe_len[n] == 0 ? 128 : int'(probe_len[n]);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        m_frame[n] = 0;
        m_symbol[n] = 0;
        m_sync[n] = 0;
        m_sync_armed[n] = 0;
        m_sf_seen[n] = 0;
        m_pend_valid[n] = 0;
        m_waiting[n] = 0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        m_waiting_d[n] = m_waiting[n];
        if (sym_start[n]) begin
          if (sym_sf[n]) begin
            m_frame[n] = 0;
            m_symbol[n] = 0;
            m_sf_seen[n] = 1;
            if (m_sync_armed[n]) begin
              m_sync[n] = sync_start[n];
            end
          end else if (sym_tdd[n]) begin
            m_frame[n] = (m_frame[n] + 1) % 256;
            m_symbol[n] = 0;
          end else begin
            m_symbol[n] = (m_symbol[n] + 1) % 64;
          end
        end
        // a written start is loaded once, at the next superframe strobe
        if (sym_start[n] && sym_sf[n]) begin
          m_sync_armed[n] = sync_start_write[n];
        end else if (sync_start_write[n]) begin
          m_sync_armed[n] = 1;
        end
        if (sym_done[n]) begin
          record_t r;
          check(frame_count[n] == 8'(m_frame[n]), $sformatf("line %0d frame %0d, expected %0d", n, frame_count[n], m_frame[n]));
          check(symbol_count[n] == 6'(m_symbol[n]), $sformatf("line %0d symbol %0d, expected %0d", n, symbol_count[n], m_symbol[n]));
          check(sync_count[n] == 7'(m_sync[n]), $sformatf("line %0d sync count %0d, expected %0d", n, sync_count[n], m_sync[n]));
          check(sf_seen[n] == m_sf_seen[n], "sf_seen");
          r.line = n;
          r.base = sym_base[n];
          r.sync = m_sf_seen[n] && m_frame[n] == 0 && m_symbol[n] == int'(sync_pos[n]);
          r.sync_err = r.sync && err_enable[n];
          r.probe = probe_store[n][m_sync[n]];
          r.mu = mu[n];
          r.ref_exp = ref_exp[n];
          r.dropped = 0;
          if (line_enable[n]) begin
            check(!m_pend_valid[n], "record while a symbol is pending");
            m_pending[n] = r;
            m_pend_valid[n] = 1;
            m_waiting[n] = 1;
          end
          // every sync symbol moves the counter on, sent, dropped or disabled
          if (r.sync) begin
            m_sync[n] = (m_sync[n] + 1) % probe_length(n);
          end
        end
        if (overrun[n] && m_pend_valid[n]) begin
          m_pend_valid[n] = 0;
          m_waiting[n] = 0;
          drops_seen++;
        end
      end
    end
  end

  // pending view and hold
  // The link term is a beat offered and not taken. tone_ready low with no
  // beat offered must leave the pipeline running, or a canceller that waits
  // for tone_valid would never see one.
  bit tone_valid_d = 1'b0;
  bit tone_ready_d = 1'b1;
  int waiting_for_valid = 0;
  bit coef_hold_req_d = 1'b0;
  bit op_active_d = 1'b0;
  bit rst_n_d = 1'b0;
  bit [3:0] drop_expected = '0;

  always @(posedge clk) begin
    rst_n_d <= rst_n;
    tone_valid_d <= tone_valid;
    tone_ready_d <= tone_ready;
    coef_hold_req_d <= coef_hold_req;
    op_active_d <= op_active;
    drop_expected <= overrun & pend_valid;
    if (rst_n && rst_n_d) begin
      check(hold == ((tone_valid_d && !tone_ready_d) || !op_active_d || coef_hold_req_d), "hold register");
      if (!tone_valid_d && !tone_ready_d && op_active_d && !coef_hold_req_d) begin
        waiting_for_valid++;
        check(!hold, "no hold while the canceller waits for a beat");
      end
      check(overrun_event == drop_expected, "overrun_event");
    end else if (rst_n) begin
      check(hold == 1'b1, "hold set after reset");
    end
  end

  // pending state, compared after both sides have taken the edge
  always @(negedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 4; n++) begin
        check(pend_valid[n] == m_pend_valid[n], $sformatf("pend_valid line %0d", n));
        if (m_pend_valid[n]) begin
          check(int'(pend_base[n]) == m_pending[n].base, "pend_base");
        end
      end
    end
  end

  // load stand-in
  bit      sl_busy = 1'b0;
  int      sl_timer;
  record_t sl_record;
  int      sl_bank;
  int      last_load_bank = 1;
  bit      alternate_banks = 1'b1;
  record_t loaded[$];

  always @(posedge clk) begin
    ld_done <= 1'b0;
    if (rst_n && ld_start) begin
      int  expect_line;
      bit  found;
      found = 0;
      expect_line = 0;
      for (int k = 1; k <= 4; k++) begin
        if (!found && m_waiting_d[(m_last + k) % 4]) begin
          found = 1;
          expect_line = (m_last + k) % 4;
        end
      end
      check(found, "load start with no symbol waiting");
      check(int'(ld_line) == expect_line, $sformatf("load of line %0d, expected line %0d", ld_line, expect_line));
      check(!sl_busy, "load start while the load runs");
      check(int'(ld_base) == m_pending[ld_line].base, "load base");
      check((tm0_owner == 2'd1) != (tm1_owner == 2'd1), "one bank owned by the load");
      sl_bank = (tm1_owner == 2'd1) ? 1 : 0;
      if (alternate_banks) begin
        check(sl_bank != last_load_bank, "banks taken in turn");
      end
      last_load_bank = sl_bank;
      m_last = ld_line;
      m_waiting[ld_line] = 0;
      sl_record = m_pending[ld_line];
      sl_record.bank = sl_bank;
      loads_seen[ld_line]++;
      sl_busy <= 1'b1;
      sl_timer <= 0;
      ld_busy <= 1'b1;
      ld_read_count <= '0;
    end else if (sl_busy) begin
      sl_timer <= sl_timer + 1;
      check((sl_bank == 0 ? tm0_owner : tm1_owner) == 2'd1, "load keeps its bank");
      if (ld_read_count < 11'd1366) begin
        ld_read_count <= ld_read_count + 11'd1;
      end
      if (sl_timer == LOAD_CYCLES) begin
        ld_done <= 1'b1;
        ld_peak <= 16'(pick_peak());
      end
      if (ld_done) begin
        sl_busy <= 1'b0;
        ld_busy <= 1'b0;
        sl_record.dropped = !m_pend_valid[sl_record.line] || (overrun[sl_record.line]);
        if (!sl_record.dropped) begin
          sl_record.first_shift = radix4_rule(ld_peak);
          loaded.push_back(sl_record);
          m_pend_valid[sl_record.line] = 0;
        end
      end
    end
  end

  // words read so far reach only the line being loaded
  always @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (sl_busy && !ld_start && sl_record.line == n) begin
          check(pend_read[n] == ld_read_count, "pend_read follows the load");
        end else begin
          check(pend_read[n] == 11'd0, $sformatf("pend_read line %0d not zero", n));
        end
      end
    end
  end

  // transform stand-in
  bit      fs_busy = 1'b0;
  int      fs_timer;
  int      fs_pass;
  int      fs_shift_expected;
  int      fs_exp;
  record_t fs_record;
  record_t transformed[$];

  always @(posedge clk) begin
    ft_done <= 1'b0;
    if (rst_n && ft_start) begin
      check(!fs_busy, "pass start while a pass runs");
      if (ft_pass == 3'd0) begin
        check(loaded.size() != 0, "transform with nothing loaded");
        fs_record = loaded.pop_front();
        check(int'(ft_bank) == fs_record.bank, "transform bank");
        fs_shift_expected = fs_record.first_shift;
        fs_exp = 0;
        fs_pass = 0;
      end else begin
        check(int'(ft_pass) == fs_pass + 1, $sformatf("pass %0d after %0d", ft_pass, fs_pass));
        fs_pass = ft_pass;
      end
      check(int'(ft_shift) == fs_shift_expected, $sformatf("pass %0d shift %0d, expected %0d", ft_pass, ft_shift, fs_shift_expected));
      check((ft_bank ? tm1_owner : tm0_owner) == 2'd2, "FFT owns the bank");
      fs_exp += ft_shift;
      fs_busy <= 1'b1;
      ft_busy <= 1'b1;
      fs_timer <= 0;
    end else if (fs_busy) begin
      fs_timer <= fs_timer + 1;
      check(int'(ft_bank) == fs_record.bank && int'(ft_shift) == fs_shift_expected, "bank and shift stable in a pass");
      if (fs_timer == PASS_CYCLES) begin
        ft_done <= 1'b1;
        ft_peak <= 16'(pick_peak());
      end
      if (ft_done) begin
        fs_busy <= 1'b0;
        ft_busy <= 1'b0;
        if (fs_pass < 4) begin
          fs_shift_expected = radix4_rule(ft_peak);
        end else if (fs_pass == 4) begin
          fs_shift_expected = radix2_rule(ft_peak);
        end else begin
          fs_record.split = bit_count(ft_peak) >= 15;
          fs_record.exp = fs_exp + fs_record.split;
          transformed.push_back(fs_record);
        end
      end
    end
  end

  // output stand-in
  bit      os_busy = 1'b0;
  int      os_timer;

  always @(posedge clk) begin
    op_bank_release <= 1'b0;
    op_done <= 1'b0;
    if (rst_n && op_start) begin
      record_t r;
      check(!os_busy, "output start while the output path is busy");
      check(transformed.size() != 0, "output with nothing transformed");
      if (transformed.size() != 0) begin
        r = transformed.pop_front();
        check(int'(op_line) == r.line, $sformatf("output line %0d, expected %0d", op_line, r.line));
        check(int'(op_bank) == r.bank, "output bank");
        check(op_sync == r.sync_err, $sformatf("line %0d op_sync %0d, expected %0d", r.line, op_sync, r.sync_err));
        check(int'(op_probe) == r.probe, $sformatf("line %0d op_probe %0d, expected %0d", r.line, op_probe, r.probe));
        check(int'(op_mu) == r.mu, "op_mu");
        check(int'(op_ref_exp) == r.ref_exp, "op_ref_exp");
        check(int'(op_exp) == r.exp, $sformatf("op_exp %0d, expected %0d", op_exp, r.exp));
        check(int'(op_split_shift) == r.split, "op_split_shift");
        served_seen[r.line]++;
        sync_out += op_sync;
      end
      check((op_bank ? tm1_owner : tm0_owner) == 2'd3, "output owns the bank");
      os_busy <= 1'b1;
      os_timer <= 0;
      op_active <= 1'b1;
    end else if (os_busy) begin
      os_timer <= os_timer + 1;
      if (os_timer == RELEASE_CYCLES) begin
        op_bank_release <= 1'b1;
      end
      if (os_timer == OUTPUT_CYCLES) begin
        op_done <= 1'b1;
        op_active <= 1'b0;
        os_busy <= 1'b0;
        symbols_out++;
      end
    end
  end

  int symbols_done_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      symbols_done_count += symbols_done;
      check(load_active == sl_busy || ld_start || ld_done, "load_active");
    end
  end

  // traffic
  task automatic pulse_start(input int n, input bit tdd, input bit sf);
    sym_start[n] = 1'b1;
    sym_tdd[n] = tdd;
    sym_sf[n] = sf;
  endtask

  int slot_symbol[4];
  int line_base[4];

  // strobes, then last samples half a period later
  task automatic symbol_slot(input bit [3:0] lines, input int late_lines_delay, input bit [3:0] late_lines);
    @(negedge clk);
    for (int n = 0; n < 4; n++) begin
      if (lines[n]) begin
        int position;
        position = slot_symbol[n];
        pulse_start(n, (position % 4) == 0, (position % 8) == 0);
        slot_symbol[n]++;
      end
    end
    @(negedge clk);
    sym_start = '0;
    sym_tdd = '0;
    sym_sf = '0;
    repeat (PERIOD / 2) @(negedge clk);
    for (int n = 0; n < 4; n++) begin
      if (lines[n] && !late_lines[n]) begin
        sym_done[n] = 1'b1;
        sym_base[n] = 11'(line_base[n]);
        line_base[n] = (line_base[n] + 1366) % 2048;
      end
    end
    @(negedge clk);
    sym_done = '0;
    if (late_lines != 0) begin
      repeat (late_lines_delay) @(negedge clk);
      for (int n = 0; n < 4; n++) begin
        if (lines[n] && late_lines[n]) begin
          sym_done[n] = 1'b1;
          sym_base[n] = 11'(line_base[n]);
          line_base[n] = (line_base[n] + 1366) % 2048;
        end
      end
      @(negedge clk);
      sym_done = '0;
      repeat (PERIOD / 2 - late_lines_delay) @(negedge clk);
    end else begin
      repeat (PERIOD / 2) @(negedge clk);
    end
  endtask

  // backpressure and coefficient windows at random
  initial begin
    forever begin
      @(negedge clk);
      tone_valid = ($urandom_range(0, 3) != 0);
      tone_ready = ($urandom_range(0, 3) != 0);
      coef_hold_req = ($urandom_range(0, 15) == 0);
    end
  end

  initial begin
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 128; i++) begin
        probe_store[n][i] = 2'($urandom);
      end
      slot_symbol[n] = 0;
      line_base[n] = 0;
      loads_seen[n] = 0;
      served_seen[n] = 0;
    end
    line_enable = 4'b0111;
    err_enable = 4'b1101;
    mu = {4'd3, 4'd9, 4'd5, 4'd2};
    sync_pos = {6'd1, 6'd1, 6'd1, 6'd1};
    ref_exp = {5'd4, 5'd17, 5'd9, 5'd12};
    probe_len = {7'd2, 7'd5, 7'd0, 7'd3};
    sync_start = {7'd1, 7'd0, 7'd120, 7'd7};

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    sync_start_write = 4'hf;
    @(negedge clk);
    sync_start_write = 4'h0;

    // line 2 joins mid-superframe, so it sees no sync symbol before frm_sf
    slot_symbol[2] = 3;

    // steady symbols, line 3 disabled
    for (int k = 0; k < 6; k++) begin
      symbol_slot(4'b1111, 0, 4'b0000);
    end

    // line 3 enabled from its next record
    line_enable = 4'b1111;
    for (int k = 0; k < 3; k++) begin
      symbol_slot(4'b1111, 0, 4'b0000);
    end

    // Line 3 is served first since it was enabled. Here line 0 drops while
    // it waits and line 1 while it loads, both on a sync symbol, and line 3
    // has nothing pending when its overrun comes.
    alternate_banks = 1'b0;
    fork
      symbol_slot(4'b1111, 0, 4'b0000);
      begin
        repeat (PERIOD / 2 + 200) @(negedge clk);
        check(ld_line == 2'd3, $sformatf("line 3 loads first, not %0d", ld_line));
        overrun[0] = 1'b1;
        @(negedge clk);
        overrun[0] = 1'b0;
        wait (ld_start && ld_line == 2'd1);
        repeat (300) @(negedge clk);
        overrun[1] = 1'b1;
        @(negedge clk);
        overrun[1] = 1'b0;
        repeat (3) @(negedge clk);
        overrun[3] = 1'b1;
        @(negedge clk);
        overrun[3] = 1'b0;
      end
    join

    // line 1 alone, then 2, 3 and 0
    symbol_slot(4'b1111, 2000, 4'b1101);

    for (int k = 0; k < 6; k++) begin
      symbol_slot(4'b1111, 0, 4'b0000);
    end

    // line 1 drops in the cycle its load ends, on a sync symbol
    fork
      symbol_slot(4'b1111, 0, 4'b0000);
      begin
        wait (ld_done && ld_line == 2'd1);
        overrun[1] = 1'b1;
        @(posedge clk);
        @(negedge clk);
        overrun[1] = 1'b0;
      end
    join
    for (int k = 0; k < 2; k++) begin
      symbol_slot(4'b1111, 0, 4'b0000);
    end

    // configuration moves on between symbols
    mu = {4'd1, 4'd2, 4'd3, 4'd4};
    ref_exp = {5'd1, 5'd2, 5'd3, 5'd4};
    err_enable = 4'b0011;
    for (int k = 0; k < 8; k++) begin
      symbol_slot(4'b1111, 0, 4'b0000);
    end

    repeat (4000) @(negedge clk);
    check(loaded.size() == 0 && transformed.size() == 0, "every loaded symbol served");
    check(symbols_done_count == symbols_out, "symbols_done pulses");
    check(drops_seen == 3, $sformatf("%0d drops", drops_seen));
    check(loads_seen[3] == 22, $sformatf("line 3 loads %0d", loads_seen[3]));
    check(loads_seen[0] == 27 && loads_seen[1] == 28 && loads_seen[2] == 28,
          $sformatf("loads %0d %0d %0d", loads_seen[0], loads_seen[1], loads_seen[2]));
    check(served_seen[0] == 27 && served_seen[1] == 26 && served_seen[2] == 28 && served_seen[3] == 22,
          $sformatf("served %0d %0d %0d %0d", served_seen[0], served_seen[1], served_seen[2], served_seen[3]));
    check(sync_out >= 4, $sformatf("%0d sync symbols with errors", sync_out));
    check(waiting_for_valid > 100, $sformatf("%0d cycles of a canceller waiting for a beat", waiting_for_valid));
    $display("tb_seq: %0d line-symbols out (%0d sync with errors), %0d drops, %0d checks, %0d errors", symbols_out, sync_out, drops_seen, checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_seq failed");
    end
    $finish;
  end

endmodule
