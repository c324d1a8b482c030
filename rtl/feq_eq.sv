// Line-rate 2x2 complex equalizer from the partition input register to stage 5.
module feq_eq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s0_valid,
  input  logic        s0_sym,
  input  logic        s0_train,
  input  logic        s0_pilot,
  input  logic [1:0]  s0_ref,
  input  logic [31:0] s0_data,
  input  logic [95:0] s2_coef,
  output logic        s5_valid,
  output logic        s5_sym,
  output logic        s5_train,
  output logic        s5_pilot,
  output logic [1:0]  s5_ref,
  output logic [63:0] s5_data
);

  // BEAT FLAGS
  logic [4:1] valid;
  logic [4:1] sym;
  logic [4:1] train;
  logic [4:1] pilot;
  logic [1:0] ref_bits [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sym <= '0;
      train <= '0;
      pilot <= '0;
      s5_valid <= 1'b0;
      s5_sym <= 1'b0;
      s5_train <= 1'b0;
      s5_pilot <= 1'b0;
    end else begin
      valid <= {valid[3:1], s0_valid};
      sym <= {sym[3:1], s0_sym};
      train <= {train[3:1], s0_train};
      pilot <= {pilot[3:1], s0_pilot};
      s5_valid <= valid[4];
      s5_sym <= sym[4];
      s5_train <= train[4];
      s5_pilot <= pilot[4];
    end
  end

  always_ff @(posedge clk) begin
    ref_bits[1] <= s0_ref;
    ref_bits[2] <= ref_bits[1];
    ref_bits[3] <= ref_bits[2];
    ref_bits[4] <= ref_bits[3];
    s5_ref <= ref_bits[4];
  end

  // STAGES 1 AND 2 INPUT DELAY
  logic [31:0] s1_data;
  logic [31:0] s2_data;

  always_ff @(posedge clk) begin
    s1_data <= s0_data;
    s2_data <= s1_data;
  end

  // STAGE 3 COMPLEX PRODUCTS
  // Product p is W11 x_X, W12 x_Y, W21 x_X and W22 x_Y for p = 0 to 3.
  logic signed [7:0]  x_re [2];
  logic signed [7:0]  x_im [2];
  logic signed [20:0] s3_re [4];
  logic signed [20:0] s3_im [4];

  assign x_re[0] = s2_data[7:0];
  assign x_im[0] = s2_data[15:8];
  assign x_re[1] = s2_data[23:16];
  assign x_im[1] = s2_data[31:24];

  for (genvar p = 0; p < 4; p++) begin : g_product
    logic signed [11:0] w_re;
    logic signed [11:0] w_im;
    logic signed [19:0] re_re;
    logic signed [19:0] im_im;
    logic signed [19:0] re_im;
    logic signed [19:0] im_re;

    assign w_re = s2_coef[24 * p +: 12];
    assign w_im = s2_coef[24 * p + 12 +: 12];
    assign re_re = w_re * x_re[p % 2];
    assign im_im = w_im * x_im[p % 2];
    assign re_im = w_re * x_im[p % 2];
    assign im_re = w_im * x_re[p % 2];

    always_ff @(posedge clk) begin
      s3_re[p] <= 21'(re_re) - 21'(im_im);
      s3_im[p] <= 21'(re_im) + 21'(im_re);
    end
  end

  // STAGE 4 ROW SUMS
  // Sum r is acc_X for r = 0 and acc_Y for r = 1.
  logic signed [21:0] s4_re [2];
  logic signed [21:0] s4_im [2];

  for (genvar r = 0; r < 2; r++) begin : g_sum
    always_ff @(posedge clk) begin
      s4_re[r] <= 22'(s3_re[2 * r]) + 22'(s3_re[2 * r + 1]);
      s4_im[r] <= 22'(s3_im[2 * r]) + 22'(s3_im[2 * r + 1]);
    end
  end

  // STAGE 5 ROUND AND SATURATE
  for (genvar part = 0; part < 4; part++) begin : g_round
    logic signed [21:0] acc;
    logic signed [19:0] rounded;

    assign acc = part % 2 == 0 ? s4_re[part / 2] : s4_im[part / 2];
    assign rounded = 20'((acc + 22'sd2) >>> 2);

    always_ff @(posedge clk) begin
      s5_data[16 * part +: 16] <= saturate16(rounded);
    end
  end

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
