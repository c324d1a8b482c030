module model_selftest;

  import feq_model_pkg::*;
  import feq_stim_pkg::*;

  int failures = 0;

  task automatic expect_near(string what, longint got, longint want, longint tolerance);
    longint diff;
    diff = got - want;
    if (diff < 0)
      diff = -diff;
    if (diff > tolerance) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d within %0d", what, got, want, tolerance);
    end
  endtask

  // LEAST SQUARES OF A CLIPPED BIN
  task automatic check_ls();
    int re;
    int im;
    ls_estimate(-128, -128, -1, -1, re, im);
    expect_near("LS of -128-128j against -1-j, real", re, 256, 0);
    expect_near("LS of -128-128j against -1-j, imaginary", im, 0, 0);
    ls_estimate(127, -128, 1, -1, re, im);
    expect_near("LS of 127-128j against 1-j, real", re, 255, 0);
    $display("LS: clipped bin gives (%0d, %0d) against s = 1-j", re, im);
  endtask

  // INVERSION OF A SCALED IDENTITY
  task automatic check_identity(int gain, int window);
    int w [0:7];
    int a;
    int want;
    for (int b = 0; b < BINS; b++) begin
      for (int p = 0; p < 4; p++) begin
        ls_x[b][p] = (p == 0) ? 2 * gain : 0;
        ls_y[b][p] = (p == 2) ? 2 * gain : 0;
      end
    end
    a = window_average(ls_x, 200, 0, window);
    expect_near($sformatf("averaged column of H = %0d I", gain), a, 128 * gain, 1);
    invert(a, 0, 0, 0, 0, 0, a, 0, w);
    want = (16384 + gain / 2) / gain;
    if (want > 2047)
      want = 2047;
    expect_near($sformatf("W11 re for H = %0d I", gain), w[0], want, 1);
    expect_near($sformatf("W22 re for H = %0d I", gain), w[6], want, 1);
    for (int n = 1; n < 6; n++)
      expect_near($sformatf("W part %0d for H = %0d I", n, gain), w[n], 0, 0);
    expect_near($sformatf("W22 im for H = %0d I", gain), w[7], 0, 0);
    $display("inversion: H = %0d I, W = %0d window: W11 = (%0d, %0d), W22 = (%0d, %0d), off-diagonal zero",
             gain, window, w[0], w[1], w[6], w[7]);
  endtask

  // INVERSION OF RANDOM MATRICES AGAINST 2^21 adj(H) / det(H)
  task automatic check_random_inverse(int count);
    int     w [0:7];
    int     h [0:7];
    real    det_re;
    real    det_im;
    real    den;
    real    ideal [0:7];
    real    adj_re [0:3];
    real    adj_im [0:3];
    real    err;
    real    worst;
    int     tested;
    bit     in_range;
    worst = 0.0;
    tested = 0;
    for (int n = 0; n < count; n++) begin
      for (int p = 0; p < 8; p++)
        h[p] = rng_range(-12000, 12000);
      invert(h[0], h[1], h[2], h[3], h[4], h[5], h[6], h[7], w);
      // h holds a, b, c, d; adj(H) = [[d, -b], [-c, a]]
      det_re = real'(h[0]) * h[6] - real'(h[1]) * h[7] - (real'(h[2]) * h[4] - real'(h[3]) * h[5]);
      det_im = real'(h[0]) * h[7] + real'(h[1]) * h[6] - (real'(h[2]) * h[5] + real'(h[3]) * h[4]);
      den = det_re * det_re + det_im * det_im;
      adj_re = '{h[6], -h[2], -h[4], h[0]};
      adj_im = '{h[7], -h[3], -h[5], h[1]};
      for (int m = 0; m < 4; m++) begin
        ideal[2*m]   = 2097152.0 * (adj_re[m] * det_re + adj_im[m] * det_im) / den;
        ideal[2*m+1] = 2097152.0 * (adj_im[m] * det_re - adj_re[m] * det_im) / den;
      end
      in_range = den > 0.0;
      for (int p = 0; p < 8; p++)
        if (ideal[p] > 2000.0 || ideal[p] < -2000.0)
          in_range = 0;
      if (in_range) begin
        tested++;
        for (int p = 0; p < 8; p++) begin
          err = w[p] - ideal[p];
          if (err < 0.0)
            err = -err;
          if (err > worst)
            worst = err;
        end
      end
    end
    if (worst > 1.5) begin
      failures++;
      $display("FAIL inversion of random matrices: worst error %0.2f LSB", worst);
    end
    $display("inversion: %0d random unsaturated bins, worst error against 2^21 adj/det %0.2f LSB",
             tested, worst);
  endtask

  // UNIT PHASOR
  task automatic check_phasor();
    int  re;
    int  im;
    real ang;
    real mag;
    real worst;
    longint values [0:6];
    values = '{1, 7, 1000, 16383, 16384, 300000, 4000000};
    // One Newton step from the 48-entry seed leaves the magnitude up to 6 LSB short
    // at the seed intervals' edges (16378 for a power of two), so the bound is 6.
    for (int n = 0; n < 7; n++) begin
      unit_phasor(values[n], 0, re, im);
      expect_near($sformatf("phasor of (%0d, 0), real", values[n]), re, 16381, 3);
      expect_near($sformatf("phasor of (%0d, 0), imaginary", values[n]), im, 0, 0);
      unit_phasor(0, values[n], re, im);
      expect_near($sformatf("phasor of (0, %0d), real", values[n]), re, 0, 0);
      expect_near($sformatf("phasor of (0, %0d), imaginary", values[n]), im, -16381, 3);
    end
    unit_phasor(16638, 0, re, im);
    expect_near("phasor of (16638, 0) at a seed interval's centre", re, 16384, 1);
    unit_phasor(0, 0, re, im);
    expect_near("phasor of zero, real", re, 16384, 0);
    expect_near("phasor of zero, imaginary", im, 0, 0);
    worst = 0.0;
    for (int n = 0; n < 2000; n++) begin
      ang = 2.0 * PI * rng_real();
      mag = 10.0 ** (1.0 + 5.0 * rng_real());
      unit_phasor(longint'($floor(mag * $cos(ang))), longint'($floor(mag * $sin(ang))), re, im);
      if ((mag * $cos(ang)) ** 2 < 1.0 && (mag * $sin(ang)) ** 2 < 1.0)
        continue;
      ang = $atan2(-$floor(mag * $sin(ang)), $floor(mag * $cos(ang)));
      if ($sqrt((re - 16384.0 * $cos(ang)) ** 2 + (im - 16384.0 * $sin(ang)) ** 2) > worst)
        worst = $sqrt((re - 16384.0 * $cos(ang)) ** 2 + (im - 16384.0 * $sin(ang)) ** 2);
    end
    if (worst > 7.0) begin
      failures++;
      $display("FAIL phasor of random correlations: worst error %0.2f LSB", worst);
    end
    unit_phasor(16384, 0, re, im);
    $display("phasor: (16384, 0) gives (%0d, %0d); random correlations within %0.2f LSB", re, im, worst);
    unit_phasor(0, 16384, re, im);
    $display("phasor: (0, 16384) gives (%0d, %0d)", re, im);
  endtask

  // END TO END WITH A KNOWN CHANNEL
  function automatic int decide(int value);
    int best;
    best = -7;
    for (int level = -7; level <= 7; level += 2)
      if ((value - 64.0 * level / 7.0) ** 2 < (value - 64.0 * best / 7.0) ** 2)
        best = level;
    return best;
  endfunction

  task automatic check_recovery(int window, int noise, real bound);
    longint t;
    real    err;
    real    worst;
    real    sum_sq;
    int     count;
    int     wrong;
    make_channel(0, CH_SMOOTH, 0.0);
    model_reset(0);
    t = 1000;
    build_symbol(SYM_TRAIN_X, 0.05, noise, 0);
    sym_in = fields;
    model_symbol(t, 1, window);
    build_symbol(SYM_TRAIN_Y, -0.08, noise, 0);
    sym_in = fields;
    model_symbol(t + 128, 1, window);
    if (res_role != ROLE_Y) begin
      failures++;
      $display("FAIL the second training symbol was not taken as Y");
    end
    t = t_ready;
    worst = 0.0;
    sum_sq = 0.0;
    count = 0;
    wrong = 0;
    for (int s = 0; s < 8; s++) begin
      build_symbol(SYM_DATA, 0.3 * (rng_real() - 0.5), noise, 0);
      sym_in = fields;
      model_symbol(t + 128 * s, 0, window);
      if (!res_coef_valid) begin
        failures++;
        $display("FAIL data symbol %0d not equalized with the new bank", s);
      end
      for (int b = 0; b < BINS; b++) begin
        if (!tx_data[b])
          continue;
        for (int f = 0; f < 4; f++) begin
          err = sym_out[b][f] - 64.0 * tx_level[b][f] / 7.0;
          if (decide(sym_out[b][f]) != tx_level[b][f])
            wrong++;
          sum_sq += err * err;
          count++;
          if (err < 0.0)
            err = -err;
          if (err > worst)
            worst = err;
        end
      end
    end
    if (worst > bound || wrong != 0) begin
      failures++;
      $display("FAIL 64-QAM recovery at W = %0d, noise %0d LSB: worst error %0.2f LSB, %0d wrong decisions",
               window, noise, worst, wrong);
    end
    $display("recovery: W = %0d, noise %0d LSB, %0d fields of 64-QAM, worst error %0.2f LSB, rms %0.2f LSB, %0d wrong decisions",
             window, noise, count, worst, $sqrt(sum_sq / count), wrong);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    model_init();
    rng_seed(seed);
    check_ls();
    check_identity(32, 1);
    check_identity(24, 5);
    check_identity(40, 9);
    check_identity(2, 1);
    check_random_inverse(5000);
    check_phasor();
    check_recovery(5, 0, 3.0);
    check_recovery(9, 0, 3.0);
    check_recovery(5, 1, 9.0);
    check_recovery(9, 1, 9.0);
    check_recovery(1, 0, 5.0);
    if (model_faults != 0) begin
      failures++;
      $display("FAIL %0d internal range faults of the model", model_faults);
    end
    if (failures == 0) begin
      $display("SELFTEST PASS");
    end else begin
      $display("SELFTEST FAIL: %0d checks failed", failures);
      $error("model self-test failed");
    end
    $finish;
  end

endmodule
