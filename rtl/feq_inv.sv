// Time-shared zero-forcing inversion of every bin's 2x2 channel matrix.
module feq_inv #(
  parameter int INV_MULTS = 2    // products issued per cycle, 1 to 4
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

  localparam int LANES = INV_MULTS;
  localparam bit SPLIT_BINS = (8 % LANES) != 0;    // a cycle can hold products of two bins
  localparam int SLOT_BITS = $clog2((128 + LANES - 1) / LANES);

  localparam logic [2:0] PHASE_DET = 3'd1;
  localparam logic [2:0] PHASE_SQUARE = 3'd2;
  localparam logic [2:0] PHASE_SEED = 3'd3;
  localparam logic [2:0] PHASE_NEWTON = 3'd4;
  localparam logic [2:0] PHASE_INVERSE = 3'd5;
  localparam logic [2:0] PHASE_COEF = 3'd6;

  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic logic [7:0] phase_products(input logic [2:0] phase);
    case (phase)
      PHASE_DET: return 8'd64;
      PHASE_SQUARE: return 8'd16;
      PHASE_SEED: return 8'd8;
      PHASE_NEWTON: return 8'd8;
      PHASE_INVERSE: return 8'd16;
      default: return 8'd128;
    endcase
  endfunction

  function automatic slot_t phase_last_slot(input logic [2:0] phase);
    return slot_t'((32'(phase_products(phase)) + LANES - 1) / LANES - 1);
  endfunction

  function automatic logic [6:0] lane_index(input slot_t slot, input int lane);
    return 7'(32'(slot) * LANES + lane);
  endfunction

  function automatic logic lane_valid(input logic active, input logic [2:0] phase, input slot_t slot, input int lane);
    return active & (!SPLIT_BINS || ((32'(slot) * LANES + lane) < 32'(phase_products(phase))));
  endfunction

  function automatic logic lane_join(input logic [2:0] phase, input slot_t slot, input int lane);
    return 1'(32'(slot) * LANES + lane) & ((phase == PHASE_DET) | (phase == PHASE_SQUARE) | (phase == PHASE_COEF));
  endfunction

  function automatic logic [2:0] bin_of(input logic [2:0] phase, input logic [6:0] index);
    case (phase)
      PHASE_DET: return index[5:3];
      PHASE_SQUARE: return index[3:1];
      PHASE_SEED: return index[2:0];
      PHASE_NEWTON: return index[2:0];
      PHASE_INVERSE: return index[3:1];
      default: return index[6:4];
    endcase
  endfunction

  // SEQUENCER
  // The sequencer runs two cycles ahead of the operand multiplexers, which leaves
  // one cycle for the registered column read. The start pulse only selects the
  // first plan at the end of the logic.
  logic       run;
  logic [3:0] group;
  logic [2:0] phase;
  logic       issuing;
  slot_t      slot;
  logic [2:0] wait_count;

  logic       state_active;
  logic       state_last_issue;
  logic       state_last_wait;
  logic       state_last_group;
  logic [2:0] state_newest;

  always_comb begin
    state_active = run & issuing;
    state_last_issue = slot == phase_last_slot(phase);
    state_last_wait = wait_count == 3'd5;
    state_last_group = group == 4'd15;
    state_newest = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid(state_active, phase, slot, l)) begin
        state_newest = bin_of(phase, lane_index(slot, l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      group <= 4'd0;
      phase <= PHASE_DET;
      issuing <= 1'b0;
      slot <= '0;
      wait_count <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= !start & run & !issuing & state_last_wait & (phase == PHASE_COEF) & state_last_group;
      if (start) begin
        run <= 1'b1;
        group <= 4'd0;
        phase <= PHASE_DET;
        issuing <= 1'b1;
        slot <= slot_t'(1);
        wait_count <= 3'd0;
      end else if (run) begin
        if (issuing) begin
          issuing <= !state_last_issue;
          slot <= slot + slot_t'(1);
          wait_count <= 3'd0;
        end else if (!state_last_wait) begin
          wait_count <= wait_count + 3'd1;
        end else if (phase != PHASE_COEF) begin
          phase <= phase + 3'd1;
          issuing <= 1'b1;
          slot <= '0;
        end else if (!state_last_group) begin
          group <= group + 4'd1;
          phase <= PHASE_DET;
          issuing <= 1'b1;
          slot <= '0;
        end else begin
          run <= 1'b0;
        end
      end
    end
  end

  // LANE PLAN
  logic       seq_active;
  slot_t      seq_slot;
  logic [2:0] seq_phase;
  logic [3:0] seq_group;
  logic [2:0] seq_newest;
  logic       seq_read;

  always_comb begin
    seq_active = start | state_active;
    seq_slot = start ? slot_t'(0) : slot;
    seq_phase = start ? PHASE_DET : phase;
    seq_group = start ? 4'd0 : group;
    seq_newest = start ? 3'd0 : state_newest;
    seq_read = start | (state_active & ((phase == PHASE_DET) | (phase == PHASE_COEF)));
  end

  // COLUMN READ
  // Every issue cycle of the determinant and coefficient phases reads the newest
  // bin again, so no column word is kept for later cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_rd_en <= 1'b0;
      col_rd_addr <= 7'd0;
    end else begin
      col_rd_en <= seq_read;
      if (seq_read) begin
        col_rd_addr <= {seq_group, seq_newest};
      end
    end
  end

  logic       plan_active;
  slot_t      plan_slot;
  logic [2:0] plan_phase;
  logic [3:0] plan_group;

  logic       issue_active;
  slot_t      issue_slot;
  logic [2:0] issue_phase;
  logic [3:0] issue_group;
  logic [2:0] issue_newest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_active <= 1'b0;
      issue_active <= 1'b0;
    end else begin
      plan_active <= seq_active;
      issue_active <= plan_active;
    end
  end

  always_ff @(posedge clk) begin
    plan_slot <= seq_slot;
    plan_phase <= seq_phase;
    plan_group <= seq_group;
    issue_slot <= plan_slot;
    issue_phase <= plan_phase;
    issue_group <= plan_group;
  end

  // COLUMN WORDS
  // The memory outputs go through the operand multiplexers straight into the
  // multiplier's operand registers. A register of their own would cost the cycle
  // that the last coefficient write needs before done.
  // With three lanes a cycle can hold the last products of one bin and the first
  // of the next, so the previous word is kept for the older bin.
  logic [127:0] column_now;
  logic [127:0] column_previous;

  assign column_now = {col_y_rdata, col_x_rdata};

  if (SPLIT_BINS) begin : g_previous
    logic [2:0] plan_newest;

    always_ff @(posedge clk) begin
      plan_newest <= seq_newest;
      issue_newest <= plan_newest;
      if (issue_active && ((issue_phase == PHASE_DET) || (issue_phase == PHASE_COEF))) begin
        column_previous <= column_now;
      end
    end
  end else begin : g_single
    assign issue_newest = 3'd0;
    assign column_previous = 128'd0;
  end

  // BIN STORE
  // iv fits 16 bits like dn, because |dn| <= 2^15 and y1 < 2^16. y0 always has its
  // top bit set, so only 15 bits are kept.
  logic signed [15:0] store_re [8];         // dn, then iv
  logic signed [15:0] store_im [8];
  logic signed [5:0]  store_scale [8];      // sh, then S = sh - g + 10
  logic               store_singular [8];
  logic [16:0]        store_newton [8];     // xq, then e, then y1
  logic [14:0]        store_seed [8];       // y0 - 2^15

  // OPERANDS
  // Determinant products by index bits 2 to 0: a_re d_re, -a_im d_im, -b_re c_re,
  // b_im c_im, then a_re d_im, a_im d_re, -b_re c_im, -b_im c_re. Coefficient
  // products by index bits 3 to 0: the entry d, b, c or a (W11, W12, W21, W22),
  // the imaginary part, and the second product of the pair.
  logic signed [16:0] operand_a [LANES];
  logic signed [17:0] operand_b [LANES];
  logic [LANES-1:0]   operand_negate;
  logic [LANES-1:0]   operand_bias;
  logic [5:0]         operand_bias_shift [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_operand
    logic [6:0]        index;
    logic [2:0]        bin;
    logic [3:0]        op;
    logic [127:0]      column;
    logic [15:0]       a_re;
    logic [15:0]       a_im;
    logic [15:0]       b_re;
    logic [15:0]       b_im;
    logic [15:0]       c_re;
    logic [15:0]       c_im;
    logic [15:0]       d_re;
    logic [15:0]       d_im;
    logic [15:0]       entry_re;
    logic [15:0]       entry_im;
    logic [15:0]       pick_a;
    logic [15:0]       pick_b;
    logic [15:0]       dn;
    logic [15:0]       iv;
    logic [16:0]       seed;
    logic signed [5:0] scale;

    always_comb begin
      index = lane_index(issue_slot, l);
      bin = bin_of(issue_phase, index);
      op = index[3:0];
      column = column_now;
      if (SPLIT_BINS && (bin != issue_newest)) begin
        column = column_previous;
      end
      a_re = column[15:0];
      a_im = column[31:16];
      c_re = column[47:32];
      c_im = column[63:48];
      b_re = column[79:64];
      b_im = column[95:80];
      d_re = column[111:96];
      d_im = column[127:112];

      case (op[3:2])
        2'd0: begin
          entry_re = d_re;
          entry_im = d_im;
        end
        2'd1: begin
          entry_re = b_re;
          entry_im = b_im;
        end
        2'd2: begin
          entry_re = c_re;
          entry_im = c_im;
        end
        default: begin
          entry_re = a_re;
          entry_im = a_im;
        end
      endcase

      dn = op[0] ? store_im[bin] : store_re[bin];
      iv = (op[1] ^ op[0]) ? store_im[bin] : store_re[bin];
      seed = {2'b01, store_seed[bin]};
      scale = store_scale[bin];
      pick_a = op[1] ? (op[0] ? b_im : b_re) : (op[0] ? a_im : a_re);
      pick_b = op[1] ? ((op[0] ^ op[2]) ? c_im : c_re) : ((op[0] ^ op[2]) ? d_im : d_re);

      operand_a[l] = 17'd0;
      operand_b[l] = 18'd0;
      operand_negate[l] = 1'b0;
      operand_bias[l] = 1'b0;
      operand_bias_shift[l] = 6'd0;
      if (lane_valid(issue_active, issue_phase, issue_slot, l)) begin
        case (issue_phase)
          PHASE_DET: begin
            operand_a[l] = {pick_a[15], pick_a};
            operand_b[l] = {{2{pick_b[15]}}, pick_b};
            operand_negate[l] = op[2] ? op[1] : (op[1] ^ op[0]);
          end
          PHASE_SQUARE: begin
            operand_a[l] = {dn[15], dn};
            operand_b[l] = {{2{dn[15]}}, dn};
          end
          PHASE_SEED: begin
            operand_a[l] = seed;
            operand_b[l] = {2'b0, store_newton[bin][15:0]};
            operand_negate[l] = 1'b1;
            operand_bias[l] = 1'b1;
            operand_bias_shift[l] = 6'd32;
          end
          PHASE_NEWTON: begin
            operand_a[l] = seed;
            operand_b[l] = {1'b0, store_newton[bin]};
          end
          PHASE_INVERSE: begin
            operand_a[l] = {dn[15], dn};
            operand_b[l] = {2'b0, store_newton[bin][15:0]};
            operand_negate[l] = op[0];
            operand_bias[l] = 1'b1;
            operand_bias_shift[l] = 6'd15;
          end
          default: begin
            operand_a[l] = op[0] ? {entry_im[15], entry_im} : {entry_re[15], entry_re};
            operand_b[l] = {{2{iv[15]}}, iv};
            operand_negate[l] = (!op[1] & op[0]) ^ op[3] ^ op[2];
            operand_bias[l] = op[0] & (scale > 6'sd0);
            operand_bias_shift[l] = 6'(scale - 6'sd1);
          end
        endcase
      end
    end
  end

  // MULTIPLIERS
  logic [33:0] sum_row [LANES];
  logic [33:2] carry_row [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_mult
    feq_inv_mult u_mult (
      .clk         (clk),
      .operand_a   (operand_a[l]),
      .operand_b   (operand_b[l]),
      .negate      (operand_negate[l]),
      .bias_enable (operand_bias[l]),
      .bias_shift  (operand_bias_shift[l]),
      .sum_row     (sum_row[l]),
      .carry_row   (carry_row[l])
    );
  end

  logic       mul_active;
  slot_t      mul_slot;
  logic [2:0] mul_phase;
  logic [3:0] mul_group;

  logic       add_active;
  slot_t      add_slot;
  logic [2:0] add_phase;
  logic [3:0] add_group;

  logic       wb_active;
  slot_t      wb_slot;
  logic [2:0] wb_phase;
  logic [3:0] wb_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_active <= 1'b0;
      add_active <= 1'b0;
      wb_active <= 1'b0;
    end else begin
      mul_active <= issue_active;
      add_active <= mul_active;
      wb_active <= add_active;
    end
  end

  always_ff @(posedge clk) begin
    mul_slot <= issue_slot;
    mul_phase <= issue_phase;
    mul_group <= issue_group;
    add_slot <= mul_slot;
    add_phase <= mul_phase;
    add_group <= mul_group;
    wb_slot <= add_slot;
    wb_phase <= add_phase;
    wb_group <= add_group;
  end

  // PAIR SUMS
  // The second product of a pair (odd index) adds the first, which sits in the lane
  // below or, for lane 0, in the last lane of the previous cycle. Both sums are
  // built and the join flag only picks one, because it would drive every bit.
  // Lanes that never take a second product keep only the bits that the seed,
  // Newton and inverse phases use.
  logic signed [33:0] wb_sum [LANES];
  logic [5:0]         wb_shift [LANES];
  logic               wb_singular [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    localparam bit CAN_JOIN = (LANES % 2 == 1) || (l % 2 == 1);

    if (CAN_JOIN) begin : g_full
      logic [33:0]        first_sum;
      logic [33:2]        first_carry;
      logic [33:0]        alone;
      logic [33:0]        joined;
      logic [2:0]         bin;
      logic signed [33:0] sum_q;
      logic [5:0]         shift_q;
      logic               singular_q;

      if (l > 0) begin : g_inner
        assign first_sum = sum_row[l - 1];
        assign first_carry = carry_row[l - 1];
      end else begin : g_carry
        logic [33:0] held_sum;
        logic [33:2] held_carry;

        always_ff @(posedge clk) begin
          held_sum <= sum_row[LANES - 1];
          held_carry <= carry_row[LANES - 1];
        end

        assign first_sum = held_sum;
        assign first_carry = held_carry;
      end

      always_comb begin
        alone = sum_row[l] + {carry_row[l], 2'b00};
        joined = sum_row[l] + {carry_row[l], 2'b00} + first_sum + {first_carry, 2'b00};
        bin = bin_of(add_phase, lane_index(add_slot, l));
      end

      always_ff @(posedge clk) begin
        sum_q <= lane_join(add_phase, add_slot, l) ? joined : alone;
        shift_q <= 6'(store_scale[bin] + 6'sd7);
        singular_q <= store_singular[bin];
      end

      assign wb_sum[l] = sum_q;
      assign wb_shift[l] = shift_q;
      assign wb_singular[l] = singular_q;
    end else begin : g_upper
      logic [31:15] sum_q;

      always_ff @(posedge clk) begin
        sum_q <= 17'((sum_row[l] + {carry_row[l], 2'b00}) >> 15);
      end

      assign wb_sum[l] = {2'b00, sum_q, 15'd0};
      assign wb_shift[l] = 6'd0;
      assign wb_singular[l] = 1'b0;
    end
  end

  // WRITE-BACK INDEX
  logic [6:0]       wb_index [LANES];
  logic [2:0]       wb_bin [LANES];
  logic [LANES-1:0] wb_valid;
  logic [LANES-1:0] wb_join;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wb_index[l] = lane_index(wb_slot, l);
      wb_bin[l] = bin_of(wb_phase, wb_index[l]);
      wb_valid[l] = lane_valid(wb_active, wb_phase, wb_slot, l);
      wb_join[l] = wb_valid[l] & ((LANES % 2 == 1) || (l % 2 == 1)) & lane_join(wb_phase, wb_slot, l);
    end
  end

  // DETERMINANT
  // A determinant part is the sum of two pair sums. The first of them is in the
  // lane two below or in a register from an earlier cycle.
  logic signed [33:0] pair_hold;
  logic               quad_valid;
  logic               quad_imag;
  logic [2:0]         quad_bin;
  logic signed [33:0] quad_first;
  logic signed [33:0] quad_second;
  logic signed [33:0] quad_sum;

  always_comb begin
    quad_valid = 1'b0;
    quad_imag = 1'b0;
    quad_bin = 3'd0;
    quad_first = pair_hold;
    quad_second = 34'sd0;
    for (int l = 0; l < LANES; l++) begin
      if (wb_valid[l] && (wb_phase == PHASE_DET) && (wb_index[l][1:0] == 2'd3)) begin
        quad_valid = 1'b1;
        quad_imag = wb_index[l][2];
        quad_bin = wb_index[l][5:3];
        quad_second = wb_sum[l];
        if (l >= 2) begin
          quad_first = wb_sum[(l >= 2) ? l - 2 : 0];
        end
      end
    end
    quad_sum = quad_first + quad_second;
  end

  if (LANES < 4) begin : g_pair_hold
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (wb_valid[l] && (wb_phase == PHASE_DET) && (wb_index[l][1:0] == 2'd1)) begin
          pair_hold <= wb_sum[l];
        end
      end
    end
  end else begin : g_no_pair_hold
    assign pair_hold = 34'sd0;
  end

  logic               norm_valid;
  logic [2:0]         norm_bin;
  logic signed [15:0] norm_re;
  logic signed [15:0] norm_im;
  logic signed [5:0]  norm_shift;
  logic               norm_singular;

  feq_inv_norm u_norm (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (quad_valid),
    .in_imag      (quad_imag),
    .in_bin       (quad_bin),
    .in_value     (quad_sum),
    .out_valid    (norm_valid),
    .out_bin      (norm_bin),
    .out_re       (norm_re),
    .out_im       (norm_im),
    .out_shift    (norm_shift),
    .out_singular (norm_singular)
  );

  // RECIPROCAL SEED
  logic [14:0] seed_table [64];

  for (genvar j = 0; j < 64; j++) begin : g_seed
    assign seed_table[j] = 15'((2 ** 23) / (2 * (64 + j) + 1));
  end

  // WRITE-BACK
  logic [16:0]       wb_xq [LANES];
  logic [14:0]       wb_seed [LANES];
  logic signed [5:0] wb_scale [LANES];
  logic [11:0]       wb_coef [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_wb
    localparam bit CAN_JOIN = (LANES % 2 == 1) || (l % 2 == 1);

    if (CAN_JOIN) begin : g_pair
      logic [31:0]        square;
      logic [1:0]         gain;
      logic [15:0]        normalized;
      logic signed [40:0] wide;
      logic               over;

      always_comb begin
        square = wb_sum[l][31:0];
        if (square[31]) begin
          gain = 2'd0;
        end else if (square[30]) begin
          gain = 2'd1;
        end else if (square[29]) begin
          gain = 2'd2;
        end else begin
          gain = 2'd3;
        end
        normalized = 16'(square >> (5'd16 - 5'(gain)));
        wb_xq[l] = {1'b0, normalized};
        wb_seed[l] = seed_table[normalized[14:9]];
        wb_scale[l] = store_scale[wb_bin[l]] - 6'($signed({4'd0, gain})) + 6'sd10;

        wide = $signed({wb_sum[l], 7'd0}) >>> wb_shift[l];
        over = wide[39:11] != {29{wide[40]}};
        if (wb_singular[l]) begin
          wb_coef[l] = 12'd0;
        end else if (over) begin
          wb_coef[l] = wide[40] ? 12'h800 : 12'h7ff;
        end else begin
          wb_coef[l] = wide[11:0];
        end
      end
    end else begin : g_single
      assign wb_xq[l] = 17'd0;
      assign wb_seed[l] = 15'd0;
      assign wb_scale[l] = 6'sd0;
      assign wb_coef[l] = 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (norm_valid && (norm_bin == 3'(b))) begin
        store_re[b] <= norm_re;
        store_im[b] <= norm_im;
        store_scale[b] <= norm_shift;
        store_singular[b] <= norm_singular;
      end
      for (int l = 0; l < LANES; l++) begin
        if (wb_valid[l] && (wb_bin[l] == 3'(b))) begin
          case (wb_phase)
            PHASE_SQUARE: begin
              if (wb_join[l]) begin
                store_newton[b] <= wb_xq[l];
                store_seed[b] <= wb_seed[l];
                store_scale[b] <= wb_scale[l];
              end
            end
            PHASE_SEED: begin
              store_newton[b] <= wb_sum[l][31:15];
            end
            PHASE_NEWTON: begin
              store_newton[b] <= {1'b0, wb_sum[l][31:16]};
            end
            PHASE_INVERSE: begin
              if (wb_index[l][0]) begin
                store_im[b] <= wb_sum[l][31:16];
              end else begin
                store_re[b] <= wb_sum[l][31:16];
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // COEFFICIENT WORD
  logic       word_last;
  logic [2:0] word_bin;

  always_comb begin
    word_last = 1'b0;
    word_bin = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      if (wb_join[l] && (wb_phase == PHASE_COEF) && (wb_index[l][3:1] == 3'd7)) begin
        word_last = 1'b1;
        word_bin = wb_bin[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_wr_en <= 1'b0;
      coef_wr_addr <= 7'd0;
    end else begin
      coef_wr_en <= word_last;
      if (word_last) begin
        coef_wr_addr <= {wb_group, word_bin};
      end
    end
  end

  if (SPLIT_BINS) begin : g_assembly
    // The last field of a bin can land in the same cycle as the first of the next,
    // so fields 0 to 6 gather in their own register and the word is copied whole.
    logic [11:0] assembly [7];
    logic [11:0] field [8];

    always_comb begin
      for (int f = 0; f < 7; f++) begin
        field[f] = assembly[f];
      end
      field[7] = 12'd0;
      for (int l = 0; l < LANES; l++) begin
        if (wb_join[l] && (wb_phase == PHASE_COEF) && (wb_index[l][3:1] >= 3'd6)) begin
          field[wb_index[l][3:1]] = wb_coef[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (wb_join[l] && (wb_phase == PHASE_COEF) && (wb_index[l][3:1] != 3'd7)) begin
          assembly[wb_index[l][3:1]] <= wb_coef[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (word_last) begin
        coef_wr_data <= {field[7], field[6], field[5], field[4], field[3], field[2], field[1], field[0]};
      end
    end
  end else begin : g_direct
    // Bins never share a cycle here, so each field goes straight into the write
    // register. The next bin's first field lands in the cycle of the write itself.
    // Each field has its own constant slice: one synthesis front end misread a
    // slice whose start was a product of the field index.
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        for (int f = 0; f < 8; f++) begin
          if (wb_join[l] && (wb_phase == PHASE_COEF) && (wb_index[l][3:1] == 3'(f))) begin
            coef_wr_data[12 * f +: 12] <= wb_coef[l];
          end
        end
      end
    end
  end

  // SCAN
  // The unit has no clock gates of its own, so the scan enable is not needed.
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

endmodule
