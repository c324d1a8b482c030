// Common-phase unit: sum of the four pilot correlations and one unit phasor per polarization.
module feq_cpe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               corr_valid,          // partition 0's flag, stage 8
  input  logic signed [20:0] corr_x_re [4],
  input  logic signed [20:0] corr_x_im [4],
  input  logic signed [20:0] corr_y_re [4],
  input  logic signed [20:0] corr_y_im [4],
  output logic               phasor_valid,        // stage 21
  output logic signed [15:0] phasor_x_re,
  output logic signed [15:0] phasor_x_im,
  output logic signed [15:0] phasor_y_re,
  output logic signed [15:0] phasor_y_im
);

  // VALID PIPELINE
  // valid[s] is set while stage s holds a symbol's correlation or its phasor.
  logic [21:9] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[20:9], corr_valid};
    end
  end

  assign phasor_valid = valid[21];

  // DATA CLOCK GATE
  // The data registers are clocked only while a correlation moves through, once per symbol.
  logic data_enable;
  logic data_clk;

  assign data_enable = corr_valid | (|valid[20:9]) | ~rst_n;

  feq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // SEED TABLES
  // The seed y0 takes only 48 values, so t1 = (y0 * y0) >> 16 is tabled beside it. With x = 1024 i + f,
  // the Newton product x * t1 splits into 1024 i t1, also tabled, and the narrow product f * t1.
  logic [15:0] seed_table [64];
  logic [15:0] square_table [64];
  logic [14:0] offset_table [64];

  for (genvar index = 0; index < 64; index++) begin : g_table
    localparam logic [15:0] SEED = index < 16 ? 16'd0 : 16'(isqrt(64'h20_0000_0000 / 64'(2 * index + 1)));
    localparam logic [31:0] SQUARE = 32'(SEED) * 32'(SEED);
    localparam logic [24:0] OFFSET = 25'(-(64'(index) * 64'd1024 * 64'(SQUARE[31:16])));

    assign seed_table[index] = SEED;
    assign square_table[index] = SQUARE[31:16];
    assign offset_table[index] = OFFSET[24:10];
  end

  // POLARIZATIONS
  // Polarization 0 is X and 1 is Y.
  logic signed [15:0] phasor_re [2];
  logic signed [15:0] phasor_im [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    logic signed [20:0] part_re [4];
    logic signed [20:0] part_im [4];

    for (genvar part = 0; part < 4; part++) begin : g_part
      assign part_re[part] = pol == 0 ? corr_x_re[part] : corr_y_re[part];
      assign part_im[part] = pol == 0 ? corr_x_im[part] : corr_y_im[part];
    end

    // STAGE 9 CORRELATION REGISTERS
    logic signed [20:0] s9_re [4];
    logic signed [20:0] s9_im [4];

    always_ff @(posedge data_clk) begin
      s9_re <= part_re;
      s9_im <= part_im;
    end

    // STAGES 10 AND 11 SUM OF FOUR PARTITIONS
    logic signed [21:0] s10_re [2];
    logic signed [21:0] s10_im [2];
    logic signed [22:0] s11_re;
    logic signed [22:0] s11_im;

    always_ff @(posedge data_clk) begin
      s10_re[0] <= 22'(s9_re[0]) + 22'(s9_re[1]);
      s10_re[1] <= 22'(s9_re[2]) + 22'(s9_re[3]);
      s10_im[0] <= 22'(s9_im[0]) + 22'(s9_im[1]);
      s10_im[1] <= 22'(s9_im[2]) + 22'(s9_im[3]);
      s11_re <= 23'(s10_re[0]) + 23'(s10_re[1]);
      s11_im <= 23'(s10_im[0]) + 23'(s10_im[1]);
    end

    // STAGE 12 BIT LENGTH
    logic [22:0] abs_re;
    logic [22:0] abs_im;
    logic signed [22:0] s12_re;
    logic signed [22:0] s12_im;
    logic [4:0]  s12_length;

    assign abs_re = s11_re[22] ? 23'(-s11_re) : 23'(s11_re);
    assign abs_im = s11_im[22] ? 23'(-s11_im) : 23'(s11_im);

    always_ff @(posedge data_clk) begin
      s12_re <= s11_re;
      s12_im <= s11_im;
      s12_length <= bit_length(abs_re | abs_im);
    end

    // STAGE 13 NORMALIZATION
    // Shifting C * 2^15 right by L gives C >>> (L - 15) and C << (15 - L) alike.
    logic signed [37:0] wide_re;
    logic signed [37:0] wide_im;
    logic signed [15:0] shifted_re;
    logic signed [15:0] shifted_im;
    logic signed [15:0] s13_re;
    logic signed [15:0] s13_im;
    logic               s13_zero;

    assign wide_re = {s12_re, 15'd0};
    assign wide_im = {s12_im, 15'd0};
    assign shifted_re = 16'(wide_re >>> s12_length);
    assign shifted_im = 16'(wide_im >>> s12_length);

    always_ff @(posedge data_clk) begin
      s13_re <= shifted_re;
      s13_im <= shifted_im;
      s13_zero <= s12_length == 5'd0;
    end

    // STAGE 14 SQUARES
    // A square is 0 or 1 modulo 4, so bits 1:0 of the sum of two never carry and are not kept.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] square_re;
    logic signed [31:0] square_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [28:0]        s14_square_re;
    logic [28:0]        s14_square_im;
    logic signed [15:0] s14_re;
    logic signed [15:0] s14_im;
    logic               s14_zero;

    assign square_re = s13_re * s13_re;
    assign square_im = s13_im * s13_im;

    always_ff @(posedge data_clk) begin
      s14_square_re <= square_re[30:2];
      s14_square_im <= square_im[30:2];
      s14_re <= s13_re;
      s14_im <= s13_im;
      s14_zero <= s13_zero;
    end

    // STAGE 15 MAGNITUDE AND SEED
    /* verilator lint_off UNUSEDSIGNAL */
    logic [29:0]        magnitude;          // m >> 2
    /* verilator lint_on UNUSEDSIGNAL */
    logic               low;
    logic [15:0]        scaled;
    logic [5:0]         index;
    logic [9:0]         s15_fraction;
    logic [14:0]        s15_offset;
    logic               s15_low;
    logic [15:0]        s15_seed;
    logic [15:0]        s15_square;
    logic signed [15:0] s15_re;
    logic signed [15:0] s15_im;
    logic               s15_zero;

    assign magnitude = 30'(s14_square_re) + 30'(s14_square_im);
    assign low = magnitude[29:28] == 2'd0;
    assign scaled = low ? magnitude[27:12] : magnitude[29:14];
    assign index = scaled[15:10];

    always_ff @(posedge data_clk) begin
      s15_fraction <= scaled[9:0];
      s15_offset <= offset_table[index];
      s15_low <= low;
      s15_seed <= seed_table[index];
      s15_square <= square_table[index];
      s15_re <= s14_re;
      s15_im <= s14_im;
      s15_zero <= s14_zero;
    end

    // STAGE 16 NEWTON ERROR
    // es = (3 * 2^30 - t2) >>> 14 lies within 2^17 +- 2^11, so only d = es - 2^17 is kept, which is
    // bits 25:14 of 2^30 - t2. Modulo 2^26 that is the tabled offset less f * t1.
    logic [25:0]        fraction_product;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0]        newton_remainder;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [11:0] s16_error;
    logic [15:0]        s16_seed;
    logic               s16_low;
    logic signed [15:0] s16_re;
    logic signed [15:0] s16_im;
    logic               s16_zero;

    assign fraction_product = s15_fraction * s15_square;
    assign newton_remainder = {1'b0, s15_offset, 10'd0} - fraction_product;

    always_ff @(posedge data_clk) begin
      s16_error <= newton_remainder[25:14];
      s16_seed <= s15_seed;
      s16_low <= s15_low;
      s16_re <= s15_re;
      s16_im <= s15_im;
      s16_zero <= s15_zero;
    end

    // STAGE 17 NEWTON STEP
    // y1 = (y0 * es) >>> 17 = y0 + ((y0 * d) >>> 17), exactly, because y0 * 2^17 is a multiple of 2^17.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [28:0] step_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [11:0] step;
    logic [15:0]        s17_y1;
    logic               s17_low;
    logic signed [15:0] s17_re;
    logic signed [15:0] s17_im;
    logic               s17_zero;

    assign step_product = $signed({1'b0, s16_seed}) * s16_error;
    assign step = step_product[28:17];

    always_ff @(posedge data_clk) begin
      s17_y1 <= s16_seed + 16'(step);
      s17_low <= s16_low;
      s17_re <= s16_re;
      s17_im <= s16_im;
      s17_zero <= s16_zero;
    end

    // STAGE 18 PHASOR PARTIAL PRODUCTS
    // Each product cn * y1 is taken in two halves of y1 to spread it over two stages. Bits 7:0 of the
    // lower half never carry into the rounded result, so they are not kept.
    logic signed [8:0]  y1_high;
    logic signed [8:0]  y1_low;
    logic signed [23:0] re_high;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [23:0] re_low;
    logic signed [23:0] im_low;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [23:0] im_high;
    logic signed [23:0] s18_re_high;
    logic signed [15:0] s18_re_low;
    logic signed [23:0] s18_im_high;
    logic signed [15:0] s18_im_low;
    logic               s18_low;
    logic               s18_zero;

    assign y1_high = {1'b0, s17_y1[15:8]};
    assign y1_low = {1'b0, s17_y1[7:0]};
    assign re_high = s17_re * y1_high;
    assign re_low = s17_re * y1_low;
    assign im_high = s17_im * y1_high;
    assign im_low = s17_im * y1_low;

    always_ff @(posedge data_clk) begin
      s18_re_high <= re_high;
      s18_re_low <= re_low[23:8];
      s18_im_high <= im_high;
      s18_im_low <= im_low[23:8];
      s18_low <= s17_low;
      s18_zero <= s17_zero;
    end

    // STAGE 19 ROUNDING
    // Sums are in units of 2^8. The imaginary part uses -((p + h) >>> r) = (h - 1 - p) >>> r, which
    // avoids a negation after the shift.
    logic signed [24:0] half;
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;
    logic signed [16:0] s19_re;
    logic signed [16:0] s19_im;
    logic               s19_zero;

    assign half = s18_low ? 25'sd128 : 25'sd256;
    assign sum_re = 25'(s18_re_high) + 25'(s18_re_low) + half;
    assign sum_im = half - 25'sd1 - 25'(s18_im_high) - 25'(s18_im_low);

    always_ff @(posedge data_clk) begin
      s19_re <= s18_low ? 17'(sum_re >>> 8) : 17'(sum_re >>> 9);
      s19_im <= s18_low ? 17'(sum_im >>> 8) : 17'(sum_im >>> 9);
      s19_zero <= s18_zero;
    end

    // STAGE 20 PHASOR REGISTER
    always_ff @(posedge data_clk) begin
      phasor_re[pol] <= s19_zero ? 16'sd16384 : saturate16(s19_re);
      phasor_im[pol] <= s19_zero ? 16'sd0 : saturate16(s19_im);
    end
  end

  // STAGE 21 OUTPUT REGISTER
  always_ff @(posedge data_clk) begin
    phasor_x_re <= phasor_re[0];
    phasor_x_im <= phasor_im[0];
    phasor_y_re <= phasor_re[1];
    phasor_y_im <= phasor_im[1];
  end

  function automatic logic [4:0] bit_length(input logic [22:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int b = 0; b < 23; b++) begin
      if (value[b]) begin
        length = 5'(b + 1);
      end
    end
    return length;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic longint isqrt(input longint radicand);
    longint root;
    longint trial;
    root = 0;
    for (int b = 18; b >= 0; b--) begin
      trial = root + (64'd1 << b);
      if (trial * trial <= radicand) begin
        root = trial;
      end
    end
    return root;
  endfunction

endmodule
