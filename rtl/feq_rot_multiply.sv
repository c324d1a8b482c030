// Complex rotation of one polarization, split over two stages at the phasor's byte boundary.
module feq_rot_multiply (
  input  logic        clk,
  input  logic [31:0] s151_data,
  input  logic [31:0] phasor,
  output logic [15:0] s153_data
);

  // OPERANDS
  // The phasor is split as high * 256 + low with a signed high byte and an unsigned low byte,
  // so each stage 152 product is 16 by 9 bits.
  logic signed [15:0] eq_re;
  logic signed [15:0] eq_im;
  logic signed [7:0]  re_high;
  logic signed [7:0]  im_high;
  logic signed [8:0]  re_low;
  logic signed [8:0]  im_low;

  assign eq_re = s151_data[15:0];
  assign eq_im = s151_data[31:16];
  assign re_high = phasor[15:8];
  assign im_high = phasor[31:24];
  assign re_low = {1'b0, phasor[7:0]};
  assign im_low = {1'b0, phasor[23:16]};

  // STAGE 152 PARTIAL PRODUCTS
  logic signed [24:0] s152_re_high;
  logic signed [25:0] s152_re_low;
  logic signed [24:0] s152_im_high;
  logic signed [25:0] s152_im_low;

  always_ff @(posedge clk) begin
    s152_re_high <= 25'(eq_re * re_high) - 25'(eq_im * im_high);
    s152_re_low <= 26'(eq_re * re_low) - 26'(eq_im * im_low);
    s152_im_high <= 25'(eq_re * im_high) + 25'(eq_im * re_high);
    s152_im_low <= 26'(eq_re * im_low) + 26'(eq_im * re_low);
  end

  // STAGE 153 ROUND AND SATURATE
  logic signed [13:0] re_rounded;
  logic signed [13:0] im_rounded;

  assign re_rounded = 14'(((34'(s152_re_high) <<< 8) + 34'(s152_re_low) + 34'sd524288) >>> 20);
  assign im_rounded = 14'(((34'(s152_im_high) <<< 8) + 34'(s152_im_low) + 34'sd524288) >>> 20);

  always_ff @(posedge clk) begin
    s153_data <= {saturate8(im_rounded), saturate8(re_rounded)};
  end

  function automatic logic [7:0] saturate8(input logic signed [13:0] value);
    if (value > 14'sd127) begin
      return 8'h7f;
    end else if (value < -14'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

endmodule
