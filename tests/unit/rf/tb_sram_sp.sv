// Self-checking testbench of the single-port memory wrapper against a reference memory of its own.
`timescale 1ns / 1ps

module tb_sram_sp;

  // SETTINGS OF THE RUN
  localparam real PERIOD       = 0.8333;
  localparam real SETTLE       = 0.2;    // inputs change and rdata is checked this long after a clk edge
  localparam int  WORDS        = 128;
  localparam int  REPORT_LIMIT = 20;

  string test = "directed";
  int    seed = 1;
  int    cycles = 20000;                 // length of the random traffic

  // WRAPPER
  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [6:0]  addr = '0;
  logic [63:0] wdata = '0;
  wire  [63:0] rdata;

  feq_sram_sp dut (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // STIMULUS GENERATOR
  // An xorshift generator of the bench's own gives the same traffic in both simulators at one seed.
  logic [63:0] random_state;

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 64'(limit));
  endfunction

  function automatic logic [6:0] random_address();
    return 7'(random_word());
  endfunction

  // REFERENCE AND BOOKKEEPING
  typedef enum int {WRITE = 0, READ = 1, IDLE = 2} access_t;

  logic [63:0] reference [WORDS];
  logic [63:0] held;                     // word that rdata must show since the last read
  bit          held_valid = 1'b0;
  int          written_before = -1;      // address written on the edge before, or -1

  longint cycle = 0;
  int     errors = 0;
  longint accesses [3][2];               // by access and scan_en
  longint reads_checked = 0;
  longint holds_checked = 0;
  longint reads_after_write [2];         // reads of the address written on the edge before, by scan_en

  function automatic string access_name(access_t access);
    case (access)
      WRITE:   return "write";
      READ:    return "read";
      default: return "idle";
    endcase
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s", text);
  endtask

  // ONE CYCLE
  // Read and idle cycles carry a random word on wdata, and idle cycles a random we, so that a stray
  // write changes the memory where a later read sees it.
  task automatic access_cycle(access_t access, bit scan, logic [6:0] address, logic [63:0] word);
    string where;

    ce      = access != IDLE;
    we      = access == WRITE ? 1'b1 : access == READ ? 1'b0 : word[63];
    scan_en = scan;
    addr    = address;
    wdata   = word;
    @(posedge clk);
    #(SETTLE);
    cycle++;
    accesses[access][scan]++;
    where = $sformatf("cycle %0d (%s, scan_en %0b, address %0d)", cycle, access_name(access), scan, address);

    if (access == READ) begin
      reads_checked++;
      if (address == written_before)
        reads_after_write[scan]++;
      if (rdata !== reference[address])
        fail($sformatf("%s: rdata %h, expected %h", where, rdata, reference[address]));
      held = reference[address];
      held_valid = 1'b1;
    end else if (held_valid) begin
      holds_checked++;
      if (rdata !== held)
        fail($sformatf("%s: rdata moved to %h, held %h", where, rdata, held));
    end

    if (access == WRITE)
      reference[address] = word;
    written_before = access == WRITE ? int'(address) : -1;
  endtask

  task automatic write_word(bit scan, logic [6:0] address, logic [63:0] word);
    access_cycle(WRITE, scan, address, word);
  endtask

  task automatic read_word(bit scan, logic [6:0] address);
    access_cycle(READ, scan, address, random_word());
  endtask

  // The simulators evaluate arguments in different orders, so each draw has a statement of its own.
  task automatic idle(bit scan, int count);
    logic [6:0]  address;
    logic [63:0] word;
    repeat (count) begin
      address = random_address();
      word = random_word();
      access_cycle(IDLE, scan, address, word);
    end
  endtask

  // SWEEPS
  task automatic fill(bit scan);
    for (int a = 0; a < WORDS; a++)
      write_word(scan, 7'(a), random_word());
  endtask

  task automatic read_all(bit scan);
    for (int a = 0; a < WORDS; a++)
      read_word(scan, 7'(a));
  endtask

  // MIXED TRAFFIC
  // Half the accesses go to four addresses, so that writes and reads of one address meet often.
  task automatic traffic(int count, int scan_percent);
    logic [6:0] hot [4];
    for (int i = 0; i < 4; i++)
      hot[i] = random_address();
    repeat (count) begin
      int         draw;
      bit         scan;
      logic [6:0] address;
      draw = random_below(100);
      scan = random_below(100) < scan_percent;
      address = random_below(2) == 0 ? hot[random_below(4)] : random_address();
      if (draw < 35)
        write_word(scan, address, random_word());
      else if (draw < 80)
        read_word(scan, address);
      else
        idle(scan, 1);
    end
  endtask

  // DIRECTED CASES IN ONE MODE
  task automatic cases(bit scan);
    logic [6:0] address;
    logic [6:0] other;

    // write, then read on the next edge
    repeat (32) begin
      address = random_address();
      write_word(scan, address, random_word());
      read_word(scan, address);
    end

    // back-to-back writes of one address, then its read
    repeat (8) begin
      address = random_address();
      repeat (4)
        write_word(scan, address, random_word());
      read_word(scan, address);
      read_word(scan, address);
    end

    // read word held across writes and idle cycles
    repeat (16) begin
      address = random_address();
      read_word(scan, address);
      repeat (1 + random_below(4)) begin
        other = random_address();
        write_word(scan, other, random_word());
        idle(scan, random_below(3));
      end
      write_word(scan, address, random_word());
      idle(scan, 1);
      read_word(scan, address);
    end

    // alternating write and read
    repeat (64) begin
      address = random_address();
      write_word(scan, address, random_word());
      read_word(scan, random_below(2) == 0 ? address : random_address());
    end

    // back-to-back reads
    repeat (8) begin
      address = random_address();
      repeat (1 + random_below(4))
        read_word(scan, address);
      repeat (4)
        read_word(scan, random_address());
    end

    idle(scan, 16);
  endtask

  // TESTS
  task automatic run_directed();
    fill(1'b0);
    read_all(1'b0);
    idle(1'b0, 16);
    cases(1'b0);
    read_all(1'b0);
  endtask

  // Each access with scan_en high alone between functional cycles first, then every case with scan_en
  // held high, then scan_en changing at random.
  task automatic run_scan();
    logic [6:0] address;

    fill(1'b0);
    read_word(1'b0, 7'd0);
    for (int i = 0; i < 48; i++) begin
      address = random_address();
      access_cycle(access_t'(i % 3), 1'b1, address, random_word());
      idle(1'b0, 1);
      read_word(1'b0, address);
    end
    cases(1'b1);
    traffic(2000, 100);
    traffic(2000, 50);
    read_all(1'b1);
    read_all(1'b0);
  endtask

  task automatic run_random();
    fill(random_below(2) == 1);
    traffic(cycles, 20);
    read_all(1'b0);
  endtask

  // COVERAGE OF THE RUN
  // A run fails when its stimulus misses a case that it is meant to hold.
  task automatic expect_cases(bit scan);
    for (int k = 0; k < 3; k++)
      if (accesses[k][scan] == 0)
        fail($sformatf("test %s has no %s cycle with scan_en %0b", test, access_name(access_t'(k)), scan));
    if (reads_after_write[scan] == 0)
      fail($sformatf("test %s has no read on the edge after a write of its address with scan_en %0b", test, scan));
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    for (int k = 0; k < 3; k++) begin
      accesses[k][0] = 0;
      accesses[k][1] = 0;
    end
    reads_after_write[0] = 0;
    reads_after_write[1] = 0;
    $display("NOTE test %s, seed %0d, clk period %0.4f ns", test, seed, PERIOD);

    repeat (2) @(posedge clk);
    #(SETTLE);
    case (test)
      "directed": begin
        run_directed();
        expect_cases(1'b0);
      end
      "scan": begin
        run_scan();
        expect_cases(1'b1);
      end
      "random": begin
        run_random();
        expect_cases(1'b0);
        expect_cases(1'b1);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("SUMMARY %s: %0d cycles, %0d reads checked, %0d holds checked", test, cycle, reads_checked, holds_checked);
    $display("SUMMARY %s: write/read/idle %0d/%0d/%0d with scan_en 0 and %0d/%0d/%0d with scan_en 1",
             test, accesses[WRITE][0], accesses[READ][0], accesses[IDLE][0],
             accesses[WRITE][1], accesses[READ][1], accesses[IDLE][1]);
    $display("SUMMARY %s: %0d/%0d reads on the edge after a write of their address (scan_en 0/1)",
             test, reads_after_write[0], reads_after_write[1]);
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
