module rfe_ahb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        bus_req,
  output logic [15:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error,
  input  logic        core_ready
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    WAIT,
    ERROR,
    ERROR_END
  } state_t;

  state_t state;
  state_t state_next;
  logic   ack_sync;
  logic   ready_sync;
  logic   ready_seen;
  logic   start;
  logic   start_good;
  logic   offered;

  // crossings from the core
  rfe_sync u_ack_sync (
    .clk      (clk),
    .async_in (bus_ack),
    .sync_out (ack_sync)
  );

  rfe_sync u_ready_sync (
    .clk      (clk),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // address phase
  assign start = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ)
               && (state == IDLE || state == ERROR_END);
  assign start_good = hsize == 3'b010 && haddr[1:0] == 2'b00 && ready_seen;
  assign offered = hsel && hready && htrans[1];

  // transfer control
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_END: begin
        if (!start)
          state_next = IDLE;
        else if (start_good)
          state_next = ARM;
        else
          state_next = ERROR;
      end

      // the request is raised only once the acknowledge of the previous
      // transfer is seen low, else a late acknowledge would end this one
      ARM: begin
        if (!ready_seen)
          state_next = ERROR;
        else if (!ack_sync)
          state_next = WAIT;
      end

      WAIT: begin
        if (!ready_seen)
          state_next = ERROR;
        else if (ack_sync)
          state_next = bus_error ? ERROR : IDLE;
      end

      ERROR: begin
        state_next = ERROR_END;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The synchronized reset ends two cycles after the pin, and a master may
  // start a transfer in that gap. It gets the ERROR response, because the
  // slave takes no transfer while it is in reset. The reset branch steps on a
  // copy of (state == ERROR) that an idle bus clears, so that state is known
  // after reset even where it powers up unknown.
  logic   in_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_error <= offered && !in_error;
      if (in_error) begin
        state     <= ERROR_END;
        hreadyout <= 1'b1;
        hresp     <= 1'b1;
      end else if (offered) begin
        state     <= ERROR;
        hreadyout <= 1'b0;
        hresp     <= 1'b1;
      end else begin
        state     <= IDLE;
        hreadyout <= 1'b1;
        hresp     <= 1'b0;
      end
      hrdata     <= '0;
      bus_req    <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_error   <= state_next == ERROR;
      state      <= state_next;
      hreadyout  <= state_next == IDLE || state_next == ERROR_END;
      hresp      <= state_next == ERROR || state_next == ERROR_END;
      bus_req    <= state_next == WAIT;
      ready_seen <= ready_sync;
      if (state == WAIT && ack_sync)
        hrdata <= bus_rdata;
    end
  end

  // held request fields
  // These have no reset and load only while the request is low and the core
  // is ready, so a fabric reset cannot disturb an access the core still runs.
  always_ff @(posedge clk) begin
    if (start && start_good) begin
      bus_addr  <= haddr;
      bus_write <= hwrite;
    end
    if (state == ARM)
      bus_wdata <= hwdata;
  end

endmodule
