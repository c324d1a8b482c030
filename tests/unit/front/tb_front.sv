// Unit testbench of the partition front end: four quarters linked as in the top, checked against the reference model.
module tb_front;
  import front_model::*;

  // CLOCK, CYCLE AND RESET
  logic clk = 1'b0;
  int   cycle = 0;  // inside a posedge block: the cycle that just ended
  logic rst_n;
  logic reset_n;    // the partition's registered reset

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_n <= rst_n;
  end

  // PORT STIMULUS
  logic        in_valid;
  logic        in_sym;
  logic        in_train;
  logic [31:0] in_data [4];
  logic [3:0]  cfg_window;
  logic        edge_garbage;   // drive the unused edge inputs with valid data
  int          done_delay;     // cycles from inv_start to inv_done

  // QUARTER SIGNALS
  logic        train_valid [4];
  logic        train_col_y [4];
  logic        s0_bank [4];
  logic        s0_identity [4];
  logic        inv_start [4];
  logic        inv_done [4];
  logic        inv_bank [4];
  logic        sts_coef_valid [4];
  logic        sts_busy [4];
  logic        sts_bank [4];
  logic        sts_update_done [4];
  logic        sts_drop [4];
  logic        edge_lo_out_valid [4];
  logic [39:0] edge_lo_out_data [4];
  logic        edge_hi_out_valid [4];
  logic [39:0] edge_hi_out_data [4];
  logic        edge_lo_in_valid [4];
  logic [39:0] edge_lo_in_data [4];
  logic        edge_hi_in_valid [4];
  logic [39:0] edge_hi_in_data [4];
  logic        col_rd_en [4];
  logic [6:0]  col_rd_addr [4];
  logic [63:0] col_x_rdata [4];
  logic [63:0] col_y_rdata [4];
  logic        ram_we [4][2];
  logic        ram_ce [4][2];
  logic [6:0]  ram_addr [4][2];
  logic [63:0] ram_wdata [4][2];

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic        s0_valid;
    logic        s0_sym;
    logic        s0_train;
    logic [31:0] s0_data;
    logic [6:0]  s0_k;
    logic [1:0]  s0_ref;
    logic        s0_pilot;
    logic [3:0]  train_window;
    logic        ls_valid;
    logic        ls_col_y;
    logic [6:0]  ls_k;
    logic [39:0] ls_data;

    feq_in u_in (
      .clk      (clk),
      .rst_n    (reset_n),
      .part_id  (2'(q)),
      .in_valid (in_valid),
      .in_sym   (in_sym),
      .in_train (in_train),
      .in_data  (in_data[q]),
      .s0_valid (s0_valid),
      .s0_sym   (s0_sym),
      .s0_train (s0_train),
      .s0_data  (s0_data),
      .s0_k     (s0_k),
      .s0_ref   (s0_ref),
      .s0_pilot (s0_pilot)
    );

    feq_ctrl u_ctrl (
      .clk             (clk),
      .rst_n           (reset_n),
      .cfg_window      (cfg_window),
      .s0_valid        (s0_valid),
      .s0_sym          (s0_sym),
      .s0_train        (s0_train),
      .s0_k            (s0_k),
      .s0_bank         (s0_bank[q]),
      .s0_identity     (s0_identity[q]),
      .train_valid     (train_valid[q]),
      .train_col_y     (train_col_y[q]),
      .train_window    (train_window),
      .inv_start       (inv_start[q]),
      .inv_done        (inv_done[q]),
      .inv_bank        (inv_bank[q]),
      .sts_coef_valid  (sts_coef_valid[q]),
      .sts_busy        (sts_busy[q]),
      .sts_bank        (sts_bank[q]),
      .sts_update_done (sts_update_done[q]),
      .sts_drop        (sts_drop[q])
    );

    feq_ls u_ls (
      .clk         (clk),
      .rst_n       (reset_n),
      .s0_valid    (s0_valid),
      .s0_data     (s0_data),
      .s0_k        (s0_k),
      .s0_ref      (s0_ref),
      .train_valid (train_valid[q]),
      .train_col_y (train_col_y[q]),
      .ls_valid    (ls_valid),
      .ls_col_y    (ls_col_y),
      .ls_k        (ls_k),
      .ls_data     (ls_data)
    );

    feq_avg u_avg (
      .clk               (clk),
      .rst_n             (reset_n),
      .scan_en           (1'b0),
      .part_id           (2'(q)),
      .window            (train_window),
      .ls_valid          (ls_valid),
      .ls_col_y          (ls_col_y),
      .ls_k              (ls_k),
      .ls_data           (ls_data),
      .edge_lo_in_valid  (edge_lo_in_valid[q]),
      .edge_lo_in_data   (edge_lo_in_data[q]),
      .edge_hi_in_valid  (edge_hi_in_valid[q]),
      .edge_hi_in_data   (edge_hi_in_data[q]),
      .edge_lo_out_valid (edge_lo_out_valid[q]),
      .edge_lo_out_data  (edge_lo_out_data[q]),
      .edge_hi_out_valid (edge_hi_out_valid[q]),
      .edge_hi_out_data  (edge_hi_out_data[q]),
      .col_rd_en         (col_rd_en[q]),
      .col_rd_addr       (col_rd_addr[q]),
      .col_x_rdata       (col_x_rdata[q]),
      .col_y_rdata       (col_y_rdata[q])
    );

    // COLUMN MEMORY PORTS
    assign ram_ce[q][0] = u_avg.u_col_x.ce;
    assign ram_we[q][0] = u_avg.u_col_x.we;
    assign ram_addr[q][0] = u_avg.u_col_x.addr;
    assign ram_wdata[q][0] = u_avg.u_col_x.wdata;
    assign ram_ce[q][1] = u_avg.u_col_y.ce;
    assign ram_we[q][1] = u_avg.u_col_y.we;
    assign ram_addr[q][1] = u_avg.u_col_y.addr;
    assign ram_wdata[q][1] = u_avg.u_col_y.wdata;

    // INVERSION STAND-IN
    // Reads both columns from the cycle after inv_start and reports done
    // done_delay cycles after inv_start.
    int   inv_count;
    int   inv_delay;
    logic inv_running;

    always @(posedge clk) begin
      if (!reset_n) begin
        inv_running <= 1'b0;
        inv_done[q] <= 1'b0;
        col_rd_en[q] <= 1'b0;
        inv_count <= 0;
      end else begin
        inv_done[q] <= inv_running && (inv_count == inv_delay - 1);
        if (inv_start[q]) begin
          inv_running <= 1'b1;
          inv_count <= 1;
          inv_delay <= done_delay;
          col_rd_en[q] <= 1'b1;
          col_rd_addr[q] <= 7'd0;
        end else if (inv_running) begin
          inv_count <= inv_count + 1;
          if (inv_count == inv_delay - 1) begin
            inv_running <= 1'b0;
          end
          col_rd_en[q] <= col_rd_en[q] && (col_rd_addr[q] != 7'd127);
          col_rd_addr[q] <= col_rd_addr[q] + 7'd1;
        end
      end
    end
  end

  // EDGE LINKS, TWO REGISTERS AS IN THE TOP
  logic        up_valid [4][2];
  logic [39:0] up_data [4][2];
  logic        down_valid [4][2];
  logic [39:0] down_data [4][2];
  logic [39:0] garbage;

  always @(posedge clk) begin
    garbage <= 40'({$urandom(), $urandom()});
    for (int q = 0; q < 4; q++) begin
      up_valid[q][0] <= edge_hi_out_valid[q];
      up_data[q][0] <= edge_hi_out_data[q];
      up_valid[q][1] <= up_valid[q][0];
      up_data[q][1] <= up_data[q][0];
      down_valid[q][0] <= edge_lo_out_valid[q];
      down_data[q][0] <= edge_lo_out_data[q];
      down_valid[q][1] <= down_valid[q][0];
      down_data[q][1] <= down_data[q][0];
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (q == 0) begin
        edge_lo_in_valid[q] = edge_garbage;
        edge_lo_in_data[q] = garbage;
      end else begin
        edge_lo_in_valid[q] = up_valid[q-1][1];
        edge_lo_in_data[q] = up_data[q-1][1];
      end
      if (q == 3) begin
        edge_hi_in_valid[q] = edge_garbage;
        edge_hi_in_data[q] = ~garbage;
      end else begin
        edge_hi_in_valid[q] = down_valid[q+1][1];
        edge_hi_in_data[q] = down_data[q+1][1];
      end
    end
  end

  // MODEL STAGE 0
  logic        m0_valid;
  logic        m0_sym;
  logic        m0_train;
  logic [31:0] m0_data [4];
  logic [3:0]  m0_cfg;

  always @(posedge clk) begin
    m0_valid <= reset_n & in_valid;
    m0_sym <= in_sym;
    m0_train <= in_train;
    m0_data <= in_data;
    m0_cfg <= cfg_window;
  end

  // MODEL STATE
  bit          prbs [1024];
  int          errors = 0;
  int          model_k;
  bit          x_held;
  bit          busy;
  bit          done_seen;
  bit          bank;
  bit          coef_valid;
  bit          open;
  bit          open_col_y;
  int          pair_window;
  int          expect_inv_start;
  bit          expect_drop;
  bit          expect_update_done;
  int          symbol_t0;
  logic [31:0] symbol_lanes [4][128];
  logic [63:0] pair_words [2][4][128];

  // Column write windows, one per column.
  bit          window_open [2];
  int          window_t0 [2];
  int          window_end [2];
  int          window_deadline [2];
  int          ignore_until [2];
  int          released_until;
  bit          released_pending [4][128];  // writes still due from a released X symbol
  logic [63:0] window_words [2][4][128];
  int          write_cycle [4][2][128];
  logic [63:0] write_data [4][2][128];
  int          write_order [4][2][$];
  int          late_offset [8];

  // Edge bursts expected, one entry per completed training symbol.
  typedef struct {
    int          t0;
    bit          col_y;
    bit          released;
    logic [39:0] low [4][4];
    logic [39:0] high [4][4];
  } burst_t;

  burst_t      bursts [$];

  // Counters for the summary.
  int          count_pairs;
  int          count_drops;
  int          count_swaps;
  int          count_words;
  int          count_reads;
  int          count_bursts;
  int          count_released_low;
  int          windows_seen [10];
  int          done_at;
  int          swap_offsets [5];  // symbol start minus the inv_done cycle, 4 for later
  int          swaps_by_training;
  int          starts_before_done;
  int          bad_bins [2][$];   // global bins of words unlike the model

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string bin_ranges(input int numbers [$]);
    string text;
    int    first;
    if (numbers.size() == 0) begin
      return "none";
    end
    numbers.sort();
    text = "";
    first = numbers[0];
    for (int n = 0; n < numbers.size(); n++) begin
      if (n == numbers.size() - 1 || numbers[n+1] != numbers[n] + 1) begin
        if (text != "") text = {text, " "};
        text = {text, (first == numbers[n]) ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, numbers[n])};
        if (n < numbers.size() - 1) first = numbers[n+1];
      end
    end
    return text;
  endfunction

  function automatic void clear_writes(input int col);
    for (int q = 0; q < 4; q++) begin
      write_order[q][col].delete();
      for (int a = 0; a < 128; a++) begin
        write_cycle[q][col][a] = -1;
      end
    end
  endfunction

  // Compute the column words and bursts of the training symbol that just ended.
  function automatic void finish_symbol(input int tend);
    int     parts [512][4];
    burst_t burst;
    int     col;
    col = open_col_y ? 1 : 0;
    symbol_estimates(symbol_lanes, prbs, parts);
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 128; k++) begin
        window_words[col][q][k] = column_word(parts, 128 * q + k, pair_window);
        pair_words[col][q][k] = window_words[col][q][k];
      end
      for (int i = 0; i < 4; i++) begin
        burst.low[q][i] = edge_word(parts, 128 * q + i);
        burst.high[q][i] = edge_word(parts, 128 * q + 124 + i);
      end
    end
    burst.t0 = symbol_t0;
    burst.col_y = open_col_y;
    burst.released = 0;
    bursts.push_back(burst);
    window_end[col] = tend;
    window_deadline[col] = tend + 39;
  endfunction

  // Check every word of a column window once its deadline has passed.
  function automatic void check_window(input int col);
    int expected_order [128];
    for (int a = 0; a < 120; a++) begin
      expected_order[a] = a + 4;
    end
    for (int a = 0; a < 4; a++) begin
      expected_order[120 + a] = 124 + a;
      expected_order[124 + a] = a;
    end
    for (int q = 0; q < 4; q++) begin
      for (int a = 0; a < 128; a++) begin
        if (write_cycle[q][col][a] < 0) begin
          fail($sformatf("quarter %0d column %0d address %0d never written", q, col, a));
        end else begin
          count_words++;
          if (write_data[q][col][a] !== window_words[col][q][a]) begin
            fail($sformatf("quarter %0d column %0d address %0d wrote %h, model %h (W %0d)", q, col, a,
                           write_data[q][col][a], window_words[col][q][a], pair_window));
            bad_bins[col].push_back(128 * q + a);
          end
          if (write_cycle[q][col][a] <= window_t0[col] || write_cycle[q][col][a] > window_deadline[col]) begin
            fail($sformatf("quarter %0d column %0d address %0d written in cycle %0d, outside %0d to %0d",
                           q, col, a, write_cycle[q][col][a], window_t0[col], window_deadline[col]));
          end
          if (write_cycle[q][col][a] != write_cycle[0][col][a]) begin
            fail($sformatf("quarter %0d writes address %0d in another cycle than quarter 0", q, a));
          end
        end
      end
      if (write_order[q][col].size() != 128) begin
        fail($sformatf("quarter %0d column %0d: %0d writes", q, col, write_order[q][col].size()));
      end else begin
        for (int n = 0; n < 128; n++) begin
          if (write_order[q][col][n] != expected_order[n]) begin
            fail($sformatf("quarter %0d column %0d: write %0d is address %0d", q, col, n, write_order[q][col][n]));
            break;
          end
        end
      end
    end
    for (int n = 0; n < 8; n++) begin
      int offset;
      offset = write_cycle[0][col][expected_order[120 + n]] - window_end[col];
      if (late_offset[n] < 0) begin
        late_offset[n] = offset;
      end else if (late_offset[n] != offset) begin
        fail($sformatf("late write %0d at offset %0d, earlier %0d", n, offset, late_offset[n]));
      end
    end
    window_open[col] = 0;
  endfunction

  function automatic void model_reset();
    model_k = 0;
    x_held = 0;
    busy = 0;
    done_seen = 0;
    bank = 0;
    coef_valid = 0;
    open = 0;
    open_col_y = 0;
    expect_inv_start = -1;
    expect_drop = 0;
    expect_update_done = 0;
    released_until = -1;
    bursts.delete();
    for (int col = 0; col < 2; col++) begin
      window_open[col] = 0;
      ignore_until[col] = cycle + 2;
      clear_writes(col);
    end
  endfunction

  initial begin
    prbs_bits(prbs);
    for (int n = 0; n < 8; n++) begin
      late_offset[n] = -1;
    end
  end

  // CHECKER
  int  previous_rd_addr [4];
  bit  previous_rd_en [4];
  bit  reset_seen;

  always @(posedge clk) begin
    if (!reset_n) begin
      model_reset();
      reset_seen = 1;
      for (int q = 0; q < 4; q++) begin
        previous_rd_en[q] = 0;
      end
    end else if (reset_seen) begin
      // STATUS REGISTERS OF THE PREVIOUS CYCLE
      for (int q = 0; q < 4; q++) begin
        if (sts_drop[q] !== expect_drop) fail($sformatf("quarter %0d sts_drop %b", q, sts_drop[q]));
        if (sts_update_done[q] !== expect_update_done) fail($sformatf("quarter %0d sts_update_done %b", q, sts_update_done[q]));
        if (sts_busy[q] !== busy) fail($sformatf("quarter %0d sts_busy %b", q, sts_busy[q]));
        if (sts_bank[q] !== bank) fail($sformatf("quarter %0d sts_bank %b", q, sts_bank[q]));
        if (sts_coef_valid[q] !== coef_valid) fail($sformatf("quarter %0d sts_coef_valid %b", q, sts_coef_valid[q]));
      end
      expect_drop = 0;
      expect_update_done = 0;

      // PAIR DECISIONS AT STAGE 0
      // The bank being written stays until the end of the swap cycle.
      for (int q = 0; q < 4; q++) begin
        if (inv_bank[q] !== !bank) fail($sformatf("quarter %0d inv_bank %b", q, inv_bank[q]));
      end
      if (inv_done[0] && busy) begin
        done_seen = 1;
        done_at = cycle;
      end
      if (m0_valid && m0_sym) begin
        bit swap;
        model_k = 0;
        if (open) begin
          ignore_until[open_col_y] = cycle + 14;
          window_open[open_col_y] = 0;
          if (open_col_y) begin
            busy = 0;
            done_seen = 0;
          end else begin
            x_held = 0;
          end
          open = 0;
        end
        swap = busy && done_seen;
        if (busy && !done_seen && g_quarter[0].inv_running && g_quarter[0].inv_count == g_quarter[0].inv_delay - 1) begin
          starts_before_done++;
        end
        if (swap) begin
          swap_offsets[(cycle - done_at > 4) ? 4 : cycle - done_at]++;
          if (m0_train) begin
            swaps_by_training++;
          end
          bank = !bank;
          coef_valid = 1;
          busy = 0;
          done_seen = 0;
          expect_update_done = 1;
          count_swaps++;
        end
        if (m0_train) begin
          if (busy) begin
            expect_drop = 1;
          end else begin
            open = 1;
            open_col_y = x_held;
            if (!x_held) begin
              x_held = 1;
              pair_window = clamp_window(int'(m0_cfg));
            end else begin
              x_held = 0;
              busy = 1;
              count_pairs++;
              windows_seen[pair_window]++;
            end
            // An X symbol given up just after its last beat still has writes
            // to come after the next X symbol has started, to addresses that
            // the new symbol writes only after its own last beat. The new
            // symbol also fills column X's copy of the first bins, so the
            // low burst beats still due from the released symbol are not
            // compared. Only the released symbol's own words use them.
            if (window_open[open_col_y] && !open_col_y) begin
              released_until = window_deadline[0];
              foreach (bursts[n]) begin
                if (!bursts[n].col_y) bursts[n].released = 1;
              end
              for (int q = 0; q < 4; q++) begin
                for (int a = 0; a < 128; a++) begin
                  released_pending[q][a] = write_cycle[q][0][a] < 0;
                end
              end
            end else if (window_open[open_col_y]) begin
              fail("column window still open at the next accepted symbol");
            end
            window_open[open_col_y] = 1;
            window_t0[open_col_y] = cycle;
            window_deadline[open_col_y] = cycle + 200;
            clear_writes(int'(open_col_y));
            symbol_t0 = cycle;
          end
        end else if (x_held) begin
          x_held = 0;
          expect_drop = 1;
        end
        if (expect_drop) begin
          count_drops++;
        end
      end else if (m0_valid) begin
        model_k++;
      end

      if (m0_valid && open) begin
        for (int q = 0; q < 4; q++) begin
          symbol_lanes[q][model_k] = m0_data[q];
        end
      end

      // BEAT OUTPUTS
      for (int q = 0; q < 4; q++) begin
        if (train_valid[q] !== (m0_valid && open)) fail($sformatf("quarter %0d train_valid %b", q, train_valid[q]));
        if (open && train_col_y[q] !== open_col_y) fail($sformatf("quarter %0d train_col_y %b", q, train_col_y[q]));
        if (m0_valid && s0_bank[q] !== bank) fail($sformatf("quarter %0d s0_bank %b", q, s0_bank[q]));
        if (m0_valid && s0_identity[q] !== !coef_valid) fail($sformatf("quarter %0d s0_identity %b", q, s0_identity[q]));
        if (inv_start[q] !== (cycle == expect_inv_start)) fail($sformatf("quarter %0d inv_start %b, expected in %0d", q, inv_start[q], expect_inv_start));
        if (inv_done[q] !== inv_done[0]) fail($sformatf("quarter %0d inv_done differs", q));
      end

      if (m0_valid && open && model_k == 127) begin
        finish_symbol(cycle);
        if (open_col_y) begin
          expect_inv_start = cycle + 40;
        end
        open = 0;
      end

      // COLUMN WRITES
      for (int q = 0; q < 4; q++) begin
        for (int col = 0; col < 2; col++) begin
          if (ram_ce[q][col] && ram_we[q][col]) begin
            if (cycle < ignore_until[col]) begin
            end else if (col == 0 && cycle <= released_until && released_pending[q][ram_addr[q][col]]) begin
              released_pending[q][ram_addr[q][col]] = 0;
            end else if (!window_open[col]) begin
              fail($sformatf("quarter %0d column %0d write of address %0d with no training symbol", q, col, ram_addr[q][col]));
            end else if (write_cycle[q][col][ram_addr[q][col]] >= 0) begin
              fail($sformatf("quarter %0d column %0d address %0d written twice", q, col, ram_addr[q][col]));
            end else begin
              write_cycle[q][col][ram_addr[q][col]] = cycle;
              write_data[q][col][ram_addr[q][col]] = ram_wdata[q][col];
              write_order[q][col].push_back(int'(ram_addr[q][col]));
            end
          end
        end
      end
      for (int col = 0; col < 2; col++) begin
        if (window_open[col] && cycle == window_deadline[col]) begin
          check_window(col);
        end
      end

      // READS BY THE INVERSION STAND-IN
      for (int q = 0; q < 4; q++) begin
        if (previous_rd_en[q]) begin
          count_reads++;
          if (col_x_rdata[q] !== pair_words[0][q][previous_rd_addr[q]]) begin
            fail($sformatf("quarter %0d column X read of %0d gave %h, model %h", q, previous_rd_addr[q],
                           col_x_rdata[q], pair_words[0][q][previous_rd_addr[q]]));
          end
          if (col_y_rdata[q] !== pair_words[1][q][previous_rd_addr[q]]) begin
            fail($sformatf("quarter %0d column Y read of %0d gave %h, model %h", q, previous_rd_addr[q],
                           col_y_rdata[q], pair_words[1][q][previous_rd_addr[q]]));
          end
        end
        previous_rd_en[q] = col_rd_en[q];
        previous_rd_addr[q] = int'(col_rd_addr[q]);
        if (col_rd_en[q] && (ram_we[q][0] || ram_we[q][1])) begin
          fail($sformatf("quarter %0d column write during an inversion read", q));
        end
      end

      // EDGE BURSTS
      for (int q = 0; q < 4; q++) begin
        bit          expect_valid;
        bit          expect_released;
        logic [39:0] expect_low;
        logic [39:0] expect_high;
        expect_valid = 0;
        expect_released = 0;
        foreach (bursts[n]) begin
          int step;
          step = cycle - bursts[n].t0;
          if (step >= 131 && step <= 134) begin
            expect_valid = 1;
            expect_released = bursts[n].released;
            expect_low = bursts[n].low[q][step-131];
            expect_high = bursts[n].high[q][step-131];
          end
        end
        if (edge_lo_out_valid[q] !== expect_valid || edge_hi_out_valid[q] !== expect_valid) begin
          fail($sformatf("quarter %0d edge valid %b %b, expected %b", q, edge_lo_out_valid[q], edge_hi_out_valid[q], expect_valid));
        end else if (expect_valid) begin
          count_bursts++;
          if (expect_released) begin
            count_released_low++;
          end else if (edge_lo_out_data[q] !== expect_low) fail($sformatf("quarter %0d edge_lo_out %h, model %h", q, edge_lo_out_data[q], expect_low));
          if (edge_hi_out_data[q] !== expect_high) fail($sformatf("quarter %0d edge_hi_out %h, model %h", q, edge_hi_out_data[q], expect_high));
        end
      end
      while (bursts.size() > 0 && cycle - bursts[0].t0 > 134) begin
        void'(bursts.pop_front());
      end
    end
  end

  // STIMULUS
  int now = 0;  // the cycle being driven

  // Inputs change at the falling edge, clear of the registers.
  task automatic tick();
    @(negedge clk);
    now++;
  endtask

  function automatic logic [7:0] random_field(input int kind);
    int pick;
    if (kind == 1) begin
      return 8'h80;
    end
    pick = $urandom_range(0, 15);
    case (pick)
      0:       return 8'h80;
      1:       return 8'h7F;
      2:       return 8'h81;
      default: return 8'($urandom());
    endcase
  endfunction

  // One symbol from the current cycle; beats stops it early.
  task automatic send_symbol(input bit train, input int kind = 0, input int beats = 128);
    for (int k = 0; k < beats; k++) begin
      in_valid = 1'b1;
      in_sym = k == 0;
      in_train = train;
      for (int q = 0; q < 4; q++) begin
        in_data[q] = {random_field(kind), random_field(kind), random_field(kind), random_field(kind)};
      end
      tick();
    end
    in_valid = 1'b0;
    in_sym = 1'b0;
    in_train = 1'b0;
    in_data = '{default: 32'hxxxxxxxx};
  endtask

  task automatic idle(input int cycles);
    in_valid = 1'b0;
    repeat (cycles) tick();
  endtask

  task automatic idle_until(input int target);
    in_valid = 1'b0;
    while (now < target) tick();
  endtask

  // Beat 0 at stage 0 in cycle s means the port in cycle s - 1.
  task automatic start_at_stage0(input int s);
    idle_until(s - 1);
  endtask

  // Send a pair and return the cycle in which inv_done will be high. The Y
  // symbol's last beat is at the port in cycle now - 1, at stage 0 in now.
  task automatic send_pair(input int setting, input int gap, output int done_cycle, input int kind = 0);
    cfg_window = 4'(setting);
    send_symbol(1'b1, kind);
    if ($urandom_range(0, 3) == 0) begin
      cfg_window = 4'($urandom_range(0, 15));
    end
    idle(gap);
    send_symbol(1'b1, kind);
    done_cycle = now + 40 + done_delay;
  endtask

  task automatic expect_counts(input string name, input int pairs, input int drops, input int swaps,
                               input int pairs_before, input int drops_before, input int swaps_before);
    if (count_pairs - pairs_before != pairs || count_drops - drops_before != drops || count_swaps - swaps_before != swaps) begin
      fail($sformatf("%s: %0d pairs, %0d drops, %0d swaps; expected %0d, %0d, %0d", name,
                     count_pairs - pairs_before, count_drops - drops_before, count_swaps - swaps_before,
                     pairs, drops, swaps));
    end
  endtask

  // FEW CYCLES BETWEEN TWO TRAINING SYMBOLS
  // A data symbol, then X1 and a separator of the given cycles before X2 and
  // Y2. A short training symbol is taken as Y and given up, so X2 and Y2
  // make the pair. A short data symbol discards X1, with the same pair. Idle
  // cycles keep X1, so X1 and X2 make the pair and Y2 is dropped. The last
  // two separators are a one-beat symbol followed by idle cycles. Every
  // word of the pair is checked in both the column writes and the reads.
  localparam int SHORT_TRAINING = 0;
  localparam int SHORT_DATA = 1;
  localparam int IDLE = 2;
  localparam int TRAINING_BEAT_IDLE = 3;
  localparam int DATA_BEAT_IDLE = 4;

  int    separated_cases;
  int    separated_failures;

  task automatic separated_pair(input int separator, input int cycles, input int setting);
    int    done_cycle;
    int    p0;
    int    d0;
    int    s0;
    int    words0;
    int    reads0;
    int    errors0;
    string name;
    case (separator)
      SHORT_TRAINING:     name = $sformatf("%0d-beat training symbol, W %0d", cycles, setting);
      SHORT_DATA:         name = $sformatf("%0d-beat data symbol, W %0d", cycles, setting);
      IDLE:               name = $sformatf("%0d idle cycles, W %0d", cycles, setting);
      TRAINING_BEAT_IDLE: name = $sformatf("1-beat training symbol and %0d idle cycles, W %0d", cycles - 1, setting);
      default:            name = $sformatf("1-beat data symbol and %0d idle cycles, W %0d", cycles - 1, setting);
    endcase
    p0 = count_pairs;
    d0 = count_drops;
    s0 = count_swaps;
    words0 = count_words;
    reads0 = count_reads;
    errors0 = errors;
    bad_bins[0].delete();
    bad_bins[1].delete();
    done_delay = 200;
    cfg_window = 4'(setting);

    send_symbol(1'b0);
    send_symbol(1'b1);
    case (separator)
      SHORT_TRAINING:     send_symbol(1'b1, 0, cycles);
      SHORT_DATA:         send_symbol(1'b0, 0, cycles);
      IDLE:               idle(cycles);
      TRAINING_BEAT_IDLE: begin
        send_symbol(1'b1, 0, 1);
        idle(cycles - 1);
      end
      default: begin
        send_symbol(1'b0, 0, 1);
        idle(cycles - 1);
      end
    endcase
    send_symbol(1'b1);
    send_symbol(1'b1);
    done_cycle = now + 40 + done_delay;
    start_at_stage0(done_cycle + 1);
    send_symbol(1'b0);
    idle(20);

    if (separator == SHORT_TRAINING || separator == TRAINING_BEAT_IDLE) begin
      expect_counts(name, 2, 0, 1, p0, d0, s0);
    end else begin
      expect_counts(name, 1, 1, 1, p0, d0, s0);
    end
    if (count_words - words0 != 2 * 4 * 128 || count_reads - reads0 != 4 * 128) begin
      fail($sformatf("%s: %0d column words and %0d reads checked, 1024 and 512 expected", name,
                     count_words - words0, count_reads - reads0));
    end
    separated_cases++;
    if (errors != errors0) begin
      separated_failures++;
      $display("MISMATCH %s: column X bins %s, column Y bins %s", name, bin_ranges(bad_bins[0]),
               bin_ranges(bad_bins[1]));
    end
  endtask

  int separated_windows [$] = '{1, 2, 5, 8, 9};

  int settings [$] = '{1, 2, 8, 9, 1, 2, 8, 9, 3, 4, 5, 6, 7, 0, 15, 9, 1};

  initial begin
    int done_cycle;
    int p0;
    int d0;
    int s0;
    int offset;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sym = 1'b0;
    in_train = 1'b0;
    cfg_window = 4'd5;
    edge_garbage = 1'b0;
    done_delay = 2496;
    idle(50);
    rst_n = 1'b1;
    idle(10);

    // PAIRS OVER THE WINDOW SETTINGS
    // Each next pair starts near the swap, from one cycle before it to three after.
    p0 = count_pairs;
    d0 = count_drops;
    s0 = count_swaps;
    foreach (settings[n]) begin
      edge_garbage = n % 3 == 2;
      done_delay = (n % 4 == 0) ? 2496 : $urandom_range(140, 400);
      send_pair(settings[n], (n % 5 == 1) ? $urandom_range(1, 6) : 0, done_cycle, (n == 3) ? 1 : 0);
      if (n % 2 == 1) begin
        send_symbol(1'b0);
      end
      offset = $urandom_range(0, 4) - 1;
      start_at_stage0(done_cycle + offset);
      if (offset < 0) begin
        send_symbol(1'b0);
      end
    end
    send_symbol(1'b0);
    idle(100);
    expect_counts("window settings", settings.size(), 0, settings.size(), p0, d0, s0);
    edge_garbage = 1'b0;

    // LONE TRAINING SYMBOL
    p0 = count_pairs;
    d0 = count_drops;
    s0 = count_swaps;
    cfg_window = 4'd9;
    send_symbol(1'b1);
    send_symbol(1'b0);
    idle(20);
    send_symbol(1'b1);
    idle(300);
    send_symbol(1'b0);
    idle(200);
    expect_counts("lone", 0, 2, 0, p0, d0, s0);

    // THREE IN A ROW
    p0 = count_pairs;
    d0 = count_drops;
    s0 = count_swaps;
    done_delay = 300;
    cfg_window = 4'd8;
    send_symbol(1'b1);
    send_symbol(1'b1);
    done_cycle = now + 40 + done_delay;
    send_symbol(1'b1);
    start_at_stage0(done_cycle + 5);
    send_symbol(1'b0);
    idle(200);
    expect_counts("three in a row", 1, 1, 1, p0, d0, s0);

    // PAIR DURING AN UPDATE, THEN SWAP OFFSETS
    p0 = count_pairs;
    d0 = count_drops;
    s0 = count_swaps;
    done_delay = 2496;
    cfg_window = 4'd2;
    send_pair(2, 0, done_cycle);
    idle(100);
    send_symbol(1'b1);
    send_symbol(1'b1);
    idle(500);
    send_symbol(1'b1);
    idle(3);
    send_symbol(1'b1);
    start_at_stage0(done_cycle - 1);
    send_symbol(1'b1);
    send_symbol(1'b0);
    idle(200);
    expect_counts("pair during update", 1, 5, 1, p0, d0, s0);

    p0 = count_pairs;
    d0 = count_drops;
    s0 = count_swaps;
    done_delay = 150;
    send_pair(1, 0, done_cycle);
    start_at_stage0(done_cycle);
    send_symbol(1'b0);
    send_pair(9, 2, done_cycle);
    start_at_stage0(done_cycle + 1);
    send_symbol(1'b0);
    idle(50);
    expect_counts("swap offsets", 2, 0, 2, p0, d0, s0);

    // MALFORMED SYMBOLS
    p0 = count_pairs;
    d0 = count_drops;
    s0 = count_swaps;
    done_delay = 200;
    send_symbol(1'b1);
    send_symbol(1'b1, 0, 60);
    send_pair(8, 0, done_cycle);
    start_at_stage0(done_cycle + 2);
    send_symbol(1'b1, 0, 90);
    send_pair(9, 0, done_cycle);
    start_at_stage0(done_cycle);
    send_symbol(1'b0);
    idle(50);
    expect_counts("cut short", 3, 0, 2, p0, d0, s0);

    // RESET DURING A PAIR
    done_delay = 180;
    send_symbol(1'b1);
    send_symbol(1'b1, 0, 70);
    rst_n = 1'b0;
    send_symbol(1'b1, 0, 58);
    idle(45);
    rst_n = 1'b1;
    idle(3);
    for (int q = 0; q < 4; q++) begin
      if (s0_identity[q] !== 1'b1 || sts_coef_valid[q] !== 1'b0 || sts_bank[q] !== 1'b0) begin
        fail($sformatf("quarter %0d not back to identity after reset", q));
      end
    end
    p0 = count_pairs;
    d0 = count_drops;
    s0 = count_swaps;
    send_pair(9, 0, done_cycle);
    start_at_stage0(done_cycle);
    send_pair(8, 0, done_cycle);
    start_at_stage0(done_cycle);
    send_symbol(1'b0);
    idle(50);
    expect_counts("after reset", 2, 0, 2, p0, d0, s0);

    // FEW CYCLES BETWEEN TWO TRAINING SYMBOLS
    // First a two-beat Y symbol at W 5, then every separator of 1 to 5
    // cycles over the windows.
    separated_pair(SHORT_TRAINING, 2, 5);
    for (int separator = SHORT_TRAINING; separator <= DATA_BEAT_IDLE; separator++) begin
      for (int cycles = (separator >= TRAINING_BEAT_IDLE) ? 2 : 1; cycles <= 5; cycles++) begin
        foreach (separated_windows[n]) begin
          edge_garbage = n % 2 == 1;
          separated_pair(separator, cycles, separated_windows[n]);
        end
      end
    end
    edge_garbage = 1'b0;
    $display("X1 to X2 in 1 to 5 cycles: %0d cases, %0d with errors", separated_cases, separated_failures);

    // SUMMARY
    $display("pairs %0d, drops %0d, swaps %0d, column words checked %0d, reads %0d, burst beats %0d",
             count_pairs, count_drops, count_swaps, count_words, count_reads, count_bursts);
    $display("low burst beats of released X symbols, not compared: %0d", count_released_low);
    $display("pairs by window: W1 %0d, W2 %0d, W3 %0d, W4 %0d, W5 %0d, W6 %0d, W7 %0d, W8 %0d, W9 %0d",
             windows_seen[1], windows_seen[2], windows_seen[3], windows_seen[4], windows_seen[5],
             windows_seen[6], windows_seen[7], windows_seen[8], windows_seen[9]);
    $display("late writes (124 to 127, 0 to 3) in cycles %0d %0d %0d %0d %0d %0d %0d %0d after the last beat",
             late_offset[0], late_offset[1], late_offset[2], late_offset[3],
             late_offset[4], late_offset[5], late_offset[6], late_offset[7]);
    $display("swaps 0, 1, 2, 3, 4+ cycles after inv_done: %0d %0d %0d %0d %0d; by a training symbol %0d; starts one cycle early %0d",
             swap_offsets[0], swap_offsets[1], swap_offsets[2], swap_offsets[3], swap_offsets[4],
             swaps_by_training, starts_before_done);
    for (int n = 0; n < 4; n++) begin
      if (swap_offsets[n] == 0) fail($sformatf("no swap %0d cycles after inv_done", n));
    end
    if (swaps_by_training == 0 || starts_before_done == 0) fail("swap cases not covered");
    for (int w = 1; w < 10; w++) begin
      if (windows_seen[w] == 0) fail($sformatf("no pair with W %0d", w));
    end
    if (errors == 0 && count_words > 0) begin
      $display("PASS tb_front");
    end else begin
      $display("FAIL tb_front: %0d errors", errors);
    end
    $finish;
  end

endmodule
