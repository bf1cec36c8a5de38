// bench model of the kit macro: plain write, and an output scrambled in
// every cycle that does not follow a read
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      for (int lane = 0; lane < 8; lane++)
        rd_out[32 * lane +: 32] <= $urandom;
    end
  end

endmodule
