// Least-squares channel column estimate of each training bin, ten bits a part.
module feq_ls (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s0_valid,
  input  logic [31:0] s0_data,
  input  logic [6:0]  s0_k,
  input  logic [1:0]  s0_ref,
  input  logic        train_valid,
  input  logic        train_col_y,
  output logic        ls_valid,
  output logic        ls_col_y,
  output logic [6:0]  ls_k,
  output logic [39:0] ls_data
);

  // r conj(s) WITH s = +-1 +-j
  function automatic logic [19:0] estimate(input logic [7:0] in_i, input logic [7:0] in_q,
                                          input logic neg_i, input logic neg_q);
    logic signed [9:0] ri;
    logic signed [9:0] rq;
    logic signed [9:0] re;
    logic signed [9:0] im;
    ri = 10'(signed'(in_i));
    rq = 10'(signed'(in_q));
    re = (neg_i ? -ri : ri) + (neg_q ? -rq : rq);
    im = (neg_i ? -rq : rq) + (neg_q ? ri : -ri);
    return {im, re};
  endfunction

  logic train_beat;

  assign train_beat = s0_valid & train_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_valid <= 1'b0;
    end else begin
      ls_valid <= train_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (train_beat) begin
      ls_col_y <= train_col_y;
      ls_k <= s0_k;
      ls_data[19:0] <= estimate(s0_data[7:0], s0_data[15:8], s0_ref[0], s0_ref[1]);
      ls_data[39:20] <= estimate(s0_data[23:16], s0_data[31:24], s0_ref[0], s0_ref[1]);
    end
  end

endmodule
