// Pilot correlation of each polarization against the training reference.
module feq_pilot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s5_valid,
  input  logic               s5_sym,
  input  logic               s5_pilot,
  input  logic [1:0]         s5_ref,
  input  logic [63:0]        s5_data,
  output logic               cpe_corr_valid,
  output logic signed [20:0] cpe_corr_x_re,
  output logic signed [20:0] cpe_corr_x_im,
  output logic signed [20:0] cpe_corr_y_re,
  output logic signed [20:0] cpe_corr_y_im
);

  // PILOT COUNT
  // The eighth pilot after beat 0 is bin 127, which closes the sum.
  logic [2:0] pilot_count;
  logic       s6_pilot;
  logic       s6_first;
  logic       s6_last;
  logic       s7_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_count <= '0;
      s6_pilot <= 1'b0;
      s6_first <= 1'b0;
      s6_last <= 1'b0;
      s7_last <= 1'b0;
      cpe_corr_valid <= 1'b0;
    end else begin
      if (s5_valid && s5_sym) begin
        pilot_count <= '0;
      end else if (s5_valid && s5_pilot) begin
        pilot_count <= pilot_count + 3'd1;
      end
      s6_pilot <= s5_valid && s5_pilot;
      s6_first <= s5_valid && s5_pilot && pilot_count == 3'd0;
      s6_last <= s5_valid && s5_pilot && pilot_count == 3'd7;
      s7_last <= s6_last;
      cpe_corr_valid <= s7_last;
    end
  end

  // STAGE 6 PRODUCTS WITH THE REFERENCE
  // Part 0 is X real, 1 X imaginary, 2 Y real, 3 Y imaginary. A negation is taken as the
  // inverted value plus one, and both ones join the same sum, so each term is a single adder.
  logic [17:0] invert_i;
  logic [17:0] invert_q;
  logic [17:0] carry_re;
  logic [17:0] carry_im;
  logic signed [17:0] s6_term [4];

  assign invert_i = {18{s5_ref[0]}};
  assign invert_q = {18{s5_ref[1]}};
  assign carry_re = 18'(s5_ref[0]) + 18'(s5_ref[1]);
  assign carry_im = 18'(s5_ref[0]) + 18'(!s5_ref[1]);

  for (genvar pol = 0; pol < 2; pol++) begin : g_term
    logic [17:0] eq_re;
    logic [17:0] eq_im;

    assign eq_re = 18'(signed'(s5_data[32 * pol +: 16]));
    assign eq_im = 18'(signed'(s5_data[32 * pol + 16 +: 16]));

    always_ff @(posedge clk) begin
      s6_term[2 * pol] <= (eq_re ^ invert_i) + (eq_im ^ invert_q) + carry_re;
      s6_term[2 * pol + 1] <= (eq_im ^ invert_i) + (eq_re ^ ~invert_q) + carry_im;
    end
  end

  // STAGE 7 ACCUMULATORS
  logic signed [20:0] s7_sum [4];

  for (genvar part = 0; part < 4; part++) begin : g_sum
    always_ff @(posedge clk) begin
      if (s6_first) begin
        s7_sum[part] <= 21'(s6_term[part]);
      end else if (s6_pilot) begin
        s7_sum[part] <= s7_sum[part] + 21'(s6_term[part]);
      end
    end
  end

  // STAGE 8 OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (s7_last) begin
      cpe_corr_x_re <= s7_sum[0];
      cpe_corr_x_im <= s7_sum[1];
      cpe_corr_y_re <= s7_sum[2];
      cpe_corr_y_im <= s7_sum[3];
    end
  end

endmodule
