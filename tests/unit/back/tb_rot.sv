// Testbench of the rotator: phasor switch at bin 0, saturation, reset phasors and output registers.
module tb_rot;
  import feq_back_model::*;

  localparam logic [63:0] PHASOR_ONE = {16'd0, 16'd16384, 16'd0, 16'd16384};

  logic               clk;
  logic               rst_n;
  logic               d150_sym;
  logic               d151_valid;
  logic               d151_sym;
  logic               d151_train;
  logic [63:0]        d151_data;
  logic               cpe_phasor_valid;
  logic signed [15:0] cpe_phasor_x_re;
  logic signed [15:0] cpe_phasor_x_im;
  logic signed [15:0] cpe_phasor_y_re;
  logic signed [15:0] cpe_phasor_y_im;
  logic               out_valid;
  logic               out_sym;
  logic               out_train;
  logic [31:0]        out_data;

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

  // REFERENCE STATE
  logic [33:0] expect_beat [int];
  logic [63:0] phasor_at [int];         // phasor to present at the port in a cycle
  int          cycle;
  int          errors;
  int          checked;
  int          saturated;
  bit          dont_care [int];

  task automatic tick();
    @(posedge clk);
    #1;
    cycle++;
    check_outputs();
  endtask

  // The output data register takes one edge of reset to become known.
  task automatic check_outputs();
    if (!rst_n || dont_care.exists(cycle)) begin
      return;
    end
    if (out_valid !== expect_beat.exists(cycle)) begin
      errors++;
      $display("ERROR cycle %0d: out_valid %b", cycle, out_valid);
    end else if (out_valid) begin
      checked++;
      for (int part = 0; part < 4; part++) begin
        if (out_data[8 * part +: 8] == 8'h7f || out_data[8 * part +: 8] == 8'h80) begin
          saturated++;
        end
      end
      if ({out_sym, out_train, out_data} !== expect_beat[cycle]) begin
        errors++;
        $display("ERROR cycle %0d: %h, expected %h", cycle, {out_sym, out_train, out_data}, expect_beat[cycle]);
      end
    end else if ({out_sym, out_train, out_data} !== '0) begin
      errors++;
      $display("ERROR cycle %0d: output not zero without valid", cycle);
    end
  endtask

  // Drives the stream input and the phasor port for the current cycle, then advances.
  // The bench plays the delay line: a bin is given for stage 150, with d150_sym, and is in the
  // rotator input register in the next cycle.
  logic [66:0] stage150;

  task automatic drive_and_tick(input logic valid, input logic sym, input logic train, input logic [63:0] data);
    d150_sym = valid && sym;
    stage150 = {valid, valid ? sym : 1'($urandom), valid ? train : 1'($urandom), data};
    cpe_phasor_valid = phasor_at.exists(cycle);
    {cpe_phasor_y_im, cpe_phasor_y_re, cpe_phasor_x_im, cpe_phasor_x_re} = phasor_at.exists(cycle) ? phasor_at[cycle] : {$urandom, $urandom};
    tick();
    {d151_valid, d151_sym, d151_train, d151_data} = stage150;
  endtask

  function automatic logic [15:0] random_part(input int kind);
    case (kind)
      0: return 16'($signed($urandom_range(0, 16383)) - 8192);
      1: return $urandom_range(0, 1) == 1 ? 16'h8000 : 16'h7fff;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [63:0] random_phasor();
    real angle;
    logic [63:0] phasor;
    case ($urandom_range(0, 5))
      0: return {4{16'h8000}};
      1: return {16'h8000, 16'h7fff, 16'h7fff, 16'h8000};
      2: return {$urandom, $urandom};
      default: begin
        for (int pol = 0; pol < 2; pol++) begin
          angle = 6.283185307 * real'($urandom_range(0, 9999)) / 10000.0;
          phasor[32 * pol +: 16] = 16'($rtoi(16384.0 * $cos(angle)));
          phasor[32 * pol + 16 +: 16] = 16'($rtoi(16384.0 * $sin(angle)));
        end
        return phasor;
      end
    endcase
  endfunction

  // A list of symbols is planned first, so that each phasor can be sent three cycles before its
  // bin 0 reaches the rotator input register, which puts it in the next-phasor register one
  // cycle early. Bin 0 is given for stage 150 in cycle start and is at stage 151 in start + 1.
  logic [63:0] plan_phasor [$];
  logic        plan_send [$];
  int          plan_kind [$];
  int          plan_gap [$];

  task automatic plan(input logic [63:0] phasor, input logic send, input int kind, input int gap);
    plan_phasor.push_back(phasor);
    plan_send.push_back(send);
    plan_kind.push_back(kind);
    plan_gap.push_back(gap);
  endtask

  task automatic run_plan();
    int start;
    logic train;
    logic [63:0] data;
    start = cycle + 3;
    for (int n = 0; n < 3; n++) begin
      drive_and_tick(1'b0, 1'b0, 1'b0, {$urandom, $urandom});
    end
    foreach (plan_phasor[n]) begin
      if (plan_send[n]) begin
        phasor_at[start - 2] = plan_phasor[n];
      end
      start += 128 + plan_gap[n];
    end
    foreach (plan_phasor[n]) begin
      train = 1'($urandom);
      for (int k = 0; k < 128; k++) begin
        for (int part = 0; part < 4; part++) begin
          data[16 * part +: 16] = random_part(plan_kind[n] == 3 ? $urandom_range(0, 2) : plan_kind[n]);
        end
        expect_beat[cycle + 4] = {k == 0, train, rotate(data, plan_phasor[n])};
        drive_and_tick(1'b1, k == 0, train, data);
      end
      for (int i = 0; i < plan_gap[n]; i++) begin
        drive_and_tick(1'b0, 1'b0, 1'b0, {$urandom, $urandom});
      end
    end
    plan_phasor.delete();
    plan_send.delete();
    plan_kind.delete();
    plan_gap.delete();
  endtask

  initial begin
    logic [63:0] phasor;
    errors = 0;
    checked = 0;
    saturated = 0;
    cycle = 0;
    rst_n = 1'b0;
    for (int i = 0; i < 4; i++) begin
      drive_and_tick(1'b0, 1'b0, 1'b0, '0);
    end
    rst_n = 1'b1;

    // RESET PHASOR, THEN ONE PHASOR PER SYMBOL
    plan(PHASOR_ONE, 1'b0, 0, 0);
    for (int n = 0; n < 120; n++) begin
      int gap;
      gap = $urandom_range(0, 30);
      plan(random_phasor(), 1'b1, n % 4, gap < 10 ? 0 : gap);
    end
    run_plan();

    // RESET WITH A PHASOR WAITING
    phasor = random_phasor();
    phasor_at[cycle + 3] = phasor;
    for (int k = 0; k < 10; k++) begin
      dont_care[cycle + 4] = 1'b1;
      drive_and_tick(1'b1, k == 0, 1'b0, {$urandom, $urandom});
    end
    rst_n = 1'b0;
    drive_and_tick(1'b0, 1'b0, 1'b0, '0);
    drive_and_tick(1'b0, 1'b0, 1'b0, '0);
    rst_n = 1'b1;
    plan(PHASOR_ONE, 1'b0, 3, 0);
    plan(random_phasor(), 1'b1, 3, 0);
    plan(random_phasor(), 1'b1, 3, 4);
    run_plan();
    for (int i = 0; i < 6; i++) begin
      drive_and_tick(1'b0, 1'b0, 1'b0, '0);
    end

    if (errors == 0 && checked == 124 * 128 && saturated > 1000) begin
      $display("PASS tb_rot: %0d bins checked, %0d saturated parts", checked, saturated);
    end else begin
      $display("FAIL tb_rot: %0d errors, %0d bins checked, %0d saturated parts", errors, checked, saturated);
    end
    $finish;
  end

endmodule
