// Training-pair decisions, coefficient bank state and partition status.
module feq_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] cfg_window,
  input  logic       s0_valid,
  input  logic       s0_sym,
  input  logic       s0_train,
  input  logic [6:0] s0_k,
  output logic       s0_bank,
  output logic       s0_identity,
  output logic       train_valid,
  output logic       train_col_y,
  output logic [3:0] train_window,
  output logic       inv_start,
  input  logic       inv_done,
  output logic       inv_bank,
  output logic       sts_coef_valid,
  output logic       sts_busy,
  output logic       sts_bank,
  output logic       sts_update_done,
  output logic       sts_drop
);

  localparam logic [5:0] START_DELAY = 6'd40;

  logic [3:0] window_port;
  logic       x_held;       // X symbol waiting for its Y symbol
  logic       busy;         // Y symbol accepted, swap not yet done
  logic       done_seen;    // inversion finished, swap at the next symbol
  logic       bank;
  logic       coef_valid;
  logic       open;         // accepted training symbol before its last beat
  logic       open_col_y;
  logic [5:0] start_count;  // cycles since the Y symbol's last beat

  // SYMBOL START DECISIONS
  logic sym_start;
  logic last_beat;
  logic swap;
  logic cut_x;
  logic cut_y;
  logic x_pending;
  logic running;
  logic accept_x;
  logic accept_y;
  logic drop;

  assign sym_start = s0_valid & s0_sym;
  assign last_beat = s0_valid & ~s0_sym & open & (s0_k == 7'd127);
  assign swap = sym_start & busy & (done_seen | inv_done);

  // A training symbol cut short by the next in_sym is given up, so that a
  // malformed Y symbol can never leave the update waiting for its last beat.
  assign cut_x = sym_start & open & ~open_col_y;
  assign cut_y = sym_start & open & open_col_y;

  assign x_pending = x_held & ~cut_x;
  assign running = busy & ~swap & ~cut_y;
  assign accept_x = sym_start & s0_train & ~running & ~x_pending;
  assign accept_y = sym_start & s0_train & ~running & x_pending;
  assign drop = sym_start & (s0_train ? running : x_pending);

  // BEAT OUTPUTS
  assign train_valid = s0_valid & (s0_sym ? (accept_x | accept_y) : open);
  assign train_col_y = s0_sym ? accept_y : open_col_y;
  assign s0_bank = bank ^ swap;
  assign s0_identity = ~(coef_valid | swap);
  assign inv_bank = ~bank;

  // WINDOW
  logic [3:0] window_clamped;

  always_comb begin
    if (window_port == 4'd0) begin
      window_clamped = 4'd1;
    end else if (window_port > 4'd9) begin
      window_clamped = 4'd9;
    end else begin
      window_clamped = window_port;
    end
  end

  always_ff @(posedge clk) begin
    window_port <= cfg_window;
  end

  // PAIR AND BANK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_window <= 4'd1;
      x_held <= 1'b0;
      busy <= 1'b0;
      done_seen <= 1'b0;
      bank <= 1'b0;
      coef_valid <= 1'b0;
      open <= 1'b0;
      open_col_y <= 1'b0;
    end else begin
      if (accept_x) begin
        train_window <= window_clamped;
      end

      if (accept_x) begin
        x_held <= 1'b1;
      end else if (accept_y | drop | cut_x) begin
        x_held <= 1'b0;
      end

      if (accept_y) begin
        busy <= 1'b1;
      end else if (swap | cut_y) begin
        busy <= 1'b0;
      end

      if (swap | cut_y) begin
        done_seen <= 1'b0;
      end else if (inv_done & busy) begin
        done_seen <= 1'b1;
      end

      if (swap) begin
        bank <= ~bank;
        coef_valid <= 1'b1;
      end

      if (accept_x | accept_y) begin
        open <= 1'b1;
        open_col_y <= accept_y;
      end else if (last_beat | sym_start) begin
        open <= 1'b0;
      end
    end
  end

  // INVERSION START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
      inv_start <= 1'b0;
    end else begin
      inv_start <= start_count == START_DELAY - 6'd1;
      if (last_beat & open_col_y) begin
        start_count <= 6'd1;
      end else if (start_count == START_DELAY - 6'd1) begin
        start_count <= '0;
      end else if (start_count != '0) begin
        start_count <= start_count + 6'd1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_update_done <= 1'b0;
      sts_drop <= 1'b0;
    end else begin
      sts_update_done <= swap;
      sts_drop <= drop;
    end
  end

  assign sts_coef_valid = coef_valid;
  assign sts_busy = busy;
  assign sts_bank = bank;

endmodule
