// Reference arithmetic of the top's common-phase unit, written from the specification.
package tb_top_model;

  function automatic longint isqrt(input longint value);
    longint root;
    root = longint'($floor($sqrt(real'(value))));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  function automatic longint saturate16(input longint value);
    if (value > 32767) begin
      return 32767;
    end else if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int bit_length(input longint value);
    int length;
    length = 0;
    while (value >= (64'sd1 <<< length)) begin
      length++;
    end
    return length;
  endfunction

  function automatic void unit_phasor(input longint c_re, input longint c_im, output longint ph_re, output longint ph_im);
    longint magnitude;
    longint cn_re;
    longint cn_im;
    longint m;
    longint mm;
    longint x;
    longint i;
    longint y0;
    longint t1;
    longint t2;
    longint es;
    longint y1;
    int     length;
    int     sh;
    int     k;
    int     r;
    if (c_re == 0 && c_im == 0) begin
      ph_re = 16384;
      ph_im = 0;
      return;
    end
    magnitude = (c_re < 0 ? -c_re : c_re) > (c_im < 0 ? -c_im : c_im) ? (c_re < 0 ? -c_re : c_re) : (c_im < 0 ? -c_im : c_im);
    length = bit_length(magnitude);
    sh = length - 15;
    cn_re = sh >= 0 ? c_re >>> sh : c_re <<< -sh;
    cn_im = sh >= 0 ? c_im >>> sh : c_im <<< -sh;
    m = cn_re * cn_re + cn_im * cn_im;
    if (m < (64'sd1 <<< 30)) begin
      mm = m <<< 2;
      k = 1;
    end else begin
      mm = m;
      k = 0;
    end
    x = mm >>> 16;
    i = x >>> 10;
    y0 = isqrt((64'sd1 <<< 37) / (2 * i + 1));
    t1 = (y0 * y0) >>> 16;
    t2 = x * t1;
    es = (3 * (64'sd1 <<< 30) - t2) >>> 14;
    y1 = (y0 * es) >>> 17;
    r = 17 - k;
    ph_re = saturate16((cn_re * y1 + (64'sd1 <<< (r - 1))) >>> r);
    ph_im = saturate16(-((cn_im * y1 + (64'sd1 <<< (r - 1))) >>> r));
  endfunction

endpackage
