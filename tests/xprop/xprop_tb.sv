// Four-state benches of the top and of one partition: control outputs must be known once reset has ended.
`timescale 1ns / 1ps

// CHECK OF ONE OUTPUT
package xprop_pkg;

  localparam real APB_PERIOD = 10.0;
  localparam real RESET_NS = 40.0;          // the shortest rst_n, four apb_clk cycles

  int errors = 0;

  // The clk period of the grade under test, from +period_ns
  function automatic real clk_period();
    real period = 0.0;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0) begin
      $fatal(1, "no clk period: run with +period_ns=NS");
    end
    return period;
  endfunction

  function automatic void check(string name, logic [63:0] value, int width, realtime now);
    if ($isunknown(value)) begin
      string bits = "";
      for (int b = width - 1; b >= 0; b--) begin
        bits = {bits, $sformatf("%b", value[b])};
      end
      errors++;
      if (errors <= 20) begin
        $error("%0s is unknown (%0s) at %0.3f ns", name, bits, now);
      end
    end
  endfunction

endpackage

// TOP
module xprop_top_tb;
  import xprop_pkg::*;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sym = 1'bx;
  logic         in_train = 1'bx;
  logic [127:0] in_data = 'x;
  logic         out_valid;
  logic         out_sym;
  logic         out_train;
  logic [127:0] out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [20:0]  scan_out;
  bit           checking = 1'b0;
  real          period = clk_period();

  always #(period / 2) clk = ~clk;

  // apb_clk runs off the clk grid and rises four times within the reset.
  initial begin
    #(APB_PERIOD / 2 - 1.3);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // Inputs that the interface says are ignored are driven unknown.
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  task automatic check_outputs();
    check("out_valid", 64'(out_valid), 1, $realtime);
    check("out_sym", 64'(out_sym), 1, $realtime);
    check("out_train", 64'(out_train), 1, $realtime);
    check("apb_pready", 64'(apb_pready), 1, $realtime);
    check("apb_pslverr", 64'(apb_pslverr), 1, $realtime);
    check("scan_out", 64'(scan_out), 21, $realtime);
  endtask

  `define XPROP_PART(q) \
    check(`"u_part``q.sts_coef_valid`", 64'(dut.u_part``q.sts_coef_valid), 1, $realtime); \
    check(`"u_part``q.sts_busy`", 64'(dut.u_part``q.sts_busy), 1, $realtime); \
    check(`"u_part``q.sts_bank`", 64'(dut.u_part``q.sts_bank), 1, $realtime); \
    check(`"u_part``q.sts_update_done`", 64'(dut.u_part``q.sts_update_done), 1, $realtime); \
    check(`"u_part``q.sts_drop`", 64'(dut.u_part``q.sts_drop), 1, $realtime); \
    check(`"u_part``q.out_valid`", 64'(dut.u_part``q.out_valid), 1, $realtime); \
    check(`"u_part``q.out_sym`", 64'(dut.u_part``q.out_sym), 1, $realtime); \
    check(`"u_part``q.out_train`", 64'(dut.u_part``q.out_train), 1, $realtime); \
    check(`"u_part``q.edge_lo_out_valid`", 64'(dut.u_part``q.edge_lo_out_valid), 1, $realtime); \
    check(`"u_part``q.edge_hi_out_valid`", 64'(dut.u_part``q.edge_hi_out_valid), 1, $realtime); \
    check(`"u_part``q.cpe_corr_valid`", 64'(dut.u_part``q.cpe_corr_valid), 1, $realtime); \
    check(`"u_part``q.scan_out`", 64'(dut.u_part``q.scan_out), 4, $realtime);

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
      `XPROP_PART(0)
      `XPROP_PART(1)
      `XPROP_PART(2)
      `XPROP_PART(3)
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // START STATE
  // The run shows nothing unless the registers start unknown.
  initial begin
    @(negedge clk);
    if (!$isunknown({out_valid, dut.u_part0.sts_busy})) begin
      errors++;
      $error("registers did not start unknown");
    end
  end

  // APB ACCESS
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #2;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(posedge apb_clk);
    #2;
    apb_penable = 1'b1;
    @(posedge apb_clk);
    #2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // SYMBOLS
  task automatic send_symbol(input bit train);
    for (int k = 0; k < 128; k++) begin
      @(posedge clk);
      #0.2;
      in_valid = 1'b1;
      in_sym = k == 0;
      in_train = train;
      for (int lane = 0; lane < 16; lane++) begin
        in_data[8 * lane +: 8] = 8'($urandom_range(0, 255));
      end
    end
    @(posedge clk);
    #0.2;
    in_valid = 1'b0;
    in_sym = 1'bx;
    in_train = 1'bx;
    in_data = 'x;
  endtask

  initial begin
    // Both resets from time zero, at the shortest length, with every register unknown.
    #(RESET_NS);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    fork
      begin
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b0, 12'h008, '0);
        apb_access(1'b1, 12'h004, 32'd3);
        apb_access(1'b0, 12'h010, '0);
        repeat (20) @(posedge apb_clk);
        apb_access(1'b0, 12'h008, '0);
      end
      begin
        repeat (200) @(posedge clk);
        send_symbol(1'b1);
        send_symbol(1'b1);
        repeat (5) @(posedge clk);
        send_symbol(1'b0);
        send_symbol(1'b0);
        send_symbol(1'b1);
        repeat (2700) @(posedge clk);
        send_symbol(1'b0);
        repeat (500) @(posedge clk);
      end
    join

    if (errors == 0) begin
      $display("XPROP PASS top, control outputs known for %0.1f ns after reset", $realtime - RESET_NS);
    end else begin
      $error("XPROP FAIL top, %0d errors", errors);
    end
    $finish;
  end

endmodule

// PARTITION ALONE
module xprop_part_tb;
  import xprop_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_sym = 1'bx;
  logic               in_train = 1'bx;
  logic [31:0]        in_data = 'x;
  logic               out_valid;
  logic               out_sym;
  logic               out_train;
  logic [31:0]        out_data;
  logic               edge_lo_out_valid;
  logic [39:0]        edge_lo_out_data;
  logic               edge_hi_out_valid;
  logic [39:0]        edge_hi_out_data;
  logic               cpe_corr_valid;
  logic signed [20:0] cpe_corr_x_re;
  logic signed [20:0] cpe_corr_x_im;
  logic signed [20:0] cpe_corr_y_re;
  logic signed [20:0] cpe_corr_y_im;
  logic               cpe_phasor_valid = 1'b0;
  logic [63:0]        cpe_phasor = 'x;
  logic               sts_coef_valid;
  logic               sts_busy;
  logic               sts_bank;
  logic               sts_update_done;
  logic               sts_drop;
  logic [3:0]         scan_out;
  bit                 checking = 1'b0;
  real                period = clk_period();
  int                 reset_cycles = $rtoi(RESET_NS / period + 0.5);

  always #(period / 2) clk = ~clk;

  // The neighbours' edge bins are left out, so the edge inputs stay idle and
  // unknown; the windows take the fixed write cycles anyway.
  feq_part dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .part_id           (2'd1),
    .in_valid          (in_valid),
    .in_sym            (in_sym),
    .in_train          (in_train),
    .in_data           (in_data),
    .out_valid         (out_valid),
    .out_sym           (out_sym),
    .out_train         (out_train),
    .out_data          (out_data),
    .edge_lo_in_valid  (1'b0),
    .edge_lo_in_data   ('x),
    .edge_hi_in_valid  (1'b0),
    .edge_hi_in_data   ('x),
    .edge_lo_out_valid (edge_lo_out_valid),
    .edge_lo_out_data  (edge_lo_out_data),
    .edge_hi_out_valid (edge_hi_out_valid),
    .edge_hi_out_data  (edge_hi_out_data),
    .cpe_corr_valid    (cpe_corr_valid),
    .cpe_corr_x_re     (cpe_corr_x_re),
    .cpe_corr_x_im     (cpe_corr_x_im),
    .cpe_corr_y_re     (cpe_corr_y_re),
    .cpe_corr_y_im     (cpe_corr_y_im),
    .cpe_phasor_valid  (cpe_phasor_valid),
    .cpe_phasor_x_re   (cpe_phasor[15:0]),
    .cpe_phasor_x_im   (cpe_phasor[31:16]),
    .cpe_phasor_y_re   (cpe_phasor[47:32]),
    .cpe_phasor_y_im   (cpe_phasor[63:48]),
    .cfg_window        (4'd5),
    .sts_coef_valid    (sts_coef_valid),
    .sts_busy          (sts_busy),
    .sts_bank          (sts_bank),
    .sts_update_done   (sts_update_done),
    .sts_drop          (sts_drop),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  always @(negedge clk) begin
    if (checking) begin
      check("sts_coef_valid", 64'(sts_coef_valid), 1, $realtime);
      check("sts_busy", 64'(sts_busy), 1, $realtime);
      check("sts_bank", 64'(sts_bank), 1, $realtime);
      check("sts_update_done", 64'(sts_update_done), 1, $realtime);
      check("sts_drop", 64'(sts_drop), 1, $realtime);
      check("out_valid", 64'(out_valid), 1, $realtime);
      check("out_sym", 64'(out_sym), 1, $realtime);
      check("out_train", 64'(out_train), 1, $realtime);
      check("edge_lo_out_valid", 64'(edge_lo_out_valid), 1, $realtime);
      check("edge_hi_out_valid", 64'(edge_hi_out_valid), 1, $realtime);
      check("cpe_corr_valid", 64'(cpe_corr_valid), 1, $realtime);
      check("scan_out", 64'(scan_out), 4, $realtime);
    end
  end

  // START STATE
  initial begin
    @(negedge clk);
    if (!$isunknown({sts_busy, sts_bank})) begin
      errors++;
      $error("registers did not start unknown");
    end
  end

  // PHASOR RETURN
  // The top answers each correlation 13 cycles later with a unit phasor.
  always @(posedge clk) begin
    if (cpe_corr_valid === 1'b1) begin
      fork
        begin
          repeat (13) @(posedge clk);
          #0.2;
          cpe_phasor_valid = 1'b1;
          cpe_phasor = {16'd0, 16'd16384, 16'd0, 16'd16384};
          @(posedge clk);
          #0.2;
          cpe_phasor_valid = 1'b0;
          cpe_phasor = 'x;
        end
      join_none
    end
  end

  // SYMBOLS
  task automatic send_symbol(input bit train);
    for (int k = 0; k < 128; k++) begin
      @(posedge clk);
      #0.2;
      in_valid = 1'b1;
      in_sym = k == 0;
      in_train = train;
      in_data = $urandom;
    end
    @(posedge clk);
    #0.2;
    in_valid = 1'b0;
    in_sym = 1'bx;
    in_train = 1'bx;
    in_data = 'x;
  endtask

  initial begin
    // The partition's reset is synchronous and comes from the top's register.
    repeat (reset_cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    checking = 1'b1;
    $display("rst_n released at %0.3f ns", $realtime);

    repeat (20) @(posedge clk);
    send_symbol(1'b1);
    send_symbol(1'b1);
    repeat (5) @(posedge clk);
    send_symbol(1'b0);
    send_symbol(1'b1);
    repeat (2700) @(posedge clk);
    send_symbol(1'b0);
    repeat (400) @(posedge clk);

    if (errors == 0) begin
      $display("XPROP PASS feq_part, control outputs known for %0.1f ns after reset", $realtime - reset_cycles * period);
    end else begin
      $error("XPROP FAIL feq_part, %0d errors", errors);
    end
    $finish;
  end

endmodule
