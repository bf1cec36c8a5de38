module rfe_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_req,
  input  logic [15:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_error,
  output logic        core_ready,

  output logic [9:0]  ce_len,
  output logic [3:0]  inject_parity,
  output logic [3:0]  line_enable,
  output logic [3:0]  err_enable,
  output logic [3:0]  mu0,
  output logic [3:0]  mu1,
  output logic [3:0]  mu2,
  output logic [3:0]  mu3,
  output logic [5:0]  sync_pos0,
  output logic [5:0]  sync_pos1,
  output logic [5:0]  sync_pos2,
  output logic [5:0]  sync_pos3,
  output logic [4:0]  ref_exp0,
  output logic [4:0]  ref_exp1,
  output logic [4:0]  ref_exp2,
  output logic [4:0]  ref_exp3,
  output logic [6:0]  probe_len0,
  output logic [6:0]  probe_len1,
  output logic [6:0]  probe_len2,
  output logic [6:0]  probe_len3,
  output logic [6:0]  sync_start0,
  output logic [6:0]  sync_start1,
  output logic [6:0]  sync_start2,
  output logic [6:0]  sync_start3,
  output logic [3:0]  sync_start_write,

  input  logic [1:0]  probe_line,
  input  logic [6:0]  probe_index,
  output logic [1:0]  probe_code,

  input  logic [7:0]  frame_count0,
  input  logic [7:0]  frame_count1,
  input  logic [7:0]  frame_count2,
  input  logic [7:0]  frame_count3,
  input  logic [5:0]  symbol_count0,
  input  logic [5:0]  symbol_count1,
  input  logic [5:0]  symbol_count2,
  input  logic [5:0]  symbol_count3,
  input  logic [6:0]  sync_count0,
  input  logic [6:0]  sync_count1,
  input  logic [6:0]  sync_count2,
  input  logic [6:0]  sync_count3,
  input  logic [3:0]  sf_seen,
  input  logic [3:0]  overrun_event,
  input  logic [3:0]  parity_error,
  input  logic        symbols_done,
  input  logic        load_active,
  input  logic        fft_active,

  output logic [3:0]  fq_bus_en,
  output logic        fq_bus_we,
  output logic        fq_bus_fill,
  output logic [7:0]  fq_bus_addr,
  output logic [2:0]  fq_bus_lane,
  output logic [31:0] fq_bus_wdata,
  input  logic [31:0] fq_bus_rdata0,
  input  logic [31:0] fq_bus_rdata1,
  input  logic [31:0] fq_bus_rdata2,
  input  logic [31:0] fq_bus_rdata3,

  input  logic        op_active,
  input  logic [1:0]  op_line,
  input  logic        hold,
  input  logic        query_busy,
  output logic [7:0]  query_addr,
  output logic        coef_hold_req
);

  localparam logic [31:0] ID_VALUE      = 32'h5246_4501;
  localparam logic [31:0] LINE_CFG_MASK = 32'h7f1f_3ff3;

  localparam logic [3:0] REG_ID            = 4'h0;
  localparam logic [3:0] REG_CE_LEN        = 4'h1;
  localparam logic [3:0] REG_FILL_VALUE    = 4'h2;
  localparam logic [3:0] REG_STATUS        = 4'h3;
  localparam logic [3:0] REG_SYMBOLS       = 4'h4;

  localparam logic [3:0] REG_LINE_CFG      = 4'h0;
  localparam logic [3:0] REG_SYNC_START    = 4'h1;
  localparam logic [3:0] REG_LINE_STATUS   = 4'h2;
  localparam logic [3:0] REG_OVERRUN_COUNT = 4'h3;
  localparam logic [3:0] REG_PARITY_COUNT  = 4'h4;
  localparam logic [3:0] REG_COUNTERS      = 4'h5;
  localparam logic [3:0] REG_LINE_CTRL     = 4'h6;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_RESULT,
    BUS_COEF,
    BUS_ACK
  } bus_state_t;

  typedef enum logic [2:0] {
    COEF_IDLE,
    COEF_ASK,
    COEF_BUSY,
    COEF_READ,
    COEF_WAIT,
    COEF_DATA,
    COEF_FILL,
    COEF_REFUSE
  } coef_state_t;

  logic        req_sync;
  bus_state_t  bus_state;
  logic [3:0]  ready_count;
  logic        withdrawn;
  logic [15:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  logic [3:0]  offset;
  logic [1:0]  line_index;
  logic [4:0]  probe_slot;
  logic        global_hit;
  logic        line_hit;
  logic        probe_hit;
  logic        coef_hit;
  logic [31:0] read_data;
  logic [31:0] register_read;
  logic [31:0] probe_read;
  logic        probe_result;
  logic        read_error;
  logic        mapped;
  logic        read_only;
  logic        access_error;
  logic        write_allowed;
  logic        global_write;
  logic        line_write;
  logic        probe_write;
  logic [3:0]  line_select;

  logic [31:0] fill_value;
  logic [31:0] symbol_total;
  logic [31:0] line_config [4];
  logic [6:0]  sync_start [4];
  logic [3:0]  overrun_pulse;
  logic [3:0]  parity_pulse;
  logic        symbol_pulse;
  logic [3:0]  overrun_flag;
  logic [3:0]  parity_flag;
  logic [15:0] overrun_count [4];
  logic [15:0] parity_count [4];
  logic [31:0] probe_word [32];
  logic [7:0]  frame_count [4];
  logic [5:0]  symbol_count [4];
  logic [6:0]  sync_count [4];
  logic [31:0] coef_rdata_line [4];

  coef_state_t coef_state;
  logic [1:0]  engine_line;
  logic        engine_fill;
  logic        engine_write;
  logic        in_phase;
  logic        coef_go;
  logic        coef_done;
  logic        coef_refused;
  logic        coef_end;
  logic        fill_blocked;
  logic        hold_asked;
  logic        bus_pick;
  logic [10:0] tone;
  logic [1:0]  coef_line;
  logic [31:0] coef_rdata;
  logic [3:0]  fill_pending;
  logic [3:0]  fill_request;
  logic [3:0]  fill_taken;
  logic [3:0]  fill_busy;
  logic        fill_active;
  logic [1:0]  fill_line;
  logic [1:0]  fill_next;
  logic [7:0]  fill_word;

  assign frame_count     = '{frame_count0, frame_count1, frame_count2, frame_count3};
  assign symbol_count    = '{symbol_count0, symbol_count1, symbol_count2, symbol_count3};
  assign sync_count      = '{sync_count0, sync_count1, sync_count2, sync_count3};
  assign coef_rdata_line = '{fq_bus_rdata0, fq_bus_rdata1, fq_bus_rdata2, fq_bus_rdata3};

  // request crossing
  rfe_sync u_req_sync (
    .clk      (clk),
    .async_in (bus_req),
    .sync_out (req_sync)
  );

  // decode
  assign offset     = access_addr[5:2];
  assign line_index = access_addr[7:6];
  assign probe_slot = access_addr[6:2];
  assign global_hit = access_addr[15:6] == 10'h000;
  assign line_hit   = access_addr[15:8] == 8'h01;
  assign probe_hit  = access_addr[15:7] == 9'h020;
  assign coef_hit   = access_addr[15] && access_addr[1:0] == 2'b00;

  // register read mux
  // The probe words are selected apart from the registers and both halves
  // are registered, because the address bits fan out to every probe bit.
  always_comb begin
    read_data = '0;
    mapped    = 1'b1;
    read_only = 1'b0;
    if (access_addr[1:0] != 2'b00) begin
      mapped = 1'b0;
    end else if (global_hit) begin
      case (offset)
        REG_ID: begin
          read_data = ID_VALUE;
          read_only = 1'b1;
        end
        REG_CE_LEN: begin
          read_data = {22'b0, ce_len};
        end
        REG_FILL_VALUE: begin
          read_data = fill_value;
        end
        REG_STATUS: begin
          read_data = {25'b0, load_active, fft_active, op_active, fill_busy};
          read_only = 1'b1;
        end
        REG_SYMBOLS: begin
          read_data = symbol_total;
          read_only = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end else if (line_hit) begin
      case (offset)
        REG_LINE_CFG: begin
          read_data = line_config[line_index];
        end
        REG_SYNC_START: begin
          read_data = {25'b0, sync_start[line_index]};
        end
        REG_LINE_STATUS: begin
          read_data = {29'b0, sf_seen[line_index], parity_flag[line_index], overrun_flag[line_index]};
        end
        REG_OVERRUN_COUNT: begin
          read_data = {16'b0, overrun_count[line_index]};
          read_only = 1'b1;
        end
        REG_PARITY_COUNT: begin
          read_data = {16'b0, parity_count[line_index]};
          read_only = 1'b1;
        end
        REG_COUNTERS: begin
          read_data = {9'b0, sync_count[line_index], 2'b0, symbol_count[line_index], frame_count[line_index]};
          read_only = 1'b1;
        end
        REG_LINE_CTRL: begin
          read_data = '0;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end else if (!probe_hit && !coef_hit) begin
      mapped = 1'b0;
    end
  end

  assign access_error  = !mapped || (access_write && read_only);
  assign write_allowed = bus_state == BUS_DECODE && access_write && !access_error && !coef_hit;
  assign line_select   = line_write ? 4'b0001 << line_index : 4'b0000;

  // handshake
  // A request that falls before its acknowledge was withdrawn by a fabric
  // reset. The access still runs to its end but is not acknowledged.
  assign withdrawn = (bus_state == BUS_DECODE || bus_state == BUS_RESULT || bus_state == BUS_COEF) && !req_sync;

  // Writes are carried out in the result cycle from strobes decoded a cycle
  // ahead, because a probe word strobe fans out to 32 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state    <= BUS_IDLE;
      bus_ack      <= 1'b0;
      global_write <= 1'b0;
      line_write   <= 1'b0;
      probe_write  <= 1'b0;
    end else begin
      global_write <= write_allowed && global_hit;
      line_write   <= write_allowed && line_hit;
      probe_write  <= write_allowed && probe_hit;
      case (bus_state)
        BUS_IDLE: begin
          if (core_ready && req_sync)
            bus_state <= BUS_DECODE;
        end
        BUS_DECODE: begin
          if (coef_hit && !fill_blocked)
            bus_state <= BUS_COEF;
          else
            bus_state <= BUS_RESULT;
        end
        BUS_RESULT: begin
          if (req_sync) begin
            bus_ack   <= 1'b1;
            bus_state <= BUS_ACK;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
        BUS_COEF: begin
          if (coef_end && req_sync) begin
            bus_ack   <= 1'b1;
            bus_state <= BUS_ACK;
          end else if (coef_end) begin
            bus_state <= BUS_IDLE;
          end
        end
        BUS_ACK: begin
          if (!req_sync) begin
            bus_ack   <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
        default: begin
          bus_ack   <= 1'b0;
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // core ready
  // The request must be seen low for 16 cycles before core-ready rises, so
  // that even a minimum-length core reset keeps it low for longer than a
  // fabric cycle and the fabric side is sure to see it fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready  <= 1'b0;
      ready_count <= '0;
    end else if (withdrawn) begin
      core_ready  <= 1'b0;
      ready_count <= '0;
    end else if (!core_ready && bus_state == BUS_IDLE && !req_sync) begin
      ready_count <= ready_count + 4'd1;
      if (ready_count == 4'hf)
        core_ready <= 1'b1;
    end else if (!core_ready) begin
      ready_count <= '0;
    end
  end

  // request fields and result
  // No reset here: a core reset must not change a result that the fabric
  // side may still sample on an acknowledge it has not yet seen fall.
  always_ff @(posedge clk) begin
    if (bus_state == BUS_IDLE && core_ready && req_sync) begin
      access_addr  <= bus_addr;
      access_write <= bus_write;
      access_wdata <= bus_wdata;
    end
    if (bus_state == BUS_DECODE) begin
      register_read <= read_data;
      probe_read    <= probe_word[probe_slot];
      probe_result  <= probe_hit;
      read_error    <= access_error || (coef_hit && fill_blocked);
    end
    if (bus_state == BUS_RESULT) begin
      bus_rdata <= probe_result ? probe_read : register_read;
      bus_error <= read_error;
    end
    if (coef_done) begin
      bus_rdata <= coef_rdata;
      bus_error <= 1'b0;
    end
    if (coef_refused)
      bus_error <= 1'b1;
  end

  // event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_pulse <= '0;
      parity_pulse  <= '0;
      symbol_pulse  <= 1'b0;
    end else begin
      overrun_pulse <= overrun_event;
      parity_pulse  <= parity_error;
      symbol_pulse  <= symbols_done;
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_len       <= 10'd320;
      fill_value   <= 32'h2000_0000;
      symbol_total <= '0;
    end else begin
      if (global_write && offset == REG_CE_LEN)
        ce_len <= access_wdata[9:0];
      if (global_write && offset == REG_FILL_VALUE)
        fill_value <= access_wdata;
      if (symbol_pulse)
        symbol_total <= symbol_total + 32'd1;
    end
  end

  // line registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int line = 0; line < 4; line++) begin
        line_config[line]   <= '0;
        sync_start[line]    <= '0;
        overrun_count[line] <= '0;
        parity_count[line]  <= '0;
      end
      overrun_flag  <= '0;
      parity_flag   <= '0;
      inject_parity <= '0;
    end else begin
      for (int line = 0; line < 4; line++) begin
        if (line_select[line] && offset == REG_LINE_CFG)
          line_config[line] <= access_wdata & LINE_CFG_MASK;
        if (line_select[line] && offset == REG_SYNC_START)
          sync_start[line] <= access_wdata[6:0];
        if (overrun_pulse[line] && overrun_count[line] != 16'hffff)
          overrun_count[line] <= overrun_count[line] + 16'd1;
        if (parity_pulse[line] && parity_count[line] != 16'hffff)
          parity_count[line] <= parity_count[line] + 16'd1;
      end

      // a new event wins over a clear in the same cycle
      for (int line = 0; line < 4; line++) begin
        if (overrun_pulse[line])
          overrun_flag[line] <= 1'b1;
        else if (line_select[line] && offset == REG_LINE_STATUS && access_wdata[0])
          overrun_flag[line] <= 1'b0;
        if (parity_pulse[line])
          parity_flag[line] <= 1'b1;
        else if (line_select[line] && offset == REG_LINE_STATUS && access_wdata[1])
          parity_flag[line] <= 1'b0;
        inject_parity[line] <= line_select[line] && offset == REG_LINE_CTRL && access_wdata[1];
      end
    end
  end

  // configuration outputs
  always_comb begin
    for (int line = 0; line < 4; line++) begin
      line_enable[line] = line_config[line][0];
      err_enable[line]  = line_config[line][1];
    end
  end

  assign mu0         = line_config[0][7:4];
  assign mu1         = line_config[1][7:4];
  assign mu2         = line_config[2][7:4];
  assign mu3         = line_config[3][7:4];
  assign sync_pos0   = line_config[0][13:8];
  assign sync_pos1   = line_config[1][13:8];
  assign sync_pos2   = line_config[2][13:8];
  assign sync_pos3   = line_config[3][13:8];
  assign ref_exp0    = line_config[0][20:16];
  assign ref_exp1    = line_config[1][20:16];
  assign ref_exp2    = line_config[2][20:16];
  assign ref_exp3    = line_config[3][20:16];
  assign probe_len0  = line_config[0][30:24];
  assign probe_len1  = line_config[1][30:24];
  assign probe_len2  = line_config[2][30:24];
  assign probe_len3  = line_config[3][30:24];
  // The write pulse comes in the cycle before the new value shows, so a
  // superframe strobe in that cycle still loads the earlier value.
  always_comb begin
    for (int line = 0; line < 4; line++)
      sync_start_write[line] = line_select[line] && offset == REG_SYNC_START;
  end

  assign sync_start0 = sync_start[0];
  assign sync_start1 = sync_start[1];
  assign sync_start2 = sync_start[2];
  assign sync_start3 = sync_start[3];

  // probe store
  // The lookup is registered, so probe_code answers the probe_line and
  // probe_index of the previous cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 32; slot++)
        probe_word[slot] <= '0;
      probe_code <= '0;
    end else begin
      if (probe_write)
        probe_word[probe_slot] <= access_wdata;
      probe_code <= probe_word[{probe_line, probe_index[6:4]}][{probe_index[3:0], 1'b0} +: 2];
    end
  end

  // coefficient fill queue
  always_comb begin
    for (int line = 0; line < 4; line++)
      fill_request[line] = line_select[line] && offset == REG_LINE_CTRL && access_wdata[0];
  end

  always_comb begin
    fill_next = 2'd0;
    for (int line = 3; line >= 0; line--) begin
      if (fill_pending[line])
        fill_next = 2'(line);
    end
  end

  assign fill_taken = (!fill_active && fill_pending != 4'b0000) ? 4'b0001 << fill_next : 4'b0000;
  assign fill_busy  = fill_pending | (fill_active ? 4'b0001 << fill_line : 4'b0000);

  // coefficient access
  // A line being filled takes no bus access. It ends with ERROR rather than
  // wait for the whole fill, which would exceed the bus transfer limit.
  assign tone         = access_addr[12:2];
  assign coef_line    = access_addr[14:13];
  assign fill_blocked = fill_busy[coef_line];
  assign bus_pick     = bus_state == BUS_COEF;
  assign in_phase     = op_active && op_line == engine_line;
  assign coef_go      = !in_phase || (hold && !query_busy);
  assign coef_done    = coef_state == COEF_DATA;
  assign coef_refused = coef_state == COEF_REFUSE;
  assign coef_end     = coef_done || coef_refused;
  assign coef_rdata   = coef_rdata_line[engine_line];
  assign query_addr   = fq_bus_addr;

  // The hold is asked for on every access, not only in the line's output
  // phase, so that an output phase starting part-way through a
  // read-modify-write is held off until the write is done. The hold is high
  // in every cycle with a memory access, because coef_hold_req is high in the
  // cycle before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_state    <= COEF_IDLE;
      coef_hold_req <= 1'b0;
      fq_bus_en     <= '0;
      fq_bus_we     <= 1'b0;
      fq_bus_fill   <= 1'b0;
      fq_bus_addr   <= '0;
      fq_bus_lane   <= '0;
      fq_bus_wdata  <= '0;
      engine_line   <= '0;
      engine_fill   <= 1'b0;
      engine_write  <= 1'b0;
      fill_pending  <= '0;
      fill_active   <= 1'b0;
      fill_line     <= '0;
      fill_word     <= '0;
      hold_asked    <= 1'b0;
    end else begin
      hold_asked   <= coef_hold_req;
      fill_pending <= (fill_pending & ~fill_taken) | fill_request;
      if (fill_taken != 4'b0000) begin
        fill_active <= 1'b1;
        fill_line   <= fill_next;
        fill_word   <= '0;
      end

      case (coef_state)
        COEF_IDLE: begin
          if (bus_pick) begin
            engine_line   <= coef_line;
            engine_fill   <= 1'b0;
            engine_write  <= access_write;
            fq_bus_addr   <= {tone[1:0], tone[3:2], tone[5:4], tone[7:6]};
            fq_bus_lane   <= tone[10:8];
            fq_bus_wdata  <= access_wdata;
            coef_hold_req <= 1'b1;
            coef_state    <= COEF_ASK;
          end else if (fill_active) begin
            engine_line   <= fill_line;
            engine_fill   <= 1'b1;
            engine_write  <= 1'b1;
            fq_bus_addr   <= fill_word;
            fq_bus_lane   <= '0;
            fq_bus_wdata  <= fill_value;
            coef_hold_req <= 1'b1;
            coef_state    <= COEF_ASK;
          end
        end

        // a word in flight is waited for without the hold
        COEF_ASK: begin
          if (coef_go) begin
            fq_bus_en   <= 4'b0001 << engine_line;
            fq_bus_we   <= engine_fill;
            fq_bus_fill <= engine_fill;
            if (engine_fill) begin
              coef_hold_req <= 1'b0;
              coef_state    <= COEF_FILL;
            end else begin
              coef_state <= COEF_READ;
            end
          end else if (hold && query_busy) begin
            coef_hold_req <= 1'b0;
            coef_state    <= COEF_BUSY;
          end
        end

        // The write-back comes within 40 cycles while the pipeline runs, but
        // not while the link holds it, so a bus access is refused at the
        // first such cycle. A fill word waits and gives way to a bus access.
        // In the first cycle here the hold is still the register file's own.
        COEF_BUSY: begin
          if (!(in_phase && query_busy)) begin
            coef_hold_req <= 1'b1;
            coef_state    <= COEF_ASK;
          end else if (engine_fill && bus_pick) begin
            coef_state <= COEF_IDLE;
          end else if (!engine_fill && hold && !hold_asked) begin
            coef_state <= COEF_REFUSE;
          end
        end

        COEF_REFUSE: begin
          coef_state <= COEF_IDLE;
        end

        COEF_READ: begin
          fq_bus_en  <= '0;
          coef_state <= COEF_WAIT;
        end

        // merge write two cycles after the read, when the capture is valid
        COEF_WAIT: begin
          if (engine_write) begin
            fq_bus_en <= 4'b0001 << engine_line;
            fq_bus_we <= 1'b1;
          end
          coef_hold_req <= 1'b0;
          coef_state    <= COEF_DATA;
        end

        COEF_DATA: begin
          fq_bus_en  <= '0;
          fq_bus_we  <= 1'b0;
          coef_state <= COEF_IDLE;
        end

        COEF_FILL: begin
          fq_bus_en   <= '0;
          fq_bus_we   <= 1'b0;
          fq_bus_fill <= 1'b0;
          fill_word   <= fill_word + 8'd1;
          if (fill_word == 8'hff)
            fill_active <= 1'b0;
          coef_state  <= COEF_IDLE;
        end

        default: begin
          coef_state <= COEF_IDLE;
        end
      endcase
    end
  end

  // checks
  // The equalizer writes a word back within 40 unheld cycles of its read, so
  // a bus access that waits for it goes on or is refused within that time.
  logic [5:0] wait_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || coef_state != COEF_BUSY || engine_fill)
      wait_cycles <= '0;
    else if (wait_cycles != 6'h3f)
      wait_cycles <= wait_cycles + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (wait_cycles <= 6'd40);
  end

endmodule
