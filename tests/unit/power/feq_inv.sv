// The power copy's feq_inv with the released ports, behind the column macros' output hold.
module feq_inv #(
  parameter int INV_MULTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic        col_rd_en,
  output logic [6:0]  col_rd_addr,
  input  logic [63:0] col_x_rdata,
  input  logic [63:0] col_y_rdata,
  output logic        coef_wr_en,
  output logic [6:0]  coef_wr_addr,
  output logic [95:0] coef_wr_data
);

  // MACRO OUTPUT HOLD
  // A macro keeps the word of its last read at its output until the next read.
  // With +no_hold the bench's own words pass as they are.
  bit          hold;
  logic        read_last;
  logic [63:0] held_x;
  logic [63:0] held_y;
  logic [63:0] word_x;
  logic [63:0] word_y;

  initial begin
    hold = !$test$plusargs("no_hold");
  end

  always_ff @(posedge clk) begin
    read_last <= col_rd_en;
    held_x <= word_x;
    held_y <= word_y;
  end

  assign word_x = (read_last || !hold) ? col_x_rdata : held_x;
  assign word_y = (read_last || !hold) ? col_y_rdata : held_y;

  // UNIT
  // The bench writes no column memory, so both write flags stay low.
  feq_inv_power #(
    .INV_MULTS (INV_MULTS)
  ) u_power (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .done         (done),
    .col_rd_en    (col_rd_en),
    .col_rd_addr  (col_rd_addr),
    .col_wr       (1'b0),
    .col_wr_next  (1'b0),
    .col_x_rdata  (word_x),
    .col_y_rdata  (word_y),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data)
  );

  // READ COUNT
  int reads;
  int skipped;

  always_ff @(posedge clk) begin
    if (rst_n && col_rd_en) begin
      reads <= reads + 1;
    end
    if (rst_n && u_power.seq_read && u_power.col_repeat) begin
      skipped <= skipped + 1;
    end
  end

  final begin
    $display("NOTE column reads %0d, skipped %0d, macro hold %0s", reads, skipped, hold ? "on" : "off");
  end

endmodule
