`timescale 1ns / 1ps

module tb_twiddle;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic [11:0] index = 12'd0;
  logic [15:0] wr;
  logic [15:0] wi;

  always #1 clk = ~clk;

  rfe_twiddle dut (.*);

  // Every index is presented once, in a shuffled order, with enable low in
  // about a quarter of the cycles. An output is logged after the second
  // enabled edge that follows its index, and must not move while enable is low.
  initial begin
    string output_file;
    int handle;
    int order [4096];
    int presented [$];
    int errors;
    logic [15:0] last_wr;
    logic [15:0] last_wi;

    if (!$value$plusargs("output=%s", output_file)) begin
      $fatal(1, "no +output");
    end
    handle = $fopen(output_file, "w");
    errors = 0;
    for (int i = 0; i < 4096; i++) begin
      order[i] = i;
    end
    order.shuffle();

    for (int i = 0; i < 4096 + 1; ) begin
      enable <= ($urandom % 4) != 0;
      index <= i < 4096 ? 12'(order[i]) : 12'($urandom);
      last_wr = wr;
      last_wi = wi;
      @(posedge clk);
      #0.1;
      if (enable) begin
        presented.push_back(int'(index));
        if (presented.size() >= 2) begin
          $fdisplay(handle, "%0d %0d %0d", presented.pop_front(), wr, wi);
        end
        i++;
      end else if (i > 2 && (wr != last_wr || wi != last_wi)) begin
        errors++;
        $display("FAIL output moved with enable low");
      end
    end
    $fclose(handle);
    $display("bench errors %0d", errors);
    $finish;
  end

endmodule
