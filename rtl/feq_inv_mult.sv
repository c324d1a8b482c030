// Radix-4 multiplier lane of the inversion unit, with its result in carry-save form.
module feq_inv_mult (
  input  logic               clk,
  input  logic signed [16:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic               negate,
  input  logic               bias_enable,
  input  logic [5:0]         bias_shift,
  output logic [33:0]        sum_row,      // sum_row + carry_row = +-(a * b) + 2^bias_shift, modulo 2^34
  output logic [33:2]        carry_row     // the two lowest carry bits are always zero
);

  // SIGN EXTENSION CONSTANT
  // Each row carries its inverted sign bit above the product instead of a full sign
  // extension, so a constant row takes 2^18 off for every row. Bit 16 of it is
  // free and carries the last digit's negation.
  function automatic logic [33:0] sign_fix();
    logic [33:0] total;
    total = 34'd0;
    for (int k = 0; k < 9; k++) begin
      total = total - (34'd1 << (18 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [33:0] SIGN_FIX = sign_fix();

  // DIGIT ENCODING
  // A negated product uses the negated digits.
  logic [8:0] digit_one;
  logic [8:0] digit_two;
  logic [8:0] digit_neg;
  logic [2:0] triple;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      triple = {operand_b[2 * k + 1], operand_b[2 * k], (k > 0) ? operand_b[(k > 0) ? 2 * k - 1 : 0] : 1'b0};
      digit_one[k] = triple[1] ^ triple[0];
      digit_two[k] = (triple == 3'b100) | (triple == 3'b011);
      digit_neg[k] = triple[2] ^ negate;
    end
  end

  // OPERAND REGISTERS
  logic signed [16:0] a;
  logic [8:0]         one;
  logic [8:0]         two;
  logic [8:0]         neg;
  logic               bias;
  logic [5:0]         bias_at;

  always_ff @(posedge clk) begin
    a <= operand_a;
    one <= digit_one;
    two <= digit_two;
    neg <= digit_neg;
    bias <= bias_enable;
    bias_at <= bias_shift;
  end

  // PARTIAL PRODUCT ROWS
  logic [33:0] row [11];
  logic [17:0] magnitude;
  logic [17:0] partial;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      magnitude = ({18{one[k]}} & {a[16], a}) | ({18{two[k]}} & {a, 1'b0});
      partial = magnitude ^ {18{neg[k]}};
      row[k] = 34'({~partial[17], partial}) << (2 * k);
      if (k > 0) begin
        row[k][2 * k - 2] = neg[(k > 0) ? k - 1 : 0];
      end
    end
    row[9] = 34'(bias) << bias_at;
    row[10] = SIGN_FIX | (34'(neg[8]) << 16);
  end

  // CARRY-SAVE TREE
  function automatic logic [67:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    logic [33:0] sum;
    logic [33:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[32:0] & y[32:0]) | (x[32:0] & z[32:0]) | (y[32:0] & z[32:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [33:0] level1 [8];
  logic [33:0] level2 [6];
  logic [33:0] level3 [4];
  logic [33:0] level4 [3];
  logic [33:0] final_sum;
  logic [33:2] final_carry;

  always_comb begin
    {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    level1[6] = row[9];
    level1[7] = row[10];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    final_sum = level4[0] ^ level4[1] ^ level4[2];
    final_carry = (level4[0][32:1] & level4[1][32:1]) | (level4[0][32:1] & level4[2][32:1]) | (level4[1][32:1] & level4[2][32:1]);
  end

  always_ff @(posedge clk) begin
    sum_row <= final_sum;
    carry_row <= final_carry;
  end

endmodule
