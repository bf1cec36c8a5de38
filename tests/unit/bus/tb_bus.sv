module tb_bus;

  // clocks
  // +core_period=<ps> runs the core at another period, because the
  // handshake must not depend on the ratio of the clocks
  logic fab_clk   = 1'b0;
  logic core_clk  = 1'b0;
  int   core_high = 444;
  int   core_low  = 445;

  initial begin
    int period;
    if ($value$plusargs("core_period=%d", period)) begin
      core_high = period / 2;
      core_low  = period - period / 2;
    end
  end

  always #2000 fab_clk = ~fab_clk;

  always begin
    #core_high core_clk = 1'b1;
    #core_low core_clk = 1'b0;
  end

  logic fab_rst_n  = 1'b0;
  logic core_rst_n = 1'b0;

  // fabric side
  logic        hsel   = 1'b0;
  logic [15:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        bus_req;
  logic [15:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        core_ready;

  rfe_ahb u_ahb (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .bus_req    (bus_req),
    .bus_addr   (bus_addr),
    .bus_write  (bus_write),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .bus_error  (bus_error),
    .core_ready (core_ready)
  );

  // core side inputs
  logic [1:0]  probe_line    = '0;
  logic [6:0]  probe_index   = '0;
  logic [7:0]  frame_count   [4] = '{default: '0};
  logic [5:0]  symbol_count  [4] = '{default: '0};
  logic [6:0]  sync_count    [4] = '{default: '0};
  logic [3:0]  sf_seen       = '0;
  logic [3:0]  overrun_event = '0;
  logic [3:0]  parity_error  = '0;
  logic        symbols_done  = 1'b0;
  logic        load_active   = 1'b0;
  logic        fft_active    = 1'b0;
  logic        op_active     = 1'b0;
  logic [1:0]  op_line       = '0;
  logic        tone_ready    = 1'b1;
  logic        hold          = 1'b1;
  logic        query_busy;

  logic [9:0]  ce_len;
  logic [3:0]  inject_parity;
  logic [3:0]  line_enable;
  logic [3:0]  err_enable;
  logic [3:0]  mu [4];
  logic [5:0]  sync_pos [4];
  logic [4:0]  ref_exp [4];
  logic [6:0]  probe_len [4];
  logic [6:0]  sync_start [4];
  logic [3:0]  sync_start_write;
  logic [1:0]  probe_code;
  logic [3:0]  fq_bus_en;
  logic        fq_bus_we;
  logic        fq_bus_fill;
  logic [7:0]  fq_bus_addr;
  logic [2:0]  fq_bus_lane;
  logic [31:0] fq_bus_wdata;
  logic [31:0] fq_bus_rdata [4];
  logic [7:0]  query_addr;
  logic        coef_hold_req;

  rfe_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error),
    .core_ready    (core_ready),
    .ce_len        (ce_len),
    .inject_parity (inject_parity),
    .line_enable   (line_enable),
    .err_enable    (err_enable),
    .mu0           (mu[0]),
    .mu1           (mu[1]),
    .mu2           (mu[2]),
    .mu3           (mu[3]),
    .sync_pos0     (sync_pos[0]),
    .sync_pos1     (sync_pos[1]),
    .sync_pos2     (sync_pos[2]),
    .sync_pos3     (sync_pos[3]),
    .ref_exp0      (ref_exp[0]),
    .ref_exp1      (ref_exp[1]),
    .ref_exp2      (ref_exp[2]),
    .ref_exp3      (ref_exp[3]),
    .probe_len0    (probe_len[0]),
    .probe_len1    (probe_len[1]),
    .probe_len2    (probe_len[2]),
    .probe_len3    (probe_len[3]),
    .sync_start0   (sync_start[0]),
    .sync_start1   (sync_start[1]),
    .sync_start2   (sync_start[2]),
    .sync_start3   (sync_start[3]),
    .sync_start_write (sync_start_write),
    .probe_line    (probe_line),
    .probe_index   (probe_index),
    .probe_code    (probe_code),
    .frame_count0  (frame_count[0]),
    .frame_count1  (frame_count[1]),
    .frame_count2  (frame_count[2]),
    .frame_count3  (frame_count[3]),
    .symbol_count0 (symbol_count[0]),
    .symbol_count1 (symbol_count[1]),
    .symbol_count2 (symbol_count[2]),
    .symbol_count3 (symbol_count[3]),
    .sync_count0   (sync_count[0]),
    .sync_count1   (sync_count[1]),
    .sync_count2   (sync_count[2]),
    .sync_count3   (sync_count[3]),
    .sf_seen       (sf_seen),
    .overrun_event (overrun_event),
    .parity_error  (parity_error),
    .symbols_done  (symbols_done),
    .load_active   (load_active),
    .fft_active    (fft_active),
    .fq_bus_en     (fq_bus_en),
    .fq_bus_we     (fq_bus_we),
    .fq_bus_fill   (fq_bus_fill),
    .fq_bus_addr   (fq_bus_addr),
    .fq_bus_lane   (fq_bus_lane),
    .fq_bus_wdata  (fq_bus_wdata),
    .fq_bus_rdata0 (fq_bus_rdata[0]),
    .fq_bus_rdata1 (fq_bus_rdata[1]),
    .fq_bus_rdata2 (fq_bus_rdata[2]),
    .fq_bus_rdata3 (fq_bus_rdata[3]),
    .op_active     (op_active),
    .op_line       (op_line),
    .hold          (hold),
    .query_busy    (query_busy),
    .query_addr    (query_addr),
    .coef_hold_req (coef_hold_req)
  );

  // coefficient memories
  logic [3:0]   eq_rd_en;
  logic [3:0]   eq_wr_en;
  logic [7:0]   eq_addr;
  logic [255:0] eq_wr_data;
  logic [255:0] eq_rd_data [4];
  logic [3:0]   eq_rd_valid;

  for (genvar line = 0; line < 4; line++) begin : gen_mem
    rfe_feq_ram u_ram (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (1'b0),
      .eq_rd_en   (eq_rd_en[line]),
      .eq_rd_addr (eq_addr),
      .eq_wr_en   (eq_wr_en[line]),
      .eq_wr_addr (eq_addr),
      .eq_wr_data (eq_wr_data),
      .bus_en     (fq_bus_en[line]),
      .bus_we     (fq_bus_we),
      .bus_fill   (fq_bus_fill),
      .bus_addr   (fq_bus_addr),
      .bus_lane   (fq_bus_lane),
      .bus_wdata  (fq_bus_wdata),
      .rd_data    (eq_rd_data[line]),
      .rd_valid   (eq_rd_valid[line]),
      .bus_rdata  (fq_bus_rdata[line])
    );

    feq_port_checker u_check (
      .clk      (core_clk),
      .eq_rd_en (eq_rd_en[line]),
      .eq_wr_en (eq_wr_en[line]),
      .bus_en   (fq_bus_en[line]),
      .bus_we   (fq_bus_we),
      .bus_fill (fq_bus_fill),
      .bus_addr (fq_bus_addr)
    );
  end

  // hold register of the sequencer
  // tone_ready low stands for a beat offered and not taken, since the
  // bench has no tone link
  always_ff @(posedge core_clk)
    hold <= !tone_ready || !op_active || coef_hold_req;

  // tone_ready dropped at random, one cycle in ready_drop_rate
  int ready_drop_rate = 0;

  always @(negedge core_clk) begin
    if (ready_drop_rate != 0)
      tone_ready = $urandom_range(1, ready_drop_rate) != 1;
  end

  // equalizer stand-in
  // One word at a time is read in an unheld cycle, kept in flight for a few
  // unheld cycles and written back, plus eq_delta on every I and Q.
  logic         eq_enable   = 1'b0;
  logic         eq_on_request = 1'b0;
  logic         eq_delta    = 1'b0;
  logic         eq_pin      = 1'b0;
  logic [7:0]   eq_pin_word = '0;
  logic         eq_in_flight   = 1'b0;
  logic [7:0]   eq_flight_word = '0;
  logic [7:0]   eq_next_word   = '0;
  logic         eq_data_valid  = 1'b0;
  logic [255:0] eq_data        = '0;
  int           eq_age         = 0;
  logic         eq_read;
  logic         eq_write;

  assign eq_read  = !eq_in_flight && eq_enable && op_active && !hold && (!eq_on_request || coef_hold_req);
  assign eq_write = eq_in_flight && eq_data_valid && !hold && eq_age >= 4
                    && !(eq_pin && eq_flight_word == eq_pin_word);
  assign eq_addr  = eq_in_flight ? eq_flight_word : (eq_pin ? eq_pin_word : eq_next_word);
  assign eq_rd_en = eq_read ? 4'b0001 << op_line : 4'b0000;
  assign eq_wr_en = eq_write ? 4'b0001 << op_line : 4'b0000;
  assign query_busy = op_active && eq_in_flight && query_addr == eq_flight_word;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      eq_wr_data[32 * lane + 16 +: 16] = eq_data[32 * lane + 16 +: 16] + 16'(eq_delta);
      eq_wr_data[32 * lane +: 16]      = eq_data[32 * lane +: 16] + 16'(eq_delta);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eq_in_flight <= 1'b0;
    end else if (eq_read) begin
      eq_in_flight   <= 1'b1;
      eq_flight_word <= eq_addr;
      eq_age         <= 0;
      eq_data_valid  <= 1'b0;
    end else if (eq_in_flight) begin
      if (eq_rd_valid[op_line] && !eq_data_valid) begin
        eq_data       <= eq_rd_data[op_line];
        eq_data_valid <= 1'b1;
      end
      if (!hold)
        eq_age <= eq_age + 1;
      if (eq_write) begin
        eq_in_flight <= 1'b0;
        eq_next_word <= eq_next_word + 8'd37;
      end
    end
  end

  // monitors
  int ack_rises       = 0;
  logic ack_before    = 1'b0;

  always @(posedge core_clk) begin
    if (bus_ack && !ack_before)
      ack_rises++;
    ack_before <= bus_ack;
  end

  int failures        = 0;
  int checks          = 0;
  int inject_count [4] = '{default: 0};
  int hold_req_cycles = 0;
  int ready_low_cycles = 0;
  int bus_write_cycles = 0;
  int sync_write_count [4] = '{default: 0};
  logic [6:0] sync_value_at_write [4];

  always @(posedge core_clk) begin
    for (int line = 0; line < 4; line++) begin
      if (inject_parity[line])
        inject_count[line]++;
      if (sync_start_write[line]) begin
        sync_write_count[line]++;
        sync_value_at_write[line] = sync_start[line];
      end
      if (fq_bus_en[line] && op_active && op_line == 2'(line) && !hold) begin
        failures++;
        $display("FAIL %0t bus access to line %0d in an unheld output cycle", $time, line);
      end
      if (fq_bus_en[line] && op_active && op_line == 2'(line) && eq_in_flight
          && eq_flight_word == fq_bus_addr) begin
        failures++;
        $display("FAIL %0t bus access to word %0d of line %0d in flight", $time, fq_bus_addr, line);
      end
    end
    if (coef_hold_req)
      hold_req_cycles++;
    if (core_rst_n && !core_ready)
      ready_low_cycles++;
    if (fq_bus_en != 4'b0000 && fq_bus_we)
      bus_write_cycles++;
  end

  function automatic void check(logic condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t %s", $time, message);
    end
  endfunction

  // memory back door
  function automatic logic [255:0] peek(int line, int word);
    case (line)
      0: return gen_mem[0].u_ram.u_ram.mem[word];
      1: return gen_mem[1].u_ram.u_ram.mem[word];
      2: return gen_mem[2].u_ram.u_ram.mem[word];
      default: return gen_mem[3].u_ram.u_ram.mem[word];
    endcase
  endfunction

  task automatic poke(int line, int word, logic [255:0] value);
    case (line)
      0: gen_mem[0].u_ram.u_ram.mem[word] = value;
      1: gen_mem[1].u_ram.u_ram.mem[word] = value;
      2: gen_mem[2].u_ram.u_ram.mem[word] = value;
      default: gen_mem[3].u_ram.u_ram.mem[word] = value;
    endcase
  endtask

  function automatic int memory_errors();
    return gen_mem[0].u_check.errors + gen_mem[1].u_check.errors
         + gen_mem[2].u_check.errors + gen_mem[3].u_check.errors;
  endfunction

  function automatic logic [31:0] pattern(int line, int word, int lane);
    return {8'(line), 8'(word), 8'(lane), 8'ha5};
  endfunction

  function automatic int word_of(int tone);
    logic [7:0] low;
    low = 8'(tone);
    return int'({low[1:0], low[3:2], low[5:4], low[7:6]});
  endfunction

  function automatic logic [15:0] coef_address(int line, int tone);
    return 16'h8000 + 16'(line) * 16'h2000 + 16'(tone) * 16'd4;
  endfunction

  function automatic logic [31:0] lane_of(logic [255:0] word, int lane);
    return word[32 * lane +: 32];
  endfunction

  task automatic fill_pattern();
    logic [255:0] value;
    for (int line = 0; line < 4; line++) begin
      for (int word = 0; word < 256; word++) begin
        for (int lane = 0; lane < 8; lane++)
          value[32 * lane +: 32] = pattern(line, word, lane);
        poke(line, word, value);
      end
    end
  endtask

  // AHB master
  // Signals change at the falling edge. A call starts in the cycle it is
  // made, so consecutive calls overlap an address phase with the last cycle
  // of the previous data phase.
  time fab_rise_time = 0;
  int  longest_transfer = 0;
  int  transfer_limit = 32;

  always @(posedge fab_clk)
    fab_rise_time = $time;

  task automatic ahb(input logic write, input logic [15:0] address, input logic [31:0] data,
                     input logic [2:0] size, output logic [31:0] rdata, output logic error);
    int error_waits;
    int waits;
    if (fab_clk || $time != fab_rise_time + 2000)
      @(negedge fab_clk);
    while (!hreadyout)
      @(negedge fab_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    @(negedge fab_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error_waits = 0;
    waits = 0;
    while (!hreadyout) begin
      if (hresp)
        error_waits++;
      @(negedge fab_clk);
      waits++;
      if (waits > 5000) begin
        failures++;
        $display("FAIL %0t transfer to %h never ends", $time, address);
        break;
      end
    end
    error = hresp;
    rdata = hrdata;
    if (waits + 1 > longest_transfer)
      longest_transfer = waits + 1;
    if (core_high + core_low <= 889 && fab_rst_n && waits + 1 > transfer_limit) begin
      failures++;
      $display("FAIL %0t transfer to %h takes %0d cycles after its address phase", $time, address, waits + 1);
    end
    if (error && error_waits != 1) begin
      failures++;
      $display("FAIL %0t ERROR response to %h is not two cycles", $time, address);
    end
    if (!error && error_waits != 0) begin
      failures++;
      $display("FAIL %0t hresp high during an OKAY transfer to %h", $time, address);
    end
  endtask

  task automatic write32(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb(1'b1, address, data, 3'b010, rdata, error);
    check(!error, $sformatf("write %h gets OKAY", address));
  endtask

  task automatic read32(logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb(1'b0, address, 32'h0, 3'b010, data, error);
    check(!error, $sformatf("read %h gets OKAY", address));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    read32(address, data);
    check(data === expected, $sformatf("read %h = %h, expected %h", address, data, expected));
  endtask

  task automatic expect_error(logic write, logic [15:0] address, logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    ahb(write, address, 32'hffff_ffff, size, rdata, error);
    check(error, $sformatf("%s %h size %0d gets ERROR", write ? "write" : "read", address, size));
  endtask

  // retry until OKAY, returns the number of ERROR responses
  task automatic wait_bus_ready(output int errors_seen);
    logic [31:0] rdata;
    logic error;
    errors_seen = 0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb(1'b0, 16'h0000, 32'h0, 3'b010, rdata, error);
      if (!error)
        break;
      errors_seen++;
    end
    check(errors_seen < 200, "bus becomes ready");
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse(ref logic [3:0] signal, input int line, input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      signal[line] = 1'b1;
      @(negedge core_clk);
      signal[line] = 1'b0;
    end
  endtask

  task automatic pin_word(int word);
    eq_pin_word = 8'(word);
    eq_pin      = 1'b1;
    eq_enable   = 1'b1;
    while (!(eq_in_flight && eq_flight_word == 8'(word)))
      @(negedge core_clk);
  endtask

  task automatic release_pin();
    @(negedge core_clk);
    eq_enable = 1'b0;
    eq_pin    = 1'b0;
    while (eq_in_flight)
      @(negedge core_clk);
  endtask

  // until a bus access waits for a word in flight
  task automatic wait_busy();
    while (!(u_regs.coef_state == u_regs.COEF_BUSY && !u_regs.engine_fill))
      @(negedge core_clk);
  endtask

  // tests
  task automatic test_reset_values();
    logic [31:0] data;
    logic error;
    int errors_seen;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    check(hreadyout === 1'b1 && hresp === 1'b0, "first cycle after fabric reset is OKAY idle");
    ahb(1'b0, 16'h0000, 32'h0, 3'b010, data, error);
    check(error, "access in the first cycle after a fabric reset gets ERROR");
    wait_bus_ready(errors_seen);

    expect_read(16'h0000, 32'h5246_4501);
    expect_read(16'h0004, 32'd320);
    expect_read(16'h0008, 32'h2000_0000);
    expect_read(16'h000c, 32'h0);
    expect_read(16'h0010, 32'h0);
    for (int line = 0; line < 4; line++) begin
      for (int offset = 0; offset < 7; offset++)
        expect_read(16'h0100 + 16'(line) * 16'h40 + 16'(offset) * 16'd4, 32'h0);
      for (int word = 0; word < 8; word++)
        expect_read(16'h1000 + 16'(line) * 16'h20 + 16'(word) * 16'd4, 32'h0);
    end
    check(ce_len == 10'd320 && line_enable == 4'h0 && err_enable == 4'h0, "configuration outputs after reset");
    check(coef_hold_req == 1'b0 && fq_bus_en == 4'h0, "no coefficient access after reset");
  endtask

  task automatic test_read_write();
    logic [31:0] data;
    write32(16'h0004, 32'hffff_ffff);
    expect_read(16'h0004, 32'h0000_03ff);
    write32(16'h0004, 32'h0000_0155);
    expect_read(16'h0004, 32'h0000_0155);
    check(ce_len == 10'h155, "ce_len output");
    write32(16'h0008, 32'h1234_8765);
    expect_read(16'h0008, 32'h1234_8765);

    for (int line = 0; line < 4; line++) begin
      logic [15:0] base;
      base = 16'h0100 + 16'(line) * 16'h40;
      write32(base, 32'hffff_ffff);
      expect_read(base, 32'h7f1f_3ff3);
      data = {1'b0, 7'(line + 100), 3'b0, 5'(line + 17), 2'b0, 6'(line + 40), 4'(line + 9), 2'b0,
              1'(line), 1'(line + 1)};
      write32(base, data | 32'h80e0_c00c);
      expect_read(base, data);
      check(line_enable[line] == data[0] && err_enable[line] == data[1], "enable outputs");
      check(mu[line] == data[7:4] && sync_pos[line] == data[13:8], "mu and sync position outputs");
      check(ref_exp[line] == data[20:16] && probe_len[line] == data[30:24], "reference exponent and probe length outputs");
      begin
        int counts [4];
        logic [6:0] old;
        counts = sync_write_count;
        old    = sync_start[line];
        write32(base + 16'h4, 32'hffff_ff80 | 32'(line + 5));
        expect_read(base + 16'h4, 32'(line + 5));
        check(sync_start[line] == 7'(line + 5), "sync start output");
        for (int other = 0; other < 4; other++)
          check(sync_write_count[other] == counts[other] + (other == line ? 1 : 0),
                "one SYNC_START write pulse on its own line");
        check(sync_value_at_write[line] == old, "SYNC_START write pulse comes before the new value");
      end
    end
  endtask

  task automatic test_errors();
    logic [31:0] saved;
    int unmapped [11] = '{32'h0014, 32'h0038, 32'h003c, 32'h0040, 32'h00fc, 32'h011c,
                          32'h01fc, 32'h0200, 32'h1080, 32'h2000, 32'h7ffc};
    read32(16'h0004, saved);

    // read-only registers
    expect_error(1'b1, 16'h0000, 3'b010);
    expect_error(1'b1, 16'h000c, 3'b010);
    expect_error(1'b1, 16'h0010, 3'b010);
    for (int line = 0; line < 4; line++) begin
      expect_error(1'b1, 16'h010c + 16'(line) * 16'h40, 3'b010);
      expect_error(1'b1, 16'h0110 + 16'(line) * 16'h40, 3'b010);
      expect_error(1'b1, 16'h0114 + 16'(line) * 16'h40, 3'b010);
    end
    expect_read(16'h0000, 32'h5246_4501);
    expect_read(16'h0010, 32'h0);
    expect_read(16'h010c, 32'h0);

    // unmapped addresses
    foreach (unmapped[index]) begin
      expect_error(1'b0, 16'(unmapped[index]), 3'b010);
      expect_error(1'b1, 16'(unmapped[index]), 3'b010);
    end

    // IDLE and BUSY transfers, and transfers to another slave
    for (int index = 0; index < 3; index++) begin
      @(negedge fab_clk);
      hsel   = index != 2;
      htrans = index == 0 ? 2'b00 : (index == 1 ? 2'b01 : 2'b10);
      haddr  = 16'h0004;
      hwrite = 1'b1;
      hsize  = 3'b010;
      @(negedge fab_clk);
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = 32'h0000_0077;
      check(hreadyout && !hresp && !bus_req, "no transfer started without selection and NONSEQ or SEQ");
    end
    core_cycles(20);
    check(!bus_req && !bus_ack, "no request after IDLE, BUSY or deselected transfers");

    // size and alignment
    expect_error(1'b1, 16'h0004, 3'b000);
    expect_error(1'b1, 16'h0004, 3'b001);
    expect_error(1'b1, 16'h0004, 3'b011);
    expect_error(1'b0, 16'h0004, 3'b001);
    expect_error(1'b1, 16'h0006, 3'b010);
    expect_error(1'b1, 16'h0005, 3'b010);
    expect_error(1'b0, 16'h8002, 3'b010);
    expect_read(16'h0004, saved);
  endtask

  task automatic test_status();
    logic [31:0] data;

    // live status
    frame_count  = '{8'h12, 8'h34, 8'h56, 8'hff};
    symbol_count = '{6'h01, 6'h22, 6'h3f, 6'h15};
    sync_count   = '{7'h05, 7'h7f, 7'h40, 7'h2a};
    sf_seen      = 4'b1010;
    for (int line = 0; line < 4; line++) begin
      expect_read(16'h0114 + 16'(line) * 16'h40,
                  {9'b0, sync_count[line], 2'b0, symbol_count[line], frame_count[line]});
      expect_read(16'h0108 + 16'(line) * 16'h40, {29'b0, sf_seen[line], 2'b00});
    end
    load_active = 1'b1;
    expect_read(16'h000c, 32'h40);
    load_active = 1'b0;
    fft_active  = 1'b1;
    expect_read(16'h000c, 32'h20);
    fft_active  = 1'b0;
    op_active   = 1'b1;
    op_line     = 2'd3;
    expect_read(16'h000c, 32'h10);
    op_active   = 1'b0;
    for (int index = 0; index < 1000; index++) begin
      @(negedge core_clk);
      symbols_done = 1'b1;
      @(negedge core_clk);
      symbols_done = 1'b0;
    end
    expect_read(16'h0010, 32'd1000);

    // sticky bits and counters
    sf_seen = 4'b0000;
    pulse(overrun_event, 1, 3);
    pulse(parity_error, 2, 5);
    expect_read(16'h0148, 32'h1);
    expect_read(16'h014c, 32'd3);
    expect_read(16'h0188, 32'h2);
    expect_read(16'h0190, 32'd5);
    expect_read(16'h0108, 32'h0);
    write32(16'h0148, 32'h2);
    expect_read(16'h0148, 32'h1);
    write32(16'h0148, 32'hffff_fffd);
    expect_read(16'h0148, 32'h0);
    sf_seen = 4'b0100;
    write32(16'h0188, 32'h7);
    expect_read(16'h0188, 32'h4);
    expect_read(16'h014c, 32'd3);

    // an event in the cycle of the clear wins
    // The event input is registered once, so it is raised in the cycle in
    // which the write is decoded (bus state 1) to meet the clear.
    pulse(overrun_event, 0, 1);
    fork
      write32(16'h0108, 32'h1);
      begin
        while (int'(u_regs.bus_state) != 1)
          @(negedge core_clk);
        overrun_event[0] = 1'b1;
        @(negedge core_clk);
        overrun_event[0] = 1'b0;
      end
    join
    expect_read(16'h0108, 32'h1);
    write32(16'h0108, 32'h1);
    expect_read(16'h0108, 32'h0);

    // saturation
    pulse(overrun_event, 3, 65540);
    pulse(parity_error, 3, 65536);
    expect_read(16'h01cc, 32'h0000_ffff);
    expect_read(16'h01d0, 32'h0000_ffff);
    sf_seen = 4'b0000;
    write32(16'h01c8, 32'h3);
    write32(16'h0108, 32'h3);
  endtask

  task automatic test_line_ctrl();
    int saved [4];
    foreach (inject_count[line])
      saved[line] = inject_count[line];
    write32(16'h0198, 32'h2);
    core_cycles(4);
    expect_read(16'h0198, 32'h0);
    check(inject_count[2] == saved[2] + 1, "one parity injection pulse on line 2");
    check(inject_count[0] == saved[0] && inject_count[1] == saved[1] && inject_count[3] == saved[3],
          "no parity injection on other lines");
    write32(16'h0158, 32'hffff_fffc);
    core_cycles(4);
    check(inject_count[1] == saved[1], "reserved LINE_CTRL bits do nothing");
    check(fq_bus_en == 4'h0 && u_regs.fill_busy == 4'h0, "reserved LINE_CTRL bits start no fill");
  endtask

  task automatic test_probe();
    logic [31:0] words [32];
    foreach (words[slot]) begin
      words[slot] = $urandom();
      write32(16'h1000 + 16'(slot) * 16'd4, words[slot]);
    end
    foreach (words[slot])
      expect_read(16'h1000 + 16'(slot) * 16'd4, words[slot]);

    // lookup, one cycle behind its inputs
    for (int line = 0; line < 4; line++) begin
      for (int index = 0; index < 128; index++) begin
        @(negedge core_clk);
        probe_line  = 2'(line);
        probe_index = 7'(index);
        @(negedge core_clk);
        check(probe_code == words[line * 8 + index / 16][2 * (index % 16) +: 2],
              $sformatf("probe code of line %0d element %0d", line, index));
      end
    end
  endtask

  task automatic test_coefficients();
    logic [31:0] data;
    logic [255:0] word;
    int tone;
    fill_pattern();

    // read map, every tone of line 1
    for (tone = 0; tone < 2048; tone++) begin
      read32(coef_address(1, tone), data);
      check(data == pattern(1, word_of(tone), tone / 256),
            $sformatf("tone %0d of line 1 reads word %0d lane %0d", tone, word_of(tone), tone / 256));
    end

    // write and read back
    for (int index = 0; index < 96; index++) begin
      int line;
      logic [255:0] old;
      logic [31:0] value;
      line  = index % 4;
      tone  = index < 8 ? (index * 293) % 2048 : 32'($urandom_range(0, 2047));
      if (index == 0)
        tone = 2047;
      value = $urandom();
      old   = peek(line, word_of(tone));
      write32(coef_address(line, tone), value);
      word = peek(line, word_of(tone));
      for (int lane = 0; lane < 8; lane++) begin
        if (lane == tone / 256)
          check(lane_of(word, lane) == value, $sformatf("tone %0d of line %0d written", tone, line));
        else
          check(lane_of(word, lane) == lane_of(old, lane), "other lanes of the word kept");
      end
      expect_read(coef_address(line, tone), value);
    end
    check(memory_errors() == 0, "memory port rules during plain accesses");
  endtask

  task automatic test_fill();
    logic [31:0] data;
    logic [255:0] expected;
    int word;
    fill_pattern();
    write32(16'h0008, 32'h1357_2468);
    write32(16'h0158, 32'h1);
    read32(16'h000c, data);
    check(data[3:0] == 4'b0010, "fill busy shows line 1");
    do
      read32(16'h000c, data);
    while (data[3:0] != 4'b0000);
    expected = {8{32'h1357_2468}};
    for (word = 0; word < 256; word++) begin
      check(peek(1, word) == expected, $sformatf("word %0d of line 1 filled", word));
      check(peek(0, word) == {pattern(0, word, 7), pattern(0, word, 6), pattern(0, word, 5), pattern(0, word, 4),
                              pattern(0, word, 3), pattern(0, word, 2), pattern(0, word, 1), pattern(0, word, 0)},
            "line 0 untouched by the fill of line 1");
    end

    // two lines queued, then accesses to a line being filled
    write32(16'h0008, 32'h0bad_cafe);
    write32(16'h01d8, 32'h1);
    write32(16'h0198, 32'h1);
    read32(16'h000c, data);
    check(data[3:0] == 4'b1100, "fill busy shows lines 2 and 3");
    expect_error(1'b1, coef_address(2, 1000), 3'b010);
    expect_error(1'b0, coef_address(3, 77), 3'b010);
    read32(16'h000c, data);
    check(data[3:2] != 2'b00, "accesses refused while their line is being filled");
    write32(coef_address(0, 1000), 32'h5555_aaaa);
    expect_read(coef_address(0, 1000), 32'h5555_aaaa);
    do
      read32(16'h000c, data);
    while (data[3:0] != 4'b0000);
    for (word = 0; word < 256; word++) begin
      check(peek(3, word) == {8{32'h0bad_cafe}}, $sformatf("word %0d of line 3 filled", word));
      check(peek(2, word) == {8{32'h0bad_cafe}}, $sformatf("word %0d of line 2 filled", word));
    end
    write32(coef_address(2, 1000), 32'h5555_aaaa);
    expect_read(coef_address(2, 1000), 32'h5555_aaaa);
    expect_read(coef_address(2, 1001), 32'h0bad_cafe);
    check(memory_errors() == 0, "memory port rules during fills");
  endtask

  task automatic measure_access(int line, int tone, logic [31:0] value, output int core_wait);
    logic [31:0] data;
    logic error;
    int cycles;
    cycles = 0;
    fork
      begin
        ahb(1'b1, coef_address(line, tone), value, 3'b010, data, error);
        check(!error, "coefficient write during an output phase gets OKAY");
      end
      begin
        while (bus_ack)
          @(posedge core_clk);
        while (!u_regs.req_sync)
          @(posedge core_clk);
        while (!bus_ack) begin
          @(posedge core_clk);
          cycles++;
        end
      end
    join
    core_wait = cycles;
  endtask

  task automatic test_output_phase();
    int core_wait;
    int worst;
    logic [31:0] value;
    int tone;
    fill_pattern();
    eq_delta  = 1'b0;
    eq_enable = 1'b1;
    op_line   = 2'd2;
    op_active = 1'b1;

    // running output phase
    tone_ready = 1'b1;
    worst = 0;
    for (int index = 0; index < 48; index++) begin
      tone  = $urandom_range(0, 2047);
      value = $urandom();
      measure_access(2, tone, value, core_wait);
      if (core_wait > worst)
        worst = core_wait;
      expect_read(coef_address(2, tone), value);
    end
    $display("output phase running: longest core-side access %0d cycles", worst);

    // long backpressure, on words other than the one left in flight
    tone_ready = 1'b0;
    worst = 0;
    for (int index = 0; index < 32; index++) begin
      do
        tone = $urandom_range(0, 2047);
      while (eq_in_flight && 8'(word_of(tone)) == eq_flight_word);
      value = $urandom();
      measure_access(2, tone, value, core_wait);
      if (core_wait > worst)
        worst = core_wait;
      expect_read(coef_address(2, tone), value);
    end
    $display("output phase held: longest core-side access %0d cycles", worst);
    check(worst <= 10, "access during a long hold ends within a few core cycles");
    tone_ready = 1'b1;

    // another line in its output phase
    for (int index = 0; index < 16; index++) begin
      tone  = $urandom_range(0, 2047);
      value = $urandom();
      write32(coef_address(0, tone), value);
      expect_read(coef_address(0, tone), value);
    end

    // fill during the output phase
    write32(16'h0008, 32'h7777_1111);
    write32(16'h0198, 32'h1);
    begin
      logic [31:0] data;
      do
        read32(16'h000c, data);
      while (data[3:0] != 4'b0000);
    end
    eq_enable = 1'b0;
    while (eq_in_flight)
      @(negedge core_clk);
    for (int word = 0; word < 256; word++)
      check(peek(2, word) == {8{32'h7777_1111}}, $sformatf("word %0d of line 2 filled during its output phase", word));

    op_active = 1'b0;
    check(memory_errors() == 0, "memory port rules during output phases");
  endtask

  task automatic test_in_flight();
    logic [255:0] old;
    logic [255:0] word;
    logic [31:0] data;
    logic error;
    logic done;
    int tone;
    int lane;
    int hold_before;
    fill_pattern();
    eq_delta   = 1'b1;
    tone_ready = 1'b1;
    op_line    = 2'd1;
    op_active  = 1'b1;

    // write to a word in flight
    tone = 1234;
    lane = tone / 256;
    pin_word(word_of(tone));
    old = peek(1, word_of(tone));
    done = 1'b0;
    fork
      begin
        ahb(1'b1, coef_address(1, tone), 32'hdead_beef, 3'b010, data, error);
        check(!error, "write to a word in flight gets OKAY");
        done = 1'b1;
      end
      begin
        wait_busy();
        hold_before = hold_req_cycles;
        core_cycles(24);
        check(!done, "write to a word in flight waits for the write-back");
        check(hold_req_cycles - hold_before <= 1, "no hold is asked for while the word is in flight");
        release_pin();
      end
    join
    word = peek(1, word_of(tone));
    for (int index = 0; index < 8; index++) begin
      if (index == lane)
        check(lane_of(word, index) == 32'hdead_beef, "bus write lands after the write-back");
      else
        check(lane_of(word, index) == lane_of(old, index) + 32'h0001_0001, "write-back kept in other lanes");
    end

    // read of a word in flight
    tone = 77;
    pin_word(word_of(tone));
    old = peek(1, word_of(tone));
    done = 1'b0;
    fork
      begin
        ahb(1'b0, coef_address(1, tone), 32'h0, 3'b010, data, error);
        check(!error, "read of a word in flight gets OKAY");
        done = 1'b1;
      end
      begin
        wait_busy();
        core_cycles(24);
        check(!done, "read of a word in flight waits for the write-back");
        release_pin();
      end
    join
    check(data == lane_of(old, tone / 256) + 32'h0001_0001, "read of a word in flight returns the updated value");

    // the equalizer reads the word in the cycle the hold is asked for
    tone = 1500;
    old  = peek(1, word_of(tone));
    @(negedge core_clk);
    eq_next_word  = 8'(word_of(tone));
    eq_on_request = 1'b1;
    eq_enable     = 1'b1;
    write32(coef_address(1, tone), 32'h600d_d00d);
    eq_enable     = 1'b0;
    eq_on_request = 1'b0;
    while (eq_in_flight)
      @(negedge core_clk);
    word = peek(1, word_of(tone));
    for (int index = 0; index < 8; index++) begin
      if (index == tone / 256)
        check(lane_of(word, index) == 32'h600d_d00d, "bus write lands after a write-back that raced the hold");
      else
        check(lane_of(word, index) == lane_of(old, index) + 32'h0001_0001, "write-back that raced the hold kept");
    end
    op_active = 1'b0;
    eq_delta  = 1'b0;
    check(memory_errors() == 0, "memory port rules with words in flight");
  endtask

  // A word in flight in a pipeline held by the link. An access to it ends
  // with ERROR and no effect, and every other access completes in held
  // cycles.
  task automatic test_link_held();
    logic [255:0] old;
    logic [255:0] word;
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    int writes_before;
    int tone;
    int refused;
    int completed;
    fill_pattern();
    eq_delta   = 1'b1;
    tone_ready = 1'b1;
    op_line    = 2'd1;
    op_active  = 1'b1;

    // held for as long as the test needs
    tone = 900;
    pin_word(word_of(tone));
    eq_enable = 1'b0;
    @(negedge core_clk);
    tone_ready = 1'b0;
    eq_pin     = 1'b0;
    old = peek(1, word_of(tone));
    writes_before = bus_write_cycles;
    ahb(1'b1, coef_address(1, tone), 32'h1111_2222, 3'b010, data, error);
    check(error, "write to a word held in flight gets ERROR");
    ahb(1'b0, coef_address(1, tone), 32'h0, 3'b010, data, error);
    check(error, "read of a word held in flight gets ERROR");
    check(peek(1, word_of(tone)) == old && bus_write_cycles == writes_before,
          "refused accesses have no effect");
    write32(coef_address(1, tone + 1), 32'h3333_4444);
    expect_read(coef_address(1, tone + 1), 32'h3333_4444);
    check(eq_in_flight, "the word stays in flight while the link holds");
    @(negedge core_clk);
    tone_ready = 1'b1;
    while (eq_in_flight)
      @(negedge core_clk);
    word = peek(1, word_of(tone));
    for (int lane = 0; lane < 8; lane++)
      check(lane_of(word, lane) == lane_of(old, lane) + 32'h0001_0001, "write-back after the link hold");

    // tone_ready dropped at random while an access waits for the word
    refused = 0;
    completed = 0;
    for (int trial = 0; trial < 32; trial++) begin
      tone  = 64 * trial + 5;
      value = $urandom();
      pin_word(word_of(tone));
      eq_enable = 1'b0;
      old = peek(1, word_of(tone));
      ready_drop_rate = 6 + trial % 10;
      fork
        begin
          ahb(1'b1, coef_address(1, tone), value, 3'b010, data, error);
        end
        begin
          wait_busy();
          core_cycles(trial % 16);
          @(negedge core_clk);
          eq_pin = 1'b0;
        end
      join
      ready_drop_rate = 0;
      @(negedge core_clk);
      tone_ready = 1'b1;
      while (eq_in_flight)
        @(negedge core_clk);
      word = peek(1, word_of(tone));
      if (error)
        refused++;
      else
        completed++;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane == tone / 256 && !error)
          check(lane_of(word, lane) == value, "write that waited lands after the write-back");
        else
          check(lane_of(word, lane) == lane_of(old, lane) + 32'h0001_0001,
                "write-back kept, and a refused write has no effect");
      end
    end
    $display("link drops while waiting: %0d accesses refused, %0d completed", refused, completed);
    check(refused > 0 && completed > 0, "both outcomes met under random drops");

    // a fill meets a word held in flight and gives way to bus accesses
    write32(16'h0008, 32'h4444_5555);
    tone = 1700;
    pin_word(word_of(tone));
    eq_enable = 1'b0;
    @(negedge core_clk);
    tone_ready = 1'b0;
    eq_pin     = 1'b0;
    write32(16'h0158, 32'h1);
    while (!(u_regs.coef_state == u_regs.COEF_BUSY && u_regs.engine_fill))
      @(negedge core_clk);
    core_cycles(100);
    check(u_regs.coef_state == u_regs.COEF_BUSY && u_regs.engine_fill, "the fill waits on the held word");
    write32(coef_address(0, 33), 32'h7777_8888);
    expect_read(coef_address(0, 33), 32'h7777_8888);
    expect_error(1'b0, coef_address(1, 34), 3'b010);
    read32(16'h000c, data);
    check(data[3:0] == 4'b0010, "fill of line 1 busy while the link holds");
    @(negedge core_clk);
    tone_ready = 1'b1;
    do
      read32(16'h000c, data);
    while (data[3:0] != 4'b0000);
    for (int index = 0; index < 256; index++)
      check(peek(1, index) == {8{32'h4444_5555}}, $sformatf("word %0d of line 1 filled", index));
    op_active = 1'b0;
    eq_delta  = 1'b0;
    check(memory_errors() == 0, "memory port rules while the link holds");
  endtask

  task automatic test_core_reset();
    logic [255:0] old;
    logic [31:0] data;
    logic error;
    int errors_seen;
    int writes_before;
    int tone;
    fill_pattern();
    tone_ready = 1'b1;
    op_line    = 2'd3;
    op_active  = 1'b1;
    eq_delta   = 1'b0;

    // core reset while an access waits on a word in flight
    tone = 555;
    pin_word(word_of(tone));
    old = peek(3, word_of(tone));
    writes_before = bus_write_cycles;
    fork
      begin
        ahb(1'b1, coef_address(3, tone), 32'h0123_4567, 3'b010, data, error);
        check(error, "access cut by a core reset gets ERROR");
      end
      begin
        wait_busy();
        core_cycles(10);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        eq_pin     = 1'b0;
        eq_enable  = 1'b0;
        op_active  = 1'b0;
        core_cycles(4);
        core_rst_n = 1'b1;
      end
    join
    while (eq_in_flight)
      @(negedge core_clk);
    core_cycles(2000);
    check(peek(3, word_of(tone)) == old, "no late write after a core reset");
    check(bus_write_cycles == writes_before, "no coefficient write at all after a core reset");
    wait_bus_ready(errors_seen);

    // access in the first fabric cycle after a minimum core reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    ahb(1'b0, 16'h0004, 32'h0, 3'b010, data, error);
    check(error, "access in the first fabric cycle after a core reset gets ERROR");
    wait_bus_ready(errors_seen);
    $display("core reset: %0d further ERROR responses before ready", errors_seen);
    expect_read(16'h0004, 32'd320);
    expect_read(16'h0000, 32'h5246_4501);

    // core reset during a fill
    write32(16'h0118, 32'h1);
    core_cycles(100);
    check(u_regs.fill_busy != 4'h0, "fill running before the core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    writes_before = bus_write_cycles;
    wait_bus_ready(errors_seen);
    expect_read(16'h000c, 32'h0);
    core_cycles(1000);
    check(bus_write_cycles == writes_before, "a core reset stops the fill");
  endtask

  task automatic test_fabric_reset();
    logic [255:0] old;
    logic [31:0] data;
    logic error;
    int errors_seen;
    int low_before;
    int acks_before;
    int tone;
    fill_pattern();
    tone_ready = 1'b1;
    op_line    = 2'd0;
    op_active  = 1'b1;
    eq_delta   = 1'b1;

    // Fabric reset while the core waits on a word in flight. The master's
    // transfer ends when the reset raises hreadyout, and the write-back comes
    // a few core cycles after the reset.
    tone = 2000;
    pin_word(word_of(tone));
    old = peek(0, word_of(tone));
    low_before = ready_low_cycles;
    acks_before = ack_rises;
    fork
      begin
        ahb(1'b1, coef_address(0, tone), 32'hfeed_f00d, 3'b010, data, error);
      end
      begin
        wait_busy();
        core_cycles(4);
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        core_cycles(4);
        release_pin();
      end
    join
    repeat (5)
      @(negedge fab_clk);
    fab_rst_n = 1'b1;
    check(hreadyout === 1'b1 && hresp === 1'b0, "first cycle after a fabric reset is OKAY idle");
    ahb(1'b0, 16'h0004, 32'h0, 3'b010, data, error);
    check(error, "access in the first cycle after a fabric reset gets ERROR");
    check(ready_low_cycles > low_before, "core-ready falls for a withdrawn access");
    check(ack_rises == acks_before, "withdrawn access not acknowledged");
    wait_bus_ready(errors_seen);
    check(lane_of(peek(0, word_of(tone)), tone / 256) == 32'hfeed_f00d, "withdrawn write is completed by the core");
    check(lane_of(peek(0, word_of(tone)), 0) == lane_of(old, 0) + 32'h0001_0001, "withdrawn write merged after the write-back");
    expect_read(coef_address(0, tone), 32'hfeed_f00d);
    op_active = 1'b0;
    eq_delta  = 1'b0;

    // fabric reset right after the core took a register write
    write32(16'h0004, 32'd100);
    fork
      begin
        ahb(1'b1, 16'h0004, 32'd200, 3'b010, data, error);
      end
      begin
        while (bus_ack)
          @(negedge fab_clk);
        while (!bus_ack)
          @(negedge fab_clk);
        fab_rst_n = 1'b0;
      end
    join
    repeat (5)
      @(negedge fab_clk);
    fab_rst_n = 1'b1;
    wait_bus_ready(errors_seen);
    check(errors_seen >= 1, "ERROR after a fabric reset until ready");
    expect_read(16'h0004, 32'd200);
    check(memory_errors() == 0, "memory port rules around a fabric reset");
  endtask

  // Fabric reset at the first fabric edges after the request rises, while
  // the core takes the access, then a write in the first cycle after the
  // reset, retried until OKAY. Every register and coefficient then holds its
  // expected value, and the addressed one its old or its new value.
  function automatic logic [31:0] register_mask(logic [15:0] address);
    if (address == 16'h0004)
      return 32'h0000_03ff;
    if (address[15:8] == 8'h01 && address[5:2] == 4'h0)
      return 32'h7f1f_3ff3;
    if (address[15:8] == 8'h01)
      return 32'h0000_007f;
    return 32'hffff_ffff;
  endfunction

  task automatic test_fabric_reset_window();
    logic [15:0] address [42];
    logic [31:0] saved [42];
    logic [255:0] memory [4][256];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] next_value;
    logic [15:0] target;
    logic error;
    int count;
    int taken;
    int dropped;
    int attempts;
    fill_pattern();
    op_active  = 1'b0;
    tone_ready = 1'b1;
    address[0] = 16'h0004;
    address[1] = 16'h0008;
    for (int line = 0; line < 4; line++) begin
      address[2 + 2 * line] = 16'h0100 + 16'(line) * 16'h40;
      address[3 + 2 * line] = 16'h0104 + 16'(line) * 16'h40;
    end
    for (int slot = 0; slot < 32; slot++)
      address[10 + slot] = 16'h1000 + 16'(slot) * 16'd4;
    taken   = 0;
    dropped = 0;

    for (int trial = 0; trial < 16; trial++) begin
      foreach (address[index])
        read32(address[index], saved[index]);
      for (int line = 0; line < 4; line++)
        for (int word = 0; word < 256; word++)
          memory[line][word] = peek(line, word);
      value      = $urandom();
      next_value = $urandom();
      case (trial % 4)
        0: target = address[2 + trial % 8];
        1: target = address[10 + trial % 32];
        2: target = 16'h0004;
        default: target = coef_address(trial % 4, 37 * trial);
      endcase

      fork
        begin
          ahb(1'b1, target, value, 3'b010, data, error);
        end
        begin
          @(posedge bus_req);
          repeat ((trial / 4) % 3)
            @(posedge fab_clk);
          @(negedge fab_clk);
          fab_rst_n = 1'b0;
        end
      join
      repeat (4)
        @(negedge fab_clk);
      fab_rst_n = 1'b1;
      attempts = 0;
      do begin
        ahb(1'b1, 16'h0008, next_value, 3'b010, data, error);
        attempts++;
      end while (error && attempts < 200);
      check(!error, "write after a fabric reset gets OKAY in the end");

      // registers
      count = 0;
      foreach (address[index]) begin
        logic [31:0] mask;
        read32(address[index], data);
        mask = register_mask(address[index]);
        if (address[index] == 16'h0008) begin
          check(data == next_value, "write after the fabric reset took effect");
        end else if (address[index] == target) begin
          check(data == saved[index] || data == (value & mask),
                $sformatf("register %h holds its old or its new value", target));
          if (data == (value & mask) && data != saved[index])
            taken++;
          else if (data != (value & mask))
            dropped++;
        end else begin
          if (data != saved[index])
            count++;
        end
      end
      check(count == 0, $sformatf("%0d other registers changed by a fabric reset at %h", count, target));

      // coefficients
      count = 0;
      for (int line = 0; line < 4; line++) begin
        for (int word = 0; word < 256; word++) begin
          logic [255:0] now;
          now = peek(line, word);
          if (target[15] && line == int'(target[14:13]) && word == word_of(int'(target[12:2]))) begin
            for (int lane = 0; lane < 8; lane++) begin
              if (lane == int'(target[12:10])) begin
                check(lane_of(now, lane) == lane_of(memory[line][word], lane) || lane_of(now, lane) == value,
                      "coefficient holds its old or its new value");
                if (lane_of(now, lane) == value && value != lane_of(memory[line][word], lane))
                  taken++;
                else if (lane_of(now, lane) != value)
                  dropped++;
              end else if (lane_of(now, lane) != lane_of(memory[line][word], lane)) begin
                count++;
              end
            end
          end else if (now != memory[line][word]) begin
            count++;
          end
        end
      end
      check(count == 0, $sformatf("%0d other coefficient words changed by a fabric reset", count));
    end
    $display("fabric reset as the core takes a write: %0d taken, %0d dropped", taken, dropped);
    check(memory_errors() == 0, "memory port rules around fabric resets");
  endtask

  initial begin
    #50ms;
    $fatal(1, "watchdog");
  end

  initial begin
    repeat (20)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (5)
      @(negedge fab_clk);

    test_reset_values();
    test_read_write();
    test_errors();
    test_status();
    test_line_ctrl();
    test_probe();
    test_coefficients();
    test_fill();
    test_output_phase();
    test_in_flight();
    test_link_held();
    test_core_reset();
    test_fabric_reset();
    test_fabric_reset_window();
    $display("longest transfer %0d fabric cycles after its address phase", longest_transfer);

    failures += memory_errors();
    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0)
      $fatal(1, "bus unit bench failed");
    $display("PASS");
    $finish;
  end

endmodule
