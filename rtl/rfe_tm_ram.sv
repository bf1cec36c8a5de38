module rfe_tm_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   owner,
  input  logic         ld_wr_en,
  input  logic [7:0]   ld_addr,
  input  logic [255:0] ld_wr_data,
  input  logic         ft_en,
  input  logic         ft_we,
  input  logic [7:0]   ft_addr,
  input  logic [255:0] ft_wr_data,
  input  logic         op_rd_en,
  input  logic [7:0]   op_addr,
  output logic [255:0] rd_data,
  output logic         rd_valid
);

  localparam logic [1:0] OWNER_LOAD = 2'd1;
  localparam logic [1:0] OWNER_FFT = 2'd2;
  localparam logic [1:0] OWNER_OUTPUT = 2'd3;

  logic         request;
  logic         write;
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic         read_issued;

  // owner select
  assign request = ((owner == OWNER_LOAD) & ld_wr_en)
                 | ((owner == OWNER_FFT) & ft_en)
                 | ((owner == OWNER_OUTPUT) & op_rd_en);
  assign write = (owner == OWNER_LOAD) | ((owner == OWNER_FFT) & ft_we);
  assign ram_address = (owner == OWNER_LOAD) ? ld_addr
                     : (owner == OWNER_FFT) ? ft_addr
                     : op_addr;
  assign ram_write_data = owner[1] ? ft_wr_data : ld_wr_data;
  assign ram_enable = request & !scan_en;

  fakeram7_256x256 u_ram (
    .rd_out  (ram_read_data),
    .addr_in (ram_address),
    .we_in   (write),
    .wd_in   (ram_write_data),
    .clk     (clk),
    .ce_in   (ram_enable)
  );

  // read capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= ram_enable & !write;
      rd_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rd_data <= ram_read_data;
    end
  end

endmodule
