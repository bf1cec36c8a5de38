// Behavioural models of the two SRAM macros for gate-level simulation. A
// write replaces the addressed word, and a read returns it one clock later.

module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input      [10:0] addr_in,
  input             we_in,
  input      [38:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [38:0] words [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      else
        rd_out <= words[addr_in];
    end
  end

endmodule

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] words [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      else
        rd_out <= words[addr_in];
    end
  end

endmodule
