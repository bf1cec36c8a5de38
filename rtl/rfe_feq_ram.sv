module rfe_feq_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         eq_rd_en,
  input  logic [7:0]   eq_rd_addr,
  input  logic         eq_wr_en,
  input  logic [7:0]   eq_wr_addr,
  input  logic [255:0] eq_wr_data,
  input  logic         bus_en,
  input  logic         bus_we,
  input  logic         bus_fill,
  input  logic [7:0]   bus_addr,
  input  logic [2:0]   bus_lane,
  input  logic [31:0]  bus_wdata,
  output logic [255:0] rd_data,
  output logic         rd_valid,
  output logic [31:0]  bus_rdata
);

  logic         request;
  logic         write;
  logic         ram_enable;
  logic [7:0]   ram_address;
  logic [255:0] merged;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;
  logic         read_issued;

  // port select
  // The requests come straight from registers in the equalizer and the
  // register file, so the read stays at two cycles to the capture.
  assign request = eq_rd_en | eq_wr_en | bus_en;
  assign write = eq_wr_en | (bus_en & bus_we);
  assign ram_enable = request & !scan_en;
  assign ram_address = ({8{eq_rd_en}} & eq_rd_addr)
                     | ({8{eq_wr_en}} & eq_wr_addr)
                     | ({8{bus_en}} & bus_addr);

  // bus write staging
  // The register file sets the lane and word of an access at least one cycle
  // before it raises the write, and holds them until the access ends, so the
  // merge takes copies made here a cycle ahead. The shared bus registers then
  // reach the four memories through one flop each rather than through the
  // lane merge.
  logic [7:0]  lane_select;
  logic [31:0] lane_word;

  always_ff @(posedge clk) begin
    lane_select <= 8'b1 << bus_lane;
    lane_word   <= bus_wdata;
  end

  // bus lane merge
  // Each lane is selected with a constant slice. An indexed part-select
  // write becomes a shift with a negative offset when Yosys reads it, and
  // the netlist written from that loses the lane in Verilator.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      merged[32 * l +: 32] = lane_select[l] ? lane_word : rd_data[32 * l +: 32];
    end
  end

  assign ram_write_data = eq_wr_en ? eq_wr_data
                        : bus_fill ? {8{lane_word}}
                        : merged;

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

  assign bus_rdata = rd_data[32 * bus_lane +: 32];

  // port rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((eq_rd_en | eq_wr_en) & bus_en));
      assert (!(eq_rd_en & eq_wr_en));
      assert (!(bus_en & bus_we) || (lane_word == bus_wdata && lane_select == 8'b1 << bus_lane));
    end
  end

endmodule
