module tb_load;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // load
  logic         start = 1'b0;
  logic [1:0]   line = '0;
  logic [10:0]  base = '0;
  logic [3:0]   lb_rd_en;
  logic [10:0]  lb_rd_addr;
  logic [3:0]   lb_rd_grant;
  logic [3:0]   lb_rd_valid;
  logic [3:0][38:0] lb_rd_data;
  logic         tm_wr_en;
  logic [7:0]   tm_addr;
  logic [255:0] tm_wr_data;
  logic         busy;
  logic         done;
  logic [10:0]  read_count;
  logic [15:0]  peak;
  logic [3:0]   parity_error;

  rfe_load u_load (
    .clk, .rst_n, .start, .line, .base,
    .lb_rd_en, .lb_rd_addr, .lb_rd_grant, .lb_rd_valid,
    .lb_rd_data0 (lb_rd_data[0]),
    .lb_rd_data1 (lb_rd_data[1]),
    .lb_rd_data2 (lb_rd_data[2]),
    .lb_rd_data3 (lb_rd_data[3]),
    .tm_wr_en, .tm_addr, .tm_wr_data, .busy, .done, .read_count, .peak, .parity_error
  );

  // line buffers, written by the bench in place of the ingest
  logic [3:0]       wr_en = '0;
  logic [10:0]      wr_addr = '0;
  logic [38:0]      wr_data = '0;

  for (genvar n = 0; n < 4; n++) begin : g_lb
    rfe_lb_ram u_lb (
      .clk, .rst_n, .scan_en,
      .wr_en    (wr_en[n]),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data),
      .rd_en    (lb_rd_en[n]),
      .rd_addr  (lb_rd_addr),
      .rd_grant (lb_rd_grant[n]),
      .rd_data  (lb_rd_data[n]),
      .rd_valid (lb_rd_valid[n])
    );
  end

  // transform banks
  logic [1:0][1:0]   owner = '0;
  logic              ft_en = 1'b0;
  logic              ft_we = 1'b0;
  logic [7:0]        ft_addr = '0;
  logic [255:0]      ft_wr_data = '0;
  logic              op_rd_en = 1'b0;
  logic [7:0]        op_addr = '0;
  logic [1:0][255:0] tm_rd_data;
  logic [1:0]        tm_rd_valid;

  for (genvar b = 0; b < 2; b++) begin : g_tm
    rfe_tm_ram u_tm (
      .clk, .rst_n, .scan_en,
      .owner      (owner[b]),
      .ld_wr_en   (tm_wr_en),
      .ld_addr    (tm_addr),
      .ld_wr_data (tm_wr_data),
      .ft_en, .ft_we, .ft_addr, .ft_wr_data,
      .op_rd_en, .op_addr,
      .rd_data    (tm_rd_data[b]),
      .rd_valid   (tm_rd_valid[b])
    );
  end

  int errors = 0;
  int checks = 0;

  // a bench that cannot finish fails
  initial begin
    #200000;
    $fatal(1, "%m: no end after 200us");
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

  // line-buffer images
  logic [38:0] image [4][2048];
  logic [11:0] samples [4096];
  logic [255:0] expected_word [256];
  int  parity_words;
  int  peak_expected;

  function automatic logic [12:0] lane_of(input logic [11:0] sample);
    return {^sample, sample};
  endfunction

  task automatic write_word(input int n, input int address, input logic [38:0] data);
    @(negedge clk);
    wr_en = 4'b0001 << n;
    wr_addr = 11'(address);
    wr_data = data;
    image[n][address] = data;
    @(negedge clk);
    wr_en = '0;
  endtask

  // one symbol into line n at base, with some parity errors
  task automatic fill(input int n, input int start_word, input int errors_to_make, input bit full_scale);
    int magnitude;
    int corrupt[$];
    for (int s = 0; s < 4096; s++) begin
      samples[s] = 12'($urandom);
    end
    if (full_scale) begin
      samples[2001] = 12'h800;
    end else begin
      for (int s = 0; s < 4096; s++) begin
        if (samples[s] == 12'h800) begin
          samples[s] = 12'h801;
        end
      end
    end

    // words with a parity error keep the flipped sample, which the load uses as read
    parity_words = 0;
    for (int w = 0; w < 1365; w++) begin
      if (parity_words < errors_to_make && (w % 211) == 17) begin
        corrupt.push_back(w);
        parity_words++;
      end
    end

    for (int w = 0; w < 1366; w++) begin
      logic [38:0] data;
      if (w < 1365) begin
        data = {lane_of(samples[3*w+2]), lane_of(samples[3*w+1]), lane_of(samples[3*w])};
      end else begin
        data = {26'd0, lane_of(samples[4095])};
      end
      if (w inside {corrupt}) begin
        data[13 * (w % 3) + 4] = ~data[13 * (w % 3) + 4];
        samples[3 * w + (w % 3)][4] = ~samples[3 * w + (w % 3)][4];
      end
      write_word(n, (start_word + w) % 2048, data);
    end

    peak_expected = 0;
    for (int s = 0; s < 4096; s++) begin
      magnitude = samples[s][11] ? 4096 - int'(samples[s]) : int'(samples[s]);
      if (magnitude > peak_expected) begin
        peak_expected = magnitude;
      end
    end
    for (int w = 0; w < 256; w++) begin
      for (int p = 0; p < 8; p++) begin
        expected_word[w][32*p+16 +: 16] = {samples[16*w+2*p], 4'd0};
        expected_word[w][32*p +: 16] = {samples[16*w+2*p+1], 4'd0};
      end
    end
  endtask

  // read-path checks at the line buffer: data two cycles after the grant
  typedef struct {
    int   n;
    int   addr;
    logic [38:0] data;
  } read_t;

  read_t landed[$];
  int    grants = 0;
  int    next_read;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (lb_rd_valid[n]) begin
          read_t item;
          check(landed.size() != 0, "rd_valid without a read");
          if (landed.size() != 0) begin
            item = landed.pop_front();
            check(item.n == n, "rd_valid on the wrong line");
            check(lb_rd_data[n] == item.data, $sformatf("line %0d capture %h, expected %h", n, lb_rd_data[n], item.data));
          end
        end
      end
      for (int n = 0; n < 4; n++) begin
        check(!lb_rd_grant[n] || lb_rd_en[n], "grant without request");
        check(!(lb_rd_grant[n] && wr_en[n]), "grant during a write");
        if (lb_rd_grant[n]) begin
          read_t item;
          item.n = n;
          item.addr = lb_rd_addr;
          item.data = image[n][lb_rd_addr];
          landed.push_back(item);
          check(int'(lb_rd_addr) == next_read % 2048, $sformatf("read address %0d, expected %0d", lb_rd_addr, next_read % 2048));
          check(read_count == 11'(grants), "read_count");
          next_read++;
          grants++;
        end
      end
    end
  end

  // transform-bank writes from the load
  int tm_writes = 0;
  int parity_pulses = 0;
  int dones = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (tm_wr_en) begin
        check(tm_addr == 8'(tm_writes), $sformatf("tm address %0d, expected %0d", tm_addr, tm_writes));
        check(tm_wr_data == expected_word[tm_addr], $sformatf("tm word %0d", tm_addr));
        tm_writes++;
      end
      for (int n = 0; n < 4; n++) begin
        parity_pulses += parity_error[n];
      end
      if (done) begin
        dones++;
        check(tm_writes == 256, $sformatf("%0d writes at done", tm_writes));
        check(int'(peak) == 16 * peak_expected, $sformatf("peak %0d, expected %0d", peak, 16 * peak_expected));
        check(read_count == 11'd1366, "read_count at done");
      end
    end
  end

  // bench writes beside the load, to fresh addresses outside the symbol
  bit   side_writes = 1'b0;
  int   side_line;
  int   side_addr;

  initial begin
    forever begin
      @(negedge clk);
      if (side_writes) begin
        repeat ($urandom_range(0, 7)) @(negedge clk);
        wr_en = 4'b0001 << side_line;
        wr_addr = 11'(side_addr);
        wr_data = 39'($urandom);
        image[side_line][side_addr] = wr_data;
        side_addr++;
        @(negedge clk);
        wr_en = '0;
      end
    end
  end

  task automatic run_load(input int n, input int start_word, input int bank);
    tm_writes = 0;
    parity_pulses = 0;
    dones = 0;
    grants = 0;
    next_read = start_word;
    owner[bank] = 2'd1;
    @(negedge clk);
    start = 1'b1;
    line = 2'(n);
    base = 11'(start_word);
    @(negedge clk);
    start = 1'b0;
    check(busy, "busy after start");
    wait (done);
    @(negedge clk);
    owner[bank] = 2'd0;
    repeat (3) @(negedge clk);
    check(!busy, "busy after done");
    check(dones == 1, "one done pulse");
    check(parity_pulses == parity_words, $sformatf("parity pulses %0d, expected %0d", parity_pulses, parity_words));
  endtask

  // read back a bank through the output-phase port
  task automatic read_back(input int bank);
    owner[bank] = 2'd3;
    for (int w = 0; w < 256; w++) begin
      @(negedge clk);
      op_rd_en = 1'b1;
      op_addr = 8'(w);
      @(negedge clk);
      op_rd_en = 1'b0;
      check(!tm_rd_valid[bank], "bank valid one cycle after the read");
      @(negedge clk);
      check(tm_rd_valid[bank], "bank valid two cycles after the read");
      check(tm_rd_data[bank] == expected_word[w], $sformatf("bank %0d word %0d", bank, w));
      @(negedge clk);
      check(tm_rd_data[bank] == expected_word[w], "capture held");
    end
    owner[bank] = 2'd0;
  endtask

  logic [255:0] held;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // symbol across the end of the ring, with parity errors and writes beside it
    fill(2, 1500, 5, 1'b0);
    side_line = 2;
    side_addr = 900;
    side_writes = 1'b1;
    run_load(2, 1500, 0);
    side_writes = 1'b0;
    read_back(0);

    // full-scale sample on line 0
    fill(0, 0, 0, 1'b1);
    side_line = 0;
    side_addr = 1400;
    side_writes = 1'b1;
    run_load(0, 0, 1);
    side_writes = 1'b0;
    check(peak == 16'd32768, "peak of -2048");
    read_back(1);

    // owner 0 ignores every port, scan_en forces the chip enable low
    held = tm_rd_data[1];
    @(negedge clk);
    op_rd_en = 1'b1;
    ft_en = 1'b1;
    op_addr = 8'd7;
    ft_addr = 8'd7;
    repeat (3) @(negedge clk);
    check(tm_rd_valid == 2'b00, "no read without an owner");
    owner[1] = 2'd3;
    scan_en = 1'b1;
    repeat (3) @(negedge clk);
    check(tm_rd_valid == 2'b00, "no read in shift");
    check(tm_rd_data[1] == held, "capture held in shift");
    scan_en = 1'b0;

    // FFT port read
    owner[1] = 2'd2;
    ft_we = 1'b0;
    ft_addr = 8'd9;
    @(negedge clk);
    ft_en = 1'b0;
    op_rd_en = 1'b0;
    @(negedge clk);
    check(tm_rd_valid[1], "FFT read valid");
    check(tm_rd_data[1] == expected_word[9], "FFT read data");
    owner[1] = 2'd0;

    repeat (5) @(negedge clk);
    $display("tb_load: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_load failed");
    end
    $finish;
  end

endmodule
