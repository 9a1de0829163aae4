// Pipelined 32x32 multiplier

module mdp_multiplier (
  input  logic        clock,
  input  logic [31:0] multiplicand,
  input  logic [31:0] multiplier,
  output logic [63:0] product
);

  // Radix-4 Booth rows, one row of negation carries and one constant row
  localparam int BOOTH_ROWS = 17;
  localparam int ROWS = BOOTH_ROWS + 2;

  // Each row is written with its sign bit inverted, which adds 2^33 at the row's weight.
  // The constant row takes the sum of those weights back, modulo 2^64.
  function automatic logic [63:0] sign_correction();
    logic [63:0] total;
    total = '0;
    for (int row = 0; row < BOOTH_ROWS; row++)
      total = total + (64'd1 << (2 * row + 33));
    return ~total + 64'd1;
  endfunction

  localparam logic [63:0] SIGN_CORRECTION = sign_correction();

  // Add three rows in carry-save form
  function automatic logic [1:0][63:0] add_three(input logic [63:0] first, input logic [63:0] second,
                                                 input logic [63:0] third);
    logic [1:0][63:0] result;
    result[0] = first ^ second ^ third;
    result[1] = ((first & second) | (first & third) | (second & third)) << 1;
    return result;
  endfunction

  // Stage 1: recode, select the rows and reduce them to two
  logic [ROWS-1:0][63:0] rows;
  logic [12:0][63:0]     level1;
  logic [8:0][63:0]      level2;
  logic [5:0][63:0]      level3;
  logic [3:0][63:0]      level4;
  logic [2:0][63:0]      level5;
  logic [1:0][63:0]      level6;
  logic [63:0]           sum_q;
  logic [63:0]           carry_q;

  always_comb begin
    logic [34:0] extended;
    logic [63:0] negations;
    extended = {2'b00, multiplier, 1'b0};
    negations = '0;
    for (int row = 0; row < BOOTH_ROWS; row++) begin
      logic [2:0]  digit;
      logic        one;
      logic        two;
      logic        negative;
      logic [33:0] magnitude;
      logic [33:0] pattern;
      digit = extended[2 * row +: 3];
      one = digit[0] ^ digit[1];
      two = (digit == 3'b011) | (digit == 3'b100);
      negative = digit[2] & ~(digit[1] & digit[0]);
      if (one)
        magnitude = {2'b00, multiplicand};
      else if (two)
        magnitude = {1'b0, multiplicand, 1'b0};
      else
        magnitude = '0;
      pattern = negative ? ~magnitude : magnitude;
      rows[row] = 64'({~pattern[33], pattern[32:0]}) << (2 * row);
      negations[2 * row] = negative;
    end
    rows[BOOTH_ROWS] = negations;
    rows[BOOTH_ROWS + 1] = SIGN_CORRECTION;
  end

  always_comb begin
    logic [1:0][63:0] pair;
    for (int group = 0; group < 6; group++) begin
      pair = add_three(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
      level1[2 * group] = pair[0];
      level1[2 * group + 1] = pair[1];
    end
    level1[12] = rows[18];
    for (int group = 0; group < 4; group++) begin
      pair = add_three(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group] = pair[0];
      level2[2 * group + 1] = pair[1];
    end
    level2[8] = level1[12];
    for (int group = 0; group < 3; group++) begin
      pair = add_three(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group] = pair[0];
      level3[2 * group + 1] = pair[1];
    end
    for (int group = 0; group < 2; group++) begin
      pair = add_three(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
      level4[2 * group] = pair[0];
      level4[2 * group + 1] = pair[1];
    end
    pair = add_three(level4[0], level4[1], level4[2]);
    level5[0] = pair[0];
    level5[1] = pair[1];
    level5[2] = level4[3];
    level6 = add_three(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clock) begin
    sum_q <= level6[0];
    carry_q <= level6[1];
  end

  // Stage 2: add the low halves
  logic [32:0] low_q;
  logic [31:0] high_sum_q;
  logic [31:0] high_carry_q;

  always_ff @(posedge clock) begin
    low_q <= 33'(sum_q[31:0]) + 33'(carry_q[31:0]);
    high_sum_q <= sum_q[63:32];
    high_carry_q <= carry_q[63:32];
  end

  // Stage 3: add the high halves with the low carry
  always_ff @(posedge clock) begin
    product[31:0] <= low_q[31:0];
    product[63:32] <= high_sum_q + high_carry_q + 32'(low_q[32]);
  end

endmodule
