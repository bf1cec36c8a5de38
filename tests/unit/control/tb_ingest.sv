module tb_ingest;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_data = '0;
  logic        frm_sym = 1'b0;
  logic        frm_tdd = 1'b0;
  logic        frm_sf = 1'b0;
  logic [9:0]  ce_len = 10'd7;
  logic        inject_parity = 1'b0;
  logic        pend_valid = 1'b0;
  logic [10:0] pend_base = '0;
  logic [10:0] pend_read = '0;
  logic        lb_wr_en;
  logic [10:0] lb_wr_addr;
  logic [38:0] lb_wr_data;
  logic        sym_start;
  logic        sym_tdd;
  logic        sym_sf;
  logic        sym_done;
  logic [10:0] sym_base;
  logic        sym_abandon;
  logic        overrun;

  always #1 clk = ~clk;

  rfe_ingest dut (.*);

  int errors = 0;
  int checks = 0;

  // a bench that cannot finish fails
  initial begin
    #1000000;
    $fatal(1, "%m: no end after 1ms");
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

  // expected writes, built from the symbol-level rule
  typedef struct {
    logic [10:0] addr;
    logic [38:0] data;
    int          word;
  } write_t;

  write_t expected[$];
  int     model_base = 0;
  int     starts = 0;
  int     dones = 0;
  int     abandons = 0;
  int     tdd_seen = 0;
  int     sf_seen = 0;
  int     overruns = 0;
  int     expected_overruns = 0;
  bit     flip_next = 1'b0;
  int     flips = 0;
  logic [10:0] done_bases[$];
  int     overrun_from_word = -1;
  bit     overrun_due = 1'b0;

  function automatic logic [12:0] lane_of(input logic [11:0] sample);
    return {^sample, sample};
  endfunction

  // the samples of one symbol and the writes they must produce
  task automatic send_symbol(input int kept, input int extension, input bit tdd, input bit sf,
                             input int tail, input int inject_at);
    logic [11:0] samples[4096];
    int words;
    for (int n = 0; n < 4096; n++) begin
      samples[n] = 12'($urandom);
    end
    if (kept > 100) begin
      samples[5] = 12'h800;
      samples[6] = 12'h7ff;
      samples[7] = 12'h000;
    end
    words = kept / 3;
    if (kept == 4096) begin
      done_bases.push_back(11'(model_base));
    end
    for (int w = 0; w < words; w++) begin
      write_t item;
      item.addr = 11'((model_base + w) % 2048);
      item.data = {lane_of(samples[3*w+2]), lane_of(samples[3*w+1]), lane_of(samples[3*w])};
      item.word = w;
      expected.push_back(item);
    end
    if (kept == 4096) begin
      write_t item;
      item.addr = 11'((model_base + 1365) % 2048);
      item.data = {26'd0, lane_of(samples[4095])};
      item.word = 1365;
      expected.push_back(item);
    end
    for (int n = 0; n < extension + kept + tail; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = (n < extension) ? 12'($urandom) : (n < extension + kept) ? samples[n - extension] : 12'($urandom);
      frm_sym = (n == 0);
      frm_tdd = (n == 0) ? tdd : 1'($urandom);
      frm_sf = (n == 0) ? sf : 1'($urandom);
      @(negedge clk);
      smp_valid = 1'b0;
      frm_sym = 1'($urandom);
      frm_tdd = 1'($urandom);
      frm_sf = 1'($urandom);

      // a pulse while the word of this sample is formed applies to that word
      inject_parity = (n == extension + inject_at);
      @(negedge clk);
      inject_parity = 1'b0;
      repeat ($urandom_range(0, 5)) @(negedge clk);
    end
    if (kept == 4096) begin
      model_base = (model_base + 1366) % 2048;
    end
  endtask

  // write monitor
  always @(posedge clk) begin
    if (rst_n && lb_wr_en) begin
      if (expected.size() == 0) begin
        check(1'b0, "write with none expected");
      end else begin
        write_t item;
        logic [38:0] want;
        item = expected.pop_front();
        want = item.data;
        if (flip_next) begin
          want[12] = ~want[12];
          flip_next = 1'b0;
          flips++;
        end
        check(lb_wr_addr == item.addr, $sformatf("write address %0d, expected %0d", lb_wr_addr, item.addr));
        check(lb_wr_data == want, $sformatf("write data %h, expected %h (word %0d)", lb_wr_data, want, item.word));
        overrun_due <= (overrun_from_word >= 0) && (item.word >= overrun_from_word);
      end
    end else begin
      overrun_due <= 1'b0;
    end
  end

  // injection applies to the next word written
  always @(posedge clk) begin
    if (inject_parity) begin
      flip_next = 1'b1;
    end
  end

  // pulses

  always @(posedge clk) begin
    if (rst_n) begin
      starts += sym_start;
      dones += sym_done;
      abandons += sym_abandon;
      tdd_seen += sym_tdd;
      sf_seen += sym_sf;
      overruns += overrun;
      expected_overruns += overrun_due;
      check(overrun == overrun_due, "overrun pulse against the word-682 rule");
      if (sym_done) begin
        check(done_bases.size() != 0 && sym_base == done_bases[0], $sformatf("sym_base %0d", sym_base));
        void'(done_bases.pop_front());
      end
    end
  end

  int base_before;

  initial begin
    repeat (4) @(negedge clk);

    // samples and strobes during reset are ignored
    smp_valid = 1'b1;
    frm_sym = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;
    frm_sym = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // samples before the first frm_sym are ignored
    for (int n = 0; n < 20; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      frm_tdd = 1'b1;
      frm_sf = 1'b1;
      smp_data = 12'($urandom);
      @(negedge clk);
      smp_valid = 1'b0;
      frm_tdd = 1'b0;
      frm_sf = 1'b0;
    end

    // two full symbols with extension and trailing samples
    send_symbol(4096, 7, 1'b1, 1'b1, 12, 1000);
    send_symbol(4096, 7, 1'b1, 1'b0, 0, 3 * 500 + 2);

    // pending symbol at the second base, 100 words read
    pend_valid = 1'b1;
    pend_base = 11'd1366;
    pend_read = 11'd100;

    // third symbol abandoned after 1000 samples, so no overrun yet
    send_symbol(1000, 7, 1'b0, 1'b0, 0, -100);
    check(abandons == 0, "abandon counted only at the next frm_sym");

    // the next symbol reuses the space and overruns from word 782
    overrun_from_word = 682 + 100;
    base_before = model_base;
    send_symbol(4096, 7, 1'b0, 1'b0, 0, -100);
    check(abandons == 1, "one abandoned symbol");
    repeat (5) @(negedge clk);
    overrun_from_word = -1;
    pend_valid = 1'b0;

    // no extension: the frm_sym sample is kept sample 0
    ce_len = 10'd0;
    send_symbol(4096, 0, 1'b0, 1'b1, 5, 4095);
    ce_len = 10'd320;
    send_symbol(4096, 320, 1'b1, 1'b0, 0, -100);

    repeat (20) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d writes missing", expected.size()));
    check(starts == 6, $sformatf("sym_start count %0d", starts));
    check(dones == 5, $sformatf("sym_done count %0d", dones));
    check(tdd_seen == 3, $sformatf("sym_tdd count %0d", tdd_seen));
    check(sf_seen == 2, $sformatf("sym_sf count %0d", sf_seen));
    check(expected_overruns == 4096 / 3 + 1 - 782, $sformatf("expected overruns %0d", expected_overruns));
    check(flips == 4, $sformatf("%0d injected parity errors", flips));
    check(overruns == expected_overruns, $sformatf("overruns %0d", overruns));
    $display("tb_ingest: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_ingest failed");
    end
    $finish;
  end

endmodule
