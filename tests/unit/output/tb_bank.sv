// transform bank stand-in with the capture timing of the real wrapper; after
// the bank is released its capture register is overwritten at random, as it
// would be by the reads of its next owner
module tb_bank (
  input  logic         clk,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         scramble,
  output logic [255:0] rd_data,
  output logic         rd_valid
);

  logic [255:0] mem [256];
  logic [255:0] macro_out;
  logic         issued = 1'b0;

  initial rd_valid = 1'b0;

  always_ff @(posedge clk) begin
    issued <= rd_en;
    rd_valid <= issued;
    if (rd_en) begin
      macro_out <= mem[rd_addr];
    end else begin
      for (int i = 0; i < 8; i++) begin
        macro_out[32 * i +: 32] <= $urandom;
      end
    end
    if (issued) begin
      rd_data <= macro_out;
    end else if (scramble && ($urandom % 3 == 0)) begin
      for (int i = 0; i < 8; i++) begin
        rd_data[32 * i +: 32] <= $urandom;
      end
    end
  end

endmodule
