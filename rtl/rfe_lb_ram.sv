module rfe_lb_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [38:0] wr_data,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic        rd_grant,
  output logic [38:0] rd_data,
  output logic        rd_valid
);

  logic        ram_enable;
  logic [10:0] ram_address;
  logic [38:0] ram_read_data;
  logic        read_issued;

  // the write always wins the single port
  assign rd_grant = rd_en & !wr_en;

  // the requests come straight from registers in the ingest and the load,
  // so that read data reaches the capture register two cycles after the read
  assign ram_enable = (wr_en | rd_en) & !scan_en;
  assign ram_address = wr_en ? wr_addr : rd_addr;

  fakeram7_2048x39 u_ram (
    .rd_out  (ram_read_data),
    .addr_in (ram_address),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // read capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= rd_grant & !scan_en;
      rd_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rd_data <= ram_read_data;
    end
  end

endmodule
