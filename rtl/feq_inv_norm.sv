// Scales a determinant to 16-bit parts and reports the shift and a zero determinant.
module feq_inv_norm (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_imag,      // the imaginary part, which completes the bin
  input  logic [2:0]         in_bin,
  input  logic signed [33:0] in_value,
  output logic               out_valid,
  output logic [2:0]         out_bin,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic signed [5:0]  out_shift,    // L - 15
  output logic               out_singular
);

  // DETERMINANT
  // The real part is held until its imaginary part arrives. The next real part
  // comes at least one cycle later, after the magnitude stage has read this one.
  logic               det_valid;
  logic [2:0]         det_bin;
  logic signed [33:0] det_re;
  logic signed [33:0] det_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= in_valid & in_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !in_imag) begin
      det_re <= in_value;
    end
  end

  always_ff @(posedge clk) begin
    det_bin <= in_bin;
    det_im <= in_value;
  end

  // MAGNITUDE BITS
  // The bit length of max(|re|, |im|) equals that of (|re| | |im|), so no compare is needed.
  logic               mag_valid;
  logic [2:0]         mag_bin;
  logic [33:0]        mag_or;
  logic signed [33:0] mag_re;
  logic signed [33:0] mag_im;
  logic [33:0]        abs_re;
  logic [33:0]        abs_im;

  always_comb begin
    abs_re = det_re[33] ? 34'(-det_re) : 34'(det_re);
    abs_im = det_im[33] ? 34'(-det_im) : 34'(det_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    mag_bin <= det_bin;
    mag_or <= abs_re | abs_im;
    mag_re <= det_re;
    mag_im <= det_im;
  end

  // SCALING
  // Both shift directions are one right shift of the value moved up by 15 bits,
  // by the bit length L itself.
  logic [5:0] length;

  always_comb begin
    length = 6'd0;
    for (int k = 0; k < 34; k++) begin
      if (mag_or[k]) begin
        length = 6'(k + 1);
      end
    end
    out_valid = mag_valid;
    out_bin = mag_bin;
    out_re = 16'($signed({mag_re, 15'd0}) >>> length);
    out_im = 16'($signed({mag_im, 15'd0}) >>> length);
    out_shift = 6'($signed({1'b0, length}) - 7'sd15);
    out_singular = mag_or == 34'd0;
  end

endmodule
