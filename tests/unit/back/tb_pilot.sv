// Testbench of the pilot correlation, including clipped full-scale pilots.
module tb_pilot;
  import feq_back_model::*;

  logic               clk;
  logic               rst_n;
  logic               s5_valid;
  logic               s5_sym;
  logic               s5_pilot;
  logic [1:0]         s5_ref;
  logic [63:0]        s5_data;
  logic               cpe_corr_valid;
  logic signed [20:0] cpe_corr_x_re;
  logic signed [20:0] cpe_corr_x_im;
  logic signed [20:0] cpe_corr_y_re;
  logic signed [20:0] cpe_corr_y_im;

  feq_pilot u_pilot (
    .clk            (clk),
    .rst_n          (rst_n),
    .s5_valid       (s5_valid),
    .s5_sym         (s5_sym),
    .s5_pilot       (s5_pilot),
    .s5_ref         (s5_ref),
    .s5_data        (s5_data),
    .cpe_corr_valid (cpe_corr_valid),
    .cpe_corr_x_re  (cpe_corr_x_re),
    .cpe_corr_x_im  (cpe_corr_x_im),
    .cpe_corr_y_re  (cpe_corr_y_re),
    .cpe_corr_y_im  (cpe_corr_y_im)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // REFERENCE STATE
  // Sums are kept as 64-bit integers, so a wrap in the hardware shows as a mismatch.
  longint sum [4];
  longint expect_sum [int][4];
  int     cycle;
  int     errors;
  int     symbols;
  int     extremes;

  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
    check_outputs();
  endtask

  task automatic check_outputs();
    longint got [4];
    got[0] = longint'(cpe_corr_x_re);
    got[1] = longint'(cpe_corr_x_im);
    got[2] = longint'(cpe_corr_y_re);
    got[3] = longint'(cpe_corr_y_im);
    if (cpe_corr_valid !== expect_sum.exists(cycle)) begin
      errors++;
      $display("ERROR cycle %0d: cpe_corr_valid %b", cycle, cpe_corr_valid);
    end else if (cpe_corr_valid) begin
      symbols++;
      for (int part = 0; part < 4; part++) begin
        if (got[part] != expect_sum[cycle][part]) begin
          errors++;
          $display("ERROR cycle %0d part %0d: %0d, expected %0d", cycle, part, got[part], expect_sum[cycle][part]);
        end
        if (got[part] == 524288 || got[part] == -524288) begin
          extremes++;
        end
      end
    end
  endtask

  task automatic idle();
    s5_valid = 1'b0;
    s5_sym = 1'($urandom);
    s5_pilot = 1'($urandom);
    s5_ref = 2'($urandom);
    s5_data = {$urandom, $urandom};
  endtask

  // Kind 0: random bins. Kind 1: every pilot at -32768 in all four parts, which gives the
  // largest terms. Kind 2: random full-scale parts.
  task automatic symbol(input int kind, input logic [1:0] fixed_ref, input int gap);
    logic [127:0] term;
    for (int k = 0; k < 128; k++) begin
      s5_valid = 1'b1;
      s5_sym = k == 0;
      s5_pilot = k % 16 == 15;
      s5_ref = kind == 1 ? fixed_ref : 2'($urandom);
      case (kind)
        1: s5_data = {4{16'h8000}};
        2: begin
          for (int part = 0; part < 4; part++) begin
            s5_data[16 * part +: 16] = $urandom_range(0, 1) == 1 ? 16'h8000 : 16'h7fff;
          end
        end
        default: s5_data = {$urandom, $urandom};
      endcase
      if (k == 0) begin
        sum = '{0, 0, 0, 0};
      end
      if (s5_pilot) begin
        term = pilot_term(s5_data, s5_ref);
        for (int part = 0; part < 4; part++) begin
          sum[part] += longint'(signed'(term[32 * part +: 32]));
        end
      end
      if (k == 127) begin
        for (int part = 0; part < 4; part++) begin
          expect_sum[cycle + 3][part] = sum[part];
        end
      end
      tick();
    end
    for (int i = 0; i < gap; i++) begin
      idle();
      tick();
    end
  endtask

  initial begin
    errors = 0;
    symbols = 0;
    extremes = 0;
    cycle = 0;
    rst_n = 1'b0;
    idle();
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // CLIPPED PILOTS AT EVERY REFERENCE
    for (int reference = 0; reference < 4; reference++) begin
      symbol(1, 2'(reference), reference);
    end

    // RANDOM AND FULL-SCALE SYMBOLS WITH GAPS
    for (int n = 0; n < 200; n++) begin
      int gap;
      gap = $urandom_range(0, 40);
      symbol(n % 3, 2'b00, gap < 14 ? 0 : gap);
    end

    // RESET IN MID-SYMBOL
    for (int k = 0; k < 60; k++) begin
      s5_valid = 1'b1;
      s5_sym = k == 0;
      s5_pilot = k % 16 == 15;
      s5_ref = 2'($urandom);
      s5_data = {$urandom, $urandom};
      tick();
    end
    idle();
    rst_n = 1'b0;
    repeat (2) tick();
    rst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      symbol(n % 3, 2'b11, n);
    end

    idle();
    repeat (6) tick();
    if (errors == 0 && symbols == 208 && extremes >= 8) begin
      $display("PASS tb_pilot: %0d sums checked, %0d at +-524288", symbols, extremes);
    end else begin
      $display("FAIL tb_pilot: %0d errors, %0d sums, %0d at +-524288", errors, symbols, extremes);
    end
    $finish;
  end

endmodule
