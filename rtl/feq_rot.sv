// Common-phase rotation of both polarizations and the partition output registers.
module feq_rot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               d150_sym,
  input  logic               d151_valid,
  input  logic               d151_sym,
  input  logic               d151_train,
  input  logic [63:0]        d151_data,
  input  logic               cpe_phasor_valid,
  input  logic signed [15:0] cpe_phasor_x_re,
  input  logic signed [15:0] cpe_phasor_x_im,
  input  logic signed [15:0] cpe_phasor_y_re,
  input  logic signed [15:0] cpe_phasor_y_im,
  output logic               out_valid,
  output logic               out_sym,
  output logic               out_train,
  output logic [31:0]        out_data
);

  localparam logic [63:0] PHASOR_ONE = {16'd0, 16'd16384, 16'd0, 16'd16384};

  // STAGE 22 PHASOR PORT REGISTERS
  logic        phasor_in_valid;
  logic [63:0] phasor_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasor_in_valid <= 1'b0;
    end else begin
      phasor_in_valid <= cpe_phasor_valid;
    end
  end

  always_ff @(posedge clk) begin
    phasor_in <= {cpe_phasor_y_im, cpe_phasor_y_re, cpe_phasor_x_im, cpe_phasor_x_re};
  end

  // STAGE 23 NEXT AND CURRENT PHASORS
  // The next phasor moves into the current one as bin 0 enters the rotator input register, so
  // the products read a register and the previous symbol's bins keep the old phasor.
  logic [63:0] phasor_next;
  logic [63:0] phasor_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasor_next <= PHASOR_ONE;
      phasor_current <= PHASOR_ONE;
    end else begin
      if (phasor_in_valid) begin
        phasor_next <= phasor_in;
      end
      if (d150_sym) begin
        phasor_current <= phasor_next;
      end
    end
  end

  // STAGES 152 AND 153 PER POLARIZATION
  logic [15:0] s153_data [2];

  for (genvar pol = 0; pol < 2; pol++) begin : g_pol
    feq_rot_multiply u_multiply (
      .clk       (clk),
      .s151_data (d151_data[32 * pol +: 32]),
      .phasor    (phasor_current[32 * pol +: 32]),
      .s153_data (s153_data[pol])
    );
  end

  // BEAT FLAGS
  logic [153:152] valid;
  logic [153:152] sym;
  logic [153:152] train;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sym <= '0;
      train <= '0;
    end else begin
      valid <= {valid[152], d151_valid};
      sym <= {sym[152], d151_valid && d151_sym};
      train <= {train[152], d151_valid && d151_train};
    end
  end

  // STAGE 154 OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sym <= 1'b0;
      out_train <= 1'b0;
    end else begin
      out_valid <= valid[153];
      out_sym <= sym[153];
      out_train <= train[153];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= valid[153] ? {s153_data[1], s153_data[0]} : 32'd0;
  end

endmodule
