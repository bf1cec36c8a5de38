// bench model of the kit macro: plain write (the kit's own model ORs the
// write data into the word) and a scrambled output in every cycle that does
// not follow a read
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
    if (ce_in === 1'bx || (ce_in && ($isunknown(addr_in) || $isunknown(we_in)))) begin
      $error("macro %m: unknown enable or address at %0t", $time);
    end
    if (ce_in && we_in) begin
      if ($isunknown(wd_in)) begin
        $error("macro %m: unknown write data at %0t", $time);
      end
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      for (int i = 0; i < 8; i++) begin
        rd_out[32 * i +: 32] <= $urandom;
      end
    end
  end

endmodule
