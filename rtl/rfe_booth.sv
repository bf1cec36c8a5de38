package rfe_booth;

  localparam int WIDTH = 34;

  typedef logic [WIDTH-1:0] row_t;

  // one, two and minus of each radix-4 digit
  typedef logic [8:0][2:0] digits_t;

  // The rows keep their sign bit inverted, and the correction row carries
  // the constant that stands for all the sign extensions. The minus bit of
  // the last digit falls on bit 16 of that constant, so it is added there.
  localparam row_t SIGN_CONSTANT = row_t'(0) - (row_t'(87381) << 16);

  function automatic digits_t recode(input logic [17:0] y);
    digits_t     digits;
    logic [18:0] bits;
    bits = {y, 1'b0};
    for (int i = 0; i < 9; i++) begin
      digits[i][0] = bits[2 * i + 1] ^ bits[2 * i];
      digits[i][1] = (bits[2 * i + 2] & !bits[2 * i + 1] & !bits[2 * i])
                   | (!bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
      digits[i][2] = bits[2 * i + 2] & !(bits[2 * i + 1] & bits[2 * i]);
    end
    return digits;
  endfunction

  // rows of x * y, or of -(x * y), from the digits of y
  function automatic logic [9:0][WIDTH-1:0] booth_rows(input logic [15:0] x,
                                                       input digits_t digits,
                                                       input logic negate);
    logic [9:0][WIDTH-1:0] result;
    logic [16:0]           part;
    logic                  minus;
    result = '0;
    result[9] = SIGN_CONSTANT;
    for (int i = 0; i < 9; i++) begin
      minus = negate ? ((digits[i][0] | digits[i][1]) & !digits[i][2]) : digits[i][2];
      part = (({17{digits[i][0]}} & {x[15], x}) | ({17{digits[i][1]}} & {x, 1'b0}))
           ^ {17{minus}};
      result[i] = row_t'({!part[16], part[15:0]}) << (2 * i);
      if (i < 8) begin
        result[9][2 * i] = minus;
      end else begin
        result[9][18:16] = SIGN_CONSTANT[18:16] + {2'd0, minus};
      end
    end
    return result;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] carry_save(input row_t a, input row_t b,
                                                       input row_t c);
    logic [1:0][WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // twenty rows to two in seven adder levels
  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [19:0][WIDTH-1:0] rows);
    logic [13:0][WIDTH-1:0] level1;
    logic [9:0][WIDTH-1:0]  level2;
    logic [6:0][WIDTH-1:0]  level3;
    logic [4:0][WIDTH-1:0]  level4;
    logic [3:0][WIDTH-1:0]  level5;
    logic [2:0][WIDTH-1:0]  level6;
    for (int i = 0; i < 6; i++) begin
      level1[2 * i +: 2] = carry_save(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[13:12] = rows[19:18];
    for (int i = 0; i < 4; i++) begin
      level2[2 * i +: 2] = carry_save(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[9:8] = level1[13:12];
    for (int i = 0; i < 3; i++) begin
      level3[2 * i +: 2] = carry_save(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[6] = level2[9];
    for (int i = 0; i < 2; i++) begin
      level4[2 * i +: 2] = carry_save(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    level4[4] = level3[6];
    level5[1:0] = carry_save(level4[0], level4[1], level4[2]);
    level5[3:2] = level4[4:3];
    level6[1:0] = carry_save(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    return carry_save(level6[0], level6[1], level6[2]);
  endfunction

endpackage
