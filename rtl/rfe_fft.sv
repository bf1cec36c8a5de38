module rfe_fft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [2:0]   pass,
  input  logic [1:0]   shift,
  input  logic         bank,
  output logic         tm_en,
  output logic         tm_we,
  output logic [7:0]   tm_addr,
  output logic [255:0] tm_wr_data,
  input  logic [255:0] tm0_rd_data,
  input  logic         tm0_rd_valid,
  input  logic [255:0] tm1_rd_data,
  input  logic         tm1_rd_valid,
  output logic         busy,
  output logic         done,
  output logic [15:0]  peak
);

  // pass schedule in ticks from start
  // A group read at ticks 8g to 8g+6 is written back from tick 8g+25, which
  // puts every write between two reads.
  localparam logic [9:0] READ_END = 10'd512;
  localparam logic [9:0] TWIDDLE_START = 10'd10;
  localparam logic [9:0] TWIDDLE_END = 10'd522;
  localparam logic [9:0] WRITE_START = 10'd25;
  localparam logic [9:0] WRITE_END = 10'd536;
  localparam logic [9:0] DONE_TICK = 10'd536;

  // sign-extension constant of the sixteen booth rows
  localparam logic [33:0] SIGN_BIAS = 34'd0 - (34'd21845 << 19);

  // booth digits of 2^15, which turns a multiplier into a pass-through
  localparam logic [23:0] UNITY_DIGITS = {8'h00, 8'h80, 8'h00};

  // pass setup
  logic [2:0]   pass_number;
  logic [1:0]   shift_amount;
  logic         bank_select;
  logic         in_word;
  logic         radix2;

  // schedule
  logic [9:0]   tick;
  logic         read_issue;
  logic         write_issue;
  logic [7:0]   read_address;
  logic [7:0]   write_address;
  logic [7:0]   write_count;
  logic [2:0]   read_pending;
  logic [1:0]   read_word [2];
  logic [2:0]   hold_load;
  logic         reorder;

  // reorder buffers
  logic [255:0] read_data;
  logic         read_valid;
  logic [255:0] hold [3];
  logic [255:0] load_word [4];
  logic [31:0]  work [4][8];
  logic [31:0]  out_buffer [4][8];
  logic [31:0]  out_next [4][8];
  logic [255:0] pending [3];

  // butterfly control
  logic         butterfly_valid;
  logic [2:0]   butterfly_count;
  logic [6:0]   stage_valid;
  logic [6:0]   stage_half;
  logic         half;

  // datapath
  logic [31:0]        x_lane [4];
  logic [31:0]        x_select [4];
  logic signed [17:0] x_real [4];
  logic signed [17:0] x_imag [4];
  logic signed [17:0] sum_real [2];
  logic signed [17:0] sum_imag [2];
  logic signed [17:0] difference_real [2];
  logic signed [17:0] difference_imag [2];
  logic signed [17:0] y_real [4];
  logic signed [17:0] y_imag [4];
  logic [33:0]        product_sum [3][2];
  logic [33:0]        product_carry [3][2];
  logic [19:0]        scaled [3][2];
  logic               sticky [3][2];
  logic [31:0]        direct_delay [2];
  logic [15:0]        z_real [4];
  logic [15:0]        z_imag [4];

  // twiddles
  logic [8:0]   twiddle_count;
  logic         twiddle_window;
  logic [9:0]   exponent;
  logic [11:0]  twiddle_index [3];
  logic [15:0]  twiddle_real [3];
  logic [15:0]  twiddle_imag [3];
  logic [23:0]  digits_real [3];
  logic [23:0]  digits_imag [3];

  // peak
  logic [15:0]  pair_peak [4];
  logic [15:0]  group_peak;
  logic [1:0]   peak_valid;

  // control
  assign in_word = pass_number[2];
  assign radix2 = pass_number[2] & pass_number[0];
  assign read_issue = busy & (tick < READ_END) & !tick[0];
  assign twiddle_window = busy & (tick >= TWIDDLE_START) & (tick < TWIDDLE_END);
  assign read_address = word_address(tick[8:3], tick[2:1], pass_number);
  assign write_address = word_address(write_count[7:2], write_count[1:0], pass_number);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      tick <= 10'd0;
      pass_number <= 3'd0;
      shift_amount <= 2'd0;
      bank_select <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      tick <= 10'd0;
      pass_number <= pass;
      shift_amount <= shift;
      bank_select <= bank;
    end else if (busy) begin
      tick <= tick + 10'd1;
      if (tick == DONE_TICK) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  // write slots, decoded one tick ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_issue <= 1'b0;
    end else begin
      write_issue <= busy && !start && !tick[0]
                  && (tick >= WRITE_START - 10'd1) && (tick < WRITE_END - 10'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy));
    end
  end

  // bank port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_en <= 1'b0;
      tm_we <= 1'b0;
      tm_addr <= 8'd0;
      write_count <= 8'd0;
    end else begin
      tm_en <= read_issue | write_issue;
      tm_we <= write_issue;
      tm_addr <= write_issue ? write_address : read_address;
      if (start) begin
        write_count <= 8'd0;
      end else if (write_issue) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_count[1:0] == 2'd0) begin
      tm_wr_data <= pack_word(out_buffer[0]);
    end else begin
      tm_wr_data <= pending[0];
    end
  end

  // output reorder
  always_ff @(posedge clk) begin
    if (write_issue) begin
      if (write_count[1:0] == 2'd0) begin
        pending[0] <= pack_word(out_buffer[1]);
        pending[1] <= pack_word(out_buffer[2]);
        pending[2] <= pack_word(out_buffer[3]);
      end else begin
        pending[0] <= pending[1];
        pending[1] <= pending[2];
      end
    end
  end

  // read capture
  assign read_data = bank_select ? tm1_rd_data : tm0_rd_data;
  assign read_valid = bank_select ? tm1_rd_valid : tm0_rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 3'd0;
      read_word[0] <= 2'd0;
      read_word[1] <= 2'd0;
      hold_load <= 3'd0;
      reorder <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], read_issue};
      read_word[0] <= tick[2:1];
      read_word[1] <= read_word[0];
      for (int q = 0; q < 3; q++) begin
        hold_load[q] <= read_pending[1] && (read_word[1] == 2'(q));
      end
      reorder <= read_pending[1] && (read_word[1] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && read_pending[2]) begin
      assert (read_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (hold_load[q]) begin
        hold[q] <= read_data;
      end
    end
  end

  // input reorder
  // Butterfly c takes lane c of every word, or in passes 4 and 5 the word
  // c mod 4, so the buffer shifts lanes or rotates words towards slot 0.
  assign load_word[0] = hold[0];
  assign load_word[1] = hold[1];
  assign load_word[2] = hold[2];
  assign load_word[3] = read_data;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int l = 0; l < 8; l++) begin
        if (reorder) begin
          work[q][l] <= load_word[q][32*l +: 32];
        end else if (in_word) begin
          work[q][l] <= work[(q + 1) % 4][l];
        end else begin
          work[q][l] <= work[q][(l + 1) % 8];
        end
      end
    end
  end

  // butterfly control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
      butterfly_count <= 3'd0;
      stage_valid <= 7'd0;
      stage_half <= 7'd0;
    end else begin
      if (reorder) begin
        butterfly_valid <= 1'b1;
        butterfly_count <= 3'd0;
      end else begin
        butterfly_count <= butterfly_count + 3'd1;
        if (butterfly_count == 3'd7) begin
          butterfly_valid <= 1'b0;
        end
      end
      stage_valid <= {stage_valid[5:0], butterfly_valid};
      stage_half <= {stage_half[5:0], butterfly_count[2]};
    end
  end

  // input select
  assign half = butterfly_count[2];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (!in_word) begin
        x_lane[q] = work[q][0];
      end else if (!radix2) begin
        x_lane[q] = work[0][2*q + 32'(half)];
      end else begin
        x_lane[q] = work[0][4*(q/2) + (q%2) + 2*32'(half)];
      end
    end
  end

  always_ff @(posedge clk) begin
    x_select <= x_lane;
  end

  // input shift
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      x_real[q] <= shift_round(x_select[q][31:16], shift_amount);
      x_imag[q] <= shift_round(x_select[q][15:0], shift_amount);
    end
  end

  // butterfly, first radix-2 layer
  // The second difference is turned by -j here, so that the second layer is
  // the same in every pass. The radix-2 pass only passes its inputs on.
  always_ff @(posedge clk) begin
    if (radix2) begin
      sum_real[0] <= x_real[0];
      sum_imag[0] <= x_imag[0];
      sum_real[1] <= x_real[1];
      sum_imag[1] <= x_imag[1];
      difference_real[0] <= x_real[2];
      difference_imag[0] <= x_imag[2];
      difference_real[1] <= x_real[3];
      difference_imag[1] <= x_imag[3];
    end else begin
      sum_real[0] <= x_real[0] + x_real[2];
      sum_imag[0] <= x_imag[0] + x_imag[2];
      sum_real[1] <= x_real[1] + x_real[3];
      sum_imag[1] <= x_imag[1] + x_imag[3];
      difference_real[0] <= x_real[0] - x_real[2];
      difference_imag[0] <= x_imag[0] - x_imag[2];
      difference_real[1] <= x_imag[1] - x_imag[3];
      difference_imag[1] <= x_real[3] - x_real[1];
    end
  end

  // butterfly, second layer
  always_ff @(posedge clk) begin
    y_real[0] <= sum_real[0] + sum_real[1];
    y_imag[0] <= sum_imag[0] + sum_imag[1];
    y_real[1] <= difference_real[0] + difference_real[1];
    y_imag[1] <= difference_imag[0] + difference_imag[1];
    y_real[2] <= sum_real[0] - sum_real[1];
    y_imag[2] <= sum_imag[0] - sum_imag[1];
    y_real[3] <= difference_real[0] - difference_real[1];
    y_imag[3] <= difference_imag[0] - difference_imag[1];
  end

  // twiddle index
  always_comb begin
    case (pass_number)
      3'd0: exponent = {twiddle_count[8:0], 1'b0};
      3'd1: exponent = {twiddle_count[6:0], 3'b0};
      3'd2: exponent = {twiddle_count[4:0], 5'b0};
      3'd3: exponent = {twiddle_count[2:0], 7'b0};
      default: exponent = {twiddle_count[2], 9'b0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_count <= 9'd0;
    end else if (start) begin
      twiddle_count <= 9'd0;
    end else if (twiddle_window) begin
      twiddle_count <= twiddle_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_index[0] <= {2'b0, exponent};
    twiddle_index[1] <= {1'b0, exponent, 1'b0};
    twiddle_index[2] <= {2'b0, exponent} + {1'b0, exponent, 1'b0};
  end

  rfe_twiddle u_twiddle1 (
    .clk    (clk),
    .enable (1'b1),
    .index  (twiddle_index[0]),
    .wr     (twiddle_real[0]),
    .wi     (twiddle_imag[0])
  );

  rfe_twiddle u_twiddle2 (
    .clk    (clk),
    .enable (1'b1),
    .index  (twiddle_index[1]),
    .wr     (twiddle_real[1]),
    .wi     (twiddle_imag[1])
  );

  rfe_twiddle u_twiddle3 (
    .clk    (clk),
    .enable (1'b1),
    .index  (twiddle_index[2]),
    .wr     (twiddle_real[2]),
    .wi     (twiddle_imag[2])
  );

  // booth recoding
  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      if (radix2) begin
        digits_real[q] <= UNITY_DIGITS;
        digits_imag[q] <= 24'd0;
      end else begin
        digits_real[q] <= booth_digits(twiddle_real[q]);
        digits_imag[q] <= booth_digits(twiddle_imag[q]);
      end
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      {product_carry[q][0], product_sum[q][0]} <= product_pair(y_real[q+1], digits_real[q],
                                                               y_imag[q+1], digits_imag[q], 1'b1);
      {product_carry[q][1], product_sum[q][1]} <= product_pair(y_real[q+1], digits_imag[q],
                                                               y_imag[q+1], digits_real[q], 1'b0);
    end
    direct_delay[0] <= {saturate_wide(y_real[0]), saturate_wide(y_imag[0])};
  end

  // carry propagate
  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      for (int part = 0; part < 2; part++) begin
        {scaled[q][part], sticky[q][part]} <= scale_product(product_sum[q][part]
                                                            + product_carry[q][part]);
      end
    end
    direct_delay[1] <= direct_delay[0];
  end

  // round and saturate
  always_ff @(posedge clk) begin
    z_real[0] <= direct_delay[1][31:16];
    z_imag[0] <= direct_delay[1][15:0];
    for (int q = 0; q < 3; q++) begin
      z_real[q+1] <= round_saturate(scaled[q][0], sticky[q][0]);
      z_imag[q+1] <= round_saturate(scaled[q][1], sticky[q][1]);
    end
  end

  // output reorder, the mirror of the input side
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int l = 0; l < 8; l++) begin
        if (in_word) begin
          if ((q == 3) && ((l % 2) == 32'(stage_half[6]))) begin
            out_next[q][l] = {z_real[l/2], z_imag[l/2]};
          end else begin
            out_next[q][l] = out_buffer[(q + 1) % 4][l];
          end
        end else if (l == 7) begin
          out_next[q][l] = {z_real[q], z_imag[q]};
        end else begin
          out_next[q][l] = out_buffer[q][l+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_buffer <= out_next;
  end

  // pass peak
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      pair_peak[q] <= larger(magnitude(z_real[q]), magnitude(z_imag[q]));
    end
    group_peak <= larger(larger(pair_peak[0], pair_peak[1]), larger(pair_peak[2], pair_peak[3]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= 2'd0;
      peak <= 16'd0;
    end else begin
      peak_valid <= {peak_valid[0], stage_valid[6]};
      if (start) begin
        peak <= 16'd0;
      end else if (peak_valid[1]) begin
        peak <= larger(peak, group_peak);
      end
    end
  end

  // four words S/8 apart, neighbours from stride 8 on
  function automatic logic [7:0] word_address(input logic [5:0] group,
                                              input logic [1:0] word,
                                              input logic [2:0] pass_index);
    case (pass_index)
      3'd0: word_address = {word, group};
      3'd1: word_address = {group[5:4], word, group[3:0]};
      3'd2: word_address = {group[5:2], word, group[1:0]};
      default: word_address = {group, word};
    endcase
  endfunction

  function automatic logic [255:0] pack_word(input logic [31:0] lanes [8]);
    for (int l = 0; l < 8; l++) begin
      pack_word[32*l +: 32] = lanes[l];
    end
  endfunction

  // round half away from zero, then arithmetic shift, sign-extended for the sums
  function automatic logic [17:0] shift_round(input logic [15:0] value,
                                              input logic [1:0] amount);
    logic [2:0]  bias;
    logic [16:0] biased;
    case (amount)
      2'd0: bias = 3'd0;
      2'd1: bias = value[15] ? 3'd0 : 3'd1;
      2'd2: bias = value[15] ? 3'd1 : 3'd2;
      default: bias = value[15] ? 3'd3 : 3'd4;
    endcase
    biased = {value[15], value} + {14'd0, bias};
    case (amount)
      2'd0: shift_round = {biased[16], biased};
      2'd1: shift_round = {{2{biased[16]}}, biased[16:1]};
      2'd2: shift_round = {{3{biased[16]}}, biased[16:2]};
      default: shift_round = {{4{biased[16]}}, biased[16:3]};
    endcase
  endfunction

  // {negative, double, single}, one bit per radix-4 digit
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    extended = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      booth_digits[i] = extended[2*i+1] ^ extended[2*i];
      booth_digits[8+i] = (extended[2*i+2] & !extended[2*i+1] & !extended[2*i])
                        | (!extended[2*i+2] & extended[2*i+1] & extended[2*i]);
      booth_digits[16+i] = extended[2*i+2];
    end
  endfunction

  // one booth row, sign bit inverted so that no row needs sign extension
  function automatic logic [33:0] booth_row(input logic [17:0] multiplicand,
                                            input logic single,
                                            input logic double,
                                            input logic negative,
                                            input int position);
    logic [18:0] selected;
    logic [18:0] row;
    if (single) begin
      selected = {multiplicand[17], multiplicand};
    end else if (double) begin
      selected = {multiplicand, 1'b0};
    end else begin
      selected = 19'd0;
    end
    row = selected ^ {19{negative}};
    booth_row = {15'd0, !row[18], row[17:0]} << (2 * position);
  endfunction

  function automatic logic [33:0] spread(input logic [7:0] bits);
    spread = 34'd0;
    for (int i = 0; i < 8; i++) begin
      spread[2*i] = bits[i];
    end
  endfunction

  function automatic logic [67:0] compress(input logic [33:0] a,
                                           input logic [33:0] b,
                                           input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[32:0] & b[32:0]) | (a[32:0] & c[32:0]) | (b[32:0] & c[32:0]), 1'b0};
    compress = {carry, sum};
  endfunction

  // first * first_digits +/- second * second_digits in carry-save form
  function automatic logic [67:0] product_pair(input logic [17:0] first,
                                               input logic [23:0] first_digits,
                                               input logic [17:0] second,
                                               input logic [23:0] second_digits,
                                               input logic subtract);
    logic [33:0] row [18];
    logic [33:0] level1 [12];
    logic [33:0] level2 [8];
    logic [33:0] level3 [6];
    logic [33:0] level4 [4];
    logic [33:0] level5 [3];
    logic [7:0]  second_negative;

    second_negative = second_digits[23:16] ^ {8{subtract}};
    for (int i = 0; i < 8; i++) begin
      row[i] = booth_row(first, first_digits[i], first_digits[8+i], first_digits[16+i], i);
      row[8+i] = booth_row(second, second_digits[i], second_digits[8+i], second_negative[i], i);
    end
    row[16] = SIGN_BIAS | spread(first_digits[23:16]);
    row[17] = spread(second_negative);

    // wallace tree, 18 rows to 2
    for (int i = 0; i < 6; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(row[3*i], row[3*i+1], row[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    product_pair = compress(level5[0], level5[1], level5[2]);
  endfunction

  // value / 2^14 truncated, and whether any lower bit is set
  function automatic logic [20:0] scale_product(input logic [33:0] value);
    scale_product = {value[33:14], value[13:0] != 14'd0};
  endfunction

  // R(v, 15) rounds up on a half only for v >= 0
  function automatic logic [15:0] round_saturate(input logic [19:0] value,
                                                 input logic sticky_bits);
    logic round;
    round = value[0] & (!value[19] | sticky_bits);
    if (!value[19] && ((value[18:16] != 3'd0) || (value[15:1] == 15'h7fff))) begin
      round_saturate = 16'h7fff;
    end else if (value[19] && (value[18:16] != 3'h7)) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = value[16:1] + {15'd0, round};
    end
  endfunction

  function automatic logic [15:0] saturate_wide(input logic [17:0] value);
    if ((value[17:15] == 3'h0) || (value[17:15] == 3'h7)) begin
      saturate_wide = value[15:0];
    end else if (value[17]) begin
      saturate_wide = 16'h8000;
    end else begin
      saturate_wide = 16'h7fff;
    end
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? 16'd0 - value : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] a,
                                         input logic [15:0] b);
    larger = (a > b) ? a : b;
  endfunction

endmodule
