// Testbench of the 146-cycle delay line with gaps, back-to-back symbols, short symbols and reset.
module tb_delay;

  logic        clk;
  logic        rst_n;
  logic        s5_valid;
  logic        s5_sym;
  logic        s5_train;
  logic [63:0] s5_data;
  logic        d151_valid;
  logic        d151_sym;
  logic        d151_train;
  logic [63:0] d151_data;

  feq_delay u_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .s5_valid   (s5_valid),
    .s5_sym     (s5_sym),
    .s5_train   (s5_train),
    .s5_data    (s5_data),
    .d151_valid (d151_valid),
    .d151_sym   (d151_sym),
    .d151_train (d151_train),
    .d151_data  (d151_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // PORT CLOCK COUNTS
  int write_edges [2];
  int read_edges [2];

  for (genvar ram = 0; ram < 2; ram++) begin : g_count
    int writes;
    int reads;

    initial begin
      writes = 0;
      reads = 0;
    end

    // The enables are unknown before the first reset edge, so edges in reset are not counted.
    always @(posedge u_delay.g_ram[ram].u_sram.write_clk) begin
      if (rst_n) begin
        writes <= writes + 1;
      end
    end

    always @(posedge u_delay.g_ram[ram].u_sram.read_clk) begin
      if (rst_n) begin
        reads <= reads + 1;
      end
    end

    assign write_edges[ram] = writes;
    assign read_edges[ram] = reads;
  end

  // REFERENCE STATE
  localparam int DELAY = 146;

  logic [65:0] expect_beat [int];
  bit          dont_care [int];
  int          cycle;
  int          errors;
  int          checked;
  int          symbols;
  int          beats_written;
  int          beats_read;
  int          whole_sent;
  int          cases;
  int          failed_cases;

  // Only the first errors are printed, because one lost symbol gives a line per beat.
  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic tick();
    if (s5_valid) begin
      beats_written++;
    end
    @(posedge clk);
    #1;
    cycle++;
    check_outputs();
  endtask

  task automatic check_outputs();
    if (d151_valid) begin
      beats_read++;
    end
    if (dont_care.exists(cycle) && !expect_beat.exists(cycle)) begin
      return;
    end
    if (d151_valid !== expect_beat.exists(cycle)) begin
      fail($sformatf("d151_valid %b", d151_valid));
    end else if (d151_valid) begin
      checked++;
      if (d151_sym) begin
        symbols++;
      end
      if ({d151_sym, d151_train, d151_data} !== expect_beat[cycle]) begin
        fail($sformatf("%h, expected %h", {d151_sym, d151_train, d151_data}, expect_beat[cycle]));
      end
    end else if (d151_sym || d151_train) begin
      fail("flags without valid");
    end
  endtask

  // Each port is clocked once per beat, checked before the reset, which drops reads in flight.
  task automatic check_port_clocks();
    if (write_edges[0] + write_edges[1] != beats_written) begin
      fail($sformatf("%0d write clock edges for %0d beats", write_edges[0] + write_edges[1], beats_written));
    end
    if (read_edges[0] + read_edges[1] != beats_read) begin
      fail($sformatf("%0d read clock edges for %0d beats", read_edges[0] + read_edges[1], beats_read));
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      s5_valid = 1'b0;
      s5_sym = 1'($urandom);
      s5_train = 1'($urandom);
      s5_data = {$urandom, $urandom};
      tick();
    end
  endtask

  // A symbol of the given length; only 128 beats give a checked output.
  task automatic symbol(input int length, input int gap);
    logic train;
    train = 1'($urandom);
    for (int k = 0; k < length; k++) begin
      s5_valid = 1'b1;
      s5_sym = k == 0;
      s5_train = train;
      s5_data = {$urandom, $urandom};
      if (length == 128) begin
        if (k == 0) begin
          whole_sent++;
        end
        expect_beat[cycle + DELAY] = {s5_sym, s5_train, s5_data};
      end else if (k == 0) begin
        for (int i = 0; i < 128; i++) begin
          dont_care[cycle + DELAY + i] = 1'b1;
        end
      end
      tick();
    end
    idle(gap);
  endtask

  function automatic string list(input int values [$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  // A run of symbols given as lengths and the gaps after them, drained before the next run. Every
  // 128-beat symbol of the run is checked in its own slot, and a short one is free only in the
  // cycles of its own slot that no whole symbol takes.
  task automatic run(input string name, input int lengths [$], input int gaps [$]);
    int first_errors;
    int first_symbols;
    int first_sent;
    first_errors = errors;
    first_symbols = symbols;
    first_sent = whole_sent;
    foreach (lengths[i]) begin
      symbol(lengths[i], gaps[i]);
    end
    idle(DELAY + 2);
    cases++;
    if (errors != first_errors) begin
      failed_cases++;
      $display("ERROR %s: %0d errors, %0d of %0d symbol starts", name, errors - first_errors,
               symbols - first_symbols, whole_sent - first_sent);
    end
  endtask

  // A whole symbol, a gap, a short one, a pause and then two whole ones back to back.
  task automatic short_ahead(input int gap, input int length, input int pause);
    run($sformatf("gap %0d, short %0d, pause %0d", gap, length, pause), {128, length, 128, 128}, {gap, pause, 0, 0});
  endtask

  initial begin
    static int gaps [13] = '{0, 1, 2, 15, 16, 17, 18, 19, 20, 127, 128, 200, 400};
    static int short_gaps [9] = '{0, 1, 6, 13, 14, 15, 20, 60, 150};
    static int pauses [3] = '{0, 1, 5};
    int expected_symbols;
    errors = 0;
    whole_sent = 0;
    cases = 0;
    failed_cases = 0;
    checked = 0;
    symbols = 0;
    beats_written = 0;
    beats_read = 0;
    cycle = 0;
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // DIRECTED GAPS
    foreach (gaps[i]) begin
      symbol(128, gaps[i]);
    end

    // BACK-TO-BACK RUN
    for (int n = 0; n < 12; n++) begin
      symbol(128, 0);
    end

    // RANDOM GAPS
    for (int n = 0; n < 150; n++) begin
      int gap;
      gap = $urandom_range(0, 60);
      symbol(128, gap < 20 ? 0 : gap - 20);
    end

    // SHORT SYMBOLS BETWEEN WHOLE ONES
    // Three symbol starts follow a whole symbol within 144 cycles, one more than the queue holds.
    symbol(128, 0);
    symbol(1, 0);
    symbol(1, 0);
    symbol(128, 0);
    symbol(128, 5);
    symbol(40, 3);
    symbol(128, 0);
    symbol(10, 0);
    symbol(10, 0);
    symbol(10, 0);
    symbol(128, 300);

    // SHORT SYMBOLS AHEAD OF TWO WHOLE ONES
    // A short symbol that is not directly after a whole one and is followed by two whole ones
    // puts three starts within the delay. The case seen at the top's input comes first.
    run("gap 20, short 8", {128, 8, 128, 128}, {20, 0, 0, 0});
    foreach (short_gaps[g]) begin
      for (int length = 1; length <= 20; length++) begin
        foreach (pauses[p]) begin
          short_ahead(short_gaps[g], length, pauses[p]);
        end
      end
    end

    // CHAINS OF SHORT SYMBOLS
    run("chain 21 7 109 13", {128, 21, 7, 109, 13, 128, 128}, {0, 0, 0, 0, 0, 0, 0});
    run("chain 109 13", {128, 109, 13, 128, 128}, {0, 0, 0, 0, 0});
    run("chain 14 1", {128, 14, 1, 128, 128}, {0, 0, 0, 0, 0});
    for (int n = 0; n < 100; n++) begin
      int lengths [$];
      int gaps [$];
      lengths = {128};
      gaps = {int'($urandom_range(0, 30))};
      repeat ($urandom_range(2, 5)) begin
        lengths.push_back($urandom_range(0, 1) == 1 ? $urandom_range(1, 14) : $urandom_range(1, 127));
        gaps.push_back($urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0);
      end
      lengths = {lengths, 128, 128};
      gaps = {gaps, 0, 0};
      run($sformatf("chain%s, gaps%s", list(lengths), list(gaps)), lengths, gaps);
    end
    check_port_clocks();

    // RESET WITH SYMBOLS IN FLIGHT
    symbol(128, 0);
    symbol(128, 0);
    symbol(60, 0);
    for (int c = cycle + 1; c <= cycle + DELAY; c++) begin
      expect_beat.delete(c);
    end
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    symbol(128, 0);
    symbol(128, 7);
    idle(DELAY + 10);

    // Symbols dropped by the reset have no expected beats left.
    expected_symbols = 0;
    foreach (expect_beat[c]) begin
      expected_symbols += expect_beat[c][65];
    end
    if (errors == 0 && checked == expect_beat.size() && symbols == expected_symbols && cases == 644) begin
      $display("PASS tb_delay: %0d beats of %0d symbols checked, %0d short-symbol runs, %0d writes, %0d reads",
               checked, symbols, cases, beats_written, beats_read);
    end else begin
      $display("FAIL tb_delay: %0d errors, %0d of %0d beats and %0d of %0d symbols checked, %0d of %0d short-symbol runs failed",
               errors, checked, expect_beat.size(), symbols, expected_symbols, failed_cases, cases);
    end
    $finish;
  end

endmodule
