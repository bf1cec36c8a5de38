`timescale 1ns / 1ps

module tb_fft;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [2:0]   pass = 3'd0;
  logic [1:0]   shift = 2'd0;
  logic         bank = 1'b0;
  logic         tm_en;
  logic         tm_we;
  logic [7:0]   tm_addr;
  logic [255:0] tm_wr_data;
  logic [255:0] tm0_rd_data;
  logic         tm0_rd_valid;
  logic [255:0] tm1_rd_data;
  logic         tm1_rd_valid;
  logic         busy;
  logic         done;
  logic [15:0]  peak;

  logic [1:0]   owner [2];
  logic         other_rd_en = 1'b0;
  logic [7:0]   other_addr = 8'd0;

  always #1 clk = ~clk;

  rfe_fft dut (.*);

  rfe_tm_ram u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .owner      (owner[0]),
    .ld_wr_en   (1'b0),
    .ld_addr    (8'd0),
    .ld_wr_data (256'd0),
    .ft_en      (tm_en),
    .ft_we      (tm_we),
    .ft_addr    (tm_addr),
    .ft_wr_data (tm_wr_data),
    .op_rd_en   (other_rd_en),
    .op_addr    (other_addr),
    .rd_data    (tm0_rd_data),
    .rd_valid   (tm0_rd_valid)
  );

  rfe_tm_ram u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .owner      (owner[1]),
    .ld_wr_en   (1'b0),
    .ld_addr    (8'd0),
    .ld_wr_data (256'd0),
    .ft_en      (tm_en),
    .ft_we      (tm_we),
    .ft_addr    (tm_addr),
    .ft_wr_data (tm_wr_data),
    .op_rd_en   (other_rd_en),
    .op_addr    (other_addr),
    .rd_data    (tm1_rd_data),
    .rd_valid   (tm1_rd_valid)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic int bit_length(input int value);
    int count;
    count = 0;
    while ((value >> count) != 0) begin
      count++;
    end
    return count;
  endfunction

  function automatic int min3(input int value);
    return value < 0 ? 0 : (value > 3 ? 3 : value);
  endfunction

  // the other bank is read by an output phase at random
  always @(posedge clk) begin
    other_rd_en <= 1'($urandom);
    other_addr <= 8'($urandom);
  end

  // access pattern of the running pass
  int reads;
  int writes;
  logic previous_en = 1'b0;
  logic previous_we = 1'b0;

  always @(posedge clk) begin
    if (tm_en) begin
      check(previous_en == 1'b0 || previous_we != tm_we, "two reads or two writes in a row");
      if (tm_we) begin
        writes++;
      end else begin
        reads++;
      end
    end
    previous_en <= tm_en;
    previous_we <= tm_we;
  end

  initial begin
    string input_file;
    string output_file;
    string shifts;
    int gap;
    int handle;
    int previous_peak;
    int cycles;
    logic [255:0] image [256];

    if (!$value$plusargs("input=%s", input_file)) begin
      $fatal(1, "no +input");
    end
    if (!$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "no +output");
    end
    if (!$value$plusargs("shifts=%s", shifts)) begin
      shifts = "";
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if ($test$plusargs("bank1")) begin
      bank = 1'b1;
    end
    $readmemh(input_file, image);

    // symbol in the chosen bank, noise in the other
    for (int w = 0; w < 256; w++) begin
      if (bank) begin
        u_bank1.u_ram.mem[w] = image[w];
        u_bank0.u_ram.mem[w] = {8{32'($urandom)}};
      end else begin
        u_bank0.u_ram.mem[w] = image[w];
        u_bank1.u_ram.mem[w] = {8{32'($urandom)}};
      end
    end
    owner[bank] = 2'd2;
    owner[!bank] = 2'd3;

    // input peak, as the load reports it
    previous_peak = 0;
    for (int w = 0; w < 256; w++) begin
      for (int h = 0; h < 16; h++) begin
        int value;
        value = int'(signed'(image[w][16*h +: 16]));
        value = value < 0 ? -value : value;
        previous_peak = value > previous_peak ? value : previous_peak;
      end
    end
    $display("input peak %0d", previous_peak);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    check(!busy && !done && !tm_en && !tm_we, "outputs after reset");

    for (int p = 0; p < 6; p++) begin
      int pass_shift;
      if (shifts.len() == 6) begin
        pass_shift = shifts[p] - "0";
      end else if (p < 5) begin
        pass_shift = min3(bit_length(previous_peak) - 12);
      end else begin
        pass_shift = min3(bit_length(previous_peak) - 14);
      end

      reads = 0;
      writes = 0;
      start <= 1'b1;
      pass <= 3'(p);
      shift <= 2'(pass_shift);
      @(posedge clk);
      start <= 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
        check(cycles < 2000, "pass does not end");
        if (cycles >= 2000) begin
          $finish;
        end
      end
      check(!busy, "busy with done");
      check(reads == 256 && writes == 256,
            $sformatf("pass %0d made %0d reads and %0d writes", p, reads, writes));
      previous_peak = int'(peak);
      $display("pass %0d shift %0d peak %0d cycles %0d", p, pass_shift, peak, cycles);

      // no access after the pass
      repeat (gap) begin
        @(posedge clk);
        check(!tm_en, "access after done");
        check(peak == 16'(previous_peak), "peak moved after done");
      end
    end

    handle = $fopen(output_file, "w");
    for (int w = 0; w < 256; w++) begin
      if (bank) begin
        $fdisplay(handle, "%064h", u_bank1.u_ram.mem[w]);
      end else begin
        $fdisplay(handle, "%064h", u_bank0.u_ram.mem[w]);
      end
    end
    $fclose(handle);

    $display("bench errors %0d", errors);
    $finish;
  end

endmodule
