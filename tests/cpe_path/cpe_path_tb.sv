// Directed bench of the common-phase path: cycles from the last pilot in the partition input register to the rotators.
`timescale 1ns / 1ps

module cpe_path_tb;

  localparam real APB_PERIOD = 10.0;
  localparam int  BUDGET = 24;              // cycles, registered ports included
  localparam int  SYMBOLS = 6;
  localparam int  AMPLITUDE = 90;
  localparam int  TOLERANCE = 300;          // phasor LSBs
  localparam real PI = 3.14159265358979;

  // Each symbol turns both polarizations by its own angle, far enough from
  // the previous one that an old phasor can't pass for the new.
  localparam real ANGLE_X [SYMBOLS] = '{0.4, 1.9, -2.5, -0.9, 2.8, 1.2};
  localparam real ANGLE_Y [SYMBOLS] = '{-1.0, 0.7, 2.2, -2.0, 0.1, -2.9};
  localparam int  GAP [SYMBOLS] = '{0, 0, 3, 0, 17, 0};

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sym = 1'b0;
  logic         in_train = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_sym;
  logic         out_train;
  logic [127:0] out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [20:0]  scan_out;

  // The clk period of the grade under test, from +period_ns
  real          period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) begin
      $fatal(1, "no clk period: run with +period_ns=NS");
    end
    forever #(period / 2) clk = ~clk;
  end

  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  feq_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sym      (in_sym),
    .in_train    (in_train),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_sym     (out_sym),
    .out_train   (out_train),
    .out_data    (out_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // PROBES
  // Per partition: the last pilot (k = 127) in the input register, the
  // rotator's next and current phasors, and bin 0 in the rotator input register.
  logic [3:0]  last_pilot;
  logic [3:0]  bin0;
  logic [63:0] phasor_next [4];
  logic [63:0] phasor_current [4];

  `define CPE_PROBE(q) \
    assign last_pilot[q] = dut.u_part``q.u_in.s0_valid && dut.u_part``q.u_in.s0_k == 7'd127; \
    assign bin0[q] = dut.u_part``q.u_rot.d151_valid && dut.u_part``q.u_rot.d151_sym; \
    assign phasor_next[q] = dut.u_part``q.u_rot.phasor_next; \
    assign phasor_current[q] = dut.u_part``q.u_rot.phasor_current;

  `CPE_PROBE(0)
  `CPE_PROBE(1)
  `CPE_PROBE(2)
  `CPE_PROBE(3)

  // TRAINING REFERENCE
  // PRBS-11, x^11 + x^9 + 1 from all ones; bin b takes bits 2b and 2b + 1.
  bit prbs [1024];

  initial begin
    logic [10:0] state;
    state = 11'h7FF;
    for (int n = 0; n < 1024; n++) begin
      prbs[n] = state[10];
      state = {state[9:0], state[10] ^ state[8]};
    end
  end

  function automatic logic [7:0] field(input real value);
    int rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    return 8'(rounded);
  endfunction

  // EXPECTED PHASORS
  // With identity coefficients the correlation is a positive multiple of
  // the turn, so the phasor is its conjugate at 14 fraction bits.
  function automatic logic [63:0] expected_phasor(input int symbol);
    logic signed [15:0] x_re = 16'($rtoi($floor(16384.0 * $cos(ANGLE_X[symbol]) + 0.5)));
    logic signed [15:0] x_im = 16'($rtoi($floor(-16384.0 * $sin(ANGLE_X[symbol]) + 0.5)));
    logic signed [15:0] y_re = 16'($rtoi($floor(16384.0 * $cos(ANGLE_Y[symbol]) + 0.5)));
    logic signed [15:0] y_im = 16'($rtoi($floor(-16384.0 * $sin(ANGLE_Y[symbol]) + 0.5)));
    return {y_im, y_re, x_im, x_re};
  endfunction

  function automatic bit near(input logic [63:0] value, input logic [63:0] expected);
    for (int part = 0; part < 4; part++) begin
      int difference = int'(signed'(value[16 * part +: 16])) - int'(signed'(expected[16 * part +: 16]));
      if ($isunknown(value[16 * part +: 16]) || difference > TOLERANCE || difference < -TOLERANCE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // MEASUREMENT
  int cycle = 0;
  int pilot_cycle [4][SYMBOLS];
  int load_cycle [4][SYMBOLS];
  int meet_cycle [4][SYMBOLS];
  bit met_new [4][SYMBOLS];
  int pilots_seen [4] = '{default: 0};
  int bins_seen [4] = '{default: 0};

  initial begin
    foreach (load_cycle[q, n]) begin
      load_cycle[q][n] = -1;
      meet_cycle[q][n] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Registers are read at the falling edge, between the clock edges that change them.
  always @(negedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (last_pilot[q] && pilots_seen[q] < SYMBOLS) begin
        pilot_cycle[q][pilots_seen[q]] = cycle;
        pilots_seen[q]++;
      end
      for (int n = 0; n < pilots_seen[q]; n++) begin
        if (load_cycle[q][n] < 0 && near(phasor_next[q], expected_phasor(n))) begin
          load_cycle[q][n] = cycle;
        end
      end
      if (bin0[q] && bins_seen[q] < SYMBOLS) begin
        meet_cycle[q][bins_seen[q]] = cycle;
        met_new[q][bins_seen[q]] = near(phasor_current[q], expected_phasor(bins_seen[q]));
        bins_seen[q]++;
      end
    end
  end

  // STIMULUS
  task automatic send_symbol(input int symbol);
    for (int k = 0; k < 128; k++) begin
      @(posedge clk);
      #0.2;
      in_valid = 1'b1;
      in_sym = k == 0;
      in_train = 1'b0;
      for (int q = 0; q < 4; q++) begin
        int bin = 128 * q + k;
        real s_i = prbs[2 * bin] ? -1.0 : 1.0;
        real s_q = prbs[2 * bin + 1] ? -1.0 : 1.0;
        if (k % 16 == 15) begin
          real cos_x = AMPLITUDE * $cos(ANGLE_X[symbol]);
          real sin_x = AMPLITUDE * $sin(ANGLE_X[symbol]);
          real cos_y = AMPLITUDE * $cos(ANGLE_Y[symbol]);
          real sin_y = AMPLITUDE * $sin(ANGLE_Y[symbol]);
          in_data[32 * q +: 32] = {field(s_i * sin_y + s_q * cos_y), field(s_i * cos_y - s_q * sin_y),
                                   field(s_i * sin_x + s_q * cos_x), field(s_i * cos_x - s_q * sin_x)};
        end else begin
          in_data[32 * q +: 32] = $urandom;
        end
      end
    end
    @(posedge clk);
    #0.2;
    in_valid = 1'b0;
    in_sym = 1'b0;
  endtask

  initial begin
    int errors;
    int worst;
    errors = 0;
    worst = 0;

    // Both resets at the shortest length, then time for the window to arrive.
    #40.0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (200) @(posedge clk);

    for (int n = 0; n < SYMBOLS; n++) begin
      repeat (GAP[n]) @(posedge clk);
      send_symbol(n);
    end
    repeat (300) @(posedge clk);

    // REPORT
    $display("symbol  partition  last pilot  next phasor  bin 0 meets it  cycles");
    for (int n = 0; n < SYMBOLS; n++) begin
      for (int q = 0; q < 4; q++) begin
        int count;
        if (n >= pilots_seen[q] || meet_cycle[q][n] < 0) begin
          $error("symbol %0d partition %0d: never reached the rotator", n, q);
          errors++;
          continue;
        end
        if (load_cycle[q][n] < 0) begin
          $error("symbol %0d partition %0d: the rotator never held its phasor", n, q);
          errors++;
          continue;
        end
        // Where bin 0 met an older phasor, the path counts to the first cycle
        // in which it could have met the new one.
        count = met_new[q][n] ? meet_cycle[q][n] - pilot_cycle[q][n]
                              : load_cycle[q][n] + 1 - pilot_cycle[q][n];
        if (count > worst) begin
          worst = count;
        end
        $display("%6d  %9d  %10d  %11d  %14s  %6d", n, q, pilot_cycle[q][n],
                 load_cycle[q][n] - pilot_cycle[q][n],
                 met_new[q][n] ? $sformatf("%0d", meet_cycle[q][n] - pilot_cycle[q][n]) : "old phasor",
                 count);
        if (!met_new[q][n]) begin
          $error("symbol %0d partition %0d: bin 0 met the previous phasor", n, q);
          errors++;
        end
        if (count > BUDGET) begin
          $error("symbol %0d partition %0d: %0d cycles, over the budget of %0d", n, q, count, BUDGET);
          errors++;
        end
      end
    end

    for (int q = 0; q < 4; q++) begin
      $display("FIGURE cpe_path_cycles_part%0d %0d", q,
               met_new[q][SYMBOLS - 1] ? meet_cycle[q][SYMBOLS - 1] - pilot_cycle[q][SYMBOLS - 1]
                                       : load_cycle[q][SYMBOLS - 1] + 1 - pilot_cycle[q][SYMBOLS - 1]);
    end
    if (errors == 0) begin
      $display("CPE PATH PASS %0d cycles at most, budget %0d", worst, BUDGET);
    end else begin
      $error("CPE PATH FAIL %0d errors, %0d cycles at most, budget %0d", errors, worst, BUDGET);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $error("CPE PATH FAIL watchdog");
    $finish;
  end

endmodule
