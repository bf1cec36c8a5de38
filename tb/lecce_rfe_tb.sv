`timescale 1ns/1ps

module lecce_rfe_tb;

  localparam int SAMPLE_DEPTH = 131072;
  localparam int SLOT_DEPTH = 32;
  localparam int SCRIPT_DEPTH = 2048;
  localparam int BEAT_DEPTH = 40960;
  localparam int RUN_DEPTH = 128;
  localparam int BUS_RING = 64;

  localparam logic [7:0] OP_BUS = 8'h01;
  localparam logic [7:0] OP_BUS_WAIT = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_SEND = 8'h10;
  localparam logic [7:0] OP_WAIT_SENT = 8'h11;
  localparam logic [7:0] OP_WAIT_SAMPLE = 8'h12;
  localparam logic [7:0] OP_GUARD = 8'h13;
  localparam logic [7:0] OP_WAIT_RUNS = 8'h14;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h15;
  localparam logic [7:0] OP_WAIT_CORE = 8'h16;
  localparam logic [7:0] OP_WAIT_FAB = 8'h17;
  localparam logic [7:0] OP_WAIT_ADDRESS = 8'h18;
  localparam logic [7:0] OP_READY = 8'h20;
  localparam logic [7:0] OP_CORE_RESET = 8'h30;
  localparam logic [7:0] OP_FAB_RESET = 8'h31;
  localparam logic [7:0] OP_FAB_RESET_AT = 8'h32;
  localparam logic [7:0] OP_DRAIN = 8'h40;
  localparam logic [7:0] OP_END = 8'hff;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_EQUAL = 1;
  localparam int CHECK_EITHER = 2;
  localparam int CHECK_VARIANT = 3;
  localparam int CHECK_FIRST_ACCESS = 4;
  localparam int CHECK_OLD_NEW = 5;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;

  // every transfer ends within this many fabric cycles of its address phase
  localparam int BUS_CYCLE_LIMIT = 32;

  localparam logic [15:0] ID_ADDR = 16'h0000;

  // clocks and resets
  real core_period;
  real core_high;
  real core_low;
  real last_fab_rise;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  // design ports
  logic [3:0] smp_valid;
  logic [47:0] smp_data;
  logic [3:0] frm_sym;
  logic [3:0] frm_tdd;
  logic [3:0] frm_sf;
  logic pt_in_valid;
  logic [255:0] pt_in_data;
  logic tone_valid;
  logic tone_ready;
  logic [127:0] tone_data;
  logic [4:0] tone_exp;
  logic [1:0] tone_line;
  logic [10:0] tone_index;
  logic tone_err;
  logic tone_last;
  logic pt_out_valid;
  logic [255:0] pt_out_data;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lecce_rfe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .frm_sym(frm_sym),
    .frm_tdd(frm_tdd),
    .frm_sf(frm_sf),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .tone_exp(tone_exp),
    .tone_line(tone_line),
    .tone_index(tone_index),
    .tone_err(tone_err),
    .tone_last(tone_last),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // vectors
  string test_name;
  string case_dir;
  logic [31:0] seed;
  logic [47:0] sample_mem [SAMPLE_DEPTH];
  logic [127:0] slot_mem [SLOT_DEPTH];
  logic [159:0] script_mem [SCRIPT_DEPTH];
  logic [159:0] beat_mem [BEAT_DEPTH];
  int sample_count;
  int slot_count;
  int script_count;
  int beat_count;
  longint watchdog_cycles;

  // expected runs
  int primary_index [BEAT_DEPTH];
  int primary_count;
  int run_first [RUN_DEPTH];
  int run_length [RUN_DEPTH];
  int run_line [RUN_DEPTH];
  int run_tag [RUN_DEPTH];
  int run_segment [RUN_DEPTH];
  int run_count;

  // progress
  longint cycle;
  longint fab_cycle;
  int runs_done;
  int run_active;
  int run_position;
  int segment;
  int variant;
  int beats_seen;
  int beats_cut;
  longint last_sample_cycle [SLOT_DEPTH];
  longint last_beat_cycle [SLOT_DEPTH];
  logic monitor_on;
  logic bus_check_on;
  logic verbose;
  longint run_start_cycle;
  logic [4:0] run_exp [2];

  // core reset window
  logic core_reset_active;
  longint core_reset_fall;
  longint core_reset_rise;

  // fabric reset window
  logic fab_master_reset;
  longint fab_reset_fall;
  logic first_access_okay;

  // random streams
  logic [31:0] ready_state;
  logic [31:0] junk_state;
  logic [31:0] passthru_state;
  logic [31:0] decoy_state;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (test %0s, core cycle %0d, fabric cycle %0d, time %0.3f ns)",
             message, test_name, cycle, fab_cycle, $realtime);
    $fatal(1);
  endtask

  // clock generation
  initial begin
    core_period = 0.889;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      if (core_period < 0.1 || core_period > 100.0)
        fail($sformatf("period_ns %f out of range", core_period));
    end
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    core_clk = 1'b0;
    #(core_low);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // the fabric clock starts off phase so that no fabric edge meets a core edge at time zero
  initial begin
    fab_clk = 1'b0;
    last_fab_rise = 0.0;
    #(0.3);
    forever begin
      fab_clk = 1'b1;
      last_fab_rise = $realtime;
      #(2.0);
      fab_clk = 1'b0;
      #(2.0);
    end
  end

  // vector loading
  task automatic open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %0s", path));
    $fclose(handle);
  endtask

  task automatic load_vectors();
    string path;
    int last_end;

    path = {case_dir, "/samples.hex"};
    open_check(path);
    $readmemh(path, sample_mem);
    sample_count = int'(sample_mem[0]);

    path = {case_dir, "/slots.hex"};
    open_check(path);
    $readmemh(path, slot_mem);
    slot_count = int'(slot_mem[0][31:0]);

    path = {case_dir, "/script.hex"};
    open_check(path);
    $readmemh(path, script_mem);
    script_count = int'(script_mem[0][23:0]);
    watchdog_cycles = longint'(script_mem[0][87:56]);

    path = {case_dir, "/beats.hex"};
    open_check(path);
    $readmemh(path, beat_mem);
    beat_count = int'(beat_mem[0][31:0]);

    if (sample_count >= SAMPLE_DEPTH || slot_count >= SLOT_DEPTH || script_count >= SCRIPT_DEPTH
        || beat_count >= BEAT_DEPTH || script_count == 0 || watchdog_cycles == 0)
      fail("vector counts out of range");
    if (script_mem[script_count][159:152] != OP_END)
      fail("script does not end with END");

    // slots must lie inside the sample file
    for (int k = 1; k <= slot_count; k++) begin
      last_end = int'(slot_mem[k][19:0]);
      for (int n = 0; n < 4; n++) begin
        if (int'(slot_mem[k][19:0]) + int'(slot_mem[k][64 + 13 * n +: 13]) > sample_count + 1)
          fail($sformatf("slot %0d line %0d runs past the sample file", k - 1, n));
      end
      if (slot_mem[k][43:36] < 8'd20)
        fail($sformatf("slot %0d sample rate below one in two cycles", k - 1));
    end

    // runs of primary beats, alternatives follow their primary
    primary_count = 0;
    run_count = 0;
    for (int i = 1; i <= beat_count; i++) begin
      if (beat_mem[i][148]) begin
        if (i == 1 || beat_mem[i - 1][148])
          fail($sformatf("beat entry %0d is an alternative without a primary", i));
        continue;
      end
      if (primary_count == 0 || beat_mem[primary_index[primary_count - 1]][147]) begin
        if (run_count >= RUN_DEPTH)
          fail("too many runs");
        run_first[run_count] = primary_count;
        run_length[run_count] = 0;
        run_line[run_count] = int'(beat_mem[i][134:133]);
        run_tag[run_count] = int'(beat_mem[i][159:152]);
        run_segment[run_count] = int'(beat_mem[i][151:149]);
        run_count++;
      end
      primary_index[primary_count] = i;
      primary_count++;
      run_length[run_count - 1]++;
    end
    for (int r = 0; r < run_count; r++) begin
      if (run_length[r] != 512 && run_length[r] != 1024)
        fail($sformatf("expected run %0d has %0d beats", r, run_length[r]));
      if (run_tag[r] >= slot_count)
        fail($sformatf("expected run %0d names slot %0d", r, run_tag[r]));
    end

    $display("vectors: %0d sample groups, %0d slots, %0d script entries, %0d runs of %0d beats",
             sample_count, slot_count, script_count, run_count, primary_count);
  endtask

  // link order of the tone beats of a run
  function automatic int link_index(input int q);
    if (q == 0)
      return 0;
    if (q == 1)
      return 512;
    if (q == 510)
      return 128;
    if (q == 511)
      return 640;
    return (q - 2) / 4 + 1 + 512 * ((q - 2) % 4);
  endfunction

  function automatic string lanes_text(input logic [127:0] data);
    string text;
    text = "";
    for (int l = 0; l < 4; l++)
      text = {text, $sformatf(" lane%0d (%0d,%0d)", l, $signed(data[32 * l + 16 +: 16]),
                              $signed(data[32 * l +: 16]))};
    return text;
  endfunction

  task automatic beat_mismatch(input string what, input int entry);
    logic [159:0] expected;
    expected = beat_mem[entry];
    $display("run %0d beat %0d (slot %0d line %0d): %0s", run_active, run_position,
             run_tag[run_active], run_line[run_active], what);
    $display("  expected index %0d exp %0d err %0d last %0d%0s", expected[145:135],
             expected[132:128], expected[146], expected[147], lanes_text(expected[127:0]));
    if (entry < beat_count && beat_mem[entry + 1][148])
      $display("  or       index %0d exp %0d err %0d last %0d%0s", beat_mem[entry + 1][145:135],
               beat_mem[entry + 1][132:128], beat_mem[entry + 1][146], beat_mem[entry + 1][147],
               lanes_text(beat_mem[entry + 1][127:0]));
    $display("  seen     index %0d exp %0d err %0d last %0d line %0d%0s", tone_index, tone_exp,
             tone_err, tone_last, tone_line, lanes_text(tone_data));
    fail($sformatf("tone beat mismatch: %0s", what));
  endtask

  // scoreboard
  task automatic take_beat();
    int entry;
    int q;
    logic sync_run;
    logic [147:0] seen;

    if (run_active < 0) begin
      if (runs_done >= run_count || run_segment[runs_done] != segment)
        fail($sformatf("unexpected beat on line %0d index %0d", tone_line, tone_index));
      run_active = runs_done;
      run_position = 0;
      if (int'(tone_line) != run_line[run_active])
        fail($sformatf("run of line %0d started, line %0d expected (run %0d, slot %0d)",
                       tone_line, run_line[run_active], run_active, run_tag[run_active]));
    end

    entry = primary_index[run_first[run_active] + run_position];
    sync_run = run_length[run_active] == 1024;
    q = sync_run ? run_position / 2 : run_position;

    if (int'(tone_line) != run_line[run_active])
      beat_mismatch("line changed inside a run", entry);
    if (int'(tone_index) != link_index(q))
      beat_mismatch($sformatf("tone_index %0d breaks the link order (%0d)", tone_index, link_index(q)), entry);
    if (tone_err != (sync_run && run_position % 2 == 1))
      beat_mismatch("tone_err out of place", entry);
    if (tone_last != (run_position == run_length[run_active] - 1))
      beat_mismatch("tone_last out of place", entry);

    // one exponent for the tone beats of a run and one for its error beats
    if (run_position < 2)
      run_exp[run_position] = tone_exp;
    else if (tone_exp != run_exp[sync_run ? run_position % 2 : 0])
      beat_mismatch($sformatf("tone_exp %0d differs from %0d earlier in the run", tone_exp,
                              run_exp[sync_run ? run_position % 2 : 0]), entry);

    seen = {tone_last, tone_err, tone_index, tone_line, tone_exp, tone_data};
    if (seen == beat_mem[entry][147:0]) begin
      if (entry < beat_count && beat_mem[entry + 1][148]) begin
        if (variant == 2)
          beat_mismatch("outcome differs from an earlier beat", entry);
        variant = 1;
      end
    end else if (entry < beat_count && beat_mem[entry + 1][148] && seen == beat_mem[entry + 1][147:0]) begin
      if (variant == 1)
        beat_mismatch("outcome differs from an earlier beat", entry);
      variant = 2;
    end else begin
      beat_mismatch("value", entry);
    end

    beats_seen++;
    last_beat_cycle[run_tag[run_active]] = cycle;
    run_position++;
    if (run_position == 1)
      run_start_cycle = cycle;
    if (run_position == run_length[run_active]) begin
      if (verbose)
        $display("run %0d (slot %0d line %0d) sent in cycles %0d to %0d", run_active, run_tag[run_active],
                 run_line[run_active], run_start_cycle, cycle);
      runs_done++;
      run_active = -1;
    end
  endtask

  task automatic skip_segment();
    int cut;
    cut = 0;
    if (run_active >= 0)
      $display("core reset: run %0d (slot %0d line %0d) cut after %0d of %0d beats", run_active,
               run_tag[run_active], run_line[run_active], run_position, run_length[run_active]);
    if (run_active >= 0) begin
      cut = run_length[run_active] - run_position;
      runs_done = run_active + 1;
      run_active = -1;
    end
    while (runs_done < run_count && run_segment[runs_done] == segment) begin
      cut += run_length[runs_done];
      runs_done++;
    end
    segment++;
    beats_cut += cut;
    $display("core reset: %0d expected beats of the earlier segment not sent", cut);
  endtask

  // core clock sampling
  logic stall_prev;
  logic [147:0] held_beat;
  logic [256:0] passthru_history [3];
  int passthru_driven;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles && watchdog_cycles != 0)
      fail("watchdog: the run did not finish in time");

    // pass-through
    passthru_history[2] = passthru_history[1];
    passthru_history[1] = passthru_history[0];
    passthru_history[0] = {pt_in_valid, pt_in_data};
    if (passthru_driven < 3)
      passthru_driven++;
    else if ({pt_out_valid, pt_out_data} != passthru_history[2])
      fail($sformatf("pass-through: valid %0d data %h, expected valid %0d data %h", pt_out_valid,
                     pt_out_data, passthru_history[2][256], passthru_history[2][255:0]));

    // tone link
    if (monitor_on) begin
      if (core_reset_active && cycle >= core_reset_fall + 4) begin
        if (tone_valid)
          fail("tone_valid high during a core reset");
      end else if (core_reset_active && cycle > core_reset_fall) begin
        if (tone_valid && tone_ready)
          take_beat();
      end else begin
        if (stall_prev) begin
          if (!tone_valid)
            fail("tone_valid fell while tone_ready was low");
          if ({tone_last, tone_err, tone_index, tone_line, tone_exp, tone_data} != held_beat)
            fail("tone link changed while tone_ready was low");
        end
        if (tone_valid && tone_ready)
          take_beat();
      end
      stall_prev = tone_valid && !tone_ready && !core_reset_active;
      held_beat = {tone_last, tone_err, tone_index, tone_line, tone_exp, tone_data};
    end
  end

  // sample driver
  int slots_released;
  int slots_done;
  int slot_next;
  logic slot_active;
  longint slot_start;
  int slot_first;
  int slot_rate;
  logic slot_junk;
  int slot_length [4];
  int slot_sent [4];
  longint slot_line_last [4];

  // ready pattern
  int ready_mode;
  int ready_drop;
  int ready_stretch;
  int ready_stretch_max;
  int ready_left;
  int ready_stop_run;
  int ready_stop_position;
  int ready_beats;

  task automatic drive_samples();
    logic [127:0] descriptor;
    longint next_cycle;
    logic [31:0] junk;
    logic finished;

    next_cycle = cycle + 1;
    if (!slot_active && slot_next < slots_released && slot_next < slot_count) begin
      descriptor = slot_mem[slot_next + 1];
      slot_first = int'(descriptor[19:0]);
      slot_start = next_cycle + longint'(descriptor[35:20]);
      slot_rate = int'(descriptor[43:36]);
      slot_junk = descriptor[44];
      for (int n = 0; n < 4; n++) begin
        slot_length[n] = int'(descriptor[64 + 13 * n +: 13]);
        slot_sent[n] = 0;
        slot_line_last[n] = 0;
      end
      slot_active = 1'b1;
    end

    finished = slot_active;
    for (int n = 0; n < 4; n++) begin
      junk_state = xorshift(junk_state);
      junk = junk_state;
      if (slot_active && slot_sent[n] < slot_length[n]
          && next_cycle == slot_start + longint'(n) + (longint'(slot_sent[n]) * slot_rate) / 10) begin
        smp_valid[n] = 1'b1;
        smp_data[12 * n +: 12] = sample_mem[slot_first + slot_sent[n]][12 * n +: 12];
        if (slot_sent[n] == 0) begin
          frm_sym[n] = slot_mem[slot_next + 1][48 + n];
          frm_tdd[n] = slot_mem[slot_next + 1][52 + n];
          frm_sf[n] = slot_mem[slot_next + 1][56 + n];
        end else begin
          frm_sym[n] = 1'b0;
          frm_tdd[n] = slot_junk & junk[12];
          frm_sf[n] = slot_junk & junk[13];
        end
        slot_sent[n]++;
        if (slot_sent[n] == slot_length[n])
          slot_line_last[n] = next_cycle;
      end else begin
        smp_valid[n] = 1'b0;
        if (slot_junk) begin
          smp_data[12 * n +: 12] = junk[11:0];
          frm_sym[n] = junk[14];
          frm_tdd[n] = junk[15];
          frm_sf[n] = junk[16];
        end else begin
          frm_sym[n] = 1'b0;
          frm_tdd[n] = 1'b0;
          frm_sf[n] = 1'b0;
        end
      end
      if (slot_sent[n] < slot_length[n])
        finished = 1'b0;
    end

    if (finished) begin
      last_sample_cycle[slot_next] = 0;
      for (int n = 0; n < 4; n++)
        if (slot_line_last[n] > last_sample_cycle[slot_next])
          last_sample_cycle[slot_next] = slot_line_last[n];
      slot_active = 1'b0;
      slot_next++;
      slots_done++;
    end
  endtask

  task automatic drive_ready();
    logic [31:0] draw;
    ready_state = xorshift(ready_state);
    draw = ready_state;

    // Mode 3 drops tone_ready just before a given beat of a run, mode 4 raises it one cycle in N.
    // Mode 5 is a canceller that raises tone_ready only after it has seen tone_valid, after a
    // random pause of up to ready_drop cycles, and lowers it after every N accepted beats.
    if (ready_mode == 3 && (runs_done > ready_stop_run
                            || (run_active == ready_stop_run && run_position >= ready_stop_position)))
      ready_mode = 1;
    case (ready_mode)
      0, 3: tone_ready = 1'b1;
      1: tone_ready = 1'b0;
      4: begin
        if (ready_left > 0) begin
          ready_left--;
          tone_ready = 1'b0;
        end else begin
          ready_left = ready_stretch_max - 1;
          tone_ready = 1'b1;
        end
      end
      5: begin
        if (tone_valid && tone_ready) begin
          ready_beats++;
          if (ready_beats >= ready_stretch_max) begin
            ready_beats = 0;
            ready_left = ready_drop > 0 ? int'(draw[15:0]) % (ready_drop + 1) : 0;
            tone_ready = 1'b0;
          end
        end else if (!tone_valid) begin
          tone_ready = 1'b0;
        end else if (!tone_ready) begin
          if (ready_left > 0)
            ready_left--;
          else
            tone_ready = 1'b1;
        end
      end
      default: begin
        if (ready_left > 0) begin
          ready_left--;
          tone_ready = 1'b0;
        end else if (int'(draw[11:0]) < ready_stretch) begin
          ready_left = 1 + int'(draw[31:16]) % ready_stretch_max;
          tone_ready = 1'b0;
        end else begin
          tone_ready = int'(draw[19:12]) >= ready_drop;
        end
      end
    endcase
  endtask

  task automatic drive_passthru();
    passthru_state = xorshift(passthru_state);
    pt_in_valid = passthru_state[7];
    for (int w = 0; w < 8; w++) begin
      passthru_state = xorshift(passthru_state);
      pt_in_data[32 * w +: 32] = passthru_state;
    end
  endtask

  always @(negedge core_clk) begin
    drive_samples();
    drive_ready();
    drive_passthru();
  end

  // ahb master
  logic [15:0] bus_flags [BUS_RING];
  logic [15:0] bus_addr [BUS_RING];
  logic [31:0] bus_data [BUS_RING];
  logic [31:0] bus_value [BUS_RING];
  logic [31:0] bus_mask [BUS_RING];
  logic bus_resp [BUS_RING];
  logic bus_seq [BUS_RING];
  logic bus_note [BUS_RING];
  int bus_busy [BUS_RING];
  logic [31:0] bus_rdata [BUS_RING];
  int bus_waits [BUS_RING];
  int bus_pushed;
  int bus_presented;
  int bus_accepted;
  int bus_done;
  logic address_valid;
  logic data_valid;
  logic error_first;
  int data_waits;
  int reference_waits;
  logic [31:0] poll_data;
  logic poll_resp;
  logic write_refused;
  int addresses_taken;
  real address_time;

  function automatic string bus_text(input int slot);
    string text;
    text = $sformatf("%0s 0x%04h size %0d", bus_flags[slot][0] ? "write" : "read", bus_addr[slot],
                     bus_flags[slot][3:1]);
    return bus_seq[slot] ? {"sequential ", text} : text;
  endfunction

  task automatic bus_push(input logic [15:0] flags, input logic [15:0] addr, input logic [31:0] data,
                          input logic [31:0] value, input logic [31:0] mask, input int burst = 0);
    int slot;
    if (bus_pushed - bus_done >= BUS_RING - 1)
      fail("bus queue overflow");
    slot = bus_pushed % BUS_RING;
    bus_flags[slot] = flags;
    bus_addr[slot] = addr;
    bus_data[slot] = data;
    bus_value[slot] = value;
    bus_mask[slot] = mask;
    bus_seq[slot] = burst[0];
    bus_note[slot] = burst[16];
    bus_busy[slot] = (burst >> 8) & 15;
    bus_pushed++;
  endtask

  task automatic bus_finish(input int slot);
    logic [15:0] flags;
    logic [31:0] expected;
    int check;
    int resp;

    flags = bus_flags[slot];
    resp = int'(flags[5:4]);
    check = int'(flags[8:6]);
    if (resp == 0 && bus_resp[slot])
      fail($sformatf("ERROR response to %0s, OKAY expected", bus_text(slot)));
    if (resp == 1 && !bus_resp[slot])
      fail($sformatf("OKAY response to %0s, ERROR expected", bus_text(slot)));
    if (!bus_resp[slot] && bus_waits[slot] < 2)
      fail($sformatf("OKAY response to %0s after %0d wait cycles, too few for a crossing", bus_text(slot),
                     bus_waits[slot]));
    if (flags[10])
      reference_waits = bus_waits[slot];
    if (flags[11] && bus_waits[slot] > reference_waits + int'(flags[15:12]))
      fail($sformatf("%0s took %0d wait cycles, a register access %0d", bus_text(slot),
                     bus_waits[slot], reference_waits));
    if (verbose)
      $display("bus: %0s data 0x%08h %0s after %0d wait cycles, fabric cycle %0d", bus_text(slot),
               flags[0] ? bus_data[slot] : bus_rdata[slot], bus_resp[slot] ? "ERROR" : "OKAY",
               bus_waits[slot], fab_cycle);
    if (!flags[0] && !bus_resp[slot]) begin
      case (check)
        CHECK_EQUAL:
          if ((bus_rdata[slot] & bus_mask[slot]) != (bus_data[slot] & bus_mask[slot]))
            fail($sformatf("%0s returned 0x%08h, expected 0x%08h", bus_text(slot), bus_rdata[slot],
                           bus_data[slot]));
        CHECK_EITHER: begin
          if (bus_rdata[slot] == bus_data[slot])
            $display("%0s returned the value before the update", bus_text(slot));
          else if (bus_rdata[slot] == bus_value[slot])
            $display("%0s returned the updated value", bus_text(slot));
          else
            fail($sformatf("%0s returned 0x%08h, expected 0x%08h or 0x%08h", bus_text(slot),
                           bus_rdata[slot], bus_data[slot], bus_value[slot]));
        end
        CHECK_VARIANT: begin
          if (variant == 0)
            fail($sformatf("%0s checked before the beats showed the outcome", bus_text(slot)));
          if (write_refused && variant == 2)
            fail($sformatf("%0s: the beats used a value written by a transfer that ended with ERROR",
                           bus_text(slot)));
          $display("%0s: %0s", bus_text(slot), write_refused
                   ? "the bus write ended with ERROR and the coefficient kept its update"
                   : variant == 2
                   ? "the equalizer read the value written by the bus and updated it"
                   : "the bus write waited for the write-back or came after it");
          expected = write_refused ? bus_mask[slot] : variant == 2 ? bus_value[slot] : bus_data[slot];
          if (bus_rdata[slot] != expected)
            fail($sformatf("%0s returned 0x%08h, expected 0x%08h for outcome %0d", bus_text(slot),
                           bus_rdata[slot], expected, variant));
        end
        CHECK_FIRST_ACCESS: begin
          expected = first_access_okay ? bus_value[slot] : bus_data[slot];
          if (bus_rdata[slot] != expected)
            fail($sformatf("%0s returned 0x%08h, expected 0x%08h", bus_text(slot), bus_rdata[slot],
                           expected));
        end
        CHECK_OLD_NEW: begin
          if (bus_rdata[slot] == bus_data[slot])
            $display("%0s holds its old value", bus_text(slot));
          else if (bus_rdata[slot] == bus_value[slot])
            $display("%0s holds the written value", bus_text(slot));
          else
            fail($sformatf("%0s returned 0x%08h, neither the old value 0x%08h nor the written 0x%08h",
                           bus_text(slot), bus_rdata[slot], bus_data[slot], bus_value[slot]));
        end
        default: ;
      endcase
    end
    if (bus_note[slot])
      write_refused = bus_resp[slot];
    poll_data = bus_rdata[slot];
    poll_resp = bus_resp[slot];
  endtask

  always @(posedge fab_clk) begin
    fab_cycle = fab_cycle + 1;
    if (!fab_master_reset) begin
      if (data_valid) begin
        if (ahb_hreadyout) begin
          if (ahb_hresp && !error_first)
            fail("ERROR response without its first cycle");
          if (!ahb_hresp && error_first)
            fail("ERROR response lost its second cycle");
          bus_resp[bus_accepted % BUS_RING] = ahb_hresp;
          bus_rdata[bus_accepted % BUS_RING] = ahb_hrdata;
          bus_waits[bus_accepted % BUS_RING] = data_waits;
          data_valid = 1'b0;
          error_first = 1'b0;
          bus_accepted++;
          bus_finish((bus_accepted - 1) % BUS_RING);
          bus_done++;
        end else begin
          if (error_first)
            fail("ERROR response longer than two cycles");
          if (data_waits + 1 >= BUS_CYCLE_LIMIT)
            fail($sformatf("%0s has not ended %0d fabric cycles after its address phase",
                           bus_text(bus_accepted % BUS_RING), BUS_CYCLE_LIMIT));
          error_first = ahb_hresp;
          data_waits++;
        end
      end else if (bus_check_on && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("idle slave shows hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
      end
      // a BUSY cycle counts only once the slave has seen it with hready high
      if (!address_valid && ahb_hsel && ahb_htrans == 2'b01 && ahb_hready && bus_presented < bus_pushed)
        bus_busy[bus_presented % BUS_RING]--;
      if (address_valid && ahb_hready) begin
        address_valid = 1'b0;
        data_valid = 1'b1;
        data_waits = 0;
        address_time = $realtime;
        addresses_taken++;
      end
    end else if (bus_check_on && fab_cycle >= fab_reset_fall + 4) begin
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("slave in fabric reset shows hreadyout %0d hresp %0d", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(negedge fab_clk) begin
    logic [31:0] draw;
    int slot;
    decoy_state = xorshift(decoy_state);
    draw = decoy_state;
    if (fab_master_reset) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end else if (!address_valid && bus_presented < bus_pushed) begin
      slot = bus_presented % BUS_RING;
      ahb_hsel = 1'b1;
      ahb_haddr = bus_addr[slot];
      ahb_hwrite = bus_flags[slot][0];
      ahb_hsize = bus_flags[slot][3:1];
      if (bus_busy[slot] > 0) begin
        ahb_htrans = 2'b01;
      end else begin
        ahb_htrans = bus_seq[slot] ? 2'b11 : 2'b10;
        address_valid = 1'b1;
        bus_presented++;
      end
    end else if (!address_valid && data_valid) begin
      ahb_hsel = draw[13];
      ahb_htrans = 2'b00;
    end else if (!address_valid) begin
      // transfers to other slaves and idle transfers must be ignored
      ahb_haddr = {4'h0, draw[11:2], 2'b00};
      ahb_hwrite = draw[12];
      ahb_hsize = 3'd2;
      case (draw[14:13])
        2'd0: begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b10;
        end
        2'd1: begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b00;
        end
        default: begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
      endcase
    end
    // The write data stays on the bus while the master is in reset, because the slave may
    // have taken the address phase of a write just before the reset reached it.
    if (!fab_master_reset)
      ahb_hwdata = data_valid && bus_flags[bus_accepted % BUS_RING][0] ? bus_data[bus_accepted % BUS_RING]
                                                                       : draw;
  end

  task automatic bus_wait();
    while (bus_done < bus_pushed)
      @(posedge fab_clk);
  endtask

  task automatic bus_abort();
    bus_done = bus_pushed;
    bus_accepted = bus_pushed;
    bus_presented = bus_pushed;
    address_valid = 1'b0;
    data_valid = 1'b0;
    error_first = 1'b0;
  endtask

  function automatic logic [15:0] read_flags(input int check, input int resp);
    logic [15:0] flags;
    flags = 16'h0000;
    flags[3:1] = 3'd2;
    flags[5:4] = 2'(resp);
    flags[8:6] = 3'(check);
    return flags;
  endfunction

  function automatic logic [15:0] write_flags(input int resp);
    logic [15:0] flags;
    flags = 16'h0001;
    flags[3:1] = 3'd2;
    flags[5:4] = 2'(resp);
    return flags;
  endfunction

  // the reset release and the first access must not share a fabric edge
  task automatic wait_fabric_high_phase();
    do
      @(negedge core_clk);
    while (!(fab_clk && $realtime - last_fab_rise > 0.2 && $realtime - last_fab_rise < 1.6));
  endtask

  // core reset in mid-traffic
  task automatic core_reset(input logic [159:0] command);
    int duration;
    int bound;
    int errors;
    int slot_at_fall;
    logic [15:0] junk_addr;
    logic [15:0] first_addr;
    longint rise_fab;
    longint okay_fab;

    duration = int'(command[23:0]);
    junk_addr = command[135:120];
    first_addr = command[151:136];
    bound = int'(command[55:24]);

    // a write in flight when the reset falls may end either way
    bus_push(write_flags(RESP_EITHER), junk_addr, command[119:88], 32'h0, 32'h0);
    while (bus_accepted < bus_pushed && !data_valid)
      @(posedge fab_clk);
    @(posedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_fall = cycle + 1;
    core_reset_active = 1'b1;
    slot_at_fall = slot_active ? slot_next : -1;
    bus_wait();

    // every transfer during the reset ends with ERROR
    repeat (2) @(posedge fab_clk);
    errors = 0;
    while (cycle < core_reset_fall + longint'(duration)) begin
      if (errors % 2 == 0)
        bus_push(write_flags(RESP_ERROR), junk_addr, command[119:88] ^ 32'(errors), 32'h0, 32'h0);
      else
        bus_push(read_flags(CHECK_NONE, RESP_ERROR), ID_ADDR, 32'h0, 32'h0, 32'h0);
      bus_wait();
      errors++;
    end
    if (errors < 2)
      fail("core reset too short for the bus checks");

    // release with a write in the first fabric cycle after it
    wait_fabric_high_phase();
    core_rst_n = 1'b1;
    core_reset_rise = cycle + 1;
    rise_fab = fab_cycle;
    if (!slot_active || slot_next != slot_at_fall)
      fail("core reset did not fall and rise inside one symbol of samples");
    bus_push(write_flags(RESP_ERROR), first_addr, command[87:56], 32'h0, 32'h0);
    bus_wait();

    // accesses succeed once core-ready is seen
    okay_fab = 0;
    while (okay_fab == 0) begin
      bus_push(read_flags(CHECK_NONE, RESP_EITHER), ID_ADDR, 32'h0, 32'h0, 32'h0);
      bus_wait();
      if (!poll_resp)
        okay_fab = fab_cycle;
      else if (fab_cycle - rise_fab > longint'(bound))
        fail("no OKAY response after the core reset");
    end
    if (poll_data != 32'h52464501)
      fail($sformatf("ID read 0x%08h after the core reset", poll_data));

    while (cycle < core_reset_rise + 8)
      @(posedge core_clk);
    core_reset_active = 1'b0;
    stall_prev = 1'b0;
    skip_segment();
    $display("core reset: %0d ERROR transfers during the reset, first OKAY %0d fabric cycles after release",
             errors, okay_fab - rise_fab);
  endtask

  // fabric reset in mid-traffic
  task automatic fab_reset(input logic [159:0] command);
    int duration;
    int bound;
    int delay;
    int finished_before;
    logic [15:0] write_addr;
    logic [15:0] first_addr;
    longint rise_fab;
    longint okay_fab;

    duration = int'(command[23:0]);
    write_addr = command[135:120];
    first_addr = command[151:136];
    bound = int'(command[39:24]);
    delay = int'(command[55:40]);

    // a write taken by the core completes even when its response is lost
    bus_push(write_flags(RESP_EITHER), write_addr, command[119:88], 32'h0, 32'h0);
    while (bus_accepted < bus_pushed && !data_valid)
      @(posedge fab_clk);
    repeat (2) @(posedge fab_clk);
    @(negedge fab_clk);
    finished_before = bus_done;
    fab_rst_n = 1'b0;
    fab_master_reset = 1'b1;
    fab_reset_fall = fab_cycle + 1;
    bus_abort();
    $display("fabric reset: the write in flight %0s before the reset", finished_before == bus_pushed ? "completed" : "was open");
    repeat (duration) @(posedge fab_clk);

    // release, then a write in the first fabric cycle or a few cycles later
    #(0.5);
    fab_rst_n = 1'b1;
    fab_master_reset = 1'b0;
    rise_fab = fab_cycle;
    repeat (delay) @(posedge fab_clk);
    bus_push(write_flags(RESP_EITHER), first_addr, command[87:56], 32'h0, 32'h0);
    bus_wait();
    first_access_okay = !poll_resp;
    $display("fabric reset: the access %0d fabric cycles after the release ended with %0s", delay,
             poll_resp ? "ERROR" : "OKAY");

    okay_fab = first_access_okay ? fab_cycle : 0;
    while (okay_fab == 0) begin
      bus_push(read_flags(CHECK_NONE, RESP_EITHER), ID_ADDR, 32'h0, 32'h0, 32'h0);
      bus_wait();
      if (!poll_resp)
        okay_fab = fab_cycle;
      else if (fab_cycle - rise_fab > longint'(bound))
        fail("no OKAY response after the fabric reset");
    end
    $display("fabric reset: first OKAY %0d fabric cycles after release", okay_fab - rise_fab);
  endtask

  // Fabric reset at a set time after the address phase of a write, then writes from the first
  // fabric cycle after the release until one ends with OKAY. Attempt i writes value + i to the
  // word at base + 4 i, which holds the inverse of that value beforehand.
  task automatic fab_reset_at(input logic [159:0] command);
    logic [15:0] target;
    logic [15:0] attempt_base;
    logic [31:0] attempt_value;
    real offset;
    real pin_time;
    int duration;
    int bound;
    int presented;
    int taken;
    int first_okay;
    logic response_seen;
    longint rise_fab;
    longint okay_fab;

    target = command[135:120];
    attempt_base = command[151:136];
    attempt_value = command[87:56];
    offset = $itor($signed(command[55:24])) / 1000.0;
    duration = int'(command[7:0]);
    bound = int'(command[23:8]);
    if (offset <= -2.0 || duration < 4)
      fail($sformatf("fabric reset at %0.3f ns for %0d cycles cannot be applied", offset, duration));

    // the slave is idle, so the address phase is the first rising edge after the write is presented
    bus_wait();
    @(posedge fab_clk);
    presented = bus_presented;
    taken = addresses_taken;
    bus_push(write_flags(RESP_EITHER), target, command[119:88], 32'h0, 32'h0);
    wait (bus_presented > presented);
    if (!ahb_hreadyout)
      fail("slave busy when the write was presented");
    pin_time = $realtime + 2.0 + offset;
    #(pin_time - $realtime);
    if (offset > 0.0 && (addresses_taken != taken + 1 || pin_time - address_time - offset > 0.001
                         || pin_time - address_time - offset < -0.001))
      fail("the write's address phase was not at the expected edge");
    // the master has put the write on the bus and drives its data through the data phase
    response_seen = bus_done == bus_pushed;
    ahb_hwdata = command[119:88];
    fab_rst_n = 1'b0;
    fab_master_reset = 1'b1;
    fab_reset_fall = fab_cycle + 1;
    bus_abort();
    repeat (duration) @(posedge fab_clk);
    #(0.5);
    fab_rst_n = 1'b1;
    fab_master_reset = 1'b0;
    rise_fab = fab_cycle;

    // ERROR until the slave sees core-ready, then OKAY
    first_okay = -1;
    for (int i = 0; i < 8 && first_okay < 0; i++) begin
      bus_push(write_flags(RESP_EITHER), attempt_base + 16'(4 * i), attempt_value + 32'(i), 32'h0, 32'h0);
      bus_wait();
      if (!poll_resp)
        first_okay = i;
    end
    okay_fab = fab_cycle;
    if (first_okay < 0 || okay_fab - rise_fab > longint'(bound))
      fail($sformatf("no OKAY response within %0d fabric cycles of the fabric reset", bound));

    // writes that ended with ERROR left their words alone
    for (int i = 0; i <= first_okay; i++)
      bus_push(read_flags(CHECK_EQUAL, RESP_OKAY), attempt_base + 16'(4 * i),
               i == first_okay ? attempt_value + 32'(i) : ~(attempt_value + 32'(i)), 32'h0, 32'hffffffff);
    bus_push(write_flags(RESP_OKAY), attempt_base + 16'(4 * first_okay), ~(attempt_value + 32'(first_okay)),
             32'h0, 32'h0);
    bus_wait();
    $display("fabric reset %0.2f ns after the address phase of write 0x%04h: response %0s, %0d ERROR %0s",
             offset, target, response_seen ? "seen" : "lost", first_okay,
             $sformatf("responses after the release, first OKAY %0d fabric cycles after it", okay_fab - rise_fab));
  endtask

  task automatic drain_figure(input int first, input int last);
    longint worst;
    longint drain;
    worst = 0;
    for (int k = first; k <= last; k++) begin
      if (last_beat_cycle[k] == 0 || last_sample_cycle[k] == 0)
        fail($sformatf("no drain time for slot %0d", k));
      drain = last_beat_cycle[k] - last_sample_cycle[k];
      $display("slot %0d: last sample at cycle %0d, last beat at cycle %0d, drain %0d cycles", k,
               last_sample_cycle[k], last_beat_cycle[k], drain);
      if (drain > worst)
        worst = drain;
    end
    $display("FIGURE drain_cycles %0d", worst);
  endtask

  // sample index passed on every line long enough, or on any line
  function automatic logic slot_passed(input int index, input logic every);
    logic result;
    result = every;
    for (int n = 0; n < 4; n++) begin
      if (slot_length[n] > index) begin
        if (every && slot_sent[n] <= index)
          result = 1'b0;
        if (!every && slot_sent[n] > index)
          result = 1'b1;
      end
    end
    return result;
  endfunction

  // script
  task automatic run_script();
    logic [159:0] command;
    logic [7:0] op;
    logic [15:0] flags;
    int count;
    int tries;
    int stall_limit;
    int progress_beats;
    longint progress_cycle;

    for (int i = 1; i <= script_count; i++) begin
      command = script_mem[i];
      op = command[159:152];
      flags = command[151:136];
      count = int'(command[23:0]);
      case (op)
        OP_BUS: begin
          bus_push(flags, command[135:120], command[119:88], command[87:56], command[55:24], count);
          if (!flags[9])
            bus_wait();
        end
        OP_BUS_WAIT:
          bus_wait();
        OP_POLL: begin
          tries = 0;
          do begin
            if (tries == count)
              fail($sformatf("poll of 0x%04h gave 0x%08h, not 0x%08h under mask 0x%08h",
                             command[135:120], poll_data, command[119:88], command[55:24]));
            bus_push(read_flags(CHECK_NONE, RESP_OKAY), command[135:120], 32'h0, 32'h0, 32'h0);
            bus_wait();
            tries++;
          end while ((poll_data & command[55:24]) != (command[119:88] & command[55:24]));
        end
        OP_SEND:
          slots_released = count;
        OP_WAIT_SENT:
          while (slots_done < count)
            @(posedge core_clk);
        OP_WAIT_SAMPLE:
          while (slots_done <= int'(command[119:88])
                 && !(slot_active && slot_next == int'(command[119:88]) && slot_passed(count, 1'b1)))
            @(posedge core_clk);
        OP_GUARD:
          if (slots_done > int'(command[119:88])
              || (slot_active && slot_next == int'(command[119:88]) && slot_passed(count, 1'b0)))
            fail($sformatf("script fell behind slot %0d sample %0d", command[119:88], count));
        OP_WAIT_RUNS: begin
          stall_limit = int'(command[119:88]);
          progress_cycle = cycle;
          progress_beats = beats_seen;
          while (runs_done < count) begin
            @(posedge core_clk);
            if (beats_seen != progress_beats) begin
              progress_beats = beats_seen;
              progress_cycle = cycle;
            end else if (stall_limit > 0 && cycle - progress_cycle > longint'(stall_limit)) begin
              fail($sformatf("no beat for %0d cycles while run %0d is due (tone_valid %0d, tone_ready %0d)",
                             stall_limit, runs_done, tone_valid, tone_ready));
            end
          end
        end
        OP_WAIT_BEATS: begin
          if (flags[0] && runs_done > int'(command[119:88]))
            fail($sformatf("script fell behind run %0d beat %0d", command[119:88], count));
          while (runs_done <= int'(command[119:88])
                 && !(run_active == int'(command[119:88]) && run_position >= count))
            @(posedge core_clk);
        end
        OP_WAIT_ADDRESS:
          wait (bus_presented == bus_pushed && !address_valid);
        OP_WAIT_CORE:
          repeat (count) @(posedge core_clk);
        OP_WAIT_FAB:
          repeat (count) @(posedge fab_clk);
        OP_READY: begin
          @(negedge core_clk);
          ready_mode = int'(flags[3:0]);
          ready_drop = int'(command[95:88]);
          ready_stretch = int'(command[103:96]);
          ready_stretch_max = count > 0 ? count : 1;
          ready_left = 0;
          ready_beats = 0;
          ready_stop_run = int'(command[119:88]);
          ready_stop_position = count;
        end
        OP_CORE_RESET:
          core_reset(command);
        OP_FAB_RESET:
          fab_reset(command);
        OP_FAB_RESET_AT:
          fab_reset_at(command);
        OP_DRAIN:
          drain_figure(int'(command[119:88]), count);
        OP_END: ;
        default:
          fail($sformatf("unknown script operation 0x%02h at entry %0d", op, i));
      endcase
    end
  endtask

  initial begin
    // every variable set here, because gate runs start from random contents
    cycle = 0;
    fab_cycle = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    smp_valid = 4'h0;
    smp_data = 48'h0;
    frm_sym = 4'h0;
    frm_tdd = 4'h0;
    frm_sf = 4'h0;
    pt_in_valid = 1'b0;
    pt_in_data = 256'h0;
    tone_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    watchdog_cycles = 0;
    runs_done = 0;
    run_active = -1;
    run_position = 0;
    segment = 0;
    variant = 0;
    beats_seen = 0;
    beats_cut = 0;
    monitor_on = 1'b0;
    bus_check_on = 1'b0;
    core_reset_active = 1'b0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    fab_master_reset = 1'b1;
    fab_reset_fall = 0;
    first_access_okay = 1'b0;
    stall_prev = 1'b0;
    held_beat = '0;
    passthru_driven = 0;
    for (int i = 0; i < 3; i++)
      passthru_history[i] = '0;
    slots_released = 0;
    slots_done = 0;
    slot_next = 0;
    slot_active = 1'b0;
    slot_start = 0;
    slot_first = 0;
    slot_rate = 53;
    slot_junk = 1'b0;
    for (int n = 0; n < 4; n++) begin
      slot_length[n] = 0;
      slot_sent[n] = 0;
      slot_line_last[n] = 0;
    end
    for (int k = 0; k < SLOT_DEPTH; k++) begin
      last_sample_cycle[k] = 0;
      last_beat_cycle[k] = 0;
    end
    ready_mode = 0;
    ready_drop = 0;
    ready_stretch = 0;
    ready_stretch_max = 1;
    ready_left = 0;
    ready_stop_run = 0;
    ready_stop_position = 0;
    ready_beats = 0;
    bus_pushed = 0;
    bus_presented = 0;
    bus_accepted = 0;
    bus_done = 0;
    address_valid = 1'b0;
    data_valid = 1'b0;
    error_first = 1'b0;
    data_waits = 0;
    reference_waits = 0;
    poll_data = 32'h0;
    poll_resp = 1'b0;
    write_refused = 1'b0;
    addresses_taken = 0;
    address_time = 0.0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    run_start_cycle = 0;
    ready_state = xorshift(seed ^ 32'h1f2e3d4c);
    junk_state = xorshift(seed ^ 32'h55aa33cc);
    passthru_state = xorshift(seed ^ 32'h0badf00d);
    decoy_state = xorshift(seed ^ 32'h7c3a9e11);
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    case_dir = {case_dir, "/", test_name};
    load_vectors();

    // power-up reset of both domains
    repeat (40) @(posedge core_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fab_master_reset = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    monitor_on = 1'b1;
    repeat (2) @(posedge fab_clk);
    bus_check_on = 1'b1;

    // the slave answers ERROR until it has seen core-ready
    poll_resp = 1'b1;
    while (poll_resp) begin
      if (fab_cycle > 60)
        fail("no OKAY response after the power-up reset");
      bus_push(read_flags(CHECK_NONE, RESP_EITHER), ID_ADDR, 32'h0, 32'h0, 32'h0);
      bus_wait();
    end

    run_script();

    // every expected beat sent, then nothing more
    bus_wait();
    if (slots_done != slot_count)
      fail($sformatf("script ended with %0d of %0d slots sent", slots_done, slot_count));
    if (runs_done != run_count || run_active >= 0)
      fail($sformatf("%0d of %0d expected runs sent", runs_done, run_count));
    repeat (2000) @(posedge core_clk);
    if (runs_done != run_count || run_active >= 0)
      fail("beats after the last expected run");
    $display("%0d beats checked, %0d cut by a core reset, %0d bus transfers", beats_seen, beats_cut, bus_done);
    $display("BENCH PASS");
    $finish;
  end

endmodule
