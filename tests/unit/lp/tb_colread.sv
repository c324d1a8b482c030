// Cycle-by-cycle comparison of release 1.3's partition with the power copy at feq_inv's column words and the ports.
`timescale 1ns / 1ps

module tb_colread;

  import feq_model_pkg::*;
  import feq_stim_pkg::*;

  // SETTINGS OF THE RUN
  localparam real CLK_DRIVE    = 0.25;   // inputs change and values are compared this long after a clk edge
  localparam int  BEATS        = 128;
  localparam int  QUEUE        = 256;
  localparam int  EDGE_STAGES  = 2;      // registers of the top's edge exchange
  localparam int  REPORT_LIMIT = 20;

  string  test = "updates";
  int     seed = 1;
  int     part = 1;
  int     sweep_stride = 1;
  longint cycle_limit = 8000000;
  real    clk_period = 0.8333;

  int reset_length;    // rst_n minimum, 40 ns
  int accept_after;    // first accepted symbol after rst_n rises, 5 apb_clk plus 8 clk cycles
  int group_length;
  int update_length;

  // COMMON INPUTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  part_id;
  logic        in_valid = 1'b0;
  logic        in_sym = 1'b0;
  logic        in_train = 1'b0;
  logic [31:0] in_data = '0;
  logic        edge_lo_in_valid = 1'b0;
  logic [39:0] edge_lo_in_data = '0;
  logic        edge_hi_in_valid = 1'b0;
  logic [39:0] edge_hi_in_data = '0;
  logic [3:0]  cfg_window = 4'd5;

  // PORTS OF EACH COPY
  typedef struct packed {
    logic        out_valid;
    logic        out_sym;
    logic        out_train;
    logic [31:0] out_data;
    logic        edge_lo_out_valid;
    logic [39:0] edge_lo_out_data;
    logic        edge_hi_out_valid;
    logic [39:0] edge_hi_out_data;
    logic        cpe_corr_valid;
    logic [83:0] cpe_corr;           // x_re, x_im, y_re, y_im
    logic        sts_coef_valid;
    logic        sts_busy;
    logic        sts_bank;
    logic        sts_update_done;
    logic        sts_drop;
    logic [3:0]  scan_out;
  } ports_t;

  wire ports_t release13_ports;
  wire ports_t power_ports;

  release13_feq_part #(
    .INV_MULTS (INV_MULTS)
  ) release13 (
    .clk               (clk),
    .rst_n             (rst_n),
    .part_id           (part_id),
    .in_valid          (in_valid),
    .in_sym            (in_sym),
    .in_train          (in_train),
    .in_data           (in_data),
    .out_valid         (release13_ports.out_valid),
    .out_sym           (release13_ports.out_sym),
    .out_train         (release13_ports.out_train),
    .out_data          (release13_ports.out_data),
    .edge_lo_in_valid  (edge_lo_in_valid),
    .edge_lo_in_data   (edge_lo_in_data),
    .edge_hi_in_valid  (edge_hi_in_valid),
    .edge_hi_in_data   (edge_hi_in_data),
    .edge_lo_out_valid (release13_ports.edge_lo_out_valid),
    .edge_lo_out_data  (release13_ports.edge_lo_out_data),
    .edge_hi_out_valid (release13_ports.edge_hi_out_valid),
    .edge_hi_out_data  (release13_ports.edge_hi_out_data),
    .cpe_corr_valid    (release13_ports.cpe_corr_valid),
    .cpe_corr_x_re     (release13_ports.cpe_corr[83:63]),
    .cpe_corr_x_im     (release13_ports.cpe_corr[62:42]),
    .cpe_corr_y_re     (release13_ports.cpe_corr[41:21]),
    .cpe_corr_y_im     (release13_ports.cpe_corr[20:0]),
    .cpe_phasor_valid  (1'b0),
    .cpe_phasor_x_re   (16'sd16384),
    .cpe_phasor_x_im   (16'sd0),
    .cpe_phasor_y_re   (16'sd16384),
    .cpe_phasor_y_im   (16'sd0),
    .cfg_window        (cfg_window),
    .sts_coef_valid    (release13_ports.sts_coef_valid),
    .sts_busy          (release13_ports.sts_busy),
    .sts_bank          (release13_ports.sts_bank),
    .sts_update_done   (release13_ports.sts_update_done),
    .sts_drop          (release13_ports.sts_drop),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (release13_ports.scan_out)
  );

  feq_part #(
    .INV_MULTS (INV_MULTS)
  ) power (
    .clk               (clk),
    .rst_n             (rst_n),
    .part_id           (part_id),
    .in_valid          (in_valid),
    .in_sym            (in_sym),
    .in_train          (in_train),
    .in_data           (in_data),
    .out_valid         (power_ports.out_valid),
    .out_sym           (power_ports.out_sym),
    .out_train         (power_ports.out_train),
    .out_data          (power_ports.out_data),
    .edge_lo_in_valid  (edge_lo_in_valid),
    .edge_lo_in_data   (edge_lo_in_data),
    .edge_hi_in_valid  (edge_hi_in_valid),
    .edge_hi_in_data   (edge_hi_in_data),
    .edge_lo_out_valid (power_ports.edge_lo_out_valid),
    .edge_lo_out_data  (power_ports.edge_lo_out_data),
    .edge_hi_out_valid (power_ports.edge_hi_out_valid),
    .edge_hi_out_data  (power_ports.edge_hi_out_data),
    .cpe_corr_valid    (power_ports.cpe_corr_valid),
    .cpe_corr_x_re     (power_ports.cpe_corr[83:63]),
    .cpe_corr_x_im     (power_ports.cpe_corr[62:42]),
    .cpe_corr_y_re     (power_ports.cpe_corr[41:21]),
    .cpe_corr_y_im     (power_ports.cpe_corr[20:0]),
    .cpe_phasor_valid  (1'b0),
    .cpe_phasor_x_re   (16'sd16384),
    .cpe_phasor_x_im   (16'sd0),
    .cpe_phasor_y_re   (16'sd16384),
    .cpe_phasor_y_im   (16'sd0),
    .cfg_window        (cfg_window),
    .sts_coef_valid    (power_ports.sts_coef_valid),
    .sts_busy          (power_ports.sts_busy),
    .sts_bank          (power_ports.sts_bank),
    .sts_update_done   (power_ports.sts_update_done),
    .sts_drop          (power_ports.sts_drop),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (power_ports.scan_out)
  );

  // INSIDE EACH COPY
  // The column words as they enter u_inv, the macro accesses behind them and
  // the inversion's own outputs.
  typedef struct packed {
    logic [63:0] word_x;
    logic [63:0] word_y;
    logic        read_x;
    logic        read_y;
    logic        write_x;
    logic        write_y;
    logic [6:0]  addr_x;
    logic [6:0]  addr_y;
    logic        start;
    logic        done;
    logic        coef_en;
    logic [6:0]  coef_addr;
    logic [95:0] coef_data;
  } inside_t;

  wire inside_t release13_inside;
  wire inside_t power_inside;

  assign release13_inside.word_x = release13.u_inv.col_x_rdata;
  assign release13_inside.word_y = release13.u_inv.col_y_rdata;
  assign release13_inside.read_x = release13.u_avg.u_col_x.ce & ~release13.u_avg.u_col_x.we;
  assign release13_inside.read_y = release13.u_avg.u_col_y.ce & ~release13.u_avg.u_col_y.we;
  assign release13_inside.write_x = release13.u_avg.u_col_x.ce & release13.u_avg.u_col_x.we;
  assign release13_inside.write_y = release13.u_avg.u_col_y.ce & release13.u_avg.u_col_y.we;
  assign release13_inside.addr_x = release13.u_avg.u_col_x.addr;
  assign release13_inside.addr_y = release13.u_avg.u_col_y.addr;
  assign release13_inside.start = release13.u_inv.start;
  assign release13_inside.done = release13.u_inv.done;
  assign release13_inside.coef_en = release13.u_inv.coef_wr_en;
  assign release13_inside.coef_addr = release13.u_inv.coef_wr_addr;
  assign release13_inside.coef_data = release13.u_inv.coef_wr_data;

  assign power_inside.word_x = power.u_inv.col_x_rdata;
  assign power_inside.word_y = power.u_inv.col_y_rdata;
  assign power_inside.read_x = power.u_avg.u_col_x.ce & ~power.u_avg.u_col_x.we;
  assign power_inside.read_y = power.u_avg.u_col_y.ce & ~power.u_avg.u_col_y.we;
  assign power_inside.write_x = power.u_avg.u_col_x.ce & power.u_avg.u_col_x.we;
  assign power_inside.write_y = power.u_avg.u_col_y.ce & power.u_avg.u_col_y.we;
  assign power_inside.addr_x = power.u_avg.u_col_x.addr;
  assign power_inside.addr_y = power.u_avg.u_col_y.addr;
  assign power_inside.start = power.u_inv.start;
  assign power_inside.done = power.u_inv.done;
  assign power_inside.coef_en = power.u_inv.coef_wr_en;
  assign power_inside.coef_addr = power.u_inv.coef_wr_addr;
  assign power_inside.coef_data = power.u_inv.coef_wr_data;

  // CLOCK
  longint cycle = 0;
  event   cycle_done;

  initial begin
    longint edge_count;
    void'($value$plusargs("period_ns=%f", clk_period));
    edge_count = 0;
    forever begin
      edge_count++;
      #(edge_count * clk_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  // BOOKKEEPING
  int  errors = 0;
  bit  comparing = 0;

  longint cycles_compared = 0;
  longint words_compared [2];
  longint reads_release13 [2];
  longint reads_power [2];
  longint repeat_after_write [2];    // release 1.3 reads of its last address with a write to the memory since
  int     updates_started = 0;
  int     updates_done = 0;
  int     swaps = 0;
  int     drops = 0;
  int     resets = 0;
  longint last_swap_cycle = -1;
  longint last_drop_cycle = -1;

  bit     word_armed [2];            // release 1.3 has read the memory since the first reset
  bit     last_known [2];
  bit [6:0] last_address [2];
  bit     written_since [2];

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic stimulus_fail(string text);
    fail({"stimulus: ", text});
  endtask

  // COMPARISON
  // Edge and correlation words count only under their valid flags, as the
  // top reads them. Every other port bit counts in every cycle.
  function automatic ports_t visible(ports_t p);
    ports_t v;
    v = p;
    if (p.edge_lo_out_valid !== 1'b1)
      v.edge_lo_out_data = '0;
    if (p.edge_hi_out_valid !== 1'b1)
      v.edge_hi_out_data = '0;
    if (p.cpe_corr_valid !== 1'b1)
      v.cpe_corr = '0;
    return v;
  endfunction

  function automatic string port_differences(ports_t a, ports_t b);
    string names;
    names = "";
    if ({a.out_valid, a.out_sym, a.out_train} !== {b.out_valid, b.out_sym, b.out_train})
      names = {names, " out flags"};
    if (a.out_data !== b.out_data)
      names = {names, " out_data"};
    if ({a.edge_lo_out_valid, a.edge_lo_out_data} !== {b.edge_lo_out_valid, b.edge_lo_out_data})
      names = {names, " edge_lo_out"};
    if ({a.edge_hi_out_valid, a.edge_hi_out_data} !== {b.edge_hi_out_valid, b.edge_hi_out_data})
      names = {names, " edge_hi_out"};
    if ({a.cpe_corr_valid, a.cpe_corr} !== {b.cpe_corr_valid, b.cpe_corr})
      names = {names, " cpe_corr"};
    if ({a.sts_coef_valid, a.sts_busy, a.sts_bank, a.sts_update_done, a.sts_drop} !==
        {b.sts_coef_valid, b.sts_busy, b.sts_bank, b.sts_update_done, b.sts_drop})
      names = {names, " sts"};
    if (a.scan_out !== b.scan_out)
      names = {names, " scan_out"};
    return names;
  endfunction

  task automatic compare_cycle();
    logic [63:0] reference_word;
    logic [63:0] power_word;
    ports_t      reference_ports;
    ports_t      candidate_ports;
    cycles_compared++;

    // Column words at u_inv, from the first read of each memory on
    for (int m = 0; m < 2; m++) begin
      reference_word = m ? release13_inside.word_y : release13_inside.word_x;
      power_word = m ? power_inside.word_y : power_inside.word_x;
      if (word_armed[m]) begin
        words_compared[m]++;
        if (power_word !== reference_word)
          fail($sformatf("column %s word at u_inv: release 1.3 %h, power copy %h", m ? "Y" : "X",
                         reference_word, power_word));
      end
    end

    // Start, done and coefficient writes of u_inv
    if ({power_inside.start, power_inside.done} !== {release13_inside.start, release13_inside.done})
      fail($sformatf("u_inv start/done: release 1.3 %b/%b, power copy %b/%b", release13_inside.start,
                     release13_inside.done, power_inside.start, power_inside.done));
    if (power_inside.coef_en !== release13_inside.coef_en ||
        (release13_inside.coef_en === 1'b1 &&
         {power_inside.coef_addr, power_inside.coef_data} !== {release13_inside.coef_addr, release13_inside.coef_data}))
      fail($sformatf("coefficient write: release 1.3 %b %h %h, power copy %b %h %h", release13_inside.coef_en,
                     release13_inside.coef_addr, release13_inside.coef_data, power_inside.coef_en,
                     power_inside.coef_addr, power_inside.coef_data));

    // Ports
    reference_ports = visible(release13_ports);
    candidate_ports = visible(power_ports);
    if (candidate_ports !== reference_ports)
      fail($sformatf("ports differ:%s", port_differences(reference_ports, candidate_ports)));
  endtask

  // ACCESS COUNTS
  // Accesses are seen before the edge that makes them, so a word read here is
  // at u_inv from the next cycle on.
  task automatic count_accesses();
    bit         read;
    bit         write;
    logic [6:0] address;
    for (int m = 0; m < 2; m++) begin
      read = m ? (release13_inside.read_y === 1'b1) : (release13_inside.read_x === 1'b1);
      write = m ? (release13_inside.write_y === 1'b1) : (release13_inside.write_x === 1'b1);
      address = m ? release13_inside.addr_y : release13_inside.addr_x;
      if (write)
        written_since[m] = 1;
      if (read) begin
        reads_release13[m]++;
        if (last_known[m] && last_address[m] == address && written_since[m])
          repeat_after_write[m]++;
        last_known[m] = 1;
        last_address[m] = address;
        written_since[m] = 0;
        word_armed[m] = 1;
      end
      if (m ? (power_inside.read_y === 1'b1) : (power_inside.read_x === 1'b1))
        reads_power[m]++;
    end
    if (release13_inside.start === 1'b1)
      updates_started++;
    if (release13_inside.done === 1'b1)
      updates_done++;
    if (release13_ports.sts_update_done === 1'b1) begin
      swaps++;
      last_swap_cycle = cycle;
    end
    if (release13_ports.sts_drop === 1'b1) begin
      drops++;
      last_drop_cycle = cycle;
    end
  endtask

  // STIMULUS QUEUE
  // A symbol is the cycle of the edge that samples its beat 0, its kind, its
  // training flag and its length; a short one is cut by the next in_sym.
  longint queue_start [QUEUE];
  int     queue_kind [QUEUE];
  bit     queue_train [QUEUE];
  int     queue_length [QUEUE];
  int     queue_head = 0;
  int     queue_tail = 0;
  longint queue_end = 0;
  longint last_start = 0;

  task automatic send_at(longint start, int kind, bit train, int length = BEATS);
    if (start <= queue_end || start < cycle + 2)
      stimulus_fail($sformatf("symbol at cycle %0d overlaps the stream", start));
    if ((queue_tail + 1) % QUEUE == queue_head)
      stimulus_fail("queue full");
    queue_start[queue_tail] = start;
    queue_kind[queue_tail] = kind;
    queue_train[queue_tail] = train;
    queue_length[queue_tail] = length;
    queue_tail = (queue_tail + 1) % QUEUE;
    queue_end = start + length - 1;
    last_start = start;
  endtask

  task automatic send(int kind, bit train, int gap = 0, int length = BEATS);
    longint start;
    start = queue_end + 1 + gap;
    if (start < cycle + 2)
      start = cycle + 2;
    send_at(start, kind, train, length);
  endtask

  task automatic send_data(int count);
    repeat (count)
      send(SYM_DATA, 0);
  endtask

  // Data symbols back to back, then idle beats up to the cycle before start
  task automatic fill_until(longint start);
    while (queue_end + BEATS < start)
      send(SYM_DATA, 0);
  endtask

  // Data symbols back to back up to the first symbol that a running update does not drop
  task automatic fill_to_swap(longint y_end);
    while (queue_end + 1 < y_end + update_length)
      send(SYM_DATA, 0);
  endtask

  // The X and Y symbols of a pair; the cycle of the Y symbol's last beat is returned
  task automatic send_pair(int kind_x, int kind_y, output longint y_end, input int gap = 0);
    send(kind_x, 1, gap);
    send(kind_y, 1);
    y_end = queue_end;
  endtask

  // DRIVER
  bit          cur_on = 0;
  int          cur_beat = 0;
  int          cur_length = 0;
  bit          cur_train = 0;
  logic [31:0] cur_beats [BEATS];
  bit          lower_history [EDGE_STAGES];
  bit          upper_history [EDGE_STAGES];

  function automatic logic [39:0] neighbour_word();
    logic [39:0] word;
    for (int p = 0; p < 4; p++)
      word[10*p +: 10] = 10'(rng_range(-256, 256));
    return word;
  endfunction

  task automatic drive_next();
    int bin;
    if (!cur_on && queue_head != queue_tail) begin
      if (queue_start[queue_head] < cycle + 1)
        stimulus_fail($sformatf("symbol for cycle %0d missed", queue_start[queue_head]));
      if (queue_start[queue_head] <= cycle + 1) begin
        build_symbol(queue_kind[queue_head], 0.2 * (2.0 * rng_real() - 1.0), 2, 0);
        for (int k = 0; k < BEATS; k++) begin
          bin = 128 * part + k;
          cur_beats[k] = {field(fields[bin][3]), field(fields[bin][2]), field(fields[bin][1]), field(fields[bin][0])};
        end
        cur_on = 1;
        cur_beat = 0;
        cur_length = queue_length[queue_head];
        cur_train = queue_train[queue_head];
        cfg_window = 4'(rng_below(16));
        queue_head = (queue_head + 1) % QUEUE;
      end
    end
    if (cur_on) begin
      in_valid = 1'b1;
      in_sym = (cur_beat == 0);
      in_train = cur_train;
      in_data = cur_beats[cur_beat];
      cur_beat++;
      if (cur_beat == cur_length)
        cur_on = 0;
    end else begin
      // Idle beats carry junk, which the partition must ignore
      in_valid = 1'b0;
      in_sym = rng_below(2) != 0;
      in_train = rng_below(2) != 0;
      in_data = 32'(rng_next());
    end

    // The neighbours run in step with this partition, so their edge words
    // arrive when its own would, two registers later
    edge_lo_in_valid = (part != 0) && lower_history[EDGE_STAGES-1];
    edge_hi_in_valid = (part != 3) && upper_history[EDGE_STAGES-1];
    edge_lo_in_data = edge_lo_in_valid ? neighbour_word() : 40'(rng_next());
    edge_hi_in_data = edge_hi_in_valid ? neighbour_word() : 40'(rng_next());
    for (int j = EDGE_STAGES - 1; j > 0; j--) begin
      lower_history[j] = lower_history[j-1];
      upper_history[j] = upper_history[j-1];
    end
    lower_history[0] = comparing && release13_ports.edge_hi_out_valid === 1'b1;
    upper_history[0] = comparing && release13_ports.edge_lo_out_valid === 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    #(CLK_DRIVE);
    if (comparing) begin
      compare_cycle();
      count_accesses();
    end
    drive_next();
    if (cycle >= cycle_limit) begin
      $display("ERROR cycle limit %0d reached in test %s", cycle_limit, test);
      $display("BENCH FAIL");
      $finish;
    end
    -> cycle_done;
  end

  task automatic wait_cycles(longint n);
    repeat (n)
      @(cycle_done);
  endtask

  task automatic wait_until(longint n);
    while (cycle < n)
      @(cycle_done);
  endtask

  task automatic wait_stream();
    while (queue_head != queue_tail || cur_on)
      @(cycle_done);
  endtask

  // RESET
  // rst_n is first sampled low at the edge of cycle fall. The symbol on the
  // input is cut, and the queue starts again after the acceptance interval.
  task automatic reset_at(longint fall);
    wait_until(fall - 1);
    rst_n = 1'b0;
    cur_on = 0;
    queue_head = queue_tail;
    resets++;
    wait_cycles(reset_length);
    rst_n = 1'b1;
    queue_end = cycle + accept_after - 1;
  endtask

  task automatic start_after_power_up();
    wait_cycles(reset_length);
    rst_n = 1'b1;
    comparing = 1;
    queue_end = cycle + accept_after - 1;
  endtask

  // Swap and drop pulses come one cycle after the symbol's beat 0
  task automatic expect_start(longint start, bit accepted);
    wait_until(start + 3);
    if (accepted && (last_swap_cycle != start + 1 || last_drop_cycle == start + 1))
      fail($sformatf("training symbol at cycle %0d: expected a swap and acceptance", start));
    if (!accepted && (last_drop_cycle != start + 1 || last_swap_cycle == start + 1))
      fail($sformatf("training symbol at cycle %0d: expected a drop", start));
  endtask

  // RUN: WHOLE UPDATES
  // Four updates with training symbols back to back with the data, so that each
  // pair writes the columns right after the last update read them. The stream
  // also holds a dropped third training symbol, a Y symbol cut short, a lone X
  // symbol and a pair whose Y symbol repeats the X symbol's bins.
  task automatic run_updates();
    longint y_end;
    start_after_power_up();
    make_channel(0, CH_RANDOM, 0.0);

    send_data(2);
    send_pair(SYM_TRAIN_X, SYM_TRAIN_Y, y_end);
    send_data(8);
    send(SYM_TRAIN_X, 1);
    fill_to_swap(y_end);

    send_pair(SYM_CLIP_TRAIN, SYM_CLIP_TRAIN, y_end);
    send(SYM_TRAIN_X, 1);
    fill_to_swap(y_end);

    send(SYM_FULL_RANDOM, 1);
    send(SYM_TRAIN_Y, 1, 0, rng_range(20, 120));
    send_pair(SYM_TRAIN_X, SYM_TRAIN_Y, y_end);
    for (int n = 0; n < 19; n++)
      send(SYM_DATA, 0, rng_range(0, 3));
    fill_to_swap(y_end);

    send(SYM_TRAIN_X, 1);
    send_data(1);
    send_pair(SYM_TRAIN_X, SYM_REPEAT, y_end, rng_range(0, 40));
    fill_to_swap(y_end);
    send_data(3);
    wait_stream();
    wait_cycles(400);

    if (updates_started != 4 || swaps != 4)
      stimulus_fail($sformatf("%0d updates started and %0d swaps, 4 of each planned", updates_started, swaps));
  endtask

  // RUN: UPDATES CUT BY RESET
  // Each point is a pair and a reset whose first low edge is p cycles after the
  // Y symbol's last beat. Points run every cycle from that beat through the
  // first group and over the last group, and every sweep_stride cycles in the
  // Y symbol and in between. The next point's pair writes both columns again
  // before its update reads them.
  function automatic bit dense_point(int p);
    return (p >= 0 && p <= 40 + group_length + 48) || (p >= update_length - group_length - 16);
  endfunction

  task automatic run_reset_sweep();
    longint y_end;
    int     points;
    int     cut;
    int     started_before;
    int     done_before;
    start_after_power_up();
    make_channel(0, CH_RANDOM, 0.0);
    points = 0;
    cut = 0;
    for (int p = -BEATS + 1; p <= update_length + 8; p++) begin
      if (!dense_point(p) && (p % sweep_stride) != 0)
        continue;
      started_before = updates_started;
      done_before = updates_done;
      send_pair(SYM_TRAIN_X, SYM_TRAIN_Y, y_end);
      reset_at(y_end + p);
      points++;
      if (updates_started != started_before && updates_done == done_before)
        cut++;
    end

    // A last whole update reads after the last point's reset
    send_pair(SYM_TRAIN_X, SYM_TRAIN_Y, y_end);
    fill_to_swap(y_end);
    send_data(3);
    wait_stream();
    wait_cycles(400);

    $display("NOTE %0d reset points, %0d of them in a running update", points, cut);
    if (repeat_after_write[0] + repeat_after_write[1] == 0)
      stimulus_fail("no update read its first address again after a reset and a training pair");
    if (swaps != 1)
      stimulus_fail($sformatf("%0d swaps, 1 planned", swaps));
  endtask

  // RUN: TRAINING PAIR AT THE EARLIEST SYMBOL
  // The earliest symbol that an update does not drop starts U(M) cycles after
  // the Y symbol's last beat (specification, Coefficient banks). A training
  // symbol one cycle earlier is dropped and the next one is taken as X. The
  // next pair then starts at exactly U(M), and its X symbol writes column X a
  // few cycles after the update's last read.
  task automatic run_early_pair();
    longint y_end;
    longint early;
    start_after_power_up();
    make_channel(0, CH_RANDOM, 0.0);

    send_data(1);
    send_pair(SYM_TRAIN_X, SYM_TRAIN_Y, y_end);
    fill_until(y_end + update_length - 1);
    send_at(y_end + update_length - 1, SYM_TRAIN_X, 1);
    early = last_start;
    send_pair(SYM_TRAIN_X, SYM_TRAIN_Y, y_end);
    expect_start(early, 0);
    expect_start(early + BEATS, 1);

    fill_until(y_end + update_length);
    send_at(y_end + update_length, SYM_CLIP_TRAIN, 1);
    early = last_start;
    send(SYM_TRAIN_Y, 1);
    y_end = queue_end;
    expect_start(early, 1);

    fill_to_swap(y_end);
    send_data(3);
    wait_stream();
    wait_cycles(400);

    if (updates_started != 3 || swaps != 3)
      stimulus_fail($sformatf("%0d updates started and %0d swaps, 3 of each planned", updates_started, swaps));
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("sweep_stride=%d", sweep_stride));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("period_ns=%f", clk_period));
    part_id = 2'(part);
    reset_length = int'($ceil(40.0 / clk_period - 0.01));
    accept_after = int'($ceil(50.0 / clk_period - 0.01)) + 8;
    group_length = group_cycles(INV_MULTS);
    update_length = update_cycles(INV_MULTS);
    for (int m = 0; m < 2; m++) begin
      words_compared[m] = 0;
      reads_release13[m] = 0;
      reads_power[m] = 0;
      repeat_after_write[m] = 0;
      word_armed[m] = 0;
      last_known[m] = 0;
      written_since[m] = 0;
    end
    for (int j = 0; j < EDGE_STAGES; j++) begin
      lower_history[j] = 1'b0;
      upper_history[j] = 1'b0;
    end
    model_init();
    rng_seed(seed);
    $display("NOTE test %s, seed %0d, partition %0d, clk period %0.4f ns, reset %0d cycles, update ready after %0d",
             test, seed, part, clk_period, reset_length, update_length);

    case (test)
      "updates":     run_updates();
      "reset_sweep": run_reset_sweep();
      "early_pair":  run_early_pair();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    $display("SUMMARY %s: %0d cycles compared, %0d/%0d words (X/Y), reads release 1.3 %0d/%0d, power copy %0d/%0d, skipped %0d/%0d",
             test, cycles_compared, words_compared[0], words_compared[1], reads_release13[0], reads_release13[1],
             reads_power[0], reads_power[1], reads_release13[0] - reads_power[0], reads_release13[1] - reads_power[1]);
    $display("SUMMARY %s: %0d updates, %0d swaps, %0d drops, %0d resets, %0d/%0d reads of the last address after a write",
             test, updates_started, swaps, drops, resets, repeat_after_write[0], repeat_after_write[1]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
