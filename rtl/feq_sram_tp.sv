// Two-port 128x64 register file, one write and one read port, each port clock gated by its enable.
module feq_sram_tp (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  feq_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wen),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  feq_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (ren),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // The write mask is tied, since every write carries a whole word.
  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
