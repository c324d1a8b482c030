// Unit testbench of the reorder buffer and the output stages: bin order, bank parity and exact timing.
`timescale 1ns / 1ps

module tb_reorder;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.4445ns clk = ~clk;

  logic         part_valid = 1'b0;
  logic         part_sym = 1'b0;
  logic         part_train = 1'b0;
  logic [31:0]  part_data [4];
  logic         read_valid;
  logic         read_sym;
  logic         read_train;
  logic [127:0] read_data;
  logic         out_valid;
  logic         out_sym;
  logic         out_train;
  logic [127:0] out_data;

  feq_reorder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .part_valid (part_valid),
    .part_sym   (part_sym),
    .part_train (part_train),
    .part_data  (part_data),
    .read_valid (read_valid),
    .read_sym   (read_sym),
    .read_train (read_train),
    .read_data  (read_data)
  );

  feq_top_out dut_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_valid (read_valid),
    .read_sym   (read_sym),
    .read_train (read_train),
    .read_data  (read_data),
    .out_valid  (out_valid),
    .out_sym    (out_sym),
    .out_train  (out_train),
    .out_data   (out_data)
  );

  // The partition's output register holds beat 0 in cycle t0 + 157, the macros see the write of bin k
  // in t0 + 159 + k and the read of beat j in t0 + 287 + j, and out_ has beat j in t0 + 290 + j.
  localparam int WRITE_DELAY = 159 - 157;
  localparam int READ_DELAY = 287 - 157;
  localparam int OUT_DELAY = 290 - 157;

  longint cycle = 0;
  int     checks = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // EXPECTATIONS
  // Keyed by cycle: the output beat, the bank and address written, and the reads that start.
  typedef struct {
    logic         sym;
    logic         train;
    logic [127:0] data;
  } beat_t;

  // An access is 1000 + k for the write of bin k, 2000 + j for the read of beat j, keyed by 2 cycle + bank.
  beat_t  expected_out [longint];
  int     expected_access [longint];
  bit     tolerated [longint];
  bit     pins_free [longint];
  int     symbol_count = 0;
  int     symbols_out = 0;

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // CHECKS AT MID-CYCLE
  // Macro pins of both banks; the four macros of a bank share the enables and the upper address.
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [6:0] ram_addr [2][4];

  assign ram_ce = {dut.ram_ce[1], dut.ram_ce[0]};
  assign ram_we = {dut.ram_we[1], dut.ram_we[0]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_probe
    for (genvar ram = 0; ram < 4; ram++) begin : g_ram
      assign ram_addr[bank][ram] = dut.g_bank[bank].g_ram[ram].u_sram.addr;
    end
  end

  always @(negedge clk) begin
    if (!out_valid && out_data != '0) begin
      error("out_data not zero without out_valid");
    end
    if (expected_out.exists(cycle)) begin
      beat_t item;
      item = expected_out[cycle];
      if (!out_valid) begin
        error("missing output beat");
      end else if (out_sym != item.sym || out_train != item.train || out_data != item.data) begin
        error($sformatf("beat sym %b train %b data %h, expected sym %b train %b data %h",
                        out_sym, out_train, out_data, item.sym, item.train, item.data));
      end else begin
        checks++;
        if (item.sym) begin
          symbols_out++;
        end
      end
      expected_out.delete(cycle);
    end else if (out_valid && !tolerated.exists(cycle)) begin
      error("unexpected output beat");
    end
    for (int bank = 0; bank < 2; bank++) begin
      longint key;
      key = 2 * cycle + bank;
      if (expected_access.exists(key)) begin
        int access;
        access = expected_access[key];
        if (access < 2000) begin
          bit right;
          right = ram_ce[bank] && ram_we[bank];
          for (int ram = 0; ram < 4; ram++) begin
            right &= ram_addr[bank][ram] == 7'(access - 1000);
          end
          if (right) begin
            checks++;
          end else begin
            error($sformatf("bank %0d: no write of address %0d", bank, access - 1000));
          end
        end else begin
          bit right;
          int j;
          j = access - 2000;
          right = ram_ce[bank] && !ram_we[bank];
          for (int ram = 0; ram < 4; ram++) begin
            right &= ram_addr[bank][ram] == 7'(4 * (j % 32) + (ram - j / 32 + 4) % 4);
          end
          if (right) begin
            checks++;
          end else begin
            error($sformatf("bank %0d: no read of beat %0d", bank, j));
          end
        end
        expected_access.delete(key);
      end else if (!pins_free.exists(cycle) && ram_ce[bank]) begin
        error($sformatf("bank %0d accessed without a reason", bank));
      end
    end
  end

  // STIMULUS
  // Beats are driven after the negative edge, as from the partition's output register.
  task automatic send_symbol(input int beats, input bit train);
    logic [31:0] words [4][128];
    longint      start;
    bit          whole;
    whole = beats == 128;
    start = cycle;
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 128; k++) begin
        words[q][k] = $urandom;
      end
    end
    if (whole) begin
      for (int j = 0; j < 128; j++) begin
        beat_t item;
        item.sym = j == 0;
        item.train = train;
        for (int i = 0; i < 4; i++) begin
          item.data[32 * i +: 32] = words[(4 * j + i) / 128][(4 * j + i) % 128];
        end
        expected_out[start + OUT_DELAY + j] = item;
      end
      // The spec's placement keeps writes and reads of a bank apart, which the bench checks too.
      for (int k = 0; k < 128; k++) begin
        expect_access(start + WRITE_DELAY + k, symbol_count % 2, 1000 + k);
        expect_access(start + READ_DELAY + k, symbol_count % 2, 2000 + k);
      end
      symbol_count++;
    end else begin
      for (int k = 0; k < beats + 128; k++) begin
        pins_free[start + WRITE_DELAY + k] = 1'b1;
      end
      if (beats > 128) begin
        for (int j = 0; j < 128; j++) begin
          tolerated[start + OUT_DELAY + j] = 1'b1;
        end
        symbol_count++;
      end
    end
    for (int k = 0; k < beats; k++) begin
      part_valid = 1'b1;
      part_sym = k == 0;
      part_train = train;
      for (int q = 0; q < 4; q++) begin
        part_data[q] = words[q][k % 128];
      end
      @(negedge clk);
    end
    part_valid = 1'b0;
    part_sym = 1'b0;
    part_train = 1'b0;
  endtask

  task automatic expect_access(input longint when, input int bank, input int access);
    if (expected_access.exists(2 * when + bank)) begin
      error($sformatf("bank %0d gets two accesses in cycle %0d", bank, when));
    end
    expected_access[2 * when + bank] = access;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    for (int q = 0; q < 4; q++) begin
      part_data[q] = '0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    gap(3);

    // BACK TO BACK
    repeat (12) begin
      send_symbol(128, $urandom_range(0, 1));
    end

    // GAPS
    repeat (40) begin
      send_symbol(128, $urandom_range(0, 3) == 0);
      gap($urandom_range(0, 3) == 0 ? $urandom_range(1, 300) : $urandom_range(0, 6));
    end

    // ONE-CYCLE GAPS AND LONG IDLE
    repeat (6) begin
      send_symbol(128, 1'b1);
      gap(1);
    end
    gap(700);

    // MALFORMED SYMBOLS
    // A short or long symbol may give any output of its own, and the symbols around it must not suffer.
    send_symbol(128, 1'b0);
    send_symbol(50, 1'b0);
    send_symbol(128, 1'b1);
    send_symbol(128, 1'b0);
    send_symbol(1, 1'b0);
    send_symbol(128, 1'b0);
    send_symbol(200, 1'b1);
    send_symbol(128, 1'b0);
    send_symbol(129, 1'b0);
    send_symbol(128, 1'b1);
    send_symbol(127, 1'b0);
    gap(5);
    send_symbol(128, 1'b0);
    gap(400);

    // RESET IN MID-TRAFFIC
    // Symbols in flight are lost, the parity restarts and nothing leaves until the next symbol is through.
    fork
      begin
        send_symbol(128, 1'b0);
        send_symbol(128, 1'b0);
      end
      begin
        gap(190);
        for (longint past = cycle - 1; past < cycle + 4; past++) begin
          tolerated[past] = 1'b1;
          pins_free[past] = 1'b1;
        end
        rst_n = 1'b0;
        expected_out.delete();
        expected_access.delete();
        gap(45);
        rst_n = 1'b1;
      end
    join
    expected_out.delete();
    expected_access.delete();
    symbol_count = 0;
    gap(20);
    if (out_valid) begin
      error("output after reset");
    end
    repeat (5) begin
      send_symbol(128, $urandom_range(0, 1));
    end
    gap(300);

    if (expected_out.size() != 0 || expected_access.size() != 0) begin
      error($sformatf("%0d beats and %0d accesses never came", expected_out.size(), expected_access.size()));
    end
    $display("tb_reorder: %0d symbols out", symbols_out);
    $display("tb_reorder: %0d passed, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_reorder failed");
    end
    $finish;
  end

endmodule
