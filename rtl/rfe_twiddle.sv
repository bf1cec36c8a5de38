module rfe_twiddle (
  input  logic        clk,
  input  logic        enable,
  input  logic [11:0] index,
  output logic [15:0] wr,
  output logic [15:0] wi
);

`include "rfe_twiddle_table.svh"

  logic [1:0]  quadrant;
  logic [9:0]  offset;
  logic        upper;
  logic [9:0]  octant_index;
  logic [9:0]  octant_reg;
  logic        swap_reg;
  logic        real_negative_reg;
  logic        imag_negative_reg;
  logic [31:0] octant_value;
  logic [15:0] cos_magnitude;
  logic [15:0] sin_magnitude;
  logic [15:0] real_magnitude;
  logic [15:0] imag_magnitude;

  // fold into the octant
  assign quadrant = index[11:10];
  assign offset = index[9:0];
  assign upper = offset[9] & (offset[8:0] != 9'd0);
  assign octant_index = upper ? 10'd0 - offset : offset;

  always_ff @(posedge clk) begin
    if (enable) begin
      octant_reg <= octant_index;
      swap_reg <= quadrant[0] ^ upper;
      real_negative_reg <= quadrant[1] ^ quadrant[0];
      imag_negative_reg <= !quadrant[1];
    end
  end

  // table and symmetry
  assign octant_value = twiddle_octant(octant_reg);
  assign cos_magnitude = octant_value[31:16];
  assign sin_magnitude = octant_value[15:0];
  assign real_magnitude = swap_reg ? sin_magnitude : cos_magnitude;
  assign imag_magnitude = swap_reg ? cos_magnitude : sin_magnitude;

  always_ff @(posedge clk) begin
    if (enable) begin
      wr <= signed_twiddle(real_magnitude, real_negative_reg);
      wi <= signed_twiddle(imag_magnitude, imag_negative_reg);
    end
  end

  // A magnitude of 32768 (cos 0) must become 32767 when positive and stays
  // -32768 when negative, so the table is not simply negated.
  function automatic logic [15:0] signed_twiddle(input logic [15:0] magnitude,
                                                 input logic negative);
    if (negative) begin
      signed_twiddle = 16'd0 - magnitude;
    end else begin
      signed_twiddle = {1'b0, magnitude[14:0] | {15{magnitude[15]}}};
    end
  endfunction

endmodule
