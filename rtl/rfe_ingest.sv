module rfe_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  input  logic        frm_sym,
  input  logic        frm_tdd,
  input  logic        frm_sf,
  input  logic [9:0]  ce_len,
  input  logic        inject_parity,
  input  logic        pend_valid,
  input  logic [10:0] pend_base,
  input  logic [10:0] pend_read,
  output logic        lb_wr_en,
  output logic [10:0] lb_wr_addr,
  output logic [38:0] lb_wr_data,
  output logic        sym_start,
  output logic        sym_tdd,
  output logic        sym_sf,
  output logic        sym_done,
  output logic [10:0] sym_base,
  output logic        sym_abandon,
  output logic        overrun
);

  localparam logic [10:0] SYMBOL_WORDS = 11'd1366;
  localparam logic [10:0] LAST_WORD = 11'd1365;

  // port registers
  logic        in_valid;
  logic [11:0] in_data;
  logic        in_sym;
  logic        in_tdd;
  logic        in_sf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sym <= 1'b0;
      in_tdd <= 1'b0;
      in_sf <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_sym <= frm_sym;
      in_tdd <= frm_tdd;
      in_sf <= frm_sf;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  // symbol state
  logic        receiving;
  logic [9:0]  extension_left;
  logic [1:0]  lane;
  logic [10:0] word_index;
  logic [10:0] word_addr;
  logic [10:0] base;
  logic        inject_pending;
  logic [12:0] lane0_word;
  logic [12:0] lane1_word;

  // a frm_sym sample restarts the symbol, and with CE_LEN = 0 it is
  // itself kept sample 0
  logic        start;
  logic [9:0]  extension_count;
  logic        in_extension;
  logic        keep;
  logic [1:0]  lane_current;
  logic [10:0] index_current;
  logic [10:0] addr_current;
  logic        word_full;
  logic        last_sample;
  logic        word_write;
  logic [12:0] sample_lane;
  logic [12:0] parity_flip;

  assign start = in_valid & in_sym;
  assign extension_count = start ? ce_len : extension_left;
  assign in_extension = (extension_count != 10'd0);
  assign keep = in_valid & (start | receiving) & !in_extension;
  assign lane_current = start ? 2'd0 : lane;
  assign index_current = start ? 11'd0 : word_index;
  assign addr_current = start ? base : word_addr;
  assign word_full = keep & (lane_current == 2'd2);
  assign last_sample = keep & (lane_current == 2'd0) & (index_current == LAST_WORD);
  assign word_write = word_full | last_sample;
  assign sample_lane = {^in_data, in_data};
  assign parity_flip = {inject_pending | inject_parity, 12'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      extension_left <= 10'd0;
      lane <= 2'd0;
      word_index <= 11'd0;
      word_addr <= 11'd0;
      base <= 11'd0;
      inject_pending <= 1'b0;
      sym_start <= 1'b0;
      sym_tdd <= 1'b0;
      sym_sf <= 1'b0;
      sym_abandon <= 1'b0;
      sym_done <= 1'b0;
      sym_base <= 11'd0;
      lb_wr_en <= 1'b0;
      lb_wr_addr <= 11'd0;
    end else begin
      sym_start <= start;
      sym_tdd <= start & in_tdd;
      sym_sf <= start & in_sf;
      sym_abandon <= start & receiving;
      sym_done <= last_sample;
      lb_wr_en <= word_write;

      if (start) begin
        receiving <= 1'b1;
      end else if (last_sample) begin
        receiving <= 1'b0;
      end

      // extension strip
      if (start | (in_valid & receiving)) begin
        extension_left <= in_extension ? extension_count - 10'd1 : 10'd0;
      end

      // lane and word position
      if (word_full) begin
        lane <= 2'd0;
        word_index <= index_current + 11'd1;
        word_addr <= addr_current + 11'd1;
      end else if (keep) begin
        lane <= lane_current + 2'd1;
        word_index <= index_current;
        word_addr <= addr_current;
      end else if (start) begin
        lane <= 2'd0;
        word_index <= 11'd0;
        word_addr <= base;
      end

      if (word_write) begin
        lb_wr_addr <= addr_current;
      end

      // ring start of the next symbol
      if (last_sample) begin
        base <= base + SYMBOL_WORDS;
        sym_base <= base;
      end

      // parity injection
      if (word_write) begin
        inject_pending <= 1'b0;
      end else if (inject_parity) begin
        inject_pending <= 1'b1;
      end
    end
  end

  // word packing
  always_ff @(posedge clk) begin
    if (keep & (lane_current == 2'd0)) begin
      lane0_word <= sample_lane;
    end
    if (keep & (lane_current == 2'd1)) begin
      lane1_word <= sample_lane;
    end
    if (word_full) begin
      lb_wr_data <= {sample_lane, lane1_word, lane0_word ^ parity_flip};
    end else if (last_sample) begin
      lb_wr_data <= {26'd0, sample_lane ^ parity_flip};
    end
  end

  // overrun check against the pending symbol, in the cycle of the write
  logic [10:0] pending_offset;

  assign pending_offset = lb_wr_addr - pend_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= lb_wr_en & pend_valid & (pending_offset < SYMBOL_WORDS) & (pending_offset >= pend_read);
    end
  end

endmodule
