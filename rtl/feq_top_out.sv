// Column stage and output port registers at the east edge.
module feq_top_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_valid,
  input  logic         read_sym,
  input  logic         read_train,
  input  logic [127:0] read_data,
  output logic         out_valid,
  output logic         out_sym,
  output logic         out_train,
  output logic [127:0] out_data
);

  // COLUMN STAGE
  logic         column_valid;
  logic         column_sym;
  logic         column_train;
  logic [127:0] column_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_sym <= 1'b0;
      column_train <= 1'b0;
    end else begin
      column_valid <= read_valid;
      column_sym <= read_sym;
      column_train <= read_train;
    end
  end

  always_ff @(posedge clk) begin
    column_data <= read_data;
  end

  // PORT REGISTERS AT THE EAST EDGE
  // The data is cleared together with the flags, so that it is zero in every cycle without a beat.
  logic out_next;

  assign out_next = rst_n & column_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sym <= 1'b0;
      out_train <= 1'b0;
    end else begin
      out_valid <= column_valid;
      out_sym <= column_sym;
      out_train <= column_train;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= out_next ? column_data : '0;
  end

endmodule
