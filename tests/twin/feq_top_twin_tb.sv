// Release 1.4's top and release 1.3's side by side under the same inputs, compared in every cycle.
`timescale 1ns / 1ps

module feq_top_twin_tb;

  import feq_model_pkg::*;
  import feq_stim_pkg::*;

  // SETTINGS OF THE RUN
  localparam real APB_PERIOD   = 10.0;
  localparam real APB_PHASE    = 3.217;    // first apb_clk edge, off the clk grid
  localparam real APB_DRIVE    = 2.0;      // APB inputs change this long after an apb_clk edge
  localparam real CLK_DRIVE    = 0.25;     // inputs change and values are compared this long after a clk edge
  localparam real RESET_MIN    = 40.0;     // four apb_clk cycles
  localparam int  RESET_ACTS   = 8;        // clk cycles from rst_n low to a known state
  localparam int  QUEUE        = 256;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_WINDOW  = 12'h004;
  localparam logic [11:0] A_STATUS  = 12'h008;
  localparam logic [11:0] A_CONTROL = 12'h00c;

  string  test = "update";
  int     seed = 1;
  real    clk_period = 0.8333;
  longint cycle_limit = 30000;

  int reset_cycles;     // rst_n minimum in clk cycles
  int accept_after;     // first accepted symbol after rst_n rises
  int update_length;

  // COMMON INPUTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sym = 1'b0;
  logic         in_train = 1'b0;
  logic [127:0] in_data = '0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // OUTPUTS OF EACH COPY
  typedef struct packed {
    logic         out_valid;
    logic         out_sym;
    logic         out_train;
    logic [127:0] out_data;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [20:0]  scan_out;
  } ports_t;

  wire ports_t release13_ports;
  wire ports_t power_ports;

  release13_feq_top release13 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sym      (in_sym),
    .in_train    (in_train),
    .in_data     (in_data),
    .out_valid   (release13_ports.out_valid),
    .out_sym     (release13_ports.out_sym),
    .out_train   (release13_ports.out_train),
    .out_data    (release13_ports.out_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (release13_ports.apb_prdata),
    .apb_pready  (release13_ports.apb_pready),
    .apb_pslverr (release13_ports.apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (21'd0),
    .scan_out    (release13_ports.scan_out)
  );

  feq_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sym      (in_sym),
    .in_train    (in_train),
    .in_data     (in_data),
    .out_valid   (power_ports.out_valid),
    .out_sym     (power_ports.out_sym),
    .out_train   (power_ports.out_train),
    .out_data    (power_ports.out_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (power_ports.apb_prdata),
    .apb_pready  (power_ports.apb_pready),
    .apb_pslverr (power_ports.apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (21'd0),
    .scan_out    (power_ports.scan_out)
  );

  // CLOCKS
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

  initial begin
    #(APB_PHASE);
    apb_clk = 1'b1;
    forever begin
      #(APB_PERIOD / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // BOOKKEEPING
  longint cycle = 0;
  event   cycle_done;
  int     errors = 0;
  string  first_error = "";
  bit     comparing = 0;
  longint cycles_compared = 0;
  longint registers_checked = 0;
  longint words_compared = 0;
  int     updates = 0;
  int     drops = 0;
  int     resets = 0;
  int     apb_resets = 0;
  int     apb_accesses = 0;

  task automatic finish_run();
    $display("SUMMARY %s: %0d cycles compared, %0d register values, %0d column words", test, cycles_compared,
             registers_checked, words_compared);
    $display("SUMMARY %s: %0d updates, %0d drops, %0d rst_n resets, %0d apb_rst_n resets, %0d APB transfers", test,
             updates, drops, resets, apb_resets, apb_accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("NOTE %0d errors", errors);
      $display("BENCH FAIL");
      $error("first difference: %s", first_error);
    end
    $finish;
  endtask

  task automatic fail(string text);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == REPORT_LIMIT)
      finish_run();
  endtask

  task automatic stimulus_fail(string text);
    fail({"stimulus: ", text});
  endtask

  // START STATE
  // The copies start alike when the simulator fills both alike (four states, or
  // one value everywhere), which two variables left unset here tell. From
  // random starts a register without a reset differs until it first loads.
  // The ports are then compared once the pipelines have flushed the start
  // state, data words only under their valid flags, and the register
  // comparison is not made.
  logic [63:0] start_probe_a;
  logic [63:0] start_probe_b;
  bit          same_start = 1;

  initial begin
    #(0.1);
    same_start = (start_probe_a === start_probe_b);
    if (!same_start)
      $display("NOTE random start: ports compared from cycle %0d, data words under their valid flags",
               RESET_ACTS + LATENCY);
`ifdef TWIN_REGISTERS
    if (!same_start) begin
      fail("the copies started from different states, so their registers cannot be compared");
      finish_run();
    end
