// Unit testbench of the power copy's inversion unit, with its column memories written and read as in the partition.
module tb_feq_inv_power;

  parameter int INV_MULTS = 2;
  parameter int RUNS = 33;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic        done;
  logic        col_rd_en;
  logic [6:0]  col_rd_addr;
  logic        col_wr;
  logic        col_wr_next;
  logic [63:0] col_x_rdata;
  logic [63:0] col_y_rdata;
  logic        coef_wr_en;
  logic [6:0]  coef_wr_addr;
  logic [95:0] coef_wr_data;

  feq_inv #(
    .INV_MULTS (INV_MULTS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .done         (done),
    .col_rd_en    (col_rd_en),
    .col_rd_addr  (col_rd_addr),
    .col_wr       (col_wr),
    .col_wr_next  (col_wr_next),
    .col_x_rdata  (col_x_rdata),
    .col_y_rdata  (col_y_rdata),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // SCHEDULE
  function automatic int ceil_div(int n, int m);
    return (n + m - 1) / m;
  endfunction

  localparam int DET_SLOTS = ceil_div(64, INV_MULTS);
  localparam int COEF_SLOTS = ceil_div(128, INV_MULTS);
  localparam int GROUP_CYCLES = DET_SLOTS + ceil_div(16, INV_MULTS) + 2 * ceil_div(8, INV_MULTS)
                              + ceil_div(16, INV_MULTS) + COEF_SLOTS + 36;
  localparam int UPDATE_CYCLES = 16 * GROUP_CYCLES;
  localparam int COEF_OFFSET = GROUP_CYCLES - 6 - COEF_SLOTS;
  localparam int UPDATE_READS = 256;     // each bin once in each phase that reads

  // Bin whose words the unit takes in each cycle of an update, counted from the
  // start pulse, or -1. Each issue cycle of the determinant and coefficient
  // phases takes the words of the newest bin among its products, which the
  // sequencer asked for two cycles before.
  int operand_bin [UPDATE_CYCLES + 2];
  int release13_reads;

  function automatic int newest_bin(int slot, int products, int per_bin);
    int last;
    last = (slot + 1) * INV_MULTS - 1;
    return ((last < products) ? last : products - 1) / per_bin;
  endfunction

  initial begin
    release13_reads = 0;
    for (int c = 0; c < UPDATE_CYCLES + 2; c++) begin
      operand_bin[c] = -1;
    end
    for (int g = 0; g < 16; g++) begin
      for (int s = 0; s < DET_SLOTS; s++) begin
        operand_bin[g * GROUP_CYCLES + s + 2] = 8 * g + newest_bin(s, 64, 8);
        release13_reads++;
      end
      for (int s = 0; s < COEF_SLOTS; s++) begin
        operand_bin[g * GROUP_CYCLES + COEF_OFFSET + s + 2] = 8 * g + newest_bin(s, 128, 16);
        release13_reads++;
      end
    end
  end

  // MODEL
  function automatic longint field(logic [63:0] word, int index);
    return longint'($signed(word[16 * index +: 16]));
  endfunction

  function automatic longint saturate12(longint v);
    if (v > 2047) begin
      return 2047;
    end
    if (v < -2048) begin
      return -2048;
    end
    return v;
  endfunction

  function automatic longint round_shift(longint v, int s);
    if (s > 0) begin
      return (v + (longint'(1) <<< (s - 1))) >>> s;
    end
    return v <<< (-s);
  endfunction

  function automatic logic [95:0] model(input logic [63:0] word_x, input logic [63:0] word_y,
                                        output int trace_s, output int trace_g, output bit trace_full);
    longint a_re;
    longint a_im;
    longint c_re;
    longint c_im;
    longint b_re;
    longint b_im;
    longint d_re;
    longint d_im;
    longint det_re;
    longint det_im;
    longint mag;
    int     length;
    int     sh;
    longint dn_re;
    longint dn_im;
    longint q;
    int     g;
    longint xq;
    longint j;
    longint y0;
    longint e;
    longint y1;
    longint iv_re;
    longint iv_im;
    int     s;
    longint u_re [4];
    longint u_im [4];
    longint sign [4];
    logic [95:0] word;

    a_re = field(word_x, 0);
    a_im = field(word_x, 1);
    c_re = field(word_x, 2);
    c_im = field(word_x, 3);
    b_re = field(word_y, 0);
    b_im = field(word_y, 1);
    d_re = field(word_y, 2);
    d_im = field(word_y, 3);
    trace_s = 0;
    trace_g = 0;
    trace_full = 1'b0;

    det_re = (a_re * d_re - a_im * d_im) - (b_re * c_re - b_im * c_im);
    det_im = (a_re * d_im + a_im * d_re) - (b_re * c_im + b_im * c_re);
    if (det_re == 0 && det_im == 0) begin
      return 96'd0;
    end

    mag = (det_re < 0) ? -det_re : det_re;
    if (((det_im < 0) ? -det_im : det_im) > mag) begin
      mag = (det_im < 0) ? -det_im : det_im;
    end
    length = 0;
    while ((longint'(1) <<< length) <= mag) begin
      length++;
    end
    sh = length - 15;
    if (sh >= 0) begin
      dn_re = det_re >>> sh;
      dn_im = det_im >>> sh;
    end else begin
      dn_re = det_re <<< (-sh);
      dn_im = det_im <<< (-sh);
    end

    q = dn_re * dn_re + dn_im * dn_im;
    g = 0;
    while ((q <<< g) < (longint'(1) <<< 31)) begin
      g++;
    end
    xq = (q <<< g) >>> 16;
    trace_g = g;
    trace_full = (dn_re == -32768) || (dn_im == -32768);

    j = (xq >>> 9) & 63;
    y0 = (longint'(1) <<< 23) / (2 * (64 + j) + 1);
    e = ((longint'(1) <<< 32) - xq * y0) >>> 15;
    y1 = (y0 * e) >>> 16;

    iv_re = (dn_re * y1 + (longint'(1) <<< 15)) >>> 16;
    iv_im = (-(dn_im * y1) + (longint'(1) <<< 15)) >>> 16;

    s = sh - g + 10;
    trace_s = s;
    u_re[0] = d_re;
    u_im[0] = d_im;
    sign[0] = 1;
    u_re[1] = b_re;
    u_im[1] = b_im;
    sign[1] = -1;
    u_re[2] = c_re;
    u_im[2] = c_im;
    sign[2] = -1;
    u_re[3] = a_re;
    u_im[3] = a_im;
    sign[3] = 1;
    for (int k = 0; k < 4; k++) begin
      word[24 * k +: 12] = 12'(saturate12(round_shift(sign[k] * (u_re[k] * iv_re - u_im[k] * iv_im), s)));
      word[24 * k + 12 +: 12] = 12'(saturate12(round_shift(sign[k] * (u_re[k] * iv_im + u_im[k] * iv_re), s)));
    end
    return word;
  endfunction

  // STIMULUS CLASSES
  logic [63:0] column_x [128];
  logic [63:0] column_y [128];

  function automatic logic [15:0] pick_value(int kind);
    int choice;
    int range;
    case (kind)
      0: return 16'($urandom);
      1: return 16'($signed(32'($urandom_range(32768)) - 16384));
      2: return 16'($signed(32'($urandom_range(6)) - 3));
      3: begin
        choice = int'($urandom_range(7));
        case (choice)
          0: return 16'h8000;
          1: return 16'h7fff;
          2: return 16'h8001;
          3: return 16'h7ffe;
          4: return 16'hc000;
          5: return 16'h4000;
          6: return 16'h0000;
          default: return 16'($urandom);
        endcase
      end
      default: begin
        range = int'($urandom_range(14));
        return 16'($signed(32'($urandom_range(2 << range)) - (1 << range)));
      end
    endcase
  endfunction

  task automatic fill_bin(int bin, int kind);
    logic [15:0] v [8];
    int          n;
    int          scale;
    case (kind)
      5: begin
        // rank one: b = k a and d = k c
        scale = int'($urandom_range(6)) - 3;
        for (int i = 0; i < 4; i++) begin
          v[i] = 16'($signed(32'($urandom_range(8000)) - 4000));
        end
        v[4] = 16'(scale * $signed(v[0]));
        v[5] = 16'(scale * $signed(v[1]));
        v[6] = 16'(scale * $signed(v[2]));
        v[7] = 16'(scale * $signed(v[3]));
      end
      6: begin
        // det = -1 times a unit: a = n + 1, d = n - 1, b = c = n
        n = int'($urandom_range(30000)) - 15000;
        for (int i = 0; i < 8; i++) begin
          v[i] = 16'd0;
        end
        if ($urandom_range(1) == 0) begin
          v[0] = 16'(n + 1);
          v[6] = 16'(n - 1);
          v[4] = 16'(n);
          v[2] = 16'(n);
        end else begin
          v[1] = 16'(n + 1);
          v[6] = 16'(n - 1);
          v[4] = 16'(n);
          v[3] = 16'(n);
        end
      end
      7: begin
        for (int i = 0; i < 8; i++) begin
          v[i] = 16'd0;
        end
        if ($urandom_range(1) == 0) begin
          v[0] = 16'h8000;
          v[6] = 16'h8000;
        end
      end
      9: begin
        // det = -65535 (1 + j) 2^k, which gives dn = (-32768, -32768) and q = 2^31
        for (int i = 0; i < 8; i++) begin
          v[i] = 16'd0;
        end
        scale = int'($urandom_range(7));
        v[0] = 16'(-255 * (1 << scale));
        v[6] = 16'd257;
        v[7] = 16'd257;
        v[2] = 16'($urandom);
        v[3] = 16'($urandom);
      end
      8: begin
        // power-of-two determinant of either sign
        for (int i = 0; i < 8; i++) begin
          v[i] = 16'd0;
        end
        v[0] = 16'(($urandom_range(1) == 0 ? 1 : -1) * (1 << $urandom_range(15)));
        v[6] = 16'(($urandom_range(1) == 0 ? 1 : -1) * (1 << $urandom_range(14)));
        v[3] = 16'(($urandom_range(1) == 0 ? 1 : -1) * (1 << $urandom_range(14)));
      end
      default: begin
        for (int i = 0; i < 8; i++) begin
          v[i] = pick_value(kind);
        end
      end
    endcase
    column_x[bin] = {v[3], v[2], v[1], v[0]};
    column_y[bin] = {v[7], v[6], v[5], v[4]};
  endtask

  // COLUMN MEMORIES
  // The source folder's own memories, written and addressed as feq_avg does:
  // a write takes the address of both memories in its cycle (col_wr), and the
  // stage before it announces the write (col_wr_next).
  logic        product_valid;
  logic        product_col_y;
  logic [6:0]  product_addr;
  logic [63:0] product_data;
  logic        wr_valid;
  logic        wr_x;
  logic        wr_y;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [6:0]  ram_addr;
  logic [63:0] ram_x_rdata;
  logic [63:0] ram_y_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_x <= 1'b0;
      wr_y <= 1'b0;
    end else begin
      wr_valid <= product_valid;
      wr_x <= product_valid & ~product_col_y;
      wr_y <= product_valid & product_col_y;
    end
    wr_addr <= product_addr;
    wr_data <= product_data;
  end

  assign ram_addr = wr_valid ? wr_addr : col_rd_addr;
  assign col_wr = wr_valid;
  assign col_wr_next = product_valid;

  feq_sram_sp u_col_x (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (wr_x | col_rd_en),
    .we      (wr_x),
    .addr    (ram_addr),
    .wdata   (wr_data),
    .rdata   (ram_x_rdata)
  );

  feq_sram_sp u_col_y (
    .clk     (clk),
    .scan_en (1'b0),
    .ce      (wr_y | col_rd_en),
    .we      (wr_y),
    .addr    (ram_addr),
    .wdata   (wr_data),
    .rdata   (ram_y_rdata)
  );

  // OPERAND WORDS
  // The memory outputs reach the unit only in the cycles of operand_bin. In
  // every other cycle its inputs get noise, or X with +x_noise, as in the
  // released bench, so that a word taken at another time shows in the
  // coefficients.
  int          update_age;      // cycles since the start pulse, -1 with no update
  int          operand_now;     // bin whose words the unit takes in this cycle, or -1
  logic [63:0] noise_x;
  logic [63:0] noise_y;
  bit          x_noise;

  initial begin
    x_noise = $test$plusargs("x_noise");
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      update_age <= -1;
    end else if (start) begin
      update_age <= 1;
    end else if (update_age > 0 && update_age < UPDATE_CYCLES + 1) begin
      update_age <= update_age + 1;
    end else begin
      update_age <= -1;
    end
    noise_x <= x_noise ? 64'bx : {$urandom, $urandom};
    noise_y <= x_noise ? 64'bx : {$urandom, $urandom};
  end

  assign operand_now = (update_age > 0) ? operand_bin[update_age] : -1;
  assign col_x_rdata = (operand_now >= 0) ? ram_x_rdata : noise_x;
  assign col_y_rdata = (operand_now >= 0) ? ram_y_rdata : noise_y;

  // MONITOR
  localparam int PRINT_LIMIT = 20;

  int          cycle;
  int          errors;
  int          checked;
  int          singular_bins;
  int          saturated_words;
  int          inner_words;
  int          left_shifts;
  int          wide_shifts;
  int          full_scale_dn;
  int          gains [4];
  int          s_min;
  int          s_max;
  bit          running;
  int          start_cycle;
  int          done_cycle;
  int          write_count [128];
  logic [95:0] written [128];
  int          unknown_outputs;
  int          operand_checks;
  int          operand_errors;
  int          update_reads;
  int          reads;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && $isunknown({done, col_rd_en, col_rd_addr, coef_wr_en, coef_wr_addr})) begin
      if (unknown_outputs < PRINT_LIMIT) begin
        $display("ERROR cycle %0d: unknown control output", cycle);
      end
      unknown_outputs++;
      errors++;
    end
    if (rst_n) begin
      if (start) begin
        running = 1'b1;
        start_cycle = cycle;
        done_cycle = -1;
        update_reads = 0;
      end
      if (done) begin
        if (!running || cycle != start_cycle + UPDATE_CYCLES) begin
          $display("ERROR cycle %0d: done %0d cycles after start, expected %0d", cycle, cycle - start_cycle, UPDATE_CYCLES);
          errors++;
        end
        running = 1'b0;
        done_cycle = cycle;
      end
      if (col_rd_en && !(running && cycle > start_cycle)) begin
        $display("ERROR cycle %0d: column read outside an update", cycle);
        errors++;
      end
      if (col_rd_en) begin
        update_reads++;
        reads++;
      end
      if (operand_now >= 0) begin
        if ({ram_y_rdata, ram_x_rdata} !== {column_y[operand_now], column_x[operand_now]}) begin
          if (operand_errors < PRINT_LIMIT) begin
            $display("ERROR cycle %0d: column words at the unit x %h y %h, expected bin %0d x %h y %h", cycle,
                     ram_x_rdata, ram_y_rdata, operand_now, column_x[operand_now], column_y[operand_now]);
          end
          operand_errors++;
          errors++;
        end
        operand_checks++;
      end
      if (coef_wr_en) begin
        if (!running || done) begin
          $display("ERROR cycle %0d: coefficient write outside an update", cycle);
          errors++;
        end
        write_count[coef_wr_addr] = write_count[coef_wr_addr] + 1;
        written[coef_wr_addr] = coef_wr_data;
      end
    end
  end

  task automatic check_update(int run, int kind);
    logic [95:0] expected;
    int          s;
    int          g;
    bit          full;
    int          wrong;
    wrong = 0;
    if (done_cycle != start_cycle + UPDATE_CYCLES) begin
      $display("ERROR run %0d: done not seen at start + %0d", run, UPDATE_CYCLES);
      errors++;
    end
    if (update_reads != UPDATE_READS) begin
      $display("ERROR run %0d: %0d column reads, expected %0d", run, update_reads, UPDATE_READS);
      errors++;
    end
    for (int k = 0; k < 128; k++) begin
      expected = model(column_x[k], column_y[k], s, g, full);
      if (expected == 96'd0) begin
        singular_bins++;
      end else begin
        gains[g]++;
        left_shifts += (s <= 0) ? 1 : 0;
        wide_shifts += (s >= 20) ? 1 : 0;
        full_scale_dn += full ? 1 : 0;
        s_min = (s < s_min) ? s : s_min;
        s_max = (s > s_max) ? s : s_max;
      end
      for (int f = 0; f < 8; f++) begin
        if (expected[12 * f +: 12] == 12'h7ff || expected[12 * f +: 12] == 12'h800) begin
          saturated_words++;
        end else if (expected[12 * f +: 12] != 12'h000) begin
          inner_words++;
        end
      end
      if (write_count[k] != 1) begin
        if (wrong < 4) begin
          $display("ERROR run %0d: bin %0d written %0d times", run, k, write_count[k]);
        end
        wrong++;
        errors++;
      end else if (written[k] !== expected) begin
        if (wrong < 4) begin
          $display("ERROR run %0d kind %0d bin %0d: x %h y %h got %h expected %h", run, kind, k, column_x[k], column_y[k], written[k], expected);
        end
        wrong++;
        errors++;
      end
      checked++;
    end
    if (wrong != 0) begin
      $display("ERROR run %0d: %0d of 128 bins wrong", run, wrong);
    end
  endtask

  task automatic clear_written();
    for (int k = 0; k < 128; k++) begin
      write_count[k] = 0;
      written[k] = 'x;
    end
  endtask

  task automatic fill_columns(int kind);
    for (int k = 0; k < 128; k++) begin
      if (kind < 10) begin
        fill_bin(k, kind);
      end else begin
        fill_bin(k, int'($urandom_range(9)));
      end
    end
    clear_written();
  endtask

  // COLUMN WRITES
  // Every bin of both columns is written once, in a random order and with
  // random idle cycles between writes. The task returns at the falling edge
  // in the cycle of the last write.
  task automatic write_columns();
    int order [256];
    int pick;
    int swap;
    for (int i = 0; i < 256; i++) begin
      order[i] = i;
    end
    for (int i = 255; i > 0; i--) begin
      pick = int'($urandom_range(i));
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < 256; i++) begin
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        product_valid = 1'b0;
      end
      @(negedge clk);
      product_valid = 1'b1;
      product_col_y = order[i] >= 128;
      product_addr = 7'(order[i] % 128);
      product_data = (order[i] >= 128) ? column_y[order[i] % 128] : column_x[order[i] % 128];
    end
    @(negedge clk);
    product_valid = 1'b0;
  endtask

  // With gap 0 the start pulse falls in the cycle of the last write, the
  // earliest at which the first read does not meet a write.
  task automatic start_update(int gap);
    repeat (gap) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_done(int run);
    int waited;
    waited = 0;
    while (!done && waited <= UPDATE_CYCLES + 8) begin
      @(posedge clk);
      waited++;
    end
    if (!done) begin
      $display("ERROR run %0d: no done within %0d cycles", run, waited);
      errors++;
    end
    @(posedge clk);
  endtask

  task automatic cut_update();
    rst_n = 1'b0;
    running = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (done) begin
      $display("ERROR: done during reset");
      errors++;
    end
  endtask

  // SEQUENCE
  int kind;

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    product_valid = 1'b0;
    product_col_y = 1'b0;
    product_addr = 7'd0;
    product_data = 64'd0;
    errors = 0;
    checked = 0;
    singular_bins = 0;
    saturated_words = 0;
    inner_words = 0;
    left_shifts = 0;
    wide_shifts = 0;
    full_scale_dn = 0;
    gains = '{default: 0};
    s_min = 99;
    s_max = -99;
    running = 1'b0;
    cycle = 0;
    unknown_outputs = 0;
    operand_checks = 0;
    operand_errors = 0;
    update_reads = 0;
    reads = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int run = 0; run < RUNS; run++) begin
      kind = run % 11;
      fill_columns(kind);
      write_columns();
      start_update((run % 3 == 0) ? 0 : int'($urandom_range(20)));
      wait_done(run);
      check_update(run, kind);
    end

    // a reset in mid-update abandons it, and the next update is whole
    fill_columns(10);
    write_columns();
    start_update(0);
    repeat (UPDATE_CYCLES / 3) @(negedge clk);
    cut_update();
    fill_columns(0);
    write_columns();
    start_update(int'($urandom_range(20)));
    wait_done(RUNS);
    check_update(RUNS, 0);

    // A reset right after the read of bin 0 leaves its old words at both
    // memory outputs, and col_rd_addr at 0, while the next pair is written.
    fill_columns(10);
    write_columns();
    start_update(0);
    @(negedge clk);
    cut_update();
    fill_columns(10);
    write_columns();
    start_update(0);
    wait_done(RUNS + 1);
    check_update(RUNS + 1, 10);

    // the same columns again at once, as the released bench starts its updates
    clear_written();
    @(negedge clk);
    start_update(0);
    wait_done(RUNS + 2);
    check_update(RUNS + 2, 10);

    $display("SUMMARY feq_inv INV_MULTS=%0d: %0d updates, %0d bins checked, %0d errors", INV_MULTS, RUNS + 3, checked, errors);
    $display("SUMMARY column reads %0d (%0d a whole update, release 1.3 %0d), operand words checked in %0d cycles, %0d wrong",
             reads, UPDATE_READS, release13_reads, operand_checks, operand_errors);
    $display("  singular bins %0d, fields saturated %0d, other nonzero fields %0d", singular_bins, saturated_words, inner_words);
    $display("  S from %0d to %0d, S <= 0 in %0d bins, S >= 20 in %0d, g = 0..3 in %0d %0d %0d %0d bins, dn part -32768 in %0d",
             s_min, s_max, left_shifts, wide_shifts, gains[0], gains[1], gains[2], gains[3], full_scale_dn);
    $display("  unknown control outputs in %0d cycles", unknown_outputs);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
