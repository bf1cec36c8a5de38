`timescale 1ps/1ps

module reset_tb;

  localparam integer CORE_HIGH = 444;
  localparam integer CORE_LOW = 445;
  localparam integer FAB_HALF = 2000;
  localparam integer FAB_PHASE = 1300;
  localparam integer INPUT_DELAY = 150;

  // reset lengths in fab_clk cycles, window in core_clk cycles
  localparam integer RESET_FAB_CYCLES = 6;
  localparam integer SETTLE_CYCLES = 4;
  localparam integer CHECK_CYCLES = 600;

  reg          core_clk = 1'b0;
  reg          fab_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          fab_rst_n = 1'b0;
  reg  [3:0]   smp_valid = 4'd0;
  reg  [47:0]  smp_data = 48'd0;
  reg  [3:0]   frm_sym = 4'd0;
  reg  [3:0]   frm_tdd = 4'd0;
  reg  [3:0]   frm_sf = 4'd0;
  reg          pt_in_valid = 1'b0;
  reg  [255:0] pt_in_data = 256'd0;
  reg          tone_ready = 1'b0;
  reg          ahb_hsel = 1'b0;
  reg  [15:0]  ahb_haddr = 16'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  reg          ahb_hready = 1'b1;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         pt_out_valid;
  wire [255:0] pt_out_data;
  wire         tone_valid;
  wire [127:0] tone_data;
  wire [4:0]   tone_exp;
  wire [1:0]   tone_line;
  wire [10:0]  tone_index;
  wire         tone_err;
  wire         tone_last;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [15:0]  scan_out;

  lecce_rfe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .frm_sym       (frm_sym),
    .frm_tdd       (frm_tdd),
    .frm_sf        (frm_sf),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_data     (tone_data),
    .tone_exp      (tone_exp),
    .tone_line     (tone_line),
    .tone_index    (tone_index),
    .tone_err      (tone_err),
    .tone_last     (tone_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  initial begin
    #FAB_PHASE;
    forever begin
      #FAB_HALF fab_clk = 1'b1;
      #FAB_HALF fab_clk = 1'b0;
    end
  end

  // resets
  // the pins are released between clock edges, the fabric reset 700 ps later
  integer release_time;

  initial begin
    release_time = FAB_PHASE + RESET_FAB_CYCLES * 2 * FAB_HALF + 310;
    #(release_time) core_rst_n = 1'b1;
    #(700) fab_rst_n = 1'b1;
  end

  // core-side inputs
  // pt_in_valid is driven from the start because the pass-through has no reset.
  // tone_ready stays low for 200 cycles, so that a register which holds while
  // the link stalls keeps any unknown value it was left with.
  reg [31:0] pattern = 32'hace1_2468;
  integer core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
  end

  always @(posedge core_clk) begin
    #INPUT_DELAY;
    pt_in_valid <= pattern[3];
    pt_in_data <= {8{pattern}};
    tone_ready <= core_cycle > 200 ? pattern[7] | pattern[11] : 1'b0;
    smp_valid <= (core_cycle % 5 == 0) ? 4'b1111 : 4'b0000;
    smp_data <= {4{pattern[11:0]}};
  end

  // bus transfers
  task ahb_read(input [15:0] address);
    integer wait_cycles;
    begin
      @(posedge fab_clk);
      #INPUT_DELAY;
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      @(posedge fab_clk);
      #INPUT_DELAY;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      wait_cycles = 0;
      @(negedge fab_clk);
      while (ahb_hreadyout !== 1'b1 && wait_cycles < 64) begin
        @(negedge fab_clk);
        wait_cycles = wait_cycles + 1;
      end
      $display("note: read of 0x%04h took %0d wait cycles, hresp %b, hrdata %h",
               address, wait_cycles, ahb_hresp, ahb_hrdata);
    end
  endtask

  // checks
  reg     core_checking = 1'b0;
  reg     fab_checking = 1'b0;
  integer core_samples = 0;
  integer fab_samples = 0;
  integer unknown_count [0:5];
  integer first_unknown [0:5];
  integer index;

  task sample(input integer slot, input value);
    begin
      if (value === 1'bx || value === 1'bz) begin
        if (unknown_count[slot] == 0)
          first_unknown[slot] = $time;
        unknown_count[slot] = unknown_count[slot] + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples = core_samples + 1;
      sample(0, tone_valid);
      sample(1, tone_last);
      sample(2, tone_err);
      sample(3, pt_out_valid);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checking) begin
      fab_samples = fab_samples + 1;
      sample(4, ahb_hreadyout);
      sample(5, ahb_hresp);
    end
  end

  function [8*13-1:0] output_name(input integer slot);
    case (slot)
      0: output_name = "tone_valid";
      1: output_name = "tone_last";
      2: output_name = "tone_err";
      3: output_name = "pt_out_valid";
      4: output_name = "ahb_hreadyout";
      default: output_name = "ahb_hresp";
    endcase
  endfunction

  initial begin
    for (index = 0; index < 6; index = index + 1) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0;
    end
  end

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    core_checking = 1'b0;
    fab_checking = 1'b0;
    report;
    $finish;
  end

  initial begin
    wait (fab_rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge fab_clk);
    fab_checking = 1'b1;
    repeat (8) @(posedge fab_clk);
    ahb_read(16'h0000);
    ahb_read(16'h0004);
    ahb_read(16'h0100);
    ahb_read(16'h0042);
    ahb_read(16'h8000);
  end

  task report;
    integer failures;
    begin
      failures = 0;
      $display("checked %0d core_clk and %0d fab_clk samples from %0d cycles after each reset",
               core_samples, fab_samples, SETTLE_CYCLES);
      if (core_samples < CHECK_CYCLES || fab_samples < CHECK_CYCLES / 5) begin
        $display("FAIL reset-sim: window cut short");
        failures = failures + 1;
      end
      for (index = 0; index < 6; index = index + 1) begin
        if (unknown_count[index] != 0) begin
          $display("FAIL reset-sim: %0s unknown in %0d samples, first at %0d ps",
                   output_name(index), unknown_count[index], first_unknown[index]);
          failures = failures + 1;
        end
      end
      if (failures == 0)
        $display("PASS reset-sim: no X or Z on tone_valid, tone_last, tone_err, pt_out_valid, ahb_hreadyout, ahb_hresp");
    end
  endtask

endmodule
