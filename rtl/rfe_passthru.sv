module rfe_passthru (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  // no reset and no enable: the downstream bus keeps flowing through a
  // reset of this block, with exactly two cycles of latency
  logic         stage1_valid;
  logic [255:0] stage1_data;

  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data  <= in_data;
    out_valid    <= stage1_valid;
    out_data     <= stage1_data;
  end

endmodule
