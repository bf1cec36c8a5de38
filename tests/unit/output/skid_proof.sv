module skid_proof (
  input logic clk,
  input logic pending,
  input logic tone_ready,
  input logic other_hold
);

  logic        rst_n = 1'b0;
  logic        hold;
  logic        beat_valid;
  logic [10:0] sent;
  logic [10:0] taken;
  logic        tone_valid;
  logic [10:0] tone_index;
  logic        offered;
  logic        waiting;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // hold register of the sequencer, with every other term in other_hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
`ifdef LINK_TERM_MISSING
      hold <= other_hold;
`elsif READY_TERM
      hold <= !tone_ready | other_hold;
`else
      hold <= (tone_valid & !tone_ready) | other_hold;
`endif
    end
  end

  // beats numbered in push order, none in reset, as the equalizer's beat
  // register is cleared by the same reset
  assign beat_valid = rst_n & pending & !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      taken <= '0;
    end else begin
      if (beat_valid) begin
        sent <= sent + 11'd1;
      end
      if (tone_valid & tone_ready) begin
        taken <= taken + 11'd1;
      end
    end
  end

  rfe_tone_out u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_data  ('0),
    .beat_exp   ('0),
    .beat_line  ('0),
    .beat_index (sent),
    .beat_err   (1'b0),
    .beat_last  (1'b0),
    .tone_valid (tone_valid),
    .tone_ready (tone_ready),
    .tone_data  (),
    .tone_exp   (),
    .tone_line  (),
    .tone_index (tone_index),
    .tone_err   (),
    .tone_last  ()
  );

  always_ff @(posedge clk) begin
    offered <= beat_valid;
    waiting <= rst_n & !tone_valid & !other_hold;
  end

  // in order, none lost or repeated, at most two held, and no deadlock
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!tone_valid || tone_index == taken);
      assert (11'(sent - taken) <= 11'd2);
      assert (tone_valid || sent == taken);
      assert (!offered || tone_valid);
      assert (!waiting || !hold);
    end
  end

endmodule
