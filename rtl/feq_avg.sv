// Frequency averaging of the training estimates into the two column memories, with the edge exchange.
module feq_avg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  part_id,
  input  logic [3:0]  window,
  input  logic        ls_valid,
  input  logic        ls_col_y,
  input  logic [6:0]  ls_k,
  input  logic [39:0] ls_data,
  input  logic        edge_lo_in_valid,
  input  logic [39:0] edge_lo_in_data,
  input  logic        edge_hi_in_valid,
  input  logic [39:0] edge_hi_in_data,
  output logic        edge_lo_out_valid,
  output logic [39:0] edge_lo_out_data,
  output logic        edge_hi_out_valid,
  output logic [39:0] edge_hi_out_data,
  input  logic        col_rd_en,
  input  logic [6:0]  col_rd_addr,
  output logic [63:0] col_x_rdata,
  output logic [63:0] col_y_rdata
);

  // Steps count cycles from the symbol's last beat at stage 0. The window taps
  // trail the estimate register by five cycles, so that the slots of steps 7
  // to 14, which the next symbol's first bins leave free, come after the
  // neighbours' bins reach the port registers in steps 7 to 10.
  localparam logic [3:0] STEP_FIRST = 4'd2;
  localparam logic [3:0] STEP_LAST = 4'd14;

  // EDGE PASS STEPS
  logic [3:0] edge_step;   // 0 when idle
  logic       edge_col_y;
  logic       last_estimate;

  assign last_estimate = ls_valid & (ls_k == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_step <= '0;
    end else if (last_estimate) begin
      edge_step <= STEP_FIRST;
    end else if (edge_step == STEP_LAST) begin
      edge_step <= '0;
    end else if (edge_step != '0) begin
      edge_step <= edge_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_estimate) begin
      edge_col_y <= ls_col_y;
    end
  end

  // A column's head copy is taken once a symbol of that column has put a first bin into it
  // since the column's last estimate. The edge steps of an earlier symbol then leave the copy
  // alone: that symbol was given up, and the newer one fills the copy.
  logic head_x_taken;
  logic head_y_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_x_taken <= 1'b0;
      head_y_taken <= 1'b0;
    end else if (ls_valid) begin
      if (ls_k < 7'd8) begin
        head_x_taken <= head_x_taken | ~ls_col_y;
        head_y_taken <= head_y_taken | ls_col_y;
      end else if (last_estimate) begin
        head_x_taken <= head_x_taken & ls_col_y;
        head_y_taken <= head_y_taken & ~ls_col_y;
      end
    end
  end

  logic burst_step;
  logic lower_load;
  logic upper_load;
  logic head_shift;

  assign burst_step = (edge_step >= 4'd3) & (edge_step <= 4'd6);
  assign lower_load = (edge_step >= 4'd7) & (edge_step <= 4'd10);
  assign upper_load = (edge_step >= 4'd7) & (edge_step <= 4'd9);
  assign head_shift = (edge_step >= 4'd11) & (edge_step <= 4'd13) & ~(edge_col_y ? head_y_taken : head_x_taken);

  // ESTIMATE LINE
  logic [39:0] line [13];  // line[j] trails the estimate register by j + 1 cycles
  logic        line_shift;

  assign line_shift = ls_valid | (edge_step != '0);

  always_ff @(posedge clk) begin
    if (line_shift) begin
      line[0] <= ls_data;
      for (int j = 1; j < 13; j++) begin
        line[j] <= line[j-1];
      end
    end
  end

  // FIRST BINS PER COLUMN
  logic [39:0] head_x [8];
  logic [39:0] head_y [8];
  logic        head_x_shift;
  logic        head_y_shift;
  logic        head_bin;

  assign head_bin = ls_valid & (ls_k < 7'd8);
  assign head_x_shift = (head_bin & ~ls_col_y) | (head_shift & ~edge_col_y);
  assign head_y_shift = (head_bin & ls_col_y) | (head_shift & edge_col_y);

  always_ff @(posedge clk) begin
    if (head_x_shift) begin
      head_x[7] <= ls_data;
      for (int j = 0; j < 7; j++) begin
        head_x[j] <= head_x[j+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_y_shift) begin
      head_y[7] <= ls_data;
      for (int j = 0; j < 7; j++) begin
        head_y[j] <= head_y[j+1];
      end
    end
  end

  // EDGE PORT REGISTERS
  logic [39:0] lower_port;
  logic [39:0] upper_port;

  always_ff @(posedge clk) begin
    if (edge_lo_in_valid) begin
      lower_port <= edge_lo_in_data;
    end
    if (edge_hi_in_valid) begin
      upper_port <= edge_hi_in_data;
    end
  end

  // NEIGHBOUR BINS
  logic [39:0] lower [4];  // bins -4 to -1, then the head bins shifted in
  logic [39:0] upper [3];  // earlier upper bins, newest first
  logic [39:0] head_first;

  assign head_first = edge_col_y ? head_y[0] : head_x[0];

  always_ff @(posedge clk) begin
    if (lower_load | head_shift) begin
      lower[3] <= head_shift ? head_first : lower_port;
      for (int j = 0; j < 3; j++) begin
        lower[j] <= lower[j+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upper_load) begin
      upper[0] <= upper_port;
      upper[1] <= upper[0];
      upper[2] <= upper[1];
    end
  end

  // EDGE BURSTS
  logic [1:0]  burst_index;
  logic [39:0] burst_head;

  assign burst_index = 2'(edge_step - 4'd3);
  assign burst_head = edge_col_y ? head_y[{1'b0, burst_index}] : head_x[{1'b0, burst_index}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_lo_out_valid <= 1'b0;
      edge_hi_out_valid <= 1'b0;
    end else begin
      edge_lo_out_valid <= burst_step;
      edge_hi_out_valid <= burst_step;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_step) begin
      edge_lo_out_data <= burst_head;
      edge_hi_out_data <= line[4];
    end
  end

  // STREAM SLOT TIMING
  logic [3:0] lag_valid;
  logic [3:0] lag_col_y;
  logic [6:0] lag_k [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_valid <= '0;
    end else begin
      lag_valid <= {lag_valid[2:0], ls_valid & (ls_k >= 7'd8)};
    end
  end

  always_ff @(posedge clk) begin
    lag_col_y <= {lag_col_y[2:0], ls_col_y};
    lag_k[0] <= ls_k;
    for (int j = 1; j < 4; j++) begin
      lag_k[j] <= lag_k[j-1];
    end
  end

  // WINDOW MASK
  // Tap j holds bin (centre + 4 - j), so the window covers taps 4 - above to 4 + below.
  logic [3:0] reach_below;
  logic [3:0] reach_above;
  logic [8:0] window_mask;

  assign reach_below = window >> 1;
  assign reach_above = (window - 4'd1) >> 1;

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      window_mask[j] = (j + 32'(reach_above) >= 4) && (j <= 4 + 32'(reach_below));
    end
  end

  // NEXT SLOT
  logic       stream_next;
  logic       tail_next;
  logic       head_next;
  logic [1:0] tail_index;
  logic [1:0] head_index;
  logic [8:0] line_sel_next;
  logic [3:0] upper_sel_next;
  logic [4:0] head_x_sel_next;
  logic [4:0] head_y_sel_next;
  logic [8:5] lower_sel_next;
  logic [6:0] addr_next;
  logic       col_y_next;

  assign stream_next = lag_valid[3];
  assign tail_next = (edge_step >= 4'd6) & (edge_step <= 4'd9);
  assign head_next = (edge_step >= 4'd10) & (edge_step <= 4'd13);
  assign tail_index = 2'(edge_step - 4'd6);
  assign head_index = 2'(edge_step - 4'd10);

  always_comb begin
    line_sel_next = '0;
    upper_sel_next = '0;
    head_x_sel_next = '0;
    head_y_sel_next = '0;
    lower_sel_next = '0;
    addr_next = lag_k[3] - 7'd4;
    col_y_next = lag_col_y[3];
    if (stream_next) begin
      line_sel_next = window_mask;
    end else if (tail_next) begin
      addr_next = 7'd124 + 7'(tail_index);
      col_y_next = edge_col_y;
      for (int j = 0; j < 9; j++) begin
        if (j <= 32'(tail_index)) begin
          upper_sel_next[j%4] = window_mask[j] & (part_id != 2'd3);
        end else begin
          line_sel_next[j] = window_mask[j];
        end
      end
    end else if (head_next) begin
      addr_next = 7'(head_index);
      col_y_next = edge_col_y;
      head_x_sel_next = window_mask[4:0] & {5{~edge_col_y}};
      head_y_sel_next = window_mask[4:0] & {5{edge_col_y}};
      for (int j = 5; j < 9; j++) begin
        lower_sel_next[j] = window_mask[j] & ((j <= 4 + 32'(head_index)) | (part_id != 2'd0));
      end
    end
  end

  // SLOT REGISTERS
  logic       slot_valid;
  logic       slot_col_y;
  logic [6:0] slot_addr;
  logic [8:0] line_sel;
  logic [3:0] upper_sel;
  logic [4:0] head_x_sel;
  logic [4:0] head_y_sel;
  logic [8:5] lower_sel;
  logic [8:0] slot_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= stream_next | tail_next | head_next;
    end
  end

  always_ff @(posedge clk) begin
    slot_col_y <= col_y_next;
    slot_addr <= addr_next;
    line_sel <= line_sel_next;
    upper_sel <= upper_sel_next;
    head_x_sel <= head_x_sel_next;
    head_y_sel <= head_y_sel_next;
    lower_sel <= lower_sel_next;
    slot_mask <= line_sel_next | {5'b0, upper_sel_next} | {4'b0, head_x_sel_next | head_y_sel_next} | {lower_sel_next, 5'b0};
  end

  // WINDOW TAPS
  logic [39:0] tap [9];

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      tap[j] = {40{line_sel[j]}} & line[j+4];
      if (j == 0) begin
        tap[j] = tap[j] | ({40{upper_sel[0]}} & upper_port);
      end else if (j < 4) begin
        tap[j] = tap[j] | ({40{upper_sel[j]}} & upper[j-1]);
      end
      if (j < 5) begin
        tap[j] = tap[j] | ({40{head_x_sel[j]}} & head_x[4-j]) | ({40{head_y_sel[j]}} & head_y[4-j]);
      end else begin
        tap[j] = tap[j] | ({40{lower_sel[j]}} & lower[8-j]);
      end
    end
  end

  // BINS SUMMED
  logic [3:0]  bin_count;
  logic [12:0] recip_next;

  always_comb begin
    bin_count = '0;
    for (int j = 0; j < 9; j++) begin
      bin_count = bin_count + 4'(slot_mask[j]);
    end
  end

  always_comb begin
    case (bin_count)
      4'd1:    recip_next = 13'd4096;
      4'd2:    recip_next = 13'd2048;
      4'd3:    recip_next = 13'd1365;
      4'd4:    recip_next = 13'd1024;
      4'd5:    recip_next = 13'd819;
      4'd6:    recip_next = 13'd683;
      4'd7:    recip_next = 13'd585;
      4'd8:    recip_next = 13'd512;
      4'd9:    recip_next = 13'd455;
      default: recip_next = 13'd0;
    endcase
  end

  // PIPELINE CONTROL
  logic        sum_valid;
  logic        total_valid;
  logic        product_valid;
  logic        wr_valid;
  logic        sum_col_y;
  logic        total_col_y;
  logic        product_col_y;
  logic        wr_x;
  logic        wr_y;
  logic [6:0]  sum_addr;
  logic [6:0]  total_addr;
  logic [6:0]  product_addr;
  logic [6:0]  wr_addr;
  logic [12:0] sum_recip;
  logic [12:0] total_recip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      total_valid <= 1'b0;
      product_valid <= 1'b0;
      wr_valid <= 1'b0;
      wr_x <= 1'b0;
      wr_y <= 1'b0;
    end else begin
      sum_valid <= slot_valid;
      total_valid <= sum_valid;
      product_valid <= total_valid;
      wr_valid <= product_valid;
      wr_x <= product_valid & ~product_col_y;
      wr_y <= product_valid & product_col_y;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      sum_col_y <= slot_col_y;
      sum_addr <= slot_addr;
      sum_recip <= recip_next;
    end
    if (sum_valid) begin
      total_col_y <= sum_col_y;
      total_addr <= sum_addr;
      total_recip <= sum_recip;
    end
    if (total_valid) begin
      product_col_y <= total_col_y;
      product_addr <= total_addr;
    end
    if (product_valid) begin
      wr_addr <= product_addr;
    end
  end

  // SUM AND NORMALIZATION PER PART
  logic [63:0] wr_data;

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [89:0] part_taps;

    always_comb begin
      for (int j = 0; j < 9; j++) begin
        part_taps[10*j +: 10] = tap[j][10*p +: 10];
      end
    end

    feq_avg_norm u_norm (
      .clk     (clk),
      .enable  ({product_valid, total_valid, sum_valid, slot_valid}),
      .taps    (part_taps),
      .recip   (total_recip),
      .average (wr_data[16*p +: 16])
    );
  end

  // COLUMN MEMORIES
  logic [6:0] ram_addr;

  assign ram_addr = wr_valid ? wr_addr : col_rd_addr;

  feq_sram_sp u_col_x (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (wr_x | col_rd_en),
    .we      (wr_x),
    .addr    (ram_addr),
    .wdata   (wr_data),
    .rdata   (col_x_rdata)
  );

  feq_sram_sp u_col_y (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (wr_y | col_rd_en),
    .we      (wr_y),
    .addr    (ram_addr),
    .wdata   (wr_data),
    .rdata   (col_y_rdata)
  );

endmodule
