module feq_port_checker (
  input  logic       clk,
  input  logic       eq_rd_en,
  input  logic       eq_wr_en,
  input  logic       bus_en,
  input  logic       bus_we,
  input  logic       bus_fill,
  input  logic [7:0] bus_addr
);

  int         errors = 0;
  int         bus_writes = 0;
  logic       last_was_bus_read = 1'b0;
  logic [7:0] last_read_addr = '0;
  int         read_age = 0;

  // A merge write stores the capture register, so it must follow a bus read
  // of the same word, two or more cycles back, with no access in between.
  always @(posedge clk) begin
    if ((eq_rd_en || eq_wr_en) && bus_en) begin
      errors++;
      $display("memory %m: equalizer and bus in the same cycle at %0t", $time);
    end
    if (bus_en && bus_we) begin
      bus_writes++;
      if (!bus_fill && !(last_was_bus_read && last_read_addr == bus_addr && read_age >= 2)) begin
        errors++;
        $display("memory %m: merge write without its own read at %0t", $time);
      end
    end
    read_age++;
    if (bus_en && !bus_we) begin
      last_was_bus_read = 1'b1;
      last_read_addr    = bus_addr;
      read_age          = 1;
    end else if (eq_rd_en || eq_wr_en || bus_en) begin
      last_was_bus_read = 1'b0;
    end
  end

endmodule
