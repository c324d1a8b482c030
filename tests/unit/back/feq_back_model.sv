// Reference arithmetic of the equalizer, pilot correlation and rotator, written from the specification.
package feq_back_model;

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint field(input logic [127:0] word, input int lsb, input int bits);
    longint value;
    value = longint'(word >> lsb) & ((longint'(1) <<< bits) - 1);
    if (value >= (longint'(1) <<< (bits - 1))) begin
      value = value - (longint'(1) <<< bits);
    end
    return value;
  endfunction

  // EQUALIZATION
  function automatic logic [63:0] equalize(input logic [95:0] coef, input logic [31:0] lane);
    longint x_re [2];
    longint x_im [2];
    longint w_re [4];
    longint w_im [4];
    longint acc_re;
    longint acc_im;
    logic [63:0] result;
    for (int pol = 0; pol < 2; pol++) begin
      x_re[pol] = field(128'(lane), 16 * pol, 8);
      x_im[pol] = field(128'(lane), 16 * pol + 8, 8);
    end
    for (int w = 0; w < 4; w++) begin
      w_re[w] = field(128'(coef), 24 * w, 12);
      w_im[w] = field(128'(coef), 24 * w + 12, 12);
    end
    for (int row = 0; row < 2; row++) begin
      acc_re = 0;
      acc_im = 0;
      for (int col = 0; col < 2; col++) begin
        acc_re += w_re[2 * row + col] * x_re[col] - w_im[2 * row + col] * x_im[col];
        acc_im += w_re[2 * row + col] * x_im[col] + w_im[2 * row + col] * x_re[col];
      end
      result[32 * row +: 16] = 16'(saturate((acc_re + 2) >>> 2, 16));
      result[32 * row + 16 +: 16] = 16'(saturate((acc_im + 2) >>> 2, 16));
    end
    return result;
  endfunction

  // PILOT TERM
  // Returns {Y_im, Y_re, X_im, X_re} of one pilot, 32 bits each.
  function automatic logic [127:0] pilot_term(input logic [63:0] eq, input logic [1:0] reference);
    longint s_i;
    longint s_q;
    longint eq_re;
    longint eq_im;
    logic [127:0] result;
    s_i = reference[0] ? -1 : 1;
    s_q = reference[1] ? -1 : 1;
    for (int pol = 0; pol < 2; pol++) begin
      eq_re = field(128'(eq), 32 * pol, 16);
      eq_im = field(128'(eq), 32 * pol + 16, 16);
      result[64 * pol +: 32] = 32'(eq_re * s_i + eq_im * s_q);
      result[64 * pol + 32 +: 32] = 32'(eq_im * s_i - eq_re * s_q);
    end
    return result;
  endfunction

  // ROTATION
  function automatic logic [31:0] rotate(input logic [63:0] eq, input logic [63:0] phasor);
    longint eq_re;
    longint eq_im;
    longint ph_re;
    longint ph_im;
    logic [31:0] result;
    for (int pol = 0; pol < 2; pol++) begin
      eq_re = field(128'(eq), 32 * pol, 16);
      eq_im = field(128'(eq), 32 * pol + 16, 16);
      ph_re = field(128'(phasor), 32 * pol, 16);
      ph_im = field(128'(phasor), 32 * pol + 16, 16);
      result[16 * pol +: 8] = 8'(saturate((eq_re * ph_re - eq_im * ph_im + (longint'(1) <<< 19)) >>> 20, 8));
      result[16 * pol + 8 +: 8] = 8'(saturate((eq_re * ph_im + eq_im * ph_re + (longint'(1) <<< 19)) >>> 20, 8));
    end
    return result;
  endfunction

  // UNIT PHASOR OF THE TOP
  function automatic longint isqrt(input longint value);
    longint root;
    root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if ((root + (longint'(1) <<< bit_index)) * (root + (longint'(1) <<< bit_index)) <= value) begin
        root += longint'(1) <<< bit_index;
      end
    end
    return root;
  endfunction

  // Returns {ph_im, ph_re} for a correlation sum C.
  function automatic logic [31:0] unit_phasor(input longint c_re, input longint c_im);
    longint magnitude;
    int     length;
    int     shift;
    longint cn_re;
    longint cn_im;
    longint m;
    longint mm;
    int     k;
    longint x;
    longint i;
    longint y0;
    longint t1;
    longint t2;
    longint es;
    longint y1;
    int     r;
    if (c_re == 0 && c_im == 0) begin
      return {16'd0, 16'd16384};
    end
    magnitude = c_re < 0 ? -c_re : c_re;
    magnitude = (c_im < 0 ? -c_im : c_im) > magnitude ? (c_im < 0 ? -c_im : c_im) : magnitude;
    length = 0;
    while ((longint'(1) <<< length) <= magnitude) begin
      length++;
    end
    shift = length - 15;
    cn_re = shift >= 0 ? c_re >>> shift : c_re <<< -shift;
    cn_im = shift >= 0 ? c_im >>> shift : c_im <<< -shift;
    m = cn_re * cn_re + cn_im * cn_im;
    if (m < (longint'(1) <<< 30)) begin
      mm = m <<< 2;
      k = 1;
    end else begin
      mm = m;
      k = 0;
    end
    x = mm >>> 16;
    i = x >>> 10;
    y0 = isqrt((longint'(1) <<< 37) / (2 * i + 1));
    t1 = (y0 * y0) >>> 16;
    t2 = x * t1;
    es = (3 * (longint'(1) <<< 30) - t2) >>> 14;
    y1 = (y0 * es) >>> 17;
    r = 17 - k;
    return {16'(saturate(-((cn_im * y1 + (longint'(1) <<< (r - 1))) >>> r), 16)),
            16'(saturate((cn_re * y1 + (longint'(1) <<< (r - 1))) >>> r, 16))};
  endfunction

endpackage
