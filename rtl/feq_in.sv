// Partition input registers with the beat counter and the PRBS-11 training reference.
module feq_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        in_valid,
  input  logic        in_sym,
  input  logic        in_train,
  input  logic [31:0] in_data,
  output logic        s0_valid,
  output logic        s0_sym,
  output logic        s0_train,
  output logic [31:0] s0_data,
  output logic [6:0]  s0_k,
  output logic [1:0]  s0_ref,
  output logic        s0_pilot
);

  // PRBS-11 STATE STEPS
  function automatic logic [10:0] prbs_step(input logic [10:0] state);
    return {state[9:0], state[10] ^ state[8]};
  endfunction

  function automatic logic [10:0] prbs_step2(input logic [10:0] state);
    return prbs_step(prbs_step(state));
  endfunction

  function automatic logic [10:0] prbs_state_at(input int steps);
    logic [10:0] state;
    state = 11'h7FF;
    for (int n = 0; n < steps; n++) begin
      state = prbs_step(state);
    end
    return state;
  endfunction

  // QUARTER START STATES
  localparam logic [10:0] START_Q0 = prbs_state_at(0);
  localparam logic [10:0] START_Q1 = prbs_state_at(256);
  localparam logic [10:0] START_Q2 = prbs_state_at(512);
  localparam logic [10:0] START_Q3 = prbs_state_at(768);

  logic [10:0] start_state;

  always_comb begin
    case (part_id)
      2'd0:    start_state = START_Q0;
      2'd1:    start_state = START_Q1;
      2'd2:    start_state = START_Q2;
      default: start_state = START_Q3;
    endcase
  end

  // PORT REGISTERS
  logic [10:0] prbs_next;  // state for the next bin

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  // Flags and data load every cycle to keep the load on in_valid small at the
  // port; they count only while s0_valid is set.
  always_ff @(posedge clk) begin
    s0_sym <= in_sym;
    s0_train <= in_train;
    s0_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_sym) begin
        s0_k <= '0;
        s0_ref <= {start_state[9], start_state[10]};
        prbs_next <= prbs_step2(start_state);
      end else begin
        s0_k <= s0_k + 7'd1;
        s0_ref <= {prbs_next[9], prbs_next[10]};
        prbs_next <= prbs_step2(prbs_next);
      end
    end
  end

  assign s0_pilot = s0_k[3:0] == 4'hF;

endmodule
