// Unit testbench of the top with partition stand-ins.
`timescale 1ns / 1ps

module tb_top;

  import tb_top_model::*;

  localparam realtime CLK_PERIOD = 0.889ns;
  localparam realtime APB_PERIOD = 10.0ns;
  localparam realtime START_BOUND = 5 * APB_PERIOD + 8 * CLK_PERIOD;
  localparam realtime RESET_LENGTH = 4 * APB_PERIOD;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    #($urandom_range(0, 900) * 1ps);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 9000) * 1ps);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // DEVICE
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sym = 1'b0;
  logic         in_train = 1'b0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_sym;
  logic         out_train;
  logic [127:0] out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  feq_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_sym      (in_sym),
    .in_train    (in_train),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_sym     (out_sym),
    .out_train   (out_train),
    .out_data    (out_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  longint cycle = 0;
  int     checks = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) begin
      checks++;
    end else begin
      error(message);
    end
  endtask

  // PARTITION PROBES
  logic [3:0]   part_reset_n;
  logic [3:0]   s0_valid;
  logic [3:0]   s0_sym;
  logic [3:0]   s0_train;
  logic [31:0]  s0_data [4];
  logic [3:0]   part_window [4];
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [6:0]   ram_addr [2][4];

  assign part_reset_n = {dut.u_part3.reset_n, dut.u_part2.reset_n, dut.u_part1.reset_n, dut.u_part0.reset_n};
  assign s0_valid = {dut.u_part3.s0_valid, dut.u_part2.s0_valid, dut.u_part1.s0_valid, dut.u_part0.s0_valid};
  assign s0_sym = {dut.u_part3.s0_sym, dut.u_part2.s0_sym, dut.u_part1.s0_sym, dut.u_part0.s0_sym};
  assign s0_train = {dut.u_part3.s0_train, dut.u_part2.s0_train, dut.u_part1.s0_train, dut.u_part0.s0_train};
  assign s0_data = '{dut.u_part0.s0_data, dut.u_part1.s0_data, dut.u_part2.s0_data, dut.u_part3.s0_data};
  assign part_window = '{dut.u_part0.cfg_window, dut.u_part1.cfg_window, dut.u_part2.cfg_window,
                         dut.u_part3.cfg_window};
  assign ram_ce = {dut.u_reorder.ram_ce[1], dut.u_reorder.ram_ce[0]};
  assign ram_we = {dut.u_reorder.ram_we[1], dut.u_reorder.ram_we[0]};

  for (genvar bank = 0; bank < 2; bank++) begin : g_probe
    for (genvar ram = 0; ram < 4; ram++) begin : g_ram
      assign ram_addr[bank][ram] = dut.u_reorder.g_bank[bank].g_ram[ram].u_sram.addr;
    end
  end

  // INPUT LOG
  typedef struct {
    logic         valid;
    logic         sym;
    logic         train;
    logic [127:0] data;
    int           symbol;
    int           beat;
  } in_beat_t;

  in_beat_t in_log [longint];
  int       symbol_number = 0;

  // Training symbols taken, with the cycle of beat 0 in the partitions' input registers.
  typedef struct {
    longint start;
    int     symbol;
  } training_t;

  training_t trainings [$];
  int        edge_symbols = 0;

  // SCOREBOARD
  typedef struct {
    logic         sym;
    logic         train;
    logic [127:0] data;
  } out_beat_t;

  out_beat_t expected_out [longint];
  int        expected_write [longint];     // 128 bank + address of the write in that cycle
  int        expected_read [longint];      // bank of the first read in that cycle
  bit        accepted [int];
  int        beats_in [int];
  int        complete_since_reset = 0;
  int        symbols_out = 0;
  int        symbols_accepted = 0;

  // Model of the status that the stand-ins give: beat 0 of every accepted symbol sets it from lane q.
  logic [3:0] model_coef_valid = '0;
  logic [3:0] model_busy = '0;
  logic [3:0] model_bank = '0;
  int         model_updates = 0;
  int         model_dropped = 0;

  realtime rst_rise = 0;
  realtime apb_rst_rise = 0;
  longint  reset_cycle = -100;       // last cycle with the top's clk registers in reset
  bit      gate_study = 1'b0;

  always @(posedge rst_n) rst_rise = $realtime;
  always @(posedge apb_rst_n) apb_rst_rise = $realtime;

  always @(negedge clk) begin
    if (!dut.clk_rst_n) begin
      reset_cycle = cycle;
    end
  end

  // RESET ALIGNMENT
  // The partitions' reset register and the top's clk reset must move in the same cycle.
  always @(negedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (part_reset_n[q] !== dut.clk_rst_n) begin
        error($sformatf("partition %0d reset %b, top %b", q, part_reset_n[q], dut.clk_rst_n));
      end
    end
  end

  // PARTITION INPUT
  // A beat at in_ in cycle t is in every partition's input register in cycle t + 3, or never, and a
  // symbol is taken whole from its beat 0. The reset throws away what is in flight.
  logic    previous_reset_n = 1'b0;
  realtime rst_fall = 0;

  always @(negedge rst_n) rst_fall = $realtime;

  always @(negedge clk) begin
    in_beat_t beat;
    realtime  taken;
    taken = $realtime - 2.5 * CLK_PERIOD;     // the edge that sampled the beat at in_
    if (cycle <= 8) begin
      // The power-on reset has not yet reached every register.
    end else if (!dut.clk_rst_n) begin
      if (!previous_reset_n) begin
        check(s0_valid == '0, "partition input during reset");
      end
      accepted.delete();
    end else if (cycle - reset_cycle <= 3) begin
      check(s0_valid == '0, "partition input right after reset");
    end else if (in_log.exists(cycle - 3) && in_log[cycle - 3].valid) begin
      bit present;
      beat = in_log[cycle - 3];
      if (beat.sym) begin
        accepted[beat.symbol] = s0_valid[0];
        beats_in[beat.symbol] = 0;
        if (s0_valid[0]) begin
          symbols_accepted++;
          if (beat.train) begin
            training_t item;
            item.start = cycle;
            item.symbol = dut.u_part0.s0_symbol;
            trainings.push_back(item);
          end
        end else if (rst_rise > rst_fall && rst_rise > apb_rst_rise && taken > rst_rise) begin
          check(taken - rst_rise < START_BOUND,
                $sformatf("symbol %0d refused %0.1f ns after rst_n rose", beat.symbol, taken - rst_rise));
        end
      end
      present = accepted.exists(beat.symbol) && accepted[beat.symbol];
      for (int q = 0; q < 4; q++) begin
        if (!present) begin
          check(!s0_valid[q], $sformatf("partition %0d took a beat of a refused symbol", q));
        end else begin
          check(s0_valid[q] && s0_sym[q] == beat.sym && s0_train[q] == beat.train
                && s0_data[q] == beat.data[32 * q +: 32],
                $sformatf("partition %0d input register does not hold the beat from cycle %0d", q, cycle - 3));
        end
      end
      if (present) begin
        beats_in[beat.symbol]++;
        if (beat.sym) begin
          for (int q = 0; q < 4; q++) begin
            model_coef_valid[q] = beat.data[32 * q];
            model_busy[q] = beat.data[32 * q + 1];
            model_bank[q] = beat.data[32 * q + 2];
          end
          model_updates += int'(beat.data[3]);
          if (beat.data[4] && model_dropped < 255) begin
            model_dropped++;
          end
        end
        if (beat.beat == 127 && beats_in[beat.symbol] == 128) begin
          expect_symbol(cycle - 3 - 127, beat.symbol);
        end
      end
    end else begin
      check(s0_valid == '0, "partition input without a beat at in_");
    end
    previous_reset_n = dut.clk_rst_n;
  end

  // Expectations of a whole symbol whose beat 0 was at in_ in cycle t0.
  task automatic expect_symbol(input longint t0, input int symbol);
    for (int k = 0; k < 128; k++) begin
      expected_write[t0 + 159 + k] = 128 * (complete_since_reset % 2) + k;
    end
    expected_read[t0 + 287] = complete_since_reset % 2;
    for (int j = 0; j < 128; j++) begin
      out_beat_t item;
      item.sym = j == 0;
      item.train = in_log[t0].train;
      for (int i = 0; i < 4; i++) begin
        int bin;
        bin = 4 * j + i;
        item.data[32 * i +: 32] = in_log[t0 + bin % 128].data[32 * (bin / 128) +: 32];
      end
      expected_out[t0 + 290 + j] = item;
    end
    complete_since_reset++;
  endtask

  // Everything in flight is lost when the reset reaches the top.
  always @(negedge clk) begin
    if (!dut.clk_rst_n) begin
      foreach (expected_out[index]) begin
        if (index > cycle) begin
          expected_out.delete(index);
        end
      end
      foreach (expected_write[index]) begin
        if (index > cycle) begin
          expected_write.delete(index);
        end
      end
      foreach (expected_read[index]) begin
        if (index > cycle) begin
          expected_read.delete(index);
        end
      end
      complete_since_reset = 0;
      model_coef_valid = '0;
      model_busy = '0;
      model_bank = '0;
      model_updates = 0;
      model_dropped = 0;
    end
  end

  // REORDER AND OUTPUT
  always @(negedge clk) if (cycle > 8) begin
    check(!$isunknown({out_valid, out_sym, out_train, out_data, scan_out}), "unknown value at out_ or scan_out");
    check(!$isunknown({apb_pready, apb_pslverr, apb_prdata}) || !apb_rst_n, "unknown value at an APB output");
    check(out_valid || out_data == '0, "out_data not zero without out_valid");
    if (expected_write.exists(cycle)) begin
      int bank;
      int address;
      bank = expected_write[cycle] / 128;
      address = expected_write[cycle] % 128;
      check(ram_ce[bank] && ram_we[bank] && ram_addr[bank][0] == 7'(address) && ram_addr[bank][3] == 7'(address),
            $sformatf("no write of bank %0d address %0d", bank, address));
      expected_write.delete(cycle);
    end
    if (expected_read.exists(cycle)) begin
      check(ram_ce[expected_read[cycle]] && !ram_we[expected_read[cycle]]
            && ram_addr[expected_read[cycle]][0] == 7'd0 && ram_addr[expected_read[cycle]][3] == 7'd3,
            $sformatf("first read of bank %0d missing", expected_read[cycle]));
      expected_read.delete(cycle);
    end
    if (expected_out.exists(cycle)) begin
      out_beat_t item;
      item = expected_out[cycle];
      if (out_valid && out_sym == item.sym && out_train == item.train && out_data == item.data) begin
        checks++;
        if (item.sym) begin
          symbols_out++;
        end
      end else begin
        error($sformatf("out_ valid %b sym %b train %b, expected sym %b train %b (data %s)", out_valid,
                        out_sym, out_train, item.sym, item.train, out_data == item.data ? "equal" : "differs"));
      end
      expected_out.delete(cycle);
    end else if (out_valid) begin
      error("unexpected output beat");
    end
  end

  // EDGE EXCHANGE
  // A training symbol with beat 0 in the input registers in cycle c sends its words in stages 131 to 134,
  // and the neighbours must have them at their ports in cycles c + 133 to c + 136.
  function automatic bit arrived(input int count, input int cycles [8], input logic [39:0] words [8],
                                 input logic [39:0] word, input longint when);
    for (int index = 0; index < 8 && index < count; index++) begin
      if (words[index] == word && longint'(cycles[index]) == when) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (trainings.size() > 0 && cycle == trainings[0].start + 140) begin
      training_t item;
      item = trainings.pop_front();
      if (reset_cycle < item.start) begin
        edge_symbols++;
        for (int n = 0; n < 4; n++) begin
          longint when;
          when = item.start + 133 + n;
          check(arrived(dut.u_part1.lo_count, dut.u_part1.lo_cycle, dut.u_part1.lo_word, {8'd0, 8'(124 + n), 24'(item.symbol)}, when),
                "edge word from partition 0 to 1");
          check(arrived(dut.u_part2.lo_count, dut.u_part2.lo_cycle, dut.u_part2.lo_word, {8'd1, 8'(124 + n), 24'(item.symbol)}, when),
                "edge word from partition 1 to 2");
          check(arrived(dut.u_part3.lo_count, dut.u_part3.lo_cycle, dut.u_part3.lo_word, {8'd2, 8'(124 + n), 24'(item.symbol)}, when),
                "edge word from partition 2 to 3");
          check(arrived(dut.u_part0.hi_count, dut.u_part0.hi_cycle, dut.u_part0.hi_word, {8'd1, 8'(n), 24'(item.symbol)}, when),
                "edge word from partition 1 to 0");
          check(arrived(dut.u_part1.hi_count, dut.u_part1.hi_cycle, dut.u_part1.hi_word, {8'd2, 8'(n), 24'(item.symbol)}, when),
                "edge word from partition 2 to 1");
          check(arrived(dut.u_part2.hi_count, dut.u_part2.hi_cycle, dut.u_part2.hi_word, {8'd3, 8'(n), 24'(item.symbol)}, when),
                "edge word from partition 3 to 2");
        end
      end
    end
    if (dut.u_part0.lo_count != 0 || dut.u_part3.hi_count != 0) begin
      error("edge input of an outer quarter was valid");
    end
  end

  // COMMON PHASE
  // The correlations at the partitions' output registers in stage 8 give the phasor at the partitions'
  // ports in stage 21, which is their input register in stage 22.
  typedef struct {
    longint cycle;
    logic [63:0] word;
  } phasor_t;

  phasor_t expected_phasor [$];
  int      phasors = 0;

  always @(negedge clk) begin
    if (dut.u_part0.cpe_corr_valid) begin
      phasor_t item;
      longint  sum [4];
      longint  ph [4];
      sum[0] = longint'(dut.u_part0.cpe_corr_x_re) + longint'(dut.u_part1.cpe_corr_x_re) + longint'(dut.u_part2.cpe_corr_x_re) + longint'(dut.u_part3.cpe_corr_x_re);
      sum[1] = longint'(dut.u_part0.cpe_corr_x_im) + longint'(dut.u_part1.cpe_corr_x_im) + longint'(dut.u_part2.cpe_corr_x_im) + longint'(dut.u_part3.cpe_corr_x_im);
      sum[2] = longint'(dut.u_part0.cpe_corr_y_re) + longint'(dut.u_part1.cpe_corr_y_re) + longint'(dut.u_part2.cpe_corr_y_re) + longint'(dut.u_part3.cpe_corr_y_re);
      sum[3] = longint'(dut.u_part0.cpe_corr_y_im) + longint'(dut.u_part1.cpe_corr_y_im) + longint'(dut.u_part2.cpe_corr_y_im) + longint'(dut.u_part3.cpe_corr_y_im);
      check(dut.u_part0.since_last == 8, "correlation not in stage 8");
      unit_phasor(sum[0], sum[1], ph[0], ph[1]);
      unit_phasor(sum[2], sum[3], ph[2], ph[3]);
      item.cycle = cycle + 13;
      item.word = {16'(ph[3]), 16'(ph[2]), 16'(ph[1]), 16'(ph[0])};
      expected_phasor.push_back(item);
    end
    if (expected_phasor.size() > 0 && (expected_phasor[0].cycle < cycle || cycle - reset_cycle < 20)) begin
      if (cycle - reset_cycle > 20) begin
        error("phasor missing");
      end
      void'(expected_phasor.pop_front());
    end
    if (dut.u_part0.cpe_phasor_valid && cycle > 8) begin
      logic [63:0] word;
      word = {dut.u_part0.cpe_phasor_y_im, dut.u_part0.cpe_phasor_y_re, dut.u_part0.cpe_phasor_x_im,
              dut.u_part0.cpe_phasor_x_re};
      if (expected_phasor.size() > 0 && expected_phasor[0].cycle == cycle) begin
        check(word == expected_phasor[0].word, $sformatf("phasor %h, expected %h", word, expected_phasor[0].word));
        check(dut.u_part0.since_last == 21, "phasor not at the partitions' ports in stage 21");
        check(dut.u_part3.cpe_phasor_valid && dut.u_part3.cpe_phasor_x_re == dut.u_part0.cpe_phasor_x_re,
              "partition 3 has another phasor");
        phasors++;
        void'(expected_phasor.pop_front());
      end else begin
        error("phasor without a correlation");
      end
    end
  end

  // INPUT DRIVER
  // Every beat is driven at a negative edge and held for the whole cycle.
  task automatic drive_beat(input logic valid, input logic sym, input logic train, input logic [127:0] data,
                            input int beat);
    in_beat_t item;
    @(negedge clk);
    in_valid = valid;
    in_sym = sym;
    in_train = train;
    in_data = valid ? data : 128'($urandom);
    item.valid = valid;
    item.sym = sym;
    item.train = train;
    item.data = data;
    item.symbol = symbol_number;
    item.beat = beat;
    in_log[cycle] = item;
  endtask

  task automatic send_symbol(input bit train);
    symbol_number++;
    for (int k = 0; k < 128; k++) begin
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      drive_beat(1'b1, k == 0, train, data, k);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive_beat(1'b0, 1'b0, 1'b0, '0, 0);
    end
  endtask

  task automatic traffic(input int symbols);
    repeat (symbols) begin
      send_symbol($urandom_range(0, 3) == 0);
      if ($urandom_range(0, 2) == 0) begin
        idle($urandom_range(1, 40));
      end
    end
    idle(1);
  endtask

  // APB
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic slave_error);
    @(posedge apb_clk);
    #1ns;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1ns;
    apb_penable = 1'b1;
    @(negedge apb_clk);
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(posedge apb_clk);
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_status();
    logic [31:0] read_data;
    logic [31:0] expected;
    logic        slave_error;
    expected = '0;
    expected[0] = &model_coef_valid;
    expected[1] = |model_busy;
    expected[2] = model_bank[0];
    expected[3] = model_coef_valid != {4{model_coef_valid[0]}} || model_busy != {4{model_busy[0]}}
                  || model_bank != {4{model_bank[0]}};
    expected[15:8] = 8'(model_updates);
    expected[23:16] = 8'(model_dropped);
    transfer(1'b0, 12'h008, '0, read_data, slave_error);
    check(!slave_error && read_data == expected, $sformatf("STATUS %h error %b, expected %h", read_data,
                                                           slave_error, expected));
  endtask

  task automatic set_window(input logic [3:0] value);
    logic [31:0] read_data;
    logic        slave_error;
    transfer(1'b1, 12'h004, {28'd0, value}, read_data, slave_error);
    check(!slave_error, "WINDOW write refused");
    repeat (100) @(posedge clk);
    for (int q = 0; q < 4; q++) begin
      check(part_window[q] == value, $sformatf("partition %0d window %0d, expected %0d", q, part_window[q], value));
    end
  endtask

  // Reset of the clk side at the minimum length at a random moment, with input going on.
  task automatic pulse_rst();
    #($urandom_range(0, 10000) * 1ps);
    rst_n = 1'b0;
    #(RESET_LENGTH + $urandom_range(0, 3000) * 1ps);
    rst_n = 1'b1;
  endtask

  // START GATE
  // With a one-beat symbol at in_ in every cycle, the first one that reaches the partitions shows
  // when input is accepted after rst_n rises.
  realtime gate_worst = 0;
  realtime gate_best = 1s;

  task automatic gate_trial();
    gate_study = 1'b1;
    fork
      begin
        #($urandom_range(0, 10000) * 1ps);
        rst_n = 1'b0;
        #(RESET_LENGTH + $urandom_range(0, 10000) * 1ps);
        rst_n = 1'b1;
      end
      begin
        repeat (300) begin
          symbol_number++;
          drive_beat(1'b1, 1'b1, 1'b0, {$urandom, $urandom, $urandom, $urandom}, 0);
        end
      end
      begin
        // The beat in the input registers now was sampled at in_ 2.5 cycles earlier.
        realtime first_taken;
        wait (!rst_n);
        wait (rst_n);
        do begin
          @(negedge clk);
        end while (!dut.u_part0.s0_valid);
        first_taken = $realtime - 2.5 * CLK_PERIOD - rst_rise;
        if (first_taken > gate_worst) begin
          gate_worst = first_taken;
        end
        if (first_taken < gate_best) begin
          gate_best = first_taken;
        end
        check(first_taken <= START_BOUND, "input accepted later than the bound");
      end
    join
    idle(200);
    gate_study = 1'b0;
  endtask

  initial begin
    #(RESET_LENGTH + 2ns);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    idle(100);

    // BOUNDARY TIMING
    traffic(6);
    idle(400);
    check_status();
    set_window(4'd9);
    set_window(4'd2);

    // BACK TO BACK WITH GAPS
    traffic(30);
    idle(400);
    check_status();

    // RESETS IN MID-TRAFFIC
    repeat (12) begin
      fork
        traffic(5);
        pulse_rst();
      join
      idle(400);
      check_status();
    end

    // START GATE
    repeat (100) begin
      gate_trial();
    end
    idle(400);
    traffic(4);
    idle(400);
    check_status();

    $display("tb_top: %0d symbols accepted, %0d out, %0d phasors, %0d training symbols with edge words checked",
             symbols_accepted, symbols_out, phasors, edge_symbols);
    $display("tb_top: first accepted beat %0.1f to %0.1f ns after rst_n rose (at most %0.2f apb_clk or %0.1f clk cycles)",
             gate_best, gate_worst, gate_worst / APB_PERIOD, gate_worst / CLK_PERIOD);
    $display("tb_top: %0d passed, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_top failed");
    end
    $finish;
  end

endmodule