`endif
  end

  // A bit that release 1.3 holds unknown matches any value. In four states a
  // bank of release 1.3 is unknown until it first loads, while the power copy's
  // may have loaded in reset through a gate that is open then.
  localparam int WIDEST = 256;

  function automatic bit differs(logic [WIDEST-1:0] power, logic [WIDEST-1:0] reference);
    if (!$isunknown(reference))
      return power !== reference;
    for (int i = 0; i < WIDEST; i++)
      if (!$isunknown(reference[i]) && power[i] !== reference[i])
        return 1;
    return 0;
  endfunction

  function automatic ports_t visible(ports_t p);
    ports_t v;
    v = p;
    if (!same_start) begin
      if (p.out_valid !== 1'b1)
        v.out_data = '0;
      if (!(apb_psel && apb_penable)) begin
        v.apb_prdata = '0;
        v.apb_pslverr = 1'b0;
      end
    end
    return v;
  endfunction

  // COMPARISON
  function automatic string port_differences(ports_t reference, ports_t power);
    string names;
    names = "";
    if (differs(WIDEST'({power.out_valid, power.out_sym, power.out_train}),
                WIDEST'({reference.out_valid, reference.out_sym, reference.out_train})))
      names = {names, " out flags"};
    if (differs(WIDEST'(power.out_data), WIDEST'(reference.out_data)))
      names = {names, " out_data"};
    if (differs(WIDEST'(power.apb_prdata), WIDEST'(reference.apb_prdata)))
      names = {names, " apb_prdata"};
    if (differs(WIDEST'({power.apb_pready, power.apb_pslverr}),
                WIDEST'({reference.apb_pready, reference.apb_pslverr})))
      names = {names, " apb_pready/apb_pslverr"};
    if (differs(WIDEST'(power.scan_out), WIDEST'(reference.scan_out)))
      names = {names, " scan_out"};
    return names;
  endfunction

`ifdef TWIN_REGISTERS
  `include "registers.svh"

  bit column_armed [PARTITIONS][2];

  // A word that release 1.3 reads here is at u_inv's inputs from the next
  // sample on. The words are compared from the first read of each memory, since
  // a macro's output has no value before it.
  task automatic compare_inside();
    string       name;
    string       release13_value;
    string       power_value;
    int          count;
    logic [63:0] release13_word;
    logic [63:0] power_word;
    logic        release13_read;
    count = compare_registers(name, release13_value, power_value);
    registers_checked += REGISTERS;
    if (count != 0)
      fail($sformatf("register %s differs (%0d registers in all): release 1.3 %s, power copy %s", name, count,
                     release13_value, power_value));
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < 2; m++) begin
        column_state(p, m, release13_word, power_word, release13_read);
        if (column_armed[p][m]) begin
          words_compared++;
          if (differs(WIDEST'(power_word), WIDEST'(release13_word)))
            fail($sformatf("column %s word at %s: release 1.3 %h, power copy %h", m ? "Y" : "X", COLUMN_UNITS[p],
                           release13_word, power_word));
        end
        if (release13_read === 1'b1)
          column_armed[p][m] = 1;
      end
    end
  endtask
`endif

  task automatic compare_cycle();
    cycles_compared++;
    if (differs(WIDEST'(visible(power_ports)), WIDEST'(visible(release13_ports))))
      fail($sformatf("ports differ:%s", port_differences(visible(release13_ports), visible(power_ports))));
