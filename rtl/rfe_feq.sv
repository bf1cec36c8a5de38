module rfe_feq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         hold,

  // output phase record
  input  logic         op_start,
  input  logic [1:0]   op_line,
  input  logic [4:0]   op_exp,
  input  logic         op_sync,
  input  logic [1:0]   op_probe,
  input  logic [3:0]   op_mu,
  input  logic [4:0]   op_ref_exp,
  output logic         op_active,
  output logic         op_done,

  // coefficient memories
  input  logic [3:0]   fq_rd_en,
  input  logic [7:0]   fq_rd_addr,
  input  logic [255:0] fq_rd_data0,
  input  logic [255:0] fq_rd_data1,
  input  logic [255:0] fq_rd_data2,
  input  logic [255:0] fq_rd_data3,
  input  logic         fq_rd_valid0,
  input  logic         fq_rd_valid1,
  input  logic         fq_rd_valid2,
  input  logic         fq_rd_valid3,
  output logic [3:0]   fq_wr_en,
  output logic [7:0]   fq_wr_addr,
  output logic [255:0] fq_wr_data,
  input  logic [7:0]   query_addr,
  output logic         query_busy,

  // from the split
  input  logic         sp_coef_hold_take,
  input  logic         sp_coef_pair_take,
  input  logic [7:0]   sp_pair_word_a,
  input  logic [7:0]   sp_pair_word_b,
  input  logic         sp_pair_single,
  input  logic         sp_pair_last,
  input  logic         sp_select_live,
  input  logic         sp_select_pair_end,
  input  logic [1:0]   sp_select_beat,
  input  logic         sp_select_word0,
  input  logic         sp_select_last,
  input  logic [10:0]  sp_select_index,
  input  logic [127:0] sp_tone,

  // beats to the tone output
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_exp,
  output logic [1:0]   beat_line,
  output logic [10:0]  beat_index,
  output logic         beat_err,
  output logic         beat_last
);

  localparam int FLIGHT_DEPTH = 8;
  localparam int WRITE_DEPTH = 4;

  typedef struct packed {
    logic        live;
    logic        pair_end;
    logic        update;
    logic [1:0]  beat;
    logic        word0;
    logic        slot;
    logic        last;
    logic [10:0] index;
    logic [7:0]  pattern;
  } token_t;

  typedef struct packed {
    logic [255:0] word_a;
    logic [255:0] word_b;
    logic [7:0]   address_a;
    logic [7:0]   address_b;
    logic         single;
    logic         last;
  } pair_t;

  typedef struct packed {
    logic valid;
    logic slot;
  } write_token_t;

  // one-hot lane picks of a beat in the update pairs, by slot
  typedef struct packed {
    logic [1:0][3:0] a;
    logic [1:0][7:0] b_first;
    logic [1:0][7:0] b_second;
  } lane_pick_t;

  function automatic logic [31:0] lane(input logic [255:0] word, input logic [2:0] index);
    return word[32 * index +: 32];
  endfunction

  // word 0 pairs lane j with lane 8 - j, every other word with lane 7 - j
  function automatic logic [2:0] partner_lane(input logic [1:0] beat, input logic word0,
                                              input logic odd);
    if (word0) begin
      return odd ? {1'b1, ~beat[0], 1'b1} : {1'b1, beat[0], 1'b0};
    end
    return odd ? {~beat, 1'b0} : {~beat, 1'b1};
  endfunction

  // lanes of a beat: A 2m, B partner, A 2m+1, B partner
  function automatic logic [127:0] beat_lanes(input logic [255:0] word_a,
                                              input logic [255:0] word_b,
                                              input logic [1:0] beat, input logic word0);
    return {lane(word_b, partner_lane(beat, word0, 1'b1)), lane(word_a, {beat, 1'b1}),
            lane(word_b, partner_lane(beat, word0, 1'b0)), lane(word_a, {beat, 1'b0})};
  endfunction

  function automatic lane_pick_t lane_picks(input logic slot, input logic [1:0] beat,
                                            input logic word0);
    lane_pick_t pick;
    for (int i = 0; i < 2; i++) begin
      for (int m = 0; m < 4; m++) begin
        pick.a[i][m] = (slot == 1'(i)) & (beat == 2'(m));
      end
      for (int j = 0; j < 8; j++) begin
        pick.b_first[i][j] = (slot == 1'(i)) & (3'(j) == partner_lane(beat, word0, 1'b0));
        pick.b_second[i][j] = (slot == 1'(i)) & (3'(j) == partner_lane(beat, word0, 1'b1));
      end
    end
    return pick;
  endfunction

  // beat lanes of the picked pair
  function automatic logic [127:0] picked_lanes(input pair_t [1:0] pairs,
                                                input lane_pick_t pick);
    logic [31:0] even_a;
    logic [31:0] odd_a;
    logic [31:0] first_b;
    logic [31:0] second_b;
    even_a = '0;
    odd_a = '0;
    first_b = '0;
    second_b = '0;
    for (int i = 0; i < 2; i++) begin
      for (int m = 0; m < 4; m++) begin
        even_a = even_a | ({32{pick.a[i][m]}} & lane(pairs[i].word_a, 3'(2 * m)));
        odd_a = odd_a | ({32{pick.a[i][m]}} & lane(pairs[i].word_a, 3'(2 * m + 1)));
      end
      for (int j = 0; j < 8; j++) begin
        first_b = first_b | ({32{pick.b_first[i][j]}} & lane(pairs[i].word_b, 3'(j)));
        second_b = second_b | ({32{pick.b_second[i][j]}} & lane(pairs[i].word_b, 3'(j)));
      end
    end
    return {second_b, odd_a, first_b, even_a};
  endfunction

  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (!value[23] & (value[22:15] != 8'h00)) begin
      return 16'h7fff;
    end
    if (value[23] & (value[22:15] != 8'hff)) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [17:0] extend(input logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  // x * y - x' * y' or x * y' + x' * y in two carry-save rows, with 2^12
  // added for the rounding of Z (two halves at bit 11 of the correction rows)
  function automatic logic [1:0][rfe_booth::WIDTH-1:0] product_rows(
      input logic [15:0] y_first, input rfe_booth::digits_t x_first,
      input logic [15:0] y_second, input rfe_booth::digits_t x_second,
      input logic negate, input logic round);
    logic [9:0][rfe_booth::WIDTH-1:0] first;
    logic [9:0][rfe_booth::WIDTH-1:0] second;
    first = rfe_booth::booth_rows(y_first, x_first, 1'b0);
    second = rfe_booth::booth_rows(y_second, x_second, negate);
    first[9][11] = round;
    second[9][11] = round;
    return rfe_booth::reduce({second, first});
  endfunction

  // tone numbers of the lanes of a beat
  function automatic logic [7:0] lane_pattern(input logic [10:0] index);
    logic [3:0][10:0] tones;
    logic [7:0] bits;
    tones[0] = index;
    tones[1] = (index == 11'd0) ? 11'd1024 : 11'd0 - index;
    tones[2] = index + 11'd256;
    tones[3] = 11'd1792 - index;
    for (int l = 0; l < 4; l++) begin
      bits[2 * l] = ^(tones[l] & 11'h5b1);
      bits[2 * l + 1] = ^(tones[l] & 11'h36d);
    end
    return bits;
  endfunction

  // gated clocks
  logic coef_clock;
  logic multiply_clock;
  logic error_clock;

  rfe_icg u_gate_coef (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (test_mode),
    .gated_clk   (coef_clock)
  );

  rfe_icg u_gate_multiply (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (test_mode),
    .gated_clk   (multiply_clock)
  );

  rfe_icg u_gate_error (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (test_mode),
    .gated_clk   (error_clock)
  );

  // record values held for the phase
  logic        align_left;
  logic [4:0]  align_amount;
  logic [15:0] align_mask;
  logic        probe_nonzero;
  logic        probe_negative;
  logic [5:0]  exponent_gap;

  assign exponent_gap = {1'b0, op_exp} - {1'b0, op_ref_exp};

  always_ff @(posedge clk) begin
    if (op_start) begin
      align_left <= !exponent_gap[5];
      align_amount <= exponent_gap[5] ? 5'(~exponent_gap) : exponent_gap[4:0];
      if (exponent_gap[5]) begin
        align_mask <= 16'((32'd1 << 5'(~exponent_gap)) - 32'd1);
      end else if (exponent_gap[4:0] >= 5'd16) begin
        align_mask <= 16'hffff;
      end else begin
        align_mask <= {1'b0, ~((15'd1 << (5'd15 - exponent_gap[4:0])) - 15'd1)};
      end
      probe_nonzero <= op_probe[0];
      probe_negative <= op_probe[0] & op_probe[1];
    end
  end

  // coefficient capture
  // A bus access in held cycles reloads the memory's capture register, so
  // the word of an equalizer read is copied in the one cycle in which it is
  // known to be there, and taken from the copy afterwards.
  logic [255:0] coef_capture;
  logic [255:0] coef_landed;
  logic [255:0] coef_word;
  logic         coef_valid;
  logic [1:0]   coef_age;
  logic         land;

  always_comb begin
    case (op_line)
      2'd0: coef_capture = fq_rd_data0;
      2'd1: coef_capture = fq_rd_data1;
      2'd2: coef_capture = fq_rd_data2;
      default: coef_capture = fq_rd_data3;
    endcase
  end

  always_comb begin
    case (op_line)
      2'd0: coef_valid = fq_rd_valid0;
      2'd1: coef_valid = fq_rd_valid1;
      2'd2: coef_valid = fq_rd_valid2;
      default: coef_valid = fq_rd_valid3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_age <= 2'b00;
    end else begin
      coef_age <= {coef_age[0], fq_rd_en != 4'b0000};
    end
  end

  assign land = coef_age[1];

  always_ff @(posedge clk) begin
    if (land) begin
      coef_landed <= coef_capture;
    end
  end

  assign coef_word = land ? coef_capture : coef_landed;

  // coefficient pair
  logic [255:0] coef_first;
  pair_t        coef_pair;

  always_ff @(posedge coef_clock) begin
    if (sp_coef_hold_take) begin
      coef_first <= coef_word;
    end
    if (sp_coef_pair_take) begin
      coef_pair <= '{coef_first, coef_word, sp_pair_word_a, sp_pair_word_b,
                     sp_pair_single, sp_pair_last};
    end
  end

  // pipeline tokens
  // A token stands for one beat of the split (Z work) or for the update of
  // a beat (update work). On a sync symbol the two come on alternate cycles
  // and share the multipliers.
  token_t select_token;
  token_t operand_token;
  token_t product_token;
  token_t partial_token;
  token_t scaled_token;
  token_t shift_token;
  token_t aligned_token;
  token_t error_token;
  logic   select_tone;
  logic   select_update;
  logic   update_slot;

  // The update-pair reads take their lane picks from decoded copies of
  // the token, so the slot, beat and word0 flops of the token do not fan
  // out to every lane mux.
  lane_pick_t old_pick;
  lane_pick_t coef_pick;

  assign select_tone = sp_select_live | sp_select_pair_end;
  assign select_update = error_token.live | error_token.pair_end;

  always_comb begin
    select_token = '0;
    if (select_tone) begin
      select_token = '{
        live:     sp_select_live,
        pair_end: sp_select_pair_end,
        update:   1'b0,
        beat:     sp_select_beat,
        word0:    sp_select_word0,
        slot:     update_slot,
        last:     sp_select_last,
        index:    sp_select_index,
        pattern:  8'd0
      };
    end else if (select_update) begin
      select_token = error_token;
      select_token.update = 1'b1;
    end
  end

  // Bubbles of the last pair can still be on their way when a phase ends,
  // and would turn into updates in a following sync phase, so every token
  // is cleared at the start of a phase.
  always_ff @(posedge clk) begin
    if (!rst_n | op_start) begin
      operand_token <= '0;
      product_token <= '0;
      partial_token <= '0;
      scaled_token <= '0;
      shift_token <= '0;
      aligned_token <= '0;
      error_token <= '0;
      old_pick <= '0;
      coef_pick <= '0;
    end else if (!hold) begin
      operand_token <= select_token;
      product_token <= operand_token;
      partial_token <= product_token;
      old_pick <= lane_picks(product_token.slot, product_token.beat, product_token.word0);
      scaled_token <= partial_token;
      shift_token <= '0;
      if (op_sync & !scaled_token.update & (scaled_token.live | scaled_token.pair_end)) begin
        shift_token <= scaled_token;
        shift_token.pattern <= lane_pattern(scaled_token.index);
      end
      aligned_token <= shift_token;
      error_token <= aligned_token;
      coef_pick <= lane_picks(aligned_token.slot, aligned_token.beat, aligned_token.word0);
    end
  end

  // update pairs, used in turn
  logic pair_load;
  logic pair_update;

  assign pair_load = !hold & op_sync & sp_select_pair_end;
  assign pair_update = scaled_token.update & scaled_token.live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_slot <= 1'b0;
    end else if (op_start) begin
      update_slot <= 1'b0;
    end else if (pair_load) begin
      update_slot <= !update_slot;
    end
  end

  // coefficient select
  pair_t [1:0]  update_pair;
  logic [127:0] coef_select;

  always_ff @(posedge coef_clock) begin
    if (select_tone) begin
      coef_select <= beat_lanes(coef_pair.word_a, coef_pair.word_b, sp_select_beat,
                                sp_select_word0);
    end else begin
      coef_select <= picked_lanes(update_pair, coef_pick);
    end
  end

  // multiplicand, the split's tone or the update term v, as booth digits
  rfe_booth::digits_t operand_real [4];
  rfe_booth::digits_t operand_imag [4];
  logic [17:0]        vector_real [4];
  logic [17:0]        vector_imag [4];

  always_ff @(posedge coef_clock) begin
    for (int l = 0; l < 4; l++) begin
      operand_real[l] <= rfe_booth::recode(select_tone ? extend(sp_tone[32 * l + 16 +: 16])
                                                       : vector_real[l]);
      operand_imag[l] <= rfe_booth::recode(select_tone ? extend(sp_tone[32 * l +: 16])
                                                       : vector_imag[l]);
    end
  end

  // products, in two carry-save rows each
  logic [1:0][rfe_booth::WIDTH-1:0] product_real [4];
  logic [1:0][rfe_booth::WIDTH-1:0] product_imag [4];

  for (genvar l = 0; l < 4; l++) begin : g_product
    logic [15:0] w_real;
    logic [15:0] w_imag;

    assign w_real = coef_select[32 * l + 16 +: 16];
    assign w_imag = coef_select[32 * l +: 16];

    always_ff @(posedge multiply_clock) begin
      product_real[l] <= product_rows(w_real, operand_real[l], w_imag, operand_imag[l], 1'b1,
                                      !operand_token.update);
      product_imag[l] <= product_rows(w_imag, operand_real[l], w_real, operand_imag[l], 1'b0,
                                      !operand_token.update);
    end
  end

  // v from bit 13 up, and a flag for the bits below
  function automatic logic [21:0] product_sum(input logic [1:0][rfe_booth::WIDTH-1:0] rows);
    logic [rfe_booth::WIDTH-1:0] total;
    total = rows[0] + rows[1];
    return {total[33:13], total[12:0] != 13'd0};
  endfunction

  logic [21:0] sum_real [4];
  logic [21:0] sum_imag [4];

  always_ff @(posedge multiply_clock) begin
    for (int l = 0; l < 4; l++) begin
      sum_real[l] <= product_sum(product_real[l]);
      sum_imag[l] <= product_sum(product_imag[l]);
    end
  end

  // Z rounded by 13, or the update term floored by 13 + MU with its tie flag
  function automatic logic [21:0] scale(input logic [21:0] summed, input logic update,
                                        input logic [3:0] mu);
    logic [20:0] upper;
    logic [20:0] kept;
    logic        sticky;
    logic        tie;
    upper = summed[21:1];
    if (!update) begin
      tie = !summed[0] & (upper[20] | (upper == 21'd0));
      return {6'd0, saturate({{3{upper[20]}}, upper} - {23'd0, tie})};
    end
    kept = 21'(signed'(upper) >>> mu);
    sticky = summed[0] | ((upper & ((21'd1 << mu) - 21'd1)) != 21'd0);
    tie = kept[0] & !sticky & upper[20];
    return {kept, tie};
  endfunction

  logic [21:0] scaled_real [4];
  logic [21:0] scaled_imag [4];
  logic [127:0] tone_value;

  always_ff @(posedge multiply_clock) begin
    for (int l = 0; l < 4; l++) begin
      scaled_real[l] <= scale(sum_real[l], partial_token.update, op_mu);
      scaled_imag[l] <= scale(sum_imag[l], partial_token.update, op_mu);
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      tone_value[32 * l +: 32] = {scaled_real[l][15:0], scaled_imag[l][15:0]};
    end
  end

  // coefficient update, written back into its pair
  // With T = S >> (13 + MU), R(S, 14 + MU) is (T >> 1) plus the low bit of
  // T, except for a negative tie, which has T odd and rounds down.
  function automatic logic [15:0] update_part(input logic [15:0] coefficient,
                                              input logic [21:0] scaled);
    logic [23:0] total;
    total = {{8{coefficient[15]}}, coefficient}
          + {{4{scaled[21]}}, scaled[21:2]}
          + {23'd0, scaled[1] & !scaled[0]};
    return saturate(total);
  endfunction

  logic [127:0] old_lanes;
  logic [127:0] new_lanes;
  logic         partner_swap;

  always_ff @(posedge coef_clock) begin
    old_lanes <= picked_lanes(update_pair, old_pick);
    partner_swap <= !partial_token.word0;
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      new_lanes[32 * l +: 32] = {update_part(old_lanes[32 * l + 16 +: 16], scaled_real[l]),
                                 update_part(old_lanes[32 * l +: 16], scaled_imag[l])};
    end
  end

  // merge into the pair
  // The new lanes are registered by the parity of their place in the word,
  // and written into the pair a cycle after the update stage through
  // registered lane enables. The write-back reads the pair two cycles after
  // the update stage, so it still sees every merged lane.
  logic [31:0]     merge_a [2];
  logic [31:0]     merge_b [2];
  logic [1:0][7:0] merge_enable_a;
  logic [1:0][7:0] merge_enable_b;

  always_ff @(posedge coef_clock) begin
    merge_a[0] <= new_lanes[31:0];
    merge_a[1] <= new_lanes[95:64];
    merge_b[0] <= partner_swap ? new_lanes[127:96] : new_lanes[63:32];
    merge_b[1] <= partner_swap ? new_lanes[63:32] : new_lanes[127:96];
  end

  always_ff @(posedge clk) begin
    if (!rst_n | op_start) begin
      merge_enable_a <= '0;
      merge_enable_b <= '0;
    end else if (!hold) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 8; j++) begin
          merge_enable_a[i][j] <= pair_update & (scaled_token.slot == 1'(i))
                                & (2'(j / 2) == scaled_token.beat);
          merge_enable_b[i][j] <= pair_update & (scaled_token.slot == 1'(i))
                                & ((3'(j) == partner_lane(scaled_token.beat, scaled_token.word0,
                                                          1'b0))
                                 | (3'(j) == partner_lane(scaled_token.beat, scaled_token.word0,
                                                          1'b1)));
        end
      end
    end
  end

  // Lanes are written as constant slices, because an indexed part-select
  // write is read by Yosys as a shift that the netlist simulation loses.
  always_ff @(posedge coef_clock) begin
    for (int i = 0; i < 2; i++) begin
      if (pair_load & (update_slot == 1'(i))) begin
        update_pair[i] <= coef_pair;
      end
      for (int j = 0; j < 8; j++) begin
        if (merge_enable_a[i][j]) begin
          update_pair[i].word_a[32 * j +: 32] <= merge_a[j % 2];
        end
        if (merge_enable_b[i][j]) begin
          update_pair[i].word_b[32 * j +: 32] <= merge_b[j % 2];
        end
      end
    end
  end

  // write-back, two and four cycles after the update stage of the pair end
  write_token_t [WRITE_DEPTH-1:0] write_line;
  write_token_t                   write_trigger;
  logic                           slot_a;
  logic                           slot_b;
  logic                           load_a;
  logic                           load_b;
  logic                           write_pending;
  logic                           write_last;
  logic                           write_issue;
  logic [3:0]                     next_pick_low;
  logic [3:0]                     next_pick_high;
  logic [3:0]                     write_pick_low;
  logic [3:0]                     write_pick_high;
  logic [255:0]                   write_word;

  assign write_trigger = '{
    valid: scaled_token.update & scaled_token.pair_end,
    slot:  scaled_token.slot
  };
  assign slot_a = write_line[1].slot;
  assign slot_b = write_line[3].slot;
  assign load_a = write_line[1].valid;
  assign load_b = write_line[3].valid & !update_pair[slot_b].single;

  // write data picks, A0 A1 B0 B1 per half word
  // The picks are decoded a cycle ahead from write_line[0] and [2], so the
  // single flag is read a cycle early. A slot is reloaded sixteen cycles
  // after its previous load at the soonest, one cycle after its
  // write_line[3] stage, so the flag cannot change in between.
  always_comb begin
    logic next_a;
    logic next_b;
    logic single_a;
    next_a = write_line[0].valid;
    next_b = write_line[2].valid & !update_pair[write_line[2].slot].single;
    single_a = update_pair[write_line[0].slot].single;
    for (int i = 0; i < 2; i++) begin
      next_pick_low[i] = next_a & (write_line[0].slot == 1'(i));
      next_pick_low[2 + i] = !next_a & next_b & (write_line[2].slot == 1'(i));
      next_pick_high[i] = next_pick_low[i] & !single_a;
      next_pick_high[2 + i] = (next_pick_low[i] & single_a) | next_pick_low[2 + i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | op_start) begin
      write_line <= '0;
      write_pick_low <= 4'd0;
      write_pick_high <= 4'd0;
      write_pending <= 1'b0;
      write_last <= 1'b0;
      fq_wr_addr <= 8'd0;
    end else if (!hold) begin
      write_line <= {write_line[WRITE_DEPTH-2:0], write_trigger};
      write_pick_low <= next_pick_low;
      write_pick_high <= next_pick_high;
      write_pending <= load_a | load_b;
      write_last <= load_a ? (update_pair[slot_a].single & update_pair[slot_a].last)
                           : update_pair[slot_b].last;
      fq_wr_addr <= load_a ? update_pair[slot_a].address_a : update_pair[slot_b].address_b;
    end
  end

  // word 0 and word 2 are one word: lanes 0 to 3 come from the A side
  always_comb begin
    write_word = '0;
    for (int i = 0; i < 2; i++) begin
      write_word[127:0] = write_word[127:0]
                        | ({128{write_pick_low[i]}} & update_pair[i].word_a[127:0])
                        | ({128{write_pick_low[2 + i]}} & update_pair[i].word_b[127:0]);
      write_word[255:128] = write_word[255:128]
                          | ({128{write_pick_high[i]}} & update_pair[i].word_a[255:128])
                          | ({128{write_pick_high[2 + i]}} & update_pair[i].word_b[255:128]);
    end
  end

  always_ff @(posedge coef_clock) begin
    if (write_pick_low != 4'd0) begin
      fq_wr_data <= write_word;
    end
  end

  assign fq_wr_en = {4{write_pending & !hold}} & (4'b0001 << op_line);
  assign write_issue = write_pending & !hold;

  // words in flight, in read order
  logic [FLIGHT_DEPTH-1:0] flight_valid;
  logic [7:0]              flight_address [FLIGHT_DEPTH];
  logic [2:0]              flight_head;
  logic [2:0]              flight_tail;
  logic                    read_issue;

  assign read_issue = op_sync & (fq_rd_en != 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n | op_start) begin
      flight_valid <= '0;
      flight_head <= 3'd0;
      flight_tail <= 3'd0;
    end else begin
      for (int i = 0; i < FLIGHT_DEPTH; i++) begin
        if (read_issue & (flight_tail == 3'(i))) begin
          flight_valid[i] <= 1'b1;
        end
        if (write_issue & (flight_head == 3'(i))) begin
          flight_valid[i] <= 1'b0;
        end
      end
      if (read_issue) begin
        flight_tail <= flight_tail + 3'd1;
      end
      if (write_issue) begin
        flight_head <= flight_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      flight_address[flight_tail] <= fq_rd_addr;
    end
  end

  always_comb begin
    query_busy = 1'b0;
    for (int i = 0; i < FLIGHT_DEPTH; i++) begin
      query_busy = query_busy | (flight_valid[i] & (flight_address[i] == query_addr));
    end
  end

  // alignment to the reference exponent, in two steps
  // The mask is fixed for the phase. On a left shift it marks the bits that
  // must equal the sign, and its top bit a shift of 16 or more, where even
  // -1 overflows. On a right shift it marks the bits shifted out below T.
  function automatic logic [17:0] align_shift(input logic [15:0] value, input logic left,
                                              input logic [4:0] amount,
                                              input logic [15:0] mask);
    logic [15:0] moved;
    logic        flag;
    if (left) begin
      moved = value << amount;
      flag = (((value[14:0] ^ {15{value[15]}}) & mask[14:0]) != 15'd0)
           | (mask[15] & (value != 16'd0));
    end else begin
      moved = 16'(signed'(value) >>> amount);
      flag = moved[0] & ((value & mask) == 16'd0) & value[15];
    end
    return {value[15], flag, moved};
  endfunction

  // for a right shift, (T >> 1) plus the low bit of T unless it is a tie
  function automatic logic [15:0] align_finish(input logic [17:0] first, input logic left);
    if (left) begin
      if (first[16]) begin
        return first[17] ? 16'h8000 : 16'h7fff;
      end
      return first[15:0];
    end
    return {first[15], first[15:1]} + {15'd0, first[0] & !first[16]};
  endfunction

  function automatic logic [15:0] error_part(input logic [15:0] aligned, input logic nonzero,
                                             input logic negative);
    logic [23:0] reference;
    reference = !nonzero ? 24'd0 : negative ? 24'hffe000 : 24'h002000;
    return saturate(reference - {{8{aligned[15]}}, aligned});
  endfunction

  // -e directly from Z, so that v needs no negation: -sat16(x) is x
  // limited to -32767 to 32768
  function automatic logic [16:0] error_negated(input logic [15:0] aligned,
                                                input logic nonzero, input logic negative);
    logic [23:0] reference;
    logic [23:0] value;
    reference = !nonzero ? 24'd0 : negative ? 24'hffe000 : 24'h002000;
    value = {{8{aligned[15]}}, aligned} - reference;
    if (!value[23] & (value[22:15] != 8'h00) & (value[22:0] != 23'h008000)) begin
      return 17'h08000;
    end
    if (value[23] & ((value[22:15] != 8'hff) | (value[14:0] == 15'd0))) begin
      return 17'h18001;
    end
    return value[16:0];
  endfunction

  function automatic logic [17:0] signed_term(input logic [15:0] value,
                                              input logic [16:0] negated,
                                              input logic nonzero, input logic negative);
    if (!nonzero) begin
      return 18'd0;
    end
    return negative ? {negated[16], negated} : extend(value);
  endfunction

  logic [17:0]  align_first [8];
  logic [15:0]  aligned [8];
  logic [15:0]  error_real [4];
  logic [15:0]  error_imag [4];
  logic [16:0]  negated_real [4];
  logic [16:0]  negated_imag [4];
  logic [127:0] delay_first;
  logic [127:0] delay_second;
  logic [127:0] error_value;

  always_ff @(posedge error_clock) begin
    for (int l = 0; l < 4; l++) begin
      align_first[2 * l] <= align_shift(scaled_real[l][15:0], align_left, align_amount,
                                        align_mask);
      align_first[2 * l + 1] <= align_shift(scaled_imag[l][15:0], align_left, align_amount,
                                            align_mask);
    end
    for (int i = 0; i < 8; i++) begin
      aligned[i] <= align_finish(align_first[i], align_left);
    end
    for (int l = 0; l < 4; l++) begin
      error_real[l] <= error_part(aligned[2 * l], probe_nonzero,
                                  probe_negative ^ aligned_token.pattern[2 * l]);
      error_imag[l] <= error_part(aligned[2 * l + 1], probe_nonzero,
                                  probe_negative ^ aligned_token.pattern[2 * l + 1]);
      negated_real[l] <= error_negated(aligned[2 * l], probe_nonzero,
                                       probe_negative ^ aligned_token.pattern[2 * l]);
      negated_imag[l] <= error_negated(aligned[2 * l + 1], probe_nonzero,
                                       probe_negative ^ aligned_token.pattern[2 * l + 1]);
    end
    delay_first <= tone_value;
    delay_second <= delay_first;
  end

  // v = p e (dr - j di), loaded into the multiplicand
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      vector_real[l] = signed_term(error_real[l], negated_real[l], probe_nonzero,
                                   probe_negative ^ error_token.pattern[2 * l])
                     + signed_term(error_imag[l], negated_imag[l], probe_nonzero,
                                   probe_negative ^ error_token.pattern[2 * l + 1]);
      vector_imag[l] = signed_term(error_imag[l], negated_imag[l], probe_nonzero,
                                   probe_negative ^ error_token.pattern[2 * l])
                     + signed_term(error_real[l], negated_real[l], probe_nonzero,
                                   !(probe_negative ^ error_token.pattern[2 * l + 1]));
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      error_value[32 * l +: 32] = {error_real[l], error_imag[l]};
    end
  end

  // beat out
  // On a sync symbol the tone beat waits two cycles, so that its error
  // beat follows it directly.
  logic tone_now;
  logic tone_late;
  logic error_now;
  logic beat_pending;

  assign tone_now = !op_sync & scaled_token.live & !scaled_token.update;
  assign tone_late = aligned_token.live;
  assign error_now = error_token.live;

  always_ff @(posedge clk) begin
    if (!rst_n | op_start) begin
      beat_pending <= 1'b0;
      beat_err <= 1'b0;
      beat_last <= 1'b0;
      beat_index <= 11'd0;
      beat_exp <= 5'd0;
    end else if (!hold) begin
      beat_pending <= tone_now | tone_late | error_now;
      if (tone_now) begin
        beat_err <= 1'b0;
        beat_last <= scaled_token.last;
        beat_index <= scaled_token.index;
        beat_exp <= op_exp;
      end else if (tone_late) begin
        beat_err <= 1'b0;
        beat_last <= 1'b0;
        beat_index <= aligned_token.index;
        beat_exp <= op_exp;
      end else if (error_now) begin
        beat_err <= 1'b1;
        beat_last <= error_token.last;
        beat_index <= error_token.index;
        beat_exp <= op_ref_exp;
      end
    end
  end

  always_ff @(posedge error_clock) begin
    if (tone_now) begin
      beat_data <= tone_value;
    end else if (tone_late) begin
      beat_data <= delay_second;
    end else if (error_now) begin
      beat_data <= error_value;
    end
  end

  assign beat_valid = beat_pending & !hold;
  assign beat_line = op_line;

  // phase end
  logic beats_done;
  logic writes_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_active <= 1'b0;
      op_done <= 1'b0;
      beats_done <= 1'b0;
      writes_done <= 1'b0;
    end else begin
      op_done <= 1'b0;
      if (op_start) begin
        op_active <= 1'b1;
        beats_done <= 1'b0;
        writes_done <= 1'b0;
      end else if (op_active & beats_done & (writes_done | !op_sync)) begin
        op_active <= 1'b0;
        op_done <= 1'b1;
      end else begin
        if (beat_valid & beat_last) begin
          beats_done <= 1'b1;
        end
        if (write_issue & write_last) begin
          writes_done <= 1'b1;
        end
      end
    end
  end

  // checks
  logic [1:0] slot_busy;

  always_ff @(posedge clk) begin
    if (!rst_n | op_start) begin
      slot_busy <= 2'b00;
    end else if (!hold) begin
      for (int i = 0; i < 2; i++) begin
        if (pair_load & (update_slot == 1'(i))) begin
          slot_busy[i] <= 1'b1;
        end
        if ((load_a & update_pair[slot_a].single & (slot_a == 1'(i)))
            | (load_b & (slot_b == 1'(i)))) begin
          slot_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(land & !coef_valid));
      assert (!(select_tone & select_update));
      assert (!(pair_load & slot_busy[update_slot]));
      assert (!(pair_load
                & ((merge_enable_a[update_slot] | merge_enable_b[update_slot]) != 8'd0)));
      assert ((write_pick_low != 4'd0) == (load_a | load_b));
      assert (!(load_a & ((merge_enable_a[slot_a] | merge_enable_b[slot_a]) != 8'd0)));
      assert (!(load_b & ((merge_enable_a[slot_b] | merge_enable_b[slot_b]) != 8'd0)));
      assert (!(read_issue & flight_valid[flight_tail]));
    end
  end

endmodule
