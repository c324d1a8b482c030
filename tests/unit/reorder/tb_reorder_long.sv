// Unit testbench of the reorder buffer on symbols longer than 128 beats, each handled as its first 128 beats.
`timescale 1ns / 1ps

module tb_reorder_long;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.41665ns clk = ~clk;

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

  // Counted from the cycle in which the partition's output register holds beat 0, as in tb_reorder:
  // the write of bin k, the read of beat j and beat j at out_.
  localparam int WRITE_DELAY = 2;
  localparam int READ_DELAY = 130;
  localparam int OUT_DELAY = 133;

  longint cycle = 0;
  int     checks = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // EXPECTATIONS
  // A symbol of more than 128 beats must give the output and the bank accesses of its first
  // 128 beats and no more, and take one bank parity step. No access and no output is tolerated
  // anywhere else.
  typedef struct {
    logic         sym;
    logic         train;
    logic [127:0] data;
  } beat_t;

  beat_t  expected_out [longint];
  int     expected_access [longint];  // 1000 + k writes bin k, 2000 + j reads beat j; key 2 cycle + bank
  int     symbol_count = 0;
  int     symbols_out = 0;

  task automatic expect_access(input longint when, input int bank, input int access);
    if (expected_access.exists(2 * when + bank)) begin
      error($sformatf("bench: bank %0d gets two accesses in cycle %0d", bank, when));
    end
    expected_access[2 * when + bank] = access;
  endtask

  // CHECKS AT MID-CYCLE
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
    if (rst_n) begin
      check_output();
      for (int bank = 0; bank < 2; bank++) begin
        check_access(bank);
      end
    end
  end

  task automatic check_output();
    if (out_valid !== 1'b1 && out_data !== '0) begin
      error("out_data not zero without out_valid");
    end
    if (expected_out.exists(cycle)) begin
      beat_t item;
      item = expected_out[cycle];
      if (out_valid !== 1'b1) begin
        error("missing output beat");
      end else if (out_sym !== item.sym || out_train !== item.train || out_data !== item.data) begin
        error($sformatf("beat sym %b train %b data %h, expected sym %b train %b data %h",
                        out_sym, out_train, out_data, item.sym, item.train, item.data));
      end else begin
        checks++;
        symbols_out += item.sym;
      end
      expected_out.delete(cycle);
    end else if (out_valid !== 1'b0) begin
      error($sformatf("unexpected output beat (out_valid %b, out_sym %b)", out_valid, out_sym));
    end
  endtask

  task automatic check_access(input int bank);
    longint key;
    key = 2 * cycle + bank;
    if (expected_access.exists(key)) begin
      int  access;
      bit  right;
      access = expected_access[key];
      if (access < 2000) begin
        right = ram_ce[bank] === 1'b1 && ram_we[bank] === 1'b1;
        for (int ram = 0; ram < 4; ram++) begin
          right &= ram_addr[bank][ram] === 7'(access - 1000);
        end
        if (!right) begin
          error($sformatf("bank %0d: no write of address %0d", bank, access - 1000));
        end
      end else begin
        int j;
        j = access - 2000;
        right = ram_ce[bank] === 1'b1 && ram_we[bank] === 1'b0;
        for (int ram = 0; ram < 4; ram++) begin
          right &= ram_addr[bank][ram] === 7'(4 * (j % 32) + (ram - j / 32 + 4) % 4);
        end
        if (!right) begin
          error($sformatf("bank %0d: no read of beat %0d", bank, j));
        end
      end
      checks += right;
      expected_access.delete(key);
    end else if (ram_ce[bank] !== 1'b0) begin
      error($sformatf("bank %0d accessed without a reason (ce %b, we %b, address %0d)",
                      bank, ram_ce[bank], ram_we[bank], ram_addr[bank][0]));
    end
  endtask

  // STIMULUS
  // Beats are driven after the negative edge, as from the partition's output register. Every
  // beat carries fresh words, so that a write of a later beat shows in the data too.
  task automatic send_symbol(input int beats, input bit train);
    logic [31:0] words [4][128];
    longint      start;
    start = cycle;
    for (int q = 0; q < 4; q++) begin
      for (int k = 0; k < 128; k++) begin
        words[q][k] = $urandom;
      end
    end
    for (int j = 0; j < 128; j++) begin
      beat_t item;
      item.sym = j == 0;
      item.train = train;
      for (int i = 0; i < 4; i++) begin
        item.data[32 * i +: 32] = words[(4 * j + i) / 128][(4 * j + i) % 128];
      end
      expected_out[start + OUT_DELAY + j] = item;
    end
    for (int k = 0; k < 128; k++) begin
      expect_access(start + WRITE_DELAY + k, symbol_count % 2, 1000 + k);
      expect_access(start + READ_DELAY + k, symbol_count % 2, 2000 + k);
    end
    symbol_count++;
    for (int k = 0; k < beats; k++) begin
      part_valid = 1'b1;
      part_sym = k == 0;
      part_train = train;
      for (int q = 0; q < 4; q++) begin
        part_data[q] = k < 128 ? words[q][k] : $urandom;
      end
      @(negedge clk);
    end
    part_valid = 1'b0;
    part_sym = 1'b0;
    part_train = 1'b0;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // LENGTHS
  // 255 ends one beat short of a second bank's worth, 256 and 257 just reach it, and 384 and
  // 512 wrap the beat index three and four times.
  int lengths [8] = '{129, 200, 255, 256, 257, 300, 384, 512};

  initial begin
    for (int q = 0; q < 4; q++) begin
      part_data[q] = '0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    gap(3);

    // LONG FIRST SYMBOL AFTER RESET
    send_symbol(300, 1'b0);
    send_symbol(128, 1'b1);
    send_symbol(128, 1'b0);
    gap(300);

    // EACH LENGTH BETWEEN WHOLE SYMBOLS, BACK TO BACK
    foreach (lengths[i]) begin
      send_symbol(128, 1'b0);
      send_symbol(lengths[i], $urandom_range(0, 1));
      send_symbol(128, 1'b0);
      send_symbol(128, 1'b1);
    end
    gap(300);

    // EACH LENGTH WITH GAPS, LONGEST FIRST
    for (int i = $size(lengths) - 1; i >= 0; i--) begin
      send_symbol(lengths[i], $urandom_range(0, 1));
      gap($urandom_range(0, 6));
      send_symbol(128, 1'b0);
      gap($urandom_range(0, 300));
    end

    // LONG SYMBOLS IN A ROW
    send_symbol(256, 1'b1);
    send_symbol(300, 1'b0);
    send_symbol(129, 1'b0);
    send_symbol(128, 1'b0);
    gap(400);

    if (expected_out.size() != 0 || expected_access.size() != 0) begin
      error($sformatf("%0d beats and %0d accesses never came", expected_out.size(), expected_access.size()));
    end
    $display("SUMMARY tb_reorder_long: %0d symbols out, %0d checks, %0d errors", symbols_out, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
