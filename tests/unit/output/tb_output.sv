`timescale 1ns/1ps

module tb_output;

  localparam int MAX_SYMBOLS = 64;
  localparam int CYCLE_LIMIT = 400000;

  // bus engine states, as in the register file
  localparam int BUS_IDLE = 0;
  localparam int BUS_ASK = 1;
  localparam int BUS_BUSY = 2;
  localparam int BUS_READ = 3;
  localparam int BUS_WAIT = 4;
  localparam int BUS_DATA = 5;
  localparam int BUS_FILL = 6;
  localparam int BUS_REFUSE = 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic hold;
  logic tone_ready = 1'b1;
  logic coef_hold_req;
  int   cycle = 0;
  int   errors = 0;
  int   log_file;

  always #0.5 clk = !clk;

  // record
  logic       op_start = 1'b0;
  logic       op_bank = 1'b0;
  logic [1:0] op_line = 2'd0;
  logic [4:0] op_exp = 5'd0;
  logic       op_split_shift = 1'b0;
  logic       op_sync = 1'b0;
  logic [1:0] op_probe = 2'd0;
  logic [3:0] op_mu = 4'd0;
  logic [4:0] op_ref_exp = 5'd0;
  logic       op_active;
  logic       op_done;
  logic       op_bank_release;

  // banks
  logic         op_tm_rd_en;
  logic [7:0]   op_tm_addr;
  logic [255:0] tm0_rd_data;
  logic [255:0] tm1_rd_data;
  logic         tm0_rd_valid;
  logic         tm1_rd_valid;
  logic [1:0]   scramble = 2'b00;

  // coefficient memories
  logic [3:0]   fq_rd_en;
  logic [7:0]   fq_rd_addr;
  logic [3:0]   fq_wr_en;
  logic [7:0]   fq_wr_addr;
  logic [255:0] fq_wr_data;
  logic [255:0] fq_rd_data [4];
  logic [3:0]   fq_rd_valid;
  logic [31:0]  fq_bus_rdata [4];
  logic [3:0]   bus_en;
  logic         bus_we;
  logic         bus_fill;
  logic [7:0]   bus_addr;
  logic [2:0]   bus_lane;
  logic [31:0]  bus_wdata;
  logic         query_busy;

  // split to equalizer
  logic         sp_coef_hold_take;
  logic         sp_coef_pair_take;
  logic [7:0]   sp_pair_word_a;
  logic [7:0]   sp_pair_word_b;
  logic         sp_pair_single;
  logic         sp_pair_last;
  logic         sp_select_live;
  logic         sp_select_pair_end;
  logic [1:0]   sp_select_beat;
  logic         sp_select_word0;
  logic         sp_select_last;
  logic [10:0]  sp_select_index;
  logic [127:0] sp_tone;

  // beats and link
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_exp;
  logic [1:0]   beat_line;
  logic [10:0]  beat_index;
  logic         beat_err;
  logic         beat_last;
  logic         tone_valid;
  logic [127:0] tone_data;
  logic [4:0]   tone_exp;
  logic [1:0]   tone_line;
  logic [10:0]  tone_index;
  logic         tone_err;
  logic         tone_last;

  // global hold, as the sequencer makes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else begin
      hold <= (tone_valid & !tone_ready) | !op_active | coef_hold_req;
    end
  end

  rfe_split u_split (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .hold               (hold),
    .op_start           (op_start),
    .op_bank            (op_bank),
    .op_line            (op_line),
    .op_split_shift     (op_split_shift),
    .op_sync            (op_sync),
    .op_tm_rd_en        (op_tm_rd_en),
    .op_tm_addr         (op_tm_addr),
    .tm0_rd_data        (tm0_rd_data),
    .tm0_rd_valid       (tm0_rd_valid),
    .tm1_rd_data        (tm1_rd_data),
    .tm1_rd_valid       (tm1_rd_valid),
    .op_bank_release    (op_bank_release),
    .fq_rd_en           (fq_rd_en),
    .fq_rd_addr         (fq_rd_addr),
    .sp_coef_hold_take  (sp_coef_hold_take),
    .sp_coef_pair_take  (sp_coef_pair_take),
    .sp_pair_word_a     (sp_pair_word_a),
    .sp_pair_word_b     (sp_pair_word_b),
    .sp_pair_single     (sp_pair_single),
    .sp_pair_last       (sp_pair_last),
    .sp_select_live     (sp_select_live),
    .sp_select_pair_end (sp_select_pair_end),
    .sp_select_beat     (sp_select_beat),
    .sp_select_word0    (sp_select_word0),
    .sp_select_last     (sp_select_last),
    .sp_select_index    (sp_select_index),
    .sp_tone            (sp_tone)
  );

  rfe_feq u_feq (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .hold               (hold),
    .op_start           (op_start),
    .op_line            (op_line),
    .op_exp             (op_exp),
    .op_sync            (op_sync),
    .op_probe           (op_probe),
    .op_mu              (op_mu),
    .op_ref_exp         (op_ref_exp),
    .op_active          (op_active),
    .op_done            (op_done),
    .fq_rd_en           (fq_rd_en),
    .fq_rd_addr         (fq_rd_addr),
    .fq_rd_data0        (fq_rd_data[0]),
    .fq_rd_data1        (fq_rd_data[1]),
    .fq_rd_data2        (fq_rd_data[2]),
    .fq_rd_data3        (fq_rd_data[3]),
    .fq_rd_valid0       (fq_rd_valid[0]),
    .fq_rd_valid1       (fq_rd_valid[1]),
    .fq_rd_valid2       (fq_rd_valid[2]),
    .fq_rd_valid3       (fq_rd_valid[3]),
    .fq_wr_en           (fq_wr_en),
    .fq_wr_addr         (fq_wr_addr),
    .fq_wr_data         (fq_wr_data),
    .query_addr         (bus_addr),
    .query_busy         (query_busy),
    .sp_coef_hold_take  (sp_coef_hold_take),
    .sp_coef_pair_take  (sp_coef_pair_take),
    .sp_pair_word_a     (sp_pair_word_a),
    .sp_pair_word_b     (sp_pair_word_b),
    .sp_pair_single     (sp_pair_single),
    .sp_pair_last       (sp_pair_last),
    .sp_select_live     (sp_select_live),
    .sp_select_pair_end (sp_select_pair_end),
    .sp_select_beat     (sp_select_beat),
    .sp_select_word0    (sp_select_word0),
    .sp_select_last     (sp_select_last),
    .sp_select_index    (sp_select_index),
    .sp_tone            (sp_tone),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_exp           (beat_exp),
    .beat_line          (beat_line),
    .beat_index         (beat_index),
    .beat_err           (beat_err),
    .beat_last          (beat_last)
  );

  rfe_tone_out u_tone_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_exp   (beat_exp),
    .beat_line  (beat_line),
    .beat_index (beat_index),
    .beat_err   (beat_err),
    .beat_last  (beat_last),
    .tone_valid (tone_valid),
    .tone_ready (tone_ready),
    .tone_data  (tone_data),
    .tone_exp   (tone_exp),
    .tone_line  (tone_line),
    .tone_index (tone_index),
    .tone_err   (tone_err),
    .tone_last  (tone_last)
  );

  tb_bank u_bank0 (
    .clk      (clk),
    .rd_en    (op_tm_rd_en & !op_bank),
    .rd_addr  (op_tm_addr),
    .scramble (scramble[0]),
    .rd_data  (tm0_rd_data),
    .rd_valid (tm0_rd_valid)
  );

  tb_bank u_bank1 (
    .clk      (clk),
    .rd_en    (op_tm_rd_en & op_bank),
    .rd_addr  (op_tm_addr),
    .scramble (scramble[1]),
    .rd_data  (tm1_rd_data),
    .rd_valid (tm1_rd_valid)
  );

  rfe_feq_ram u_fq0 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .eq_rd_en (fq_rd_en[0]), .eq_rd_addr (fq_rd_addr),
    .eq_wr_en (fq_wr_en[0]), .eq_wr_addr (fq_wr_addr), .eq_wr_data (fq_wr_data),
    .bus_en (bus_en[0]), .bus_we (bus_we), .bus_fill (bus_fill), .bus_addr (bus_addr),
    .bus_lane (bus_lane), .bus_wdata (bus_wdata),
    .rd_data (fq_rd_data[0]), .rd_valid (fq_rd_valid[0]), .bus_rdata (fq_bus_rdata[0])
  );

  rfe_feq_ram u_fq1 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .eq_rd_en (fq_rd_en[1]), .eq_rd_addr (fq_rd_addr),
    .eq_wr_en (fq_wr_en[1]), .eq_wr_addr (fq_wr_addr), .eq_wr_data (fq_wr_data),
    .bus_en (bus_en[1]), .bus_we (bus_we), .bus_fill (bus_fill), .bus_addr (bus_addr),
    .bus_lane (bus_lane), .bus_wdata (bus_wdata),
    .rd_data (fq_rd_data[1]), .rd_valid (fq_rd_valid[1]), .bus_rdata (fq_bus_rdata[1])
  );

  rfe_feq_ram u_fq2 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .eq_rd_en (fq_rd_en[2]), .eq_rd_addr (fq_rd_addr),
    .eq_wr_en (fq_wr_en[2]), .eq_wr_addr (fq_wr_addr), .eq_wr_data (fq_wr_data),
    .bus_en (bus_en[2]), .bus_we (bus_we), .bus_fill (bus_fill), .bus_addr (bus_addr),
    .bus_lane (bus_lane), .bus_wdata (bus_wdata),
    .rd_data (fq_rd_data[2]), .rd_valid (fq_rd_valid[2]), .bus_rdata (fq_bus_rdata[2])
  );

  rfe_feq_ram u_fq3 (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .eq_rd_en (fq_rd_en[3]), .eq_rd_addr (fq_rd_addr),
    .eq_wr_en (fq_wr_en[3]), .eq_wr_addr (fq_wr_addr), .eq_wr_data (fq_wr_data),
    .bus_en (bus_en[3]), .bus_we (bus_we), .bus_fill (bus_fill), .bus_addr (bus_addr),
    .bus_lane (bus_lane), .bus_wdata (bus_wdata),
    .rd_data (fq_rd_data[3]), .rd_valid (fq_rd_valid[3]), .bus_rdata (fq_bus_rdata[3])
  );

  // symbol list
  string folder;
  int    symbol_count;
  int    symbol_line [MAX_SYMBOLS];
  int    symbol_bank [MAX_SYMBOLS];
  int    symbol_exp [MAX_SYMBOLS];
  int    symbol_shift [MAX_SYMBOLS];
  int    symbol_sync [MAX_SYMBOLS];
  int    symbol_probe [MAX_SYMBOLS];
  int    symbol_mu [MAX_SYMBOLS];
  int    symbol_ref [MAX_SYMBOLS];
  int    symbol_ready [MAX_SYMBOLS];
  int    symbol_bus [MAX_SYMBOLS];
  int    symbol_gap [MAX_SYMBOLS];
  int    ready_mode = 0;
  int    bus_rate = 0;
  bit    finished = 1'b0;

  task automatic read_symbols();
    int file;
    int fields;
    file = $fopen({folder, "/symbols.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no symbol list in %s", folder);
    end
    symbol_count = 0;
    while (!$feof(file) && symbol_count < MAX_SYMBOLS) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d\n",
                       symbol_line[symbol_count], symbol_bank[symbol_count],
                       symbol_exp[symbol_count], symbol_shift[symbol_count],
                       symbol_sync[symbol_count], symbol_probe[symbol_count],
                       symbol_mu[symbol_count], symbol_ref[symbol_count],
                       symbol_ready[symbol_count], symbol_bus[symbol_count],
                       symbol_gap[symbol_count]);
      if (fields == 11) begin
        symbol_count++;
      end
    end
    $fclose(file);
  endtask

  // main sequence
  initial begin
    int seed;
    string name;
    if (!$value$plusargs("dir=%s", folder)) begin
      $fatal(1, "+dir= missing");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_symbols();
    log_file = $fopen({folder, "/log.txt"}, "w");
    $readmemh({folder, "/coef_0.hex"}, u_fq0.u_ram.mem);
    $readmemh({folder, "/coef_1.hex"}, u_fq1.u_ram.mem);
    $readmemh({folder, "/coef_2.hex"}, u_fq2.u_ram.mem);
    $readmemh({folder, "/coef_3.hex"}, u_fq3.u_ram.mem);

    // reset with the link checked
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < symbol_count; i++) begin
      @(negedge clk);
      while (op_active || op_done) begin
        @(negedge clk);
      end
      @(negedge clk);
      repeat (symbol_gap[i]) @(negedge clk);
      name = $sformatf("%s/bank_%0d.hex", folder, i);
      if (symbol_bank[i] == 0) begin
        $readmemh(name, u_bank0.mem);
      end else begin
        $readmemh(name, u_bank1.mem);
      end
      scramble[symbol_bank[i]] = 1'b0;
      op_bank = symbol_bank[i][0];
      op_line = 2'(symbol_line[i]);
      op_exp = 5'(symbol_exp[i]);
      op_split_shift = symbol_shift[i][0];
      op_sync = symbol_sync[i][0];
      op_probe = 2'(symbol_probe[i]);
      op_mu = 4'(symbol_mu[i]);
      op_ref_exp = 5'(symbol_ref[i]);
      ready_mode = symbol_ready[i];
      bus_rate = symbol_bus[i];
      op_start = 1'b1;
      $fdisplay(log_file, "S %0d %0d", cycle, i);
      @(negedge clk);
      op_start = 1'b0;
      @(posedge op_done);
    end

    // let the last bus access end
    bus_rate = 0;
    repeat (40) @(negedge clk);
    finished = 1'b1;
    $fdisplay(log_file, "E %0d %0d", cycle, errors);
    $fclose(log_file);
    $display("coverage: held cycles %0d, spare entry used %0d, bus accesses in phase %0d, busy words met %0d, bus reads during a pending equalizer read %0d",
             held_cycles, spare_uses, in_phase_accesses, busy_waits, clobber_chances);
    $display("coverage: bus accesses refused %0d, captures replaced by a bus read two cycles after the equalizer read %0d",
             refusals, replaced_captures);
    $display("longest: word in flight %0d unheld cycles, bus wait on a word in flight %0d cycles",
             longest_flight, longest_busy);
    if (longest_flight > FLIGHT_LIMIT || longest_busy > FLIGHT_LIMIT) begin
      errors++;
      $display("a word stays in flight longer than %0d unheld cycles", FLIGHT_LIMIT);
    end
    $display("bench errors %0d", errors);
    $finish;
  end

  // tone_ready: always, single drops, long stretches, coin toss, and a
  // canceller that raises it only while tone_valid is high
  int stretch = 0;

  always @(negedge clk) begin
    case (ready_mode)
      1: tone_ready <= ($urandom % 4) != 0;
      2: begin
        if (stretch == 0) begin
          tone_ready <= !tone_ready;
          stretch = tone_ready ? 20 + $urandom % 300 : 10 + $urandom % 120;
        end else begin
          stretch--;
        end
      end
      3: tone_ready <= $urandom % 2;
      4: tone_ready <= tone_valid && ($urandom % 3 != 0);
      default: tone_ready <= 1'b1;
    endcase
  end

  // bus engine, a copy of the register file's coefficient access
  int         bus_state = BUS_IDLE;
  int         bus_line = 0;
  int         bus_kind = 0;
  int         bus_read_cycle = 0;
  logic       in_phase;
  logic       hold_asked = 1'b0;

  assign in_phase = op_active && (op_line == 2'(bus_line));

  always_ff @(posedge clk) begin
    hold_asked <= rst_n && coef_hold_req;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      coef_hold_req <= 1'b0;
      bus_en <= 4'b0000;
      bus_we <= 1'b0;
      bus_fill <= 1'b0;
      bus_addr <= 8'd0;
      bus_lane <= 3'd0;
      bus_wdata <= 32'd0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (int'($urandom % 1000) < bus_rate) begin
            bus_line <= ($urandom % 2 == 0) ? int'(op_line) : int'($urandom % 4);
            bus_kind <= int'($urandom % 10);
            bus_addr <= 8'($urandom);
            bus_lane <= 3'($urandom);
            bus_wdata <= $urandom;
            coef_hold_req <= 1'b1;
            bus_state <= BUS_ASK;
          end
        end
        BUS_ASK: begin
          if (!in_phase || (hold && !query_busy)) begin
            bus_en <= 4'b0001 << bus_line;
            bus_we <= bus_kind == 9;
            bus_fill <= bus_kind == 9;
            if (bus_kind == 9) begin
              coef_hold_req <= 1'b0;
              bus_state <= BUS_FILL;
            end else begin
              bus_state <= BUS_READ;
            end
          end else if (hold && query_busy) begin
            coef_hold_req <= 1'b0;
            bus_state <= BUS_BUSY;
          end
        end
        BUS_BUSY: begin
          if (!(in_phase && query_busy)) begin
            coef_hold_req <= 1'b1;
            bus_state <= BUS_ASK;
          end else if (bus_kind != 9 && hold && !hold_asked) begin
            $fdisplay(log_file, "N %0d %0d %0d", cycle, bus_line, bus_addr);
            bus_state <= BUS_REFUSE;
          end
        end
        BUS_REFUSE: begin
          bus_state <= BUS_IDLE;
        end
        BUS_READ: begin
          bus_en <= 4'b0000;
          bus_read_cycle <= cycle;
          bus_state <= BUS_WAIT;
        end
        BUS_WAIT: begin
          if (bus_kind >= 5) begin
            bus_en <= 4'b0001 << bus_line;
            bus_we <= 1'b1;
          end
          coef_hold_req <= 1'b0;
          bus_state <= BUS_DATA;
        end
        BUS_DATA: begin
          $fdisplay(log_file, "Q %0d %0d %0d %0d %08x", bus_read_cycle, bus_line, bus_addr,
                    bus_lane, fq_bus_rdata[bus_line]);
          bus_en <= 4'b0000;
          bus_we <= 1'b0;
          bus_state <= BUS_IDLE;
        end
        BUS_FILL: begin
          bus_en <= 4'b0000;
          bus_we <= 1'b0;
          bus_fill <= 1'b0;
          bus_state <= BUS_IDLE;
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // memory events in cycle order
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 4; l++) begin
        if (fq_rd_en[l]) begin
          $fdisplay(log_file, "R %0d %0d %0d", cycle, l, fq_rd_addr);
        end
        if (fq_wr_en[l]) begin
          $fdisplay(log_file, "W %0d %0d %0d %064x", cycle, l, fq_wr_addr, fq_wr_data);
        end
        if (bus_en[l] && bus_we && bus_fill) begin
          $fdisplay(log_file, "F %0d %0d %0d %08x", cycle, l, bus_addr, bus_wdata);
        end else if (bus_en[l] && bus_we) begin
          $fdisplay(log_file, "M %0d %0d %0d %0d %08x", cycle, l, bus_addr, bus_lane,
                    bus_wdata);
        end
      end
    end
  end

  // link, release and phase events
  logic         was_stalled = 1'b0;
  logic [148:0] last_link;
  logic [148:0] link;
  int           releases = 0;
  bit           reset_seen = 1'b0;

  assign link = {tone_valid, tone_data, tone_exp, tone_line, tone_index, tone_err, tone_last};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "cycle limit");
    end
    if (!rst_n || !reset_seen) begin
      if (tone_valid !== 1'b0) begin
        errors++;
        $display("tone_valid not low in or just after reset at %0d", cycle);
      end
    end
    reset_seen <= rst_n;
    if (rst_n) begin
      if (tone_valid && tone_ready) begin
        $fdisplay(log_file, "T %0d %0d %0d %0d %0d %0d %032x", cycle, tone_line, tone_index,
                  tone_exp, tone_err, tone_last, tone_data);
      end
      if (was_stalled && link !== last_link) begin
        errors++;
        $display("link changed while stalled at %0d", cycle);
      end
      was_stalled <= tone_valid && !tone_ready;
      last_link <= link;
      if (op_bank_release) begin
        releases <= releases + 1;
        scramble[op_bank] <= 1'b1;
        $fdisplay(log_file, "X %0d", cycle);
        if (!op_active) begin
          errors++;
          $display("release outside the phase at %0d", cycle);
        end
      end
      if (op_done) begin
        $fdisplay(log_file, "D %0d", cycle);
      end
      if (beat_valid && hold) begin
        errors++;
        $display("beat pushed in a held cycle at %0d", cycle);
      end
    end
  end

  // coverage
  int held_cycles = 0;
  int spare_uses = 0;
  int in_phase_accesses = 0;
  int busy_waits = 0;
  int clobber_chances = 0;
  int refusals = 0;
  int equalizer_read_age = 9;

  always @(posedge clk) begin
    if (rst_n) begin
      if (op_active && hold) begin
        held_cycles++;
      end
      if (beat_valid && u_tone_out.tone_valid && !u_tone_out.transfer) begin
        spare_uses++;
      end
      if (bus_state == BUS_ASK && in_phase && hold && !query_busy) begin
        in_phase_accesses++;
      end
      if (bus_state == BUS_ASK && hold && query_busy) begin
        busy_waits++;
      end
      equalizer_read_age = (fq_rd_en != 0) ? 0 : equalizer_read_age + 1;
      if (bus_en[op_line] && !bus_we && equalizer_read_age <= 2) begin
        clobber_chances++;
      end
      if (bus_state == BUS_REFUSE) begin
        refusals++;
      end
    end
  end

  // Words in flight, counted in unheld cycles from the read to the
  // write-back. The register file waits for such a word only while the
  // pipeline runs, so this bounds a bus access.
  localparam int FLIGHT_LIMIT = 40;

  int flight_age [256];
  bit flight_open [256];
  int longest_flight = 0;
  int busy_cycles = 0;
  int longest_busy = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int w = 0; w < 256; w++) begin
        if (flight_open[w] && !hold) begin
          flight_age[w]++;
        end
      end
      if (fq_wr_en != 0) begin
        if (flight_age[fq_wr_addr] > longest_flight) begin
          longest_flight = flight_age[fq_wr_addr];
        end
        flight_open[fq_wr_addr] = 1'b0;
      end
      if (op_sync && fq_rd_en != 0) begin
        flight_open[fq_rd_addr] = 1'b1;
        flight_age[fq_rd_addr] = 0;
      end
      busy_cycles = (bus_state == BUS_BUSY && bus_kind != 9) ? busy_cycles + 1 : 0;
      if (busy_cycles > longest_busy) begin
        longest_busy = busy_cycles;
      end
    end
  end

  // Landing copy. An equalizer read issued at t lands in the capture
  // register at t + 2, and a bus read in the held cycles that follow can
  // replace it from t + 4. The equalizer must have its own copy by then.
  logic [255:0] read_word [4];
  int           read_line [4];
  bit           read_open [4];
  int           replaced_captures = 0;

  function automatic logic [255:0] memory_word(int line, logic [7:0] address);
    case (line)
      0: return u_fq0.u_ram.mem[address];
      1: return u_fq1.u_ram.mem[address];
      2: return u_fq2.u_ram.mem[address];
      default: return u_fq3.u_ram.mem[address];
    endcase
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_open[2] && u_feq.coef_landed !== read_word[2]) begin
        errors++;
        $display("equalizer copy of the word read at %0d differs", cycle - 3);
      end
      if (read_open[3] && !read_open[1] && fq_rd_data[read_line[3]] !== read_word[3]) begin
        replaced_captures++;
      end
      for (int stage = 3; stage > 0; stage--) begin
        read_word[stage] = read_word[stage - 1];
        read_line[stage] = read_line[stage - 1];
        read_open[stage] = read_open[stage - 1];
      end
      read_open[0] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (fq_rd_en[l]) begin
          read_open[0] = 1'b1;
          read_line[0] = l;
          read_word[0] = memory_word(l, fq_rd_addr);
        end
      end
    end
  end

  // hold and reads
  always @(posedge clk) begin
    if (rst_n && hold && (op_tm_rd_en || fq_rd_en != 0 || fq_wr_en != 0)) begin
      errors++;
      $display("memory access in a held cycle at %0d", cycle);
    end
  end

endmodule
