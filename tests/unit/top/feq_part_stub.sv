// Stand-in for one partition in the top's unit testbench, with the partition's ports and port timing.
module feq_part #(
  parameter int INV_MULTS   = 2,
  parameter int SCAN_CHAINS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             part_id,

  input  logic                   in_valid,
  input  logic                   in_sym,
  input  logic                   in_train,
  input  logic [31:0]            in_data,
  output logic                   out_valid,
  output logic                   out_sym,
  output logic                   out_train,
  output logic [31:0]            out_data,

  input  logic                   edge_lo_in_valid,
  input  logic [39:0]            edge_lo_in_data,
  input  logic                   edge_hi_in_valid,
  input  logic [39:0]            edge_hi_in_data,
  output logic                   edge_lo_out_valid,
  output logic [39:0]            edge_lo_out_data,
  output logic                   edge_hi_out_valid,
  output logic [39:0]            edge_hi_out_data,

  output logic                   cpe_corr_valid,
  output logic signed [20:0]     cpe_corr_x_re,
  output logic signed [20:0]     cpe_corr_x_im,
  output logic signed [20:0]     cpe_corr_y_re,
  output logic signed [20:0]     cpe_corr_y_im,
  input  logic                   cpe_phasor_valid,
  input  logic signed [15:0]     cpe_phasor_x_re,
  input  logic signed [15:0]     cpe_phasor_x_im,
  input  logic signed [15:0]     cpe_phasor_y_re,
  input  logic signed [15:0]     cpe_phasor_y_im,

  input  logic [3:0]             cfg_window,
  output logic                   sts_coef_valid,
  output logic                   sts_busy,
  output logic                   sts_bank,
  output logic                   sts_update_done,
  output logic                   sts_drop,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int DELAY = 154;

  // RESET PORT REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // STAGE 0 INPUT REGISTER
  logic        s0_valid;
  logic        s0_sym;
  logic        s0_train;
  logic [31:0] s0_data;
  logic [6:0]  s0_k;
  int          s0_symbol;          // symbols seen since reset

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      s0_sym <= 1'b0;
      s0_train <= 1'b0;
      s0_k <= '0;
      s0_symbol <= -1;
    end else begin
      s0_valid <= in_valid;
      s0_sym <= in_valid & in_sym;
      s0_train <= in_valid & in_train;
      if (in_valid) begin
        s0_k <= in_sym ? 7'd0 : s0_k + 7'd1;
      end
      if (in_valid & in_sym) begin
        s0_symbol <= s0_symbol + 1;
      end
    end
    s0_data <= in_data;
  end

  // DELAY LINE TO THE OUTPUT REGISTER
  logic        line_valid [1:DELAY];
  logic        line_sym [1:DELAY];
  logic        line_train [1:DELAY];
  logic [31:0] line_data [1:DELAY];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 1; s <= DELAY; s++) begin
        line_valid[s] <= 1'b0;
        line_sym[s] <= 1'b0;
        line_train[s] <= 1'b0;
      end
    end else begin
      line_valid[1] <= s0_valid;
      line_sym[1] <= s0_sym;
      line_train[1] <= s0_train;
      for (int s = 2; s <= DELAY; s++) begin
        line_valid[s] <= line_valid[s - 1];
        line_sym[s] <= line_sym[s - 1];
        line_train[s] <= line_train[s - 1];
      end
    end
    line_data[1] <= s0_data;
    for (int s = 2; s <= DELAY; s++) begin
      line_data[s] <= line_data[s - 1];
    end
  end

  assign out_valid = line_valid[DELAY];
  assign out_sym = line_sym[DELAY];
  assign out_train = line_train[DELAY];
  assign out_data = line_valid[DELAY] ? line_data[DELAY] : 32'd0;

  // SYMBOL STAGE COUNTERS
  // since_last counts from beat 127 in the input register; cycle is the testbench's cycle number.
  int since_last;
  int symbol_last;
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n) begin
      since_last <= 1000;
      symbol_last <= -1;
    end else begin
      since_last <= (s0_valid & s0_k == 7'd126) ? 0 : since_last + 1;
      if (s0_valid & s0_k == 7'd126) begin
        symbol_last <= s0_symbol;
      end
    end
  end

  // EDGE BURSTS
  // Training symbols send their edge words in stages 131 to 134 counted from beat 0 in the input
  // register. A word names its sender, its bin and the symbol, so that a receiver can be checked.
  logic train_line [1:133];
  int   symbol_line [1:133];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 1; s <= 133; s++) begin
        train_line[s] <= 1'b0;
      end
      edge_lo_out_valid <= 1'b0;
      edge_hi_out_valid <= 1'b0;
    end else begin
      train_line[1] <= s0_sym & s0_train;
      for (int s = 2; s <= 133; s++) begin
        train_line[s] <= train_line[s - 1];
      end
      edge_lo_out_valid <= train_line[130] | train_line[131] | train_line[132] | train_line[133];
      edge_hi_out_valid <= train_line[130] | train_line[131] | train_line[132] | train_line[133];
    end
    symbol_line[1] <= s0_symbol;
    for (int s = 2; s <= 133; s++) begin
      symbol_line[s] <= symbol_line[s - 1];
    end
    for (int n = 0; n < 4; n++) begin
      if (train_line[130 + n]) begin
        edge_lo_out_data <= {8'(part_id), 8'(n), 24'(symbol_line[130 + n])};
        edge_hi_out_data <= {8'(part_id), 8'(124 + n), 24'(symbol_line[130 + n])};
      end
    end
  end

  // CORRELATION
  // Random sums, full scale now and then, in the output register at stage 8 after beat 127.
  function automatic logic signed [20:0] random_corr();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return 21'sh0f_ffff;
    end else if (pick == 1) begin
      return -21'sh10_0000;
    end else if (pick == 2) begin
      return '0;
    end else if (pick == 3) begin
      return 21'($signed($urandom_range(0, 255)) - 128);
    end
    return 21'($urandom);
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpe_corr_valid <= 1'b0;
    end else begin
      cpe_corr_valid <= since_last == 7;
    end
    if (since_last == 7) begin
      cpe_corr_x_re <= random_corr();
      cpe_corr_x_im <= random_corr();
      cpe_corr_y_re <= random_corr();
      cpe_corr_y_im <= random_corr();
    end
  end

  // EDGE ARRIVALS
  // The last eight words at each edge input, with the cycle of their arrival at the port.
  int          lo_count;
  int          hi_count;
  int          lo_cycle [8];
  int          hi_cycle [8];
  logic [39:0] lo_word [8];
  logic [39:0] hi_word [8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lo_count <= 0;
      hi_count <= 0;
    end else begin
      if (edge_lo_in_valid) begin
        lo_cycle[lo_count % 8] <= cycle;
        lo_word[lo_count % 8] <= edge_lo_in_data;
        lo_count <= lo_count + 1;
      end
      if (edge_hi_in_valid) begin
        hi_cycle[hi_count % 8] <= cycle;
        hi_word[hi_count % 8] <= edge_hi_in_data;
        hi_count <= hi_count + 1;
      end
    end
  end

  // STATUS
  // Beat 0 of every symbol sets the status from the low bits of the lane.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_coef_valid <= 1'b0;
      sts_busy <= 1'b0;
      sts_bank <= 1'b0;
      sts_update_done <= 1'b0;
      sts_drop <= 1'b0;
    end else begin
      sts_update_done <= s0_sym & s0_data[3];
      sts_drop <= s0_sym & s0_data[4];
      if (s0_sym) begin
        sts_coef_valid <= s0_data[0];
        sts_busy <= s0_data[1];
        sts_bank <= s0_data[2];
      end
    end
  end

  // WINDOW
  logic [3:0] window_seen;

  always_ff @(posedge clk) begin
    window_seen <= cfg_window;
  end

  assign scan_out = '0;

endmodule
