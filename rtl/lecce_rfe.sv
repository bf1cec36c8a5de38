module lecce_rfe (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // samples and frame strobes
  input  logic [3:0]   smp_valid,
  input  logic [47:0]  smp_data,
  input  logic [3:0]   frm_sym,
  input  logic [3:0]   frm_tdd,
  input  logic [3:0]   frm_sf,

  // pass-through bus
  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data,

  // tone link
  output logic         tone_valid,
  input  logic         tone_ready,
  output logic [127:0] tone_data,
  output logic [4:0]   tone_exp,
  output logic [1:0]   tone_line,
  output logic [10:0]  tone_index,
  output logic         tone_err,
  output logic         tone_last,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // resets, held inactive in shift
  logic core_rst_synced;
  logic fab_rst_synced;
  logic rst_n;
  logic fab_rst_n_forced;

  rfe_sync u_core_rst_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_synced)
  );

  rfe_sync u_fab_rst_sync (
    .clk      (fab_clk),
    .async_in (fab_rst_n),
    .sync_out (fab_rst_synced)
  );

  assign rst_n = core_rst_synced | test_mode;
  assign fab_rst_n_forced = fab_rst_synced | test_mode;

  // ingest to sequencer
  logic [3:0]   sym_start;
  logic [3:0]   sym_tdd;
  logic [3:0]   sym_sf;
  logic [3:0]   sym_done;
  logic [3:0]   sym_abandon;
  logic [10:0]  sym_base0;
  logic [10:0]  sym_base1;
  logic [10:0]  sym_base2;
  logic [10:0]  sym_base3;
  logic [3:0]   overrun;
  logic [3:0]   pend_valid;
  logic [10:0]  pend_base0;
  logic [10:0]  pend_base1;
  logic [10:0]  pend_base2;
  logic [10:0]  pend_base3;
  logic [10:0]  pend_read0;
  logic [10:0]  pend_read1;
  logic [10:0]  pend_read2;
  logic [10:0]  pend_read3;

  // line-buffer ports
  logic [3:0]   lb_wr_en;
  logic [10:0]  lb_wr_addr0;
  logic [10:0]  lb_wr_addr1;
  logic [10:0]  lb_wr_addr2;
  logic [10:0]  lb_wr_addr3;
  logic [38:0]  lb_wr_data0;
  logic [38:0]  lb_wr_data1;
  logic [38:0]  lb_wr_data2;
  logic [38:0]  lb_wr_data3;
  logic [3:0]   lb_rd_en;
  logic [10:0]  lb_rd_addr;
  logic [3:0]   lb_rd_grant;
  logic [3:0]   lb_rd_valid;
  logic [38:0]  lb_rd_data0;
  logic [38:0]  lb_rd_data1;
  logic [38:0]  lb_rd_data2;
  logic [38:0]  lb_rd_data3;

  // load
  logic         ld_start;
  logic [1:0]   ld_line;
  logic [10:0]  ld_base;
  logic         ld_busy;
  logic         ld_done;
  logic [10:0]  ld_read_count;
  logic [15:0]  ld_peak;
  logic [3:0]   parity_error;
  logic         ld_tm_wr_en;
  logic [7:0]   ld_tm_addr;
  logic [255:0] ld_tm_wr_data;

  // transform
  logic         ft_start;
  logic [2:0]   ft_pass;
  logic [1:0]   ft_shift;
  logic         ft_bank;
  logic         ft_busy;
  logic         ft_done;
  logic [15:0]  ft_peak;
  logic         ft_tm_en;
  logic         ft_tm_we;
  logic [7:0]   ft_tm_addr;
  logic [255:0] ft_tm_wr_data;
  logic [1:0]   tm0_owner;
  logic [1:0]   tm1_owner;
  logic [255:0] tm0_rd_data;
  logic         tm0_rd_valid;
  logic [255:0] tm1_rd_data;
  logic         tm1_rd_valid;

  // output phase
  logic         op_start;
  logic         op_bank;
  logic [1:0]   op_line;
  logic [4:0]   op_exp;
  logic         op_split_shift;
  logic         op_sync;
  logic [1:0]   op_probe;
  logic [3:0]   op_mu;
  logic [4:0]   op_ref_exp;
  logic         op_bank_release;
  logic         op_active;
  logic         op_done;
  logic         op_tm_rd_en;
  logic [7:0]   op_tm_addr;
  logic         hold;
  logic         coef_hold_req;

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

  // coefficient memories
  logic [3:0]   fq_rd_en;
  logic [7:0]   fq_rd_addr;
  logic [3:0]   fq_wr_en;
  logic [7:0]   fq_wr_addr;
  logic [255:0] fq_wr_data;
  logic [255:0] fq_rd_data0;
  logic [255:0] fq_rd_data1;
  logic [255:0] fq_rd_data2;
  logic [255:0] fq_rd_data3;
  logic         fq_rd_valid0;
  logic         fq_rd_valid1;
  logic         fq_rd_valid2;
  logic         fq_rd_valid3;
  logic [3:0]   fq_bus_en;
  logic         fq_bus_we;
  logic         fq_bus_fill;
  logic [7:0]   fq_bus_addr;
  logic [2:0]   fq_bus_lane;
  logic [31:0]  fq_bus_wdata;
  logic [31:0]  fq_bus_rdata0;
  logic [31:0]  fq_bus_rdata1;
  logic [31:0]  fq_bus_rdata2;
  logic [31:0]  fq_bus_rdata3;
  logic [7:0]   query_addr;
  logic         query_busy;

  // beats
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_exp;
  logic [1:0]   beat_line;
  logic [10:0]  beat_index;
  logic         beat_err;
  logic         beat_last;

  // configuration and status
  logic [9:0]   ce_len;
  logic [3:0]   inject_parity;
  logic [3:0]   line_enable;
  logic [3:0]   err_enable;
  logic [3:0]   mu0;
  logic [3:0]   mu1;
  logic [3:0]   mu2;
  logic [3:0]   mu3;
  logic [5:0]   sync_pos0;
  logic [5:0]   sync_pos1;
  logic [5:0]   sync_pos2;
  logic [5:0]   sync_pos3;
  logic [4:0]   ref_exp0;
  logic [4:0]   ref_exp1;
  logic [4:0]   ref_exp2;
  logic [4:0]   ref_exp3;
  logic [6:0]   probe_len0;
  logic [6:0]   probe_len1;
  logic [6:0]   probe_len2;
  logic [6:0]   probe_len3;
  logic [6:0]   sync_start0;
  logic [6:0]   sync_start1;
  logic [6:0]   sync_start2;
  logic [6:0]   sync_start3;
  logic [3:0]   sync_start_write;
  logic [1:0]   probe_line;
  logic [6:0]   probe_index;
  logic [1:0]   probe_code;
  logic [7:0]   frame_count0;
  logic [7:0]   frame_count1;
  logic [7:0]   frame_count2;
  logic [7:0]   frame_count3;
  logic [5:0]   symbol_count0;
  logic [5:0]   symbol_count1;
  logic [5:0]   symbol_count2;
  logic [5:0]   symbol_count3;
  logic [6:0]   sync_count0;
  logic [6:0]   sync_count1;
  logic [6:0]   sync_count2;
  logic [6:0]   sync_count3;
  logic [3:0]   sf_seen;
  logic [3:0]   overrun_event;
  logic         symbols_done;
  logic         load_active;
  logic         fft_active;

  // bus crossing
  logic         bus_req;
  logic [15:0]  bus_addr;
  logic         bus_write;
  logic [31:0]  bus_wdata;
  logic         bus_ack;
  logic [31:0]  bus_rdata;
  logic         bus_error;
  logic         core_ready;

  // ingest
  rfe_ingest u_ingest0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[0]),
    .smp_data      (smp_data[11:0]),
    .frm_sym       (frm_sym[0]),
    .frm_tdd       (frm_tdd[0]),
    .frm_sf        (frm_sf[0]),
    .ce_len        (ce_len),
    .inject_parity (inject_parity[0]),
    .pend_valid    (pend_valid[0]),
    .pend_base     (pend_base0),
    .pend_read     (pend_read0),
    .lb_wr_en      (lb_wr_en[0]),
    .lb_wr_addr    (lb_wr_addr0),
    .lb_wr_data    (lb_wr_data0),
    .sym_start     (sym_start[0]),
    .sym_tdd       (sym_tdd[0]),
    .sym_sf        (sym_sf[0]),
    .sym_done      (sym_done[0]),
    .sym_base      (sym_base0),
    .sym_abandon   (sym_abandon[0]),
    .overrun       (overrun[0])
  );

  rfe_ingest u_ingest1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[1]),
    .smp_data      (smp_data[23:12]),
    .frm_sym       (frm_sym[1]),
    .frm_tdd       (frm_tdd[1]),
    .frm_sf        (frm_sf[1]),
    .ce_len        (ce_len),
    .inject_parity (inject_parity[1]),
    .pend_valid    (pend_valid[1]),
    .pend_base     (pend_base1),
    .pend_read     (pend_read1),
    .lb_wr_en      (lb_wr_en[1]),
    .lb_wr_addr    (lb_wr_addr1),
    .lb_wr_data    (lb_wr_data1),
    .sym_start     (sym_start[1]),
    .sym_tdd       (sym_tdd[1]),
    .sym_sf        (sym_sf[1]),
    .sym_done      (sym_done[1]),
    .sym_base      (sym_base1),
    .sym_abandon   (sym_abandon[1]),
    .overrun       (overrun[1])
  );

  rfe_ingest u_ingest2 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[2]),
    .smp_data      (smp_data[35:24]),
    .frm_sym       (frm_sym[2]),
    .frm_tdd       (frm_tdd[2]),
    .frm_sf        (frm_sf[2]),
    .ce_len        (ce_len),
    .inject_parity (inject_parity[2]),
    .pend_valid    (pend_valid[2]),
    .pend_base     (pend_base2),
    .pend_read     (pend_read2),
    .lb_wr_en      (lb_wr_en[2]),
    .lb_wr_addr    (lb_wr_addr2),
    .lb_wr_data    (lb_wr_data2),
    .sym_start     (sym_start[2]),
    .sym_tdd       (sym_tdd[2]),
    .sym_sf        (sym_sf[2]),
    .sym_done      (sym_done[2]),
    .sym_base      (sym_base2),
    .sym_abandon   (sym_abandon[2]),
    .overrun       (overrun[2])
  );

  rfe_ingest u_ingest3 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid[3]),
    .smp_data      (smp_data[47:36]),
    .frm_sym       (frm_sym[3]),
    .frm_tdd       (frm_tdd[3]),
    .frm_sf        (frm_sf[3]),
    .ce_len        (ce_len),
    .inject_parity (inject_parity[3]),
    .pend_valid    (pend_valid[3]),
    .pend_base     (pend_base3),
    .pend_read     (pend_read3),
    .lb_wr_en      (lb_wr_en[3]),
    .lb_wr_addr    (lb_wr_addr3),
    .lb_wr_data    (lb_wr_data3),
    .sym_start     (sym_start[3]),
    .sym_tdd       (sym_tdd[3]),
    .sym_sf        (sym_sf[3]),
    .sym_done      (sym_done[3]),
    .sym_base      (sym_base3),
    .sym_abandon   (sym_abandon[3]),
    .overrun       (overrun[3])
  );

  // line buffers
  rfe_lb_ram u_lb0 (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (lb_wr_en[0]),
    .wr_addr  (lb_wr_addr0),
    .wr_data  (lb_wr_data0),
    .rd_en    (lb_rd_en[0]),
    .rd_addr  (lb_rd_addr),
    .rd_grant (lb_rd_grant[0]),
    .rd_data  (lb_rd_data0),
    .rd_valid (lb_rd_valid[0])
  );

  rfe_lb_ram u_lb1 (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (lb_wr_en[1]),
    .wr_addr  (lb_wr_addr1),
    .wr_data  (lb_wr_data1),
    .rd_en    (lb_rd_en[1]),
    .rd_addr  (lb_rd_addr),
    .rd_grant (lb_rd_grant[1]),
    .rd_data  (lb_rd_data1),
    .rd_valid (lb_rd_valid[1])
  );

  rfe_lb_ram u_lb2 (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (lb_wr_en[2]),
    .wr_addr  (lb_wr_addr2),
    .wr_data  (lb_wr_data2),
    .rd_en    (lb_rd_en[2]),
    .rd_addr  (lb_rd_addr),
    .rd_grant (lb_rd_grant[2]),
    .rd_data  (lb_rd_data2),
    .rd_valid (lb_rd_valid[2])
  );

  rfe_lb_ram u_lb3 (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .wr_en    (lb_wr_en[3]),
    .wr_addr  (lb_wr_addr3),
    .wr_data  (lb_wr_data3),
    .rd_en    (lb_rd_en[3]),
    .rd_addr  (lb_rd_addr),
    .rd_grant (lb_rd_grant[3]),
    .rd_data  (lb_rd_data3),
    .rd_valid (lb_rd_valid[3])
  );

  // load
  rfe_load u_load (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (ld_start),
    .line         (ld_line),
    .base         (ld_base),
    .lb_rd_en     (lb_rd_en),
    .lb_rd_addr   (lb_rd_addr),
    .lb_rd_grant  (lb_rd_grant),
    .lb_rd_valid  (lb_rd_valid),
    .lb_rd_data0  (lb_rd_data0),
    .lb_rd_data1  (lb_rd_data1),
    .lb_rd_data2  (lb_rd_data2),
    .lb_rd_data3  (lb_rd_data3),
    .tm_wr_en     (ld_tm_wr_en),
    .tm_addr      (ld_tm_addr),
    .tm_wr_data   (ld_tm_wr_data),
    .busy         (ld_busy),
    .done         (ld_done),
    .read_count   (ld_read_count),
    .peak         (ld_peak),
    .parity_error (parity_error)
  );

  // transform banks
  rfe_tm_ram u_tm0 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .owner      (tm0_owner),
    .ld_wr_en   (ld_tm_wr_en),
    .ld_addr    (ld_tm_addr),
    .ld_wr_data (ld_tm_wr_data),
    .ft_en      (ft_tm_en),
    .ft_we      (ft_tm_we),
    .ft_addr    (ft_tm_addr),
    .ft_wr_data (ft_tm_wr_data),
    .op_rd_en   (op_tm_rd_en),
    .op_addr    (op_tm_addr),
    .rd_data    (tm0_rd_data),
    .rd_valid   (tm0_rd_valid)
  );

  rfe_tm_ram u_tm1 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .owner      (tm1_owner),
    .ld_wr_en   (ld_tm_wr_en),
    .ld_addr    (ld_tm_addr),
    .ld_wr_data (ld_tm_wr_data),
    .ft_en      (ft_tm_en),
    .ft_we      (ft_tm_we),
    .ft_addr    (ft_tm_addr),
    .ft_wr_data (ft_tm_wr_data),
    .op_rd_en   (op_tm_rd_en),
    .op_addr    (op_tm_addr),
    .rd_data    (tm1_rd_data),
    .rd_valid   (tm1_rd_valid)
  );

  // transform
  rfe_fft u_fft (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (ft_start),
    .pass         (ft_pass),
    .shift        (ft_shift),
    .bank         (ft_bank),
    .tm_en        (ft_tm_en),
    .tm_we        (ft_tm_we),
    .tm_addr      (ft_tm_addr),
    .tm_wr_data   (ft_tm_wr_data),
    .tm0_rd_data  (tm0_rd_data),
    .tm0_rd_valid (tm0_rd_valid),
    .tm1_rd_data  (tm1_rd_data),
    .tm1_rd_valid (tm1_rd_valid),
    .busy         (ft_busy),
    .done         (ft_done),
    .peak         (ft_peak)
  );

  // output path
  rfe_split u_split (
    .clk                (core_clk),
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
    .clk                (core_clk),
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
    .fq_rd_data0        (fq_rd_data0),
    .fq_rd_data1        (fq_rd_data1),
    .fq_rd_data2        (fq_rd_data2),
    .fq_rd_data3        (fq_rd_data3),
    .fq_rd_valid0       (fq_rd_valid0),
    .fq_rd_valid1       (fq_rd_valid1),
    .fq_rd_valid2       (fq_rd_valid2),
    .fq_rd_valid3       (fq_rd_valid3),
    .fq_wr_en           (fq_wr_en),
    .fq_wr_addr         (fq_wr_addr),
    .fq_wr_data         (fq_wr_data),
    .query_addr         (query_addr),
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
    .clk        (core_clk),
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

  // coefficient memories
  rfe_feq_ram u_fq0 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .eq_rd_en   (fq_rd_en[0]),
    .eq_rd_addr (fq_rd_addr),
    .eq_wr_en   (fq_wr_en[0]),
    .eq_wr_addr (fq_wr_addr),
    .eq_wr_data (fq_wr_data),
    .bus_en     (fq_bus_en[0]),
    .bus_we     (fq_bus_we),
    .bus_fill   (fq_bus_fill),
    .bus_addr   (fq_bus_addr),
    .bus_lane   (fq_bus_lane),
    .bus_wdata  (fq_bus_wdata),
    .rd_data    (fq_rd_data0),
    .rd_valid   (fq_rd_valid0),
    .bus_rdata  (fq_bus_rdata0)
  );

  rfe_feq_ram u_fq1 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .eq_rd_en   (fq_rd_en[1]),
    .eq_rd_addr (fq_rd_addr),
    .eq_wr_en   (fq_wr_en[1]),
    .eq_wr_addr (fq_wr_addr),
    .eq_wr_data (fq_wr_data),
    .bus_en     (fq_bus_en[1]),
    .bus_we     (fq_bus_we),
    .bus_fill   (fq_bus_fill),
    .bus_addr   (fq_bus_addr),
    .bus_lane   (fq_bus_lane),
    .bus_wdata  (fq_bus_wdata),
    .rd_data    (fq_rd_data1),
    .rd_valid   (fq_rd_valid1),
    .bus_rdata  (fq_bus_rdata1)
  );

  rfe_feq_ram u_fq2 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .eq_rd_en   (fq_rd_en[2]),
    .eq_rd_addr (fq_rd_addr),
    .eq_wr_en   (fq_wr_en[2]),
    .eq_wr_addr (fq_wr_addr),
    .eq_wr_data (fq_wr_data),
    .bus_en     (fq_bus_en[2]),
    .bus_we     (fq_bus_we),
    .bus_fill   (fq_bus_fill),
    .bus_addr   (fq_bus_addr),
    .bus_lane   (fq_bus_lane),
    .bus_wdata  (fq_bus_wdata),
    .rd_data    (fq_rd_data2),
    .rd_valid   (fq_rd_valid2),
    .bus_rdata  (fq_bus_rdata2)
  );

  rfe_feq_ram u_fq3 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .eq_rd_en   (fq_rd_en[3]),
    .eq_rd_addr (fq_rd_addr),
    .eq_wr_en   (fq_wr_en[3]),
    .eq_wr_addr (fq_wr_addr),
    .eq_wr_data (fq_wr_data),
    .bus_en     (fq_bus_en[3]),
    .bus_we     (fq_bus_we),
    .bus_fill   (fq_bus_fill),
    .bus_addr   (fq_bus_addr),
    .bus_lane   (fq_bus_lane),
    .bus_wdata  (fq_bus_wdata),
    .rd_data    (fq_rd_data3),
    .rd_valid   (fq_rd_valid3),
    .bus_rdata  (fq_bus_rdata3)
  );

  // sequencer
  rfe_seq u_seq (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .sym_start       (sym_start),
    .sym_tdd         (sym_tdd),
    .sym_sf          (sym_sf),
    .sym_done        (sym_done),
    .sym_abandon     (sym_abandon),
    .sym_base0       (sym_base0),
    .sym_base1       (sym_base1),
    .sym_base2       (sym_base2),
    .sym_base3       (sym_base3),
    .overrun         (overrun),
    .pend_valid      (pend_valid),
    .pend_base0      (pend_base0),
    .pend_base1      (pend_base1),
    .pend_base2      (pend_base2),
    .pend_base3      (pend_base3),
    .pend_read0      (pend_read0),
    .pend_read1      (pend_read1),
    .pend_read2      (pend_read2),
    .pend_read3      (pend_read3),
    .line_enable     (line_enable),
    .err_enable      (err_enable),
    .mu0             (mu0),
    .mu1             (mu1),
    .mu2             (mu2),
    .mu3             (mu3),
    .sync_pos0       (sync_pos0),
    .sync_pos1       (sync_pos1),
    .sync_pos2       (sync_pos2),
    .sync_pos3       (sync_pos3),
    .ref_exp0        (ref_exp0),
    .ref_exp1        (ref_exp1),
    .ref_exp2        (ref_exp2),
    .ref_exp3        (ref_exp3),
    .probe_len0      (probe_len0),
    .probe_len1      (probe_len1),
    .probe_len2      (probe_len2),
    .probe_len3      (probe_len3),
    .sync_start0     (sync_start0),
    .sync_start1     (sync_start1),
    .sync_start2     (sync_start2),
    .sync_start3     (sync_start3),
    .sync_start_write (sync_start_write),
    .probe_line      (probe_line),
    .probe_index     (probe_index),
    .probe_code      (probe_code),
    .ld_start        (ld_start),
    .ld_line         (ld_line),
    .ld_base         (ld_base),
    .ld_busy         (ld_busy),
    .ld_done         (ld_done),
    .ld_read_count   (ld_read_count),
    .ld_peak         (ld_peak),
    .ft_start        (ft_start),
    .ft_pass         (ft_pass),
    .ft_shift        (ft_shift),
    .ft_bank         (ft_bank),
    .ft_busy         (ft_busy),
    .ft_done         (ft_done),
    .ft_peak         (ft_peak),
    .tm0_owner       (tm0_owner),
    .tm1_owner       (tm1_owner),
    .op_start        (op_start),
    .op_bank         (op_bank),
    .op_line         (op_line),
    .op_exp          (op_exp),
    .op_split_shift  (op_split_shift),
    .op_sync         (op_sync),
    .op_probe        (op_probe),
    .op_mu           (op_mu),
    .op_ref_exp      (op_ref_exp),
    .op_bank_release (op_bank_release),
    .op_active       (op_active),
    .op_done         (op_done),
    .tone_valid      (tone_valid),
    .tone_ready      (tone_ready),
    .coef_hold_req   (coef_hold_req),
    .hold            (hold),
    .frame_count0    (frame_count0),
    .frame_count1    (frame_count1),
    .frame_count2    (frame_count2),
    .frame_count3    (frame_count3),
    .symbol_count0   (symbol_count0),
    .symbol_count1   (symbol_count1),
    .symbol_count2   (symbol_count2),
    .symbol_count3   (symbol_count3),
    .sync_count0     (sync_count0),
    .sync_count1     (sync_count1),
    .sync_count2     (sync_count2),
    .sync_count3     (sync_count3),
    .sf_seen         (sf_seen),
    .overrun_event   (overrun_event),
    .symbols_done    (symbols_done),
    .load_active     (load_active),
    .fft_active      (fft_active)
  );

  // register file and bus
  rfe_regs u_regs (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error),
    .core_ready    (core_ready),
    .ce_len        (ce_len),
    .inject_parity (inject_parity),
    .line_enable   (line_enable),
    .err_enable    (err_enable),
    .mu0           (mu0),
    .mu1           (mu1),
    .mu2           (mu2),
    .mu3           (mu3),
    .sync_pos0     (sync_pos0),
    .sync_pos1     (sync_pos1),
    .sync_pos2     (sync_pos2),
    .sync_pos3     (sync_pos3),
    .ref_exp0      (ref_exp0),
    .ref_exp1      (ref_exp1),
    .ref_exp2      (ref_exp2),
    .ref_exp3      (ref_exp3),
    .probe_len0    (probe_len0),
    .probe_len1    (probe_len1),
    .probe_len2    (probe_len2),
    .probe_len3    (probe_len3),
    .sync_start0   (sync_start0),
    .sync_start1   (sync_start1),
    .sync_start2   (sync_start2),
    .sync_start3   (sync_start3),
    .sync_start_write (sync_start_write),
    .probe_line    (probe_line),
    .probe_index   (probe_index),
    .probe_code    (probe_code),
    .frame_count0  (frame_count0),
    .frame_count1  (frame_count1),
    .frame_count2  (frame_count2),
    .frame_count3  (frame_count3),
    .symbol_count0 (symbol_count0),
    .symbol_count1 (symbol_count1),
    .symbol_count2 (symbol_count2),
    .symbol_count3 (symbol_count3),
    .sync_count0   (sync_count0),
    .sync_count1   (sync_count1),
    .sync_count2   (sync_count2),
    .sync_count3   (sync_count3),
    .sf_seen       (sf_seen),
    .overrun_event (overrun_event),
    .parity_error  (parity_error),
    .symbols_done  (symbols_done),
    .load_active   (load_active),
    .fft_active    (fft_active),
    .fq_bus_en     (fq_bus_en),
    .fq_bus_we     (fq_bus_we),
    .fq_bus_fill   (fq_bus_fill),
    .fq_bus_addr   (fq_bus_addr),
    .fq_bus_lane   (fq_bus_lane),
    .fq_bus_wdata  (fq_bus_wdata),
    .fq_bus_rdata0 (fq_bus_rdata0),
    .fq_bus_rdata1 (fq_bus_rdata1),
    .fq_bus_rdata2 (fq_bus_rdata2),
    .fq_bus_rdata3 (fq_bus_rdata3),
    .op_active     (op_active),
    .op_line       (op_line),
    .hold          (hold),
    .query_busy    (query_busy),
    .query_addr    (query_addr),
    .coef_hold_req (coef_hold_req)
  );

  rfe_ahb u_ahb (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n_forced),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hrdata     (ahb_hrdata),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .bus_req    (bus_req),
    .bus_addr   (bus_addr),
    .bus_write  (bus_write),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata),
    .bus_error  (bus_error),
    .core_ready (core_ready)
  );

  // downstream bus
  rfe_passthru u_passthru (
    .clk       (core_clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

endmodule
