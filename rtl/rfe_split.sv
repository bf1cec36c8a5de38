module rfe_split (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hold,

  // output phase record
  input  logic         op_start,
  input  logic         op_bank,
  input  logic [1:0]   op_line,
  input  logic         op_split_shift,
  input  logic         op_sync,

  // transform banks
  output logic         op_tm_rd_en,
  output logic [7:0]   op_tm_addr,
  input  logic [255:0] tm0_rd_data,
  input  logic         tm0_rd_valid,
  input  logic [255:0] tm1_rd_data,
  input  logic         tm1_rd_valid,
  output logic         op_bank_release,

  // coefficient reads
  output logic [3:0]   fq_rd_en,
  output logic [7:0]   fq_rd_addr,

  // to the equalizer
  output logic         sp_coef_hold_take,
  output logic         sp_coef_pair_take,
  output logic [7:0]   sp_pair_word_a,
  output logic [7:0]   sp_pair_word_b,
  output logic         sp_pair_single,
  output logic         sp_pair_last,
  output logic         sp_select_live,
  output logic         sp_select_pair_end,
  output logic [1:0]   sp_select_beat,
  output logic         sp_select_word0,
  output logic         sp_select_last,
  output logic [10:0]  sp_select_index,
  output logic [127:0] sp_tone
);

  localparam int READ_DEPTH = 11;
  localparam int BEAT_DEPTH = 6;

  typedef struct packed {
    logic       read_a;
    logic       read_b;
    logic       single;
    logic       last;
    logic [7:0] word;
  } read_token_t;

  typedef struct packed {
    logic       live;
    logic       pair_end;
    logic [1:0] beat;
    logic       last;
    logic [7:0] group;
  } beat_token_t;

  typedef struct packed {
    logic        live;
    logic        pair_end;
    logic [1:0]  beat;
    logic        word0;
    logic        last;
    logic [10:0] index;
  } stage_token_t;

  // base-4 digit reversal of a word address
  function automatic logic [7:0] digit_reverse(input logic [7:0] word);
    return {word[1:0], word[3:2], word[5:4], word[7:6]};
  endfunction

  function automatic read_token_t read_token(input logic run,
                                             input logic [7:0] group,
                                             input logic [2:0] phase);
    read_token_t token;
    token.single = (group == 8'd0) | (group == 8'd128);
    token.last = group == 8'd128;
    token.read_a = run & (phase == 3'd0);
    token.read_b = run & (phase == 3'd2) & !token.single;
    token.word = digit_reverse(token.read_a ? group : 8'd0 - group);
    return token;
  endfunction

  // A pair gives four beat slots. Word 0 and word 2 fill only the first
  // two, but the fourth slot still carries the pair end, which the
  // equalizer needs for its write-back on a sync symbol.
  function automatic beat_token_t beat_token(input logic run,
                                             input logic [7:0] group,
                                             input logic [2:0] phase,
                                             input logic sync);
    beat_token_t token;
    logic slot;
    logic single;
    token.beat = sync ? phase[2:1] : phase[1:0];
    slot = run & (!sync | !phase[0]);
    single = (group == 8'd0) | (group == 8'd128);
    token.live = slot & (!single | !token.beat[1]);
    token.pair_end = slot & (token.beat == 2'd3);
    token.last = slot & (group == 8'd128) & (token.beat == 2'd1);
    token.group = group;
    return token;
  endfunction

  function automatic logic [31:0] lane(input logic [255:0] word, input logic [2:0] index);
    return word[32 * index +: 32];
  endfunction

  // R(v, 1): a positive odd value rounds up, a negative one down
  function automatic logic [15:0] halve(input logic [15:0] value, input logic shift);
    logic [15:0] rounded;
    rounded = {value[15], value[15:1]} + {15'd0, value[0] & !value[15]};
    return shift ? rounded : value;
  endfunction

  function automatic logic [31:0] point_shift(input logic [31:0] point, input logic shift);
    return {halve(point[31:16], shift), halve(point[15:0], shift)};
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (!value[17] & (value[16:15] != 2'b00)) begin
      return 16'h7fff;
    end
    if (value[17] & (value[16:15] != 2'b11)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // R(v, 16) from v[33:15] and a flag for v[14:0]
  function automatic logic [15:0] round_tone(input logic [19:0] folded);
    logic up;
    up = folded[1] & (folded[0] | !folded[19]);
    return saturate(folded[19:2] + {17'd0, up});
  endfunction

  function automatic logic [17:0] extend(input logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  // gated clocks
  logic word_clock;
  logic math_clock;

  rfe_icg u_gate_word (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (test_mode),
    .gated_clk   (word_clock)
  );

  rfe_icg u_gate_math (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (test_mode),
    .gated_clk   (math_clock)
  );

  // read sequencer
  // The front walks the slots of the phase, four per word pair, or eight
  // on a sync symbol with errors. Every later event is a fixed number of
  // slots behind the front, so the tokens of each slot run down two delay
  // lines that move only in cycles without hold.
  logic         front_run;
  logic [7:0]   front_group;
  logic [2:0]   front_phase;
  logic         next_run;
  logic [7:0]   next_group;
  logic [2:0]   next_phase;
  logic [2:0]   last_phase;
  read_token_t  [READ_DEPTH-1:0] read_line;
  beat_token_t  [BEAT_DEPTH-1:0] beat_line;

  always_comb begin
    last_phase = op_sync ? 3'd7 : 3'd3;
    next_phase = front_phase + 3'd1;
    next_group = front_group;
    if (front_phase == last_phase) begin
      next_phase = 3'd0;
      next_group = front_group + 8'd1;
    end
    next_run = front_run & (next_group <= 8'd128);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_run <= 1'b0;
      front_group <= 8'd0;
      front_phase <= 3'd0;
      read_line <= '0;
      beat_line <= '0;
    end else if (op_start) begin
      front_run <= 1'b1;
      front_group <= 8'd0;
      front_phase <= 3'd0;
      read_line <= {{(READ_DEPTH - 1){read_token_t'(0)}}, read_token(1'b1, 8'd0, 3'd0)};
      beat_line <= {{(BEAT_DEPTH - 1){beat_token_t'(0)}}, beat_token(1'b1, 8'd0, 3'd0, op_sync)};
    end else if (!hold) begin
      front_run <= next_run;
      front_group <= next_group;
      front_phase <= next_phase;
      read_line <= {read_line[READ_DEPTH-2:0], read_token(next_run, next_group, next_phase)};
      beat_line <= {beat_line[BEAT_DEPTH-2:0],
                    beat_token(next_run, next_group, next_phase, op_sync)};
    end
  end

  // memory reads
  logic coef_request;

  assign op_tm_rd_en = (read_line[0].read_a | read_line[0].read_b) & !hold;
  assign op_tm_addr = read_line[0].word;
  assign coef_request = (read_line[6].read_a | read_line[6].read_b) & !hold;
  assign fq_rd_en = {4{coef_request}} & (4'b0001 << op_line);
  assign fq_rd_addr = read_line[6].word;

  // coefficient words for the equalizer, six slots behind the bank words
  assign sp_coef_hold_take = read_line[8].read_a;
  assign sp_coef_pair_take = read_line[10].read_a;
  assign sp_pair_word_a = read_line[10].word;
  assign sp_pair_word_b = read_line[10].single ? read_line[10].word : read_line[8].word;
  assign sp_pair_single = read_line[10].single;
  assign sp_pair_last = read_line[10].last;

  // bank release after the last word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_bank_release <= 1'b0;
    end else begin
      op_bank_release <= !hold & read_line[4].read_a & read_line[4].last;
    end
  end

  // word pair
  logic [255:0] bank_word;
  logic [255:0] first_word;
  logic [255:0] word_a;
  logic [255:0] word_b;

  assign bank_word = op_bank ? tm1_rd_data : tm0_rd_data;

  always_ff @(posedge word_clock) begin
    if (read_line[2].read_a) begin
      first_word <= bank_word;
    end
    if (read_line[4].read_a) begin
      word_a <= first_word;
      word_b <= bank_word;
    end
  end

  // lane pick and split shift
  beat_token_t  select;
  logic         select_word0;
  logic [2:0]   partner_even;
  logic [2:0]   partner_odd;
  stage_token_t pick_token;
  logic [31:0]  pick_a [2];
  logic [31:0]  pick_c [2];

  assign select = beat_line[BEAT_DEPTH-1];
  assign select_word0 = select.group == 8'd0;

  // word 0 pairs lane j with lane 8 - j, every other word with lane 7 - j
  assign partner_even = select_word0 ? {1'b1, select.beat[0], 1'b0} : {~select.beat, 1'b1};
  assign partner_odd = select_word0 ? {1'b1, ~select.beat[0], 1'b1} : {~select.beat, 1'b0};

  always_ff @(posedge word_clock) begin
    pick_a[0] <= point_shift(lane(word_a, {select.beat, 1'b0}), op_split_shift);
    pick_a[1] <= point_shift(lane(word_a, {select.beat, 1'b1}), op_split_shift);
    pick_c[0] <= point_shift(lane(word_b, partner_even), op_split_shift);
    pick_c[1] <= point_shift(lane(word_b, partner_odd), op_split_shift);
  end

  // twiddles of tones t and t + 256
  logic [15:0] twiddle_real [2];
  logic [15:0] twiddle_imag [2];

  for (genvar p = 0; p < 2; p++) begin : g_twiddle
    localparam logic [11:0] OFFSET = 12'(256 * p);

    rfe_twiddle u_twiddle (
      .clk    (math_clock),
      .enable (1'b1),
      .index  ({1'b0, select.beat, 1'b0, select.group} | OFFSET),
      .wr     (twiddle_real[p]),
      .wi     (twiddle_imag[p])
    );
  end

  // even parts, and the digits of the odd parts
  logic [16:0]        fold_even_real [2];
  logic [16:0]        fold_even_imag [2];
  rfe_booth::digits_t fold_odd_real [2];
  rfe_booth::digits_t fold_odd_imag [2];
  logic [15:0]        dc_zero;
  logic [31:0]        dc_nyquist;
  stage_token_t       fold_token;

  for (genvar p = 0; p < 2; p++) begin : g_fold
    logic [17:0] a_real;
    logic [17:0] a_imag;
    logic [17:0] c_real;
    logic [17:0] c_imag;
    logic [16:0] even_real;
    logic [16:0] even_imag;

    assign a_real = extend(pick_a[p][31:16]);
    assign a_imag = extend(pick_a[p][15:0]);
    assign c_real = extend(pick_c[p][31:16]);
    assign c_imag = extend(pick_c[p][15:0]);
    assign even_real = 17'(a_real + c_real);
    assign even_imag = 17'(a_imag - c_imag);

    always_ff @(posedge math_clock) begin
      fold_even_real[p] <= even_real;
      fold_even_imag[p] <= even_imag;
      fold_odd_real[p] <= rfe_booth::recode(a_imag + c_imag);
      fold_odd_imag[p] <= rfe_booth::recode(c_real - a_real);
    end
  end

  // tones 0 and 1024 need no multiply
  always_ff @(posedge math_clock) begin
    if (pick_token.word0 & (pick_token.beat == 2'd0)) begin
      dc_zero <= saturate(extend(pick_a[0][31:16]) + extend(pick_a[0][15:0]));
      dc_nyquist <= {pick_c[0][31:16], saturate(18'd0 - extend(pick_c[0][15:0]))};
    end
  end

  // products, in two carry-save rows each
  logic [1:0][rfe_booth::WIDTH-1:0] product_real [2];
  logic [1:0][rfe_booth::WIDTH-1:0] product_imag [2];
  logic [16:0]                      product_even_real [2];
  logic [16:0]                      product_even_imag [2];
  stage_token_t                     product_token;

  for (genvar p = 0; p < 2; p++) begin : g_product
    always_ff @(posedge math_clock) begin
      product_real[p] <= rfe_booth::reduce({
        rfe_booth::booth_rows(twiddle_imag[p], fold_odd_imag[p], 1'b1),
        rfe_booth::booth_rows(twiddle_real[p], fold_odd_real[p], 1'b0)});
      product_imag[p] <= rfe_booth::reduce({
        rfe_booth::booth_rows(twiddle_real[p], fold_odd_imag[p], 1'b0),
        rfe_booth::booth_rows(twiddle_imag[p], fold_odd_real[p], 1'b0)});
      product_even_real[p] <= fold_even_real[p];
      product_even_imag[p] <= fold_even_imag[p];
    end
  end

  // products added, kept from bit 15 up with a flag for the bits below
  function automatic logic [19:0] product_upper(input logic [1:0][rfe_booth::WIDTH-1:0] rows);
    logic [rfe_booth::WIDTH-1:0] total;
    total = rows[0] + rows[1];
    return {total[33:15], total[14:0] != 15'd0};
  endfunction

  logic [19:0]  reduce_real [2];
  logic [19:0]  reduce_imag [2];
  logic [16:0]  reduce_even_real [2];
  logic [16:0]  reduce_even_imag [2];
  stage_token_t reduce_token;

  always_ff @(posedge math_clock) begin
    for (int p = 0; p < 2; p++) begin
      reduce_real[p] <= product_upper(product_real[p]);
      reduce_imag[p] <= product_upper(product_imag[p]);
      reduce_even_real[p] <= product_even_real[p];
      reduce_even_imag[p] <= product_even_imag[p];
    end
  end

  // sums with the even part, from bit 15 up
  // The negated product keeps the flag of the product, and its upper bits
  // are the inverted upper bits plus one when the bits below are all zero.
  function automatic logic [18:0] widen(input logic [16:0] value);
    return {{2{value[16]}}, value};
  endfunction

  logic [19:0]  sum_low_real [2];
  logic [19:0]  sum_low_imag [2];
  logic [19:0]  sum_high_real [2];
  logic [19:0]  sum_high_imag [2];
  stage_token_t sum_token;

  always_ff @(posedge math_clock) begin
    for (int p = 0; p < 2; p++) begin
      sum_low_real[p] <= {widen(reduce_even_real[p]) + reduce_real[p][19:1], reduce_real[p][0]};
      sum_high_real[p] <= {widen(reduce_even_real[p]) + ~reduce_real[p][19:1]
                           + {18'd0, !reduce_real[p][0]}, reduce_real[p][0]};
      sum_low_imag[p] <= {widen(reduce_even_imag[p]) + reduce_imag[p][19:1], reduce_imag[p][0]};
      sum_high_imag[p] <= {reduce_imag[p][19:1] - widen(reduce_even_imag[p]), reduce_imag[p][0]};
    end
  end

  // rounding and saturation
  stage_token_t tone_token;

  always_ff @(posedge math_clock) begin
    if (sum_token.word0 & (sum_token.beat == 2'd0)) begin
      sp_tone[31:0] <= {dc_zero, 16'd0};
      sp_tone[63:32] <= dc_nyquist;
    end else begin
      sp_tone[31:0] <= {round_tone(sum_low_real[0]), round_tone(sum_low_imag[0])};
      sp_tone[63:32] <= {round_tone(sum_high_real[0]), round_tone(sum_high_imag[0])};
    end
    sp_tone[95:64] <= {round_tone(sum_low_real[1]), round_tone(sum_low_imag[1])};
    sp_tone[127:96] <= {round_tone(sum_high_real[1]), round_tone(sum_high_imag[1])};
  end

  // beat tokens beside the data
  stage_token_t select_token;

  assign select_token = '{
    live:     select.live,
    pair_end: select.pair_end,
    beat:     select.beat,
    word0:    select_word0,
    last:     select.last,
    index:    {select.beat, 1'b0, select.group}
  };

  // A phase can end with the pair end of word 2 still on its way, so the
  // tokens are cleared at the start of the next one.
  always_ff @(posedge clk) begin
    if (!rst_n | op_start) begin
      pick_token <= '0;
      fold_token <= '0;
      product_token <= '0;
      reduce_token <= '0;
      sum_token <= '0;
      tone_token <= '0;
    end else if (!hold) begin
      pick_token <= select_token;
      fold_token <= pick_token;
      product_token <= fold_token;
      reduce_token <= product_token;
      sum_token <= reduce_token;
      tone_token <= sum_token;
    end
  end

  assign sp_select_live = tone_token.live;
  assign sp_select_pair_end = tone_token.pair_end;
  assign sp_select_beat = tone_token.beat;
  assign sp_select_word0 = tone_token.word0;
  assign sp_select_last = tone_token.last;
  assign sp_select_index = tone_token.index;

  // bank reads land two cycles after they are issued
  logic [1:0] read_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_age <= 2'b00;
    end else begin
      read_age <= {read_age[0], op_tm_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & read_age[1]) begin
      assert (op_bank ? tm1_rd_valid : tm0_rd_valid);
    end
  end

endmodule
