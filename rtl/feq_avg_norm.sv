// Window sum and normalization of one ten-bit part of the column estimates.
module feq_avg_norm (
  input  logic        clk,
  input  logic [3:0]  enable,   // stage valid bits, first stage first
  input  logic [89:0] taps,     // nine masked estimates, newest bin first
  input  logic [12:0] recip,    // aligned with window_sum
  output logic [15:0] average
);

  logic signed [11:0] group_sum [3];
  logic signed [13:0] window_sum;
  logic signed [20:0] product_low;
  logic signed [18:0] product_high;
  logic signed [21:0] total;

  // GROUPS OF THREE
  always_ff @(posedge clk) begin
    if (enable[0]) begin
      for (int g = 0; g < 3; g++) begin
        group_sum[g] <= 12'(signed'(taps[30*g +: 10])) + 12'(signed'(taps[30*g+10 +: 10])) + 12'(signed'(taps[30*g+20 +: 10]));
      end
    end
  end

  // WINDOW SUM
  always_ff @(posedge clk) begin
    if (enable[1]) begin
      window_sum <= 14'(group_sum[0]) + 14'(group_sum[1]) + 14'(group_sum[2]);
    end
  end

  // PRODUCT HALVES
  always_ff @(posedge clk) begin
    if (enable[2]) begin
      product_low <= 21'(window_sum) * 21'(signed'({1'b0, recip[6:0]}));
      product_high <= 19'(window_sum) * 19'(signed'({1'b0, recip[12:7]}));
    end
  end

  // ROUNDING
  assign total = (22'(product_high) <<< 7) + 22'(product_low) + 22'sd32;

  always_ff @(posedge clk) begin
    if (enable[3]) begin
      average <= 16'(total >>> 6);
    end
  end

endmodule
