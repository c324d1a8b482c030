// Single-port 128x64 SRAM with its clock gated by the access enable.
module feq_sram_sp (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,            // access this cycle
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;

  feq_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
