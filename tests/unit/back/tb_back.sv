// Testbench of the back end from the partition input register to the output register, with the
// common-phase loop closed by a model of the top.
module tb_back;
  import feq_back_model::*;

  localparam logic [95:0] IDENTITY = {12'd0, 12'd256, 24'd0, 24'd0, 12'd0, 12'd256};
  localparam int TOP_LATENCY = 13;      // cpe_corr_valid to cpe_phasor_valid at the ports

  logic               clk;
  logic               rst_n;
  logic               s0_valid;
  logic               s0_sym;
  logic               s0_train;
  logic [31:0]        s0_data;
  logic [6:0]         s0_k;
  logic [1:0]         s0_ref;
  logic               s0_pilot;
  logic               s0_bank;
  logic               s0_identity;
  logic               coef_wr_en;
  logic               inv_bank;
  logic [6:0]         coef_wr_addr;
  logic [95:0]        coef_wr_data;
  logic               cpe_corr_valid;
  logic signed [20:0] cpe_corr_x_re;
  logic signed [20:0] cpe_corr_x_im;
  logic signed [20:0] cpe_corr_y_re;
  logic signed [20:0] cpe_corr_y_im;
  logic               cpe_phasor_valid;
  logic signed [15:0] cpe_phasor_x_re;
  logic signed [15:0] cpe_phasor_x_im;
  logic signed [15:0] cpe_phasor_y_re;
  logic signed [15:0] cpe_phasor_y_im;
  logic               out_valid;
  logic               out_sym;
  logic               out_train;
  logic [31:0]        out_data;

  // UNITS AS CONNECTED IN THE PARTITION
  logic [95:0] s2_coef;
  logic        s5_valid;
  logic        s5_sym;
  logic        s5_train;
  logic        s5_pilot;
  logic [1:0]  s5_ref;
  logic [63:0] s5_data;
  logic        d150_sym;
  logic        d151_valid;
  logic        d151_sym;
  logic        d151_train;
  logic [63:0] d151_data;

  feq_coef u_coef (
    .clk         (clk),
    .scan_en     (1'b0),
    .wr_en       (coef_wr_en),
    .wr_bank     (inv_bank),
    .wr_addr     (coef_wr_addr),
    .wr_data     (coef_wr_data),
    .rd_en       (s0_valid),
    .rd_bank     (s0_bank),
    .rd_identity (s0_identity),
    .rd_addr     (s0_k),
    .rd_data     (s2_coef)
  );

  feq_eq u_eq (
    .clk      (clk),
    .rst_n    (rst_n),
    .s0_valid (s0_valid),
    .s0_sym   (s0_sym),
    .s0_train (s0_train),
    .s0_pilot (s0_pilot),
    .s0_ref   (s0_ref),
    .s0_data  (s0_data),
    .s2_coef  (s2_coef),
    .s5_valid (s5_valid),
    .s5_sym   (s5_sym),
    .s5_train (s5_train),
    .s5_pilot (s5_pilot),
    .s5_ref   (s5_ref),
    .s5_data  (s5_data)
  );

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

  feq_delay u_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .s5_valid   (s5_valid),
    .s5_sym     (s5_sym),
    .s5_train   (s5_train),
    .s5_data    (s5_data),
    .d150_sym   (d150_sym),
    .d151_valid (d151_valid),
    .d151_sym   (d151_sym),
    .d151_train (d151_train),
    .d151_data  (d151_data)
  );

  feq_rot u_rot (
    .clk              (clk),
    .rst_n            (rst_n),
    .d150_sym         (d150_sym),
    .d151_valid       (d151_valid),
    .d151_sym         (d151_sym),
    .d151_train       (d151_train),
    .d151_data        (d151_data),
    .cpe_phasor_valid (cpe_phasor_valid),
    .cpe_phasor_x_re  (cpe_phasor_x_re),
    .cpe_phasor_x_im  (cpe_phasor_x_im),
    .cpe_phasor_y_re  (cpe_phasor_y_re),
    .cpe_phasor_y_im  (cpe_phasor_y_im),
    .out_valid        (out_valid),
    .out_sym          (out_sym),
    .out_train        (out_train),
    .out_data         (out_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // TOP MODEL
  // The top takes the correlation in the cycle after cpe_corr_valid and returns the phasor so
  // that it is at the partition port TOP_LATENCY cycles after cpe_corr_valid.
  logic [63:0] phasor_at [int];
  int          cycle;

  function automatic logic [63:0] top_phasor();
    return {unit_phasor(longint'(cpe_corr_y_re), longint'(cpe_corr_y_im)),
            unit_phasor(longint'(cpe_corr_x_re), longint'(cpe_corr_x_im))};
  endfunction

  // REFERENCE STATE
  logic [95:0] bank_model [2][128];
  logic [33:0] expect_out [int];
  logic [63:0] expect_corr [int];
  longint      corr [4];
  logic [63:0] symbol_eq [128];
  int          symbol_start;
  logic        symbol_train;
  int          errors;
  int          checked;
  int          symbols;

  task automatic tick();
    if (s0_valid) begin
      model_beat();
    end
    if (coef_wr_en) begin
      bank_model[inv_bank][coef_wr_addr] = coef_wr_data;
    end
    @(posedge clk);
    #1;
    cycle++;
    check_outputs();
    cpe_phasor_valid = phasor_at.exists(cycle);
    {cpe_phasor_y_im, cpe_phasor_y_re, cpe_phasor_x_im, cpe_phasor_x_re} = phasor_at.exists(cycle) ? phasor_at[cycle] : {$urandom, $urandom};
  endtask

  task automatic model_beat();
    logic [95:0] coef;
    logic [127:0] term;
    logic [63:0] phasor;
    coef = s0_identity ? IDENTITY : bank_model[s0_bank][s0_k];
    if (s0_sym) begin
      symbol_start = cycle;
      symbol_train = s0_train;
      corr = '{0, 0, 0, 0};
    end
    symbol_eq[s0_k] = equalize(coef, s0_data);
    if (s0_pilot) begin
      term = pilot_term(symbol_eq[s0_k], s0_ref);
      for (int part = 0; part < 4; part++) begin
        corr[part] += longint'(signed'(term[32 * part +: 32]));
      end
    end
    if (s0_k == 7'd127) begin
      expect_corr[cycle + 8] = {16'(corr[3]), 16'(corr[2]), 16'(corr[1]), 16'(corr[0])};
      phasor = {unit_phasor(corr[2], corr[3]), unit_phasor(corr[0], corr[1])};
      for (int k = 0; k < 128; k++) begin
        expect_out[symbol_start + k + 154] = {k == 0, symbol_train, rotate(symbol_eq[k], phasor)};
      end
    end
  endtask

  task automatic check_outputs();
    if (cpe_corr_valid !== expect_corr.exists(cycle)) begin
      errors++;
      $display("ERROR cycle %0d: cpe_corr_valid %b", cycle, cpe_corr_valid);
    end else if (cpe_corr_valid) begin
      symbols++;
      if ({16'(cpe_corr_y_im), 16'(cpe_corr_y_re), 16'(cpe_corr_x_im), 16'(cpe_corr_x_re)} !== expect_corr[cycle]) begin
        errors++;
        $display("ERROR cycle %0d: correlation mismatch", cycle);
      end
      phasor_at[cycle + TOP_LATENCY] = top_phasor();
    end
    if (out_valid !== expect_out.exists(cycle)) begin
      errors++;
      $display("ERROR cycle %0d: out_valid %b", cycle, out_valid);
    end else if (out_valid) begin
      checked++;
      if ({out_sym, out_train, out_data} !== expect_out[cycle]) begin
        errors++;
        $display("ERROR cycle %0d: %h, expected %h", cycle, {out_sym, out_train, out_data}, expect_out[cycle]);
      end
    end
  endtask

  // STIMULUS
  // Coefficients near a rotation of 256, as after a channel update.
  function automatic logic [95:0] channel_coef();
    real angle;
    logic [11:0] diagonal_re;
    logic [11:0] diagonal_im;
    angle = 6.283185307 * real'($urandom_range(0, 999)) / 1000.0;
    diagonal_re = 12'($rtoi(250.0 * $cos(angle)));
    diagonal_im = 12'($rtoi(250.0 * $sin(angle)));
    return {diagonal_im, diagonal_re, 12'($signed($urandom_range(0, 80)) - 40), 12'($signed($urandom_range(0, 80)) - 40),
            12'($signed($urandom_range(0, 80)) - 40), 12'($signed($urandom_range(0, 80)) - 40), diagonal_im, diagonal_re};
  endfunction

  task automatic symbol(input logic bank, input logic identity, input logic write_bank, input int gap);
    logic train;
    train = 1'($urandom);
    for (int k = 0; k < 128; k++) begin
      s0_valid = 1'b1;
      s0_sym = k == 0;
      s0_train = train;
      s0_data = $urandom;
      s0_k = 7'(k);
      s0_ref = 2'($urandom);
      s0_pilot = k % 16 == 15;
      s0_bank = bank;
      s0_identity = identity;
      coef_wr_en = write_bank != bank && $urandom_range(0, 3) == 0;
      inv_bank = write_bank;
      coef_wr_addr = 7'($urandom);
      coef_wr_data = channel_coef();
      tick();
    end
    for (int i = 0; i < gap; i++) begin
      s0_valid = 1'b0;
      s0_sym = 1'($urandom);
      s0_data = $urandom;
      coef_wr_en = 1'b0;
      tick();
    end
  endtask

  task automatic fill_bank(input logic bank);
    for (int addr = 0; addr < 128; addr++) begin
      s0_valid = 1'b0;
      coef_wr_en = 1'b1;
      inv_bank = bank;
      coef_wr_addr = 7'(addr);
      coef_wr_data = channel_coef();
      tick();
    end
    coef_wr_en = 1'b0;
  endtask

  initial begin
    errors = 0;
    checked = 0;
    symbols = 0;
    cycle = 0;
    rst_n = 1'b0;
    s0_valid = 1'b0;
    s0_sym = 1'b0;
    s0_train = 1'b0;
    s0_data = '0;
    s0_k = '0;
    s0_ref = '0;
    s0_pilot = 1'b0;
    s0_bank = 1'b0;
    s0_identity = 1'b1;
    coef_wr_en = 1'b0;
    inv_bank = 1'b1;
    coef_wr_addr = '0;
    coef_wr_data = '0;
    cpe_phasor_valid = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    fill_bank(1'b1);

    // IDENTITY, THEN BANK 1, THEN BANK 0, BACK-TO-BACK AND WITH GAPS
    for (int n = 0; n < 40; n++) begin
      int gap;
      gap = $urandom_range(0, 40);
      if (n == 12) begin
        fill_bank(1'b0);
      end
      symbol(n < 4 ? 1'b0 : n < 20 ? 1'b1 : 1'b0, n < 4, n < 20 ? 1'b0 : 1'b1, gap < 20 ? 0 : gap);
    end
    s0_valid = 1'b0;
    repeat (200) tick();

    if (errors == 0 && symbols == 40 && checked == 40 * 128) begin
      $display("PASS tb_back: %0d bins and %0d correlations checked through the phase loop", checked, symbols);
    end else begin
      $display("FAIL tb_back: %0d errors, %0d bins, %0d correlations", errors, checked, symbols);
    end
    $finish;
  end

endmodule
