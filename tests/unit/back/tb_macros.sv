// Testbench of the macro and clock-gate simulation models through their wrappers.
module tb_macros;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        sp_ce = 1'b0;
  logic        sp_we = 1'b0;
  logic [6:0]  sp_addr = '0;
  logic [63:0] sp_wdata = '0;
  logic [63:0] sp_rdata;
  logic        tp_wen = 1'b0;
  logic [6:0]  tp_waddr = '0;
  logic [63:0] tp_wdata = '0;
  logic        tp_ren = 1'b0;
  logic [6:0]  tp_raddr = '0;
  logic [63:0] tp_rdata;
  logic        gate_enable = 1'b0;
  logic        gated_clk;
  int          gated_edges = 0;
  int          errors = 0;
  logic [63:0] reference [128];

  always #5 clk = ~clk;

  feq_sram_sp u_sp (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sp_ce),
    .we      (sp_we),
    .addr    (sp_addr),
    .wdata   (sp_wdata),
    .rdata   (sp_rdata)
  );

  feq_sram_tp u_tp (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (tp_wen),
    .waddr   (tp_waddr),
    .wdata   (tp_wdata),
    .ren     (tp_ren),
    .raddr   (tp_raddr),
    .rdata   (tp_rdata)
  );

  feq_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %h want %h", name, got, want);
    end
  endtask

  // Inputs change 1 ps after the rising edge, so the gated macro clocks never race the bench.
  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  initial begin
    logic [63:0] held;

    // CLOCK GATE
    step(2);
    gated_edges = 0;
    gate_enable = 1'b1;
    step(4);
    gate_enable = 1'b0;
    step(4);
    scan_en = 1'b1;
    step(3);
    scan_en = 1'b0;
    step(3);
    check("gated edges", 64'(gated_edges), 64'd7);

    // SINGLE PORT WRITE THEN READ
    for (int i = 0; i < 128; i++) begin
      reference[i] = {$urandom, $urandom};
      sp_ce = 1'b1;
      sp_we = 1'b1;
      sp_addr = 7'(i);
      sp_wdata = reference[i];
      step(1);
    end
    sp_we = 1'b0;
    for (int i = 0; i < 128; i++) begin
      sp_addr = 7'(127 - i);
      step(1);
      check("sp read", sp_rdata, reference[127 - i]);
    end
    sp_ce = 1'b0;
    held = sp_rdata;
    sp_addr = 7'd5;
    step(3);
    check("sp hold", sp_rdata, held);
    sp_ce = 1'b1;
    sp_we = 1'b1;
    sp_wdata = ~reference[5];
    step(1);
    check("sp hold on write", sp_rdata, held);
    sp_ce = 1'b0;
    sp_we = 1'b0;

    // TWO PORT WRITE AND READ IN THE SAME CYCLE
    for (int i = 0; i < 130; i++) begin
      tp_wen = i < 128;
      tp_waddr = 7'(i);
      tp_wdata = reference[i % 128];
      tp_ren = i >= 2;
      tp_raddr = 7'(i - 2);
      step(1);
      if (i >= 2) begin
        check("tp read", tp_rdata, reference[i - 2]);
      end
    end
    tp_wen = 1'b0;
    tp_ren = 1'b0;
    held = tp_rdata;
    step(3);
    check("tp hold", tp_rdata, held);

    if (errors == 0) begin
      $display("PASS tb_macros");
    end else begin
      $display("FAIL tb_macros: %0d errors", errors);
    end
    $finish;
  end

endmodule