`ifdef TWIN_REGISTERS
    compare_inside();
`endif
  endtask

  // Release 1.3's events, counted at its first partition, so that a run whose
  // stimulus no longer makes them fails
  task automatic count_events();
    if (release13.u_part0.sts_update_done === 1'b1)
      updates++;
    if (release13.u_part0.sts_drop === 1'b1)
      drops++;
  endtask

  // STIMULUS QUEUE
  // A symbol is the cycle of the edge that samples its beat 0, its kind, its
  // training flag and its length. A shorter one is cut by the next in_sym, a
  // longer one repeats its beats without in_sym.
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

  // The X and Y symbols of a pair; the cycle of the Y symbol's last beat is returned
  task automatic send_pair(output longint y_end, input int gap = 0);
    send(SYM_TRAIN_X, 1, gap);
    send(SYM_TRAIN_Y, 1);
    y_end = queue_end;
  endtask

  // Data back to back up to the first symbol that a running update does not drop
  task automatic fill_to_swap(longint y_end);
    while (queue_end + 1 < y_end + update_length)
      send(SYM_DATA, 0);
  endtask

  // DRIVER
  bit           cur_on = 0;
  int           cur_beat = 0;
  int           cur_length = 0;
  bit           cur_train = 0;
  logic [127:0] cur_beats [BEATS];

  task automatic drive_next();
    if (!cur_on && queue_head != queue_tail) begin
      if (queue_start[queue_head] < cycle + 1)
        stimulus_fail($sformatf("symbol for cycle %0d missed", queue_start[queue_head]));
      if (queue_start[queue_head] <= cycle + 1) begin
        build_symbol(queue_kind[queue_head], 0.2 * (2.0 * rng_real() - 1.0), 2, 0);
        for (int k = 0; k < BEATS; k++)
          cur_beats[k] = pack_input_beat(fields, k);
        cur_on = 1;
        cur_beat = 0;
        cur_length = queue_length[queue_head];
        cur_train = queue_train[queue_head];
        queue_head = (queue_head + 1) % QUEUE;
      end
    end
    if (cur_on) begin
      in_valid = 1'b1;
      in_sym = (cur_beat == 0);
      in_train = cur_train;
      in_data = cur_beats[cur_beat % BEATS];
      cur_beat++;
      if (cur_beat == cur_length)
        cur_on = 0;
    end else begin
      // Idle beats carry junk, which the block must ignore
      in_valid = 1'b0;
      in_sym = rng_below(2) != 0;
      in_train = rng_below(2) != 0;
      in_data = {rng_next(), rng_next()};
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    #(CLK_DRIVE);
    if (!comparing && cycle >= RESET_ACTS + (same_start ? 0 : LATENCY))
      comparing = 1;
    if (comparing) begin
      compare_cycle();
      count_events();
    end
    drive_next();
    if (cycle >= cycle_limit) begin
      fail($sformatf("cycle limit %0d reached", cycle_limit));
      finish_run();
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

  // RESETS
  // rst_n is first sampled low at the edge of cycle fall and held for the
  // minimum. The symbol on the input is cut and the queue starts again after
  // the acceptance interval.
  task automatic reset_at(longint fall);
    wait_until(fall - 1);
    rst_n = 1'b0;
    cur_on = 0;
    queue_head = queue_tail;
    resets++;
    wait_cycles(reset_cycles);
    rst_n = 1'b1;
    queue_end = cycle + accept_after;
  endtask

  // apb_rst_n alone, for four apb_clk cycles and a fraction
  task automatic apb_reset();
    @(posedge apb_clk);
    #(APB_DRIVE + 1.1);
    apb_rst_n = 1'b0;
    #(RESET_MIN + 0.7);
    apb_rst_n = 1'b1;
    apb_resets++;
  endtask

  task automatic start_up();
    // Both resets low from time zero for the minimum length, released apart
    #(RESET_MIN + 1.3);
    apb_rst_n = 1'b1;
    #(2.1);
    rst_n = 1'b1;
    wait_cycles(1);
    queue_end = cycle + accept_after;
  endtask

  // APB
  // Each transfer has its setup phase at one apb_clk edge and its access
  // phase at the next; the answer is compared at the ports like any output.
  task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata);
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    #(APB_DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(rng_next());
    apb_pwdata = 32'(rng_next());
    apb_accesses++;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    apb_transfer(1'b1, addr, data);
  endtask

  task automatic apb_read(logic [11:0] addr);
    apb_transfer(1'b0, addr, 32'(rng_next()));
  endtask

  // Every register once, the settings as the run's seed draws them
  task automatic apb_round(int control);
    apb_read(A_ID);
    apb_write(A_WINDOW, 32'(rng_range(0, 15)));
    apb_read(A_WINDOW);
    apb_write(A_CONTROL, 32'(control));
    apb_read(A_CONTROL);
    apb_read(A_STATUS);
  endtask

  // RUN: ONE UPDATE AT LINE RATE
  // A training pair after data, its update under data at line rate up to the
  // swap and beyond, and APB settings and reads while it runs.
  task automatic run_update();
    longint y_end;
    start_up();
    apb_write(A_WINDOW, 32'(rng_range(1, 9)));
    send_data(2);
    send_pair(y_end);
    fill_to_swap(y_end);
    send_data(4);
    wait_until(y_end + 300);
    apb_round(0);
    apb_write(A_CONTROL, CONTROL_HOLD);
    wait_until(y_end + update_length + 200);
    apb_write(A_CONTROL, CONTROL_BYPASS);
    apb_read(A_STATUS);
    apb_write(12'h010, 32'(rng_next()));
    apb_read(12'h3fc);
    wait_stream();
    wait_cycles(400);
    apb_read(A_STATUS);
    if (updates != 1)
      stimulus_fail($sformatf("%0d updates, 1 expected", updates));
  endtask

  // RUN: RESET IN THE MIDDLE OF AN UPDATE
  // One update is cut at a point drawn from its middle, the next one a few
  // cycles after its start, when the first column words have been read. A
  // third runs whole.
  task automatic run_cut();
    longint y_end;
    start_up();
    apb_write(A_WINDOW, 32'(rng_range(1, 9)));
    send_data(1);
    send_pair(y_end);
    reset_at(y_end + rng_range(400, update_length - 400));
    send_pair(y_end);
    send_data(1);
    reset_at(y_end + rng_range(44, 60));
    apb_round(0);
    send_data(1);
    send_pair(y_end);
    fill_to_swap(y_end);
    send_data(3);
    wait_stream();
    wait_cycles(400);
    if (updates != 1 || resets != 2)
      stimulus_fail($sformatf("%0d updates and %0d resets, 1 and 2 expected", updates, resets));
  endtask

  // RUN: IRREGULAR STREAM
  // A long symbol, a short one cut by the next, idle gaps, a lone X symbol, a
  // window change between X and Y, training symbols that the update drops and
  // apb_rst_n alone in mid-traffic.
  task automatic run_stream();
    longint y_end;
    longint x_start;
    start_up();
    send_data(1);
    send(SYM_DATA, 0, 0, BEATS + rng_range(1, 20));
    send(SYM_FULL_RANDOM, 0, rng_range(1, 30), rng_range(40, 120));
    send(SYM_DATA, 0);
    send(SYM_TRAIN_X, 1, rng_range(1, 9));
    send(SYM_DATA, 0);
    send(SYM_TRAIN_X, 1);
    x_start = last_start;
    send(SYM_TRAIN_Y, 1);
    y_end = queue_end;
    wait_until(x_start + 10);
    apb_write(A_WINDOW, 32'(rng_range(10, 15)));
    send_data(2);
    send(SYM_TRAIN_X, 1);
    send(SYM_TRAIN_Y, 1);
    send(SYM_CLIP_TRAIN, 1, 3);
    fill_to_swap(y_end);
    send_data(2);
    wait_until(y_end + update_length / 2);
    apb_reset();
    apb_round(CONTROL_HOLD);
    wait_stream();
    wait_cycles(400);
    apb_read(A_STATUS);
    if (updates != 1 || drops < 3)
      stimulus_fail($sformatf("%0d updates and %0d drops, 1 and at least 3 expected", updates, drops));
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("period_ns=%f", clk_period));
    reset_cycles = int'($ceil(RESET_MIN / clk_period - 0.01));
    accept_after = int'($ceil(5 * APB_PERIOD / clk_period - 0.01)) + 8;
    update_length = update_cycles(INV_MULTS);
    model_init();
    rng_seed(seed);
    make_channel(0, CH_RANDOM, 0.0);
    $display("NOTE test %s, seed %0d, clk period %0.4f ns, update ready after %0d cycles", test, seed, clk_period,
             update_length);
`ifdef TWIN_REGISTERS
    $display("NOTE %0d registers (%0d bits) and the column words of %0d partitions compared", REGISTERS,
             REGISTER_BITS, PARTITIONS);
`endif

    case (test)
      "update": run_update();
      "cut":    run_cut();
      "stream": run_stream();
      default:  stimulus_fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
