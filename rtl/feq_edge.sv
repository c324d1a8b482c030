// Edge-bin exchange between neighbouring quarters through two register stages.
module feq_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  hi_out_valid,        // from partitions 0 to 2
  input  logic [39:0] hi_out_data [3],
  input  logic [2:0]  lo_out_valid,        // from partitions 1 to 3
  input  logic [39:0] lo_out_data [3],
  output logic [2:0]  lo_in_valid,         // to partitions 1 to 3
  output logic [39:0] lo_in_data [3],
  output logic [2:0]  hi_in_valid,         // to partitions 0 to 2
  output logic [39:0] hi_in_data [3]
);

  // VALID FLAGS
  logic [2:0] hi_valid;
  logic [2:0] lo_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hi_valid <= '0;
      lo_valid <= '0;
      lo_in_valid <= '0;
      hi_in_valid <= '0;
    end else begin
      hi_valid <= hi_out_valid;
      lo_valid <= lo_out_valid;
      lo_in_valid <= hi_valid;
      hi_in_valid <= lo_valid;
    end
  end

  // DATA CLOCK GATE
  // The words move only during the bursts, so their registers are clocked only then.
  logic data_enable;
  logic data_clk;

  assign data_enable = (|hi_out_valid) | (|lo_out_valid) | (|hi_valid) | (|lo_valid) | ~rst_n;

  feq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // DATA STAGES
  logic [39:0] hi_data [3];
  logic [39:0] lo_data [3];

  always_ff @(posedge data_clk) begin
    hi_data <= hi_out_data;
    lo_data <= lo_out_data;
    lo_in_data <= hi_data;
    hi_in_data <= lo_data;
  end

endmodule
