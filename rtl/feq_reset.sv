// Reset synchronizers of both clock domains and the reset stages of the clk side.
module feq_reset (
  input  logic clk,
  input  logic apb_clk,
  input  logic rst_n,
  input  logic apb_rst_n,
  output logic part_rst_n,          // to the partitions, which register it once more
  output logic clk_rst_n,           // the top's own clk registers
  output logic clk_bridge_rst_n,    // clk half of the bridge
  output logic apb_reg_rst_n,       // APB registers
  output logic apb_bridge_rst_n     // APB half of the bridge
);

  // CLK DOMAIN
  logic rst_sync_n;
  logic apb_rst_in_clk_n;

  feq_sync u_sync_rst (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  feq_sync u_sync_apb_rst_in_clk (
    .clk (clk),
    .d   (apb_rst_n),
    .q   (apb_rst_in_clk_n)
  );

  always_ff @(posedge clk) begin
    part_rst_n <= rst_sync_n;
    clk_rst_n <= part_rst_n;
  end

  assign clk_bridge_rst_n = clk_rst_n & apb_rst_in_clk_n;

  // APB DOMAIN
  logic rst_in_apb_n;

  feq_sync u_sync_apb_rst (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_reg_rst_n)
  );

  feq_sync u_sync_rst_in_apb (
    .clk (apb_clk),
    .d   (rst_n),
    .q   (rst_in_apb_n)
  );

  assign apb_bridge_rst_n = apb_reg_rst_n & rst_in_apb_n;

endmodule
