// Input port registers, the column stage that drives the four partitions, and the start gate after reset.
module feq_top_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         window_ready,   // the clk side holds a window received since reset
  input  logic         in_valid,
  input  logic         in_sym,
  input  logic         in_train,
  input  logic [127:0] in_data,
  output logic         part_valid,
  output logic         part_sym,
  output logic         part_train,
  output logic [127:0] part_data
);

  // PORT REGISTERS AT THE WEST EDGE
  logic         port_valid;
  logic         port_sym;
  logic         port_train;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sym <= 1'b0;
      port_train <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_sym <= in_valid & in_sym;
      port_train <= in_valid & in_train;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // START GATE
  // Beats are dropped until the window has arrived, and the stream then starts at a symbol's first beat.
  logic started;
  logic accept;

  assign accept = port_valid & (started | (window_ready & port_sym));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

  // COLUMN STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_sym <= 1'b0;
      part_train <= 1'b0;
    end else begin
      part_valid <= accept;
      part_sym <= accept & port_sym;
      part_train <= accept & port_train;
    end
  end

  always_ff @(posedge clk) begin
    part_data <= port_data;
  end

endmodule
