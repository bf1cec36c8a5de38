`timescale 1ps/1ps

// Single-port SRAM with a registered read that holds between reads. The
// array and the read port start unknown. An unknown clock edge, enable, write
// enable or address spoils the read and, where a write may have happened, the
// array.
module reset_sim_ram #(
  parameter WORDS = 256,
  parameter BITS = 256,
  parameter ADDRESS_BITS = 8
) (
  output reg [BITS-1:0]        rd_out,
  input      [ADDRESS_BITS-1:0] addr_in,
  input                         we_in,
  input      [BITS-1:0]         wd_in,
  input                         clk,
  input                         ce_in
);

  reg [BITS-1:0] memory [0:WORDS-1];
  integer word;

  always @(posedge clk) begin
    if (clk === 1'b1 && ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (clk === 1'b1 && ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < WORDS; word = word + 1)
            memory[word] <= {BITS{1'bx}};
        end else begin
          memory[addr_in] <= {BITS{1'bx}};
        end
      end
    end
  end

endmodule

module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [38:0] rd_out;
  input  [10:0] addr_in;
  input         we_in;
  input  [38:0] wd_in;
  input         clk;
  input         ce_in;

  reset_sim_ram #(.WORDS(2048), .BITS(39), .ADDRESS_BITS(11)) u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );
endmodule

module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input  [7:0]   addr_in;
  input          we_in;
  input  [255:0] wd_in;
  input          clk;
  input          ce_in;

  reset_sim_ram #(.WORDS(256), .BITS(256), .ADDRESS_BITS(8)) u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );
endmodule
