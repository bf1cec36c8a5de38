module rfe_tone_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_exp,
  input  logic [1:0]   beat_line,
  input  logic [10:0]  beat_index,
  input  logic         beat_err,
  input  logic         beat_last,
  output logic         tone_valid,
  input  logic         tone_ready,
  output logic [127:0] tone_data,
  output logic [4:0]   tone_exp,
  output logic [1:0]   tone_line,
  output logic [10:0]  tone_index,
  output logic         tone_err,
  output logic         tone_last
);

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   exponent;
    logic [1:0]   line;
    logic [10:0]  index;
    logic         error;
    logic         last;
  } beat_t;

  beat_t incoming;
  beat_t spare;
  beat_t current;
  logic  spare_valid;
  logic  transfer;
  logic  output_free;
  logic  spare_load;

  assign incoming = '{beat_data, beat_exp, beat_line, beat_index, beat_err, beat_last};

  // skid control
  // The hold reaches the pipeline one cycle after a stalled beat, so one
  // beat can still arrive after the link stopped taking them. It waits in
  // the spare entry.
  assign transfer = tone_valid & tone_ready;
  assign output_free = !tone_valid | transfer;
  assign spare_load = beat_valid & (spare_valid ? transfer : !output_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      spare_valid <= 1'b0;
      current <= '0;
    end else begin
      if (output_free) begin
        tone_valid <= spare_valid | beat_valid;
      end
      if (output_free & (spare_valid | beat_valid)) begin
        current <= spare_valid ? spare : incoming;
      end
      spare_valid <= spare_valid ? (!transfer | beat_valid) : spare_load;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare <= incoming;
    end
  end

  // outputs straight from the register
  assign tone_data = current.data;
  assign tone_exp = current.exponent;
  assign tone_line = current.line;
  assign tone_index = current.index;
  assign tone_err = current.error;
  assign tone_last = current.last;

  // The spare fills only in a stalled cycle, and the hold stays high while
  // it is full, so no beat meets a full spare and none is dropped.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid & spare_valid));
    end
  end

endmodule
