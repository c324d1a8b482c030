// Unit testbench of the APB registers, the window and status bridge and the reset synchronizers.
`timescale 1ns / 1ps

module tb_apb;

  // CLOCKS
  // The ratio is 11.25 with a small offset, so the phase between the clocks walks through every value.
  localparam realtime CLK_PERIOD = 0.889ns;
  localparam realtime APB_PERIOD = 10.0ns;
  localparam realtime BOUND = 8 * APB_PERIOD + 8 * CLK_PERIOD;
  localparam realtime STATUS_BOUND = 9 * APB_PERIOD;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  // +seed=N changes the stimulus and the phase of the clocks.
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(0, 900) * 1ps);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 9000) * 1ps);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // DEVICE
  logic        rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [3:0]  sts_coef_valid = '0;
  logic [3:0]  sts_busy = '0;
  logic [3:0]  sts_bank = '0;
  logic        sts_update_done = 1'b0;
  logic        sts_drop = 1'b0;
  logic [3:0]  cfg_window;
  logic        window_ready;
  logic        part_rst_n;
  logic        clk_rst_n;
  logic        clk_bridge_rst_n;
  logic        apb_reg_rst_n;
  logic        apb_bridge_rst_n;

  feq_reset u_reset (
    .clk              (clk),
    .apb_clk          (apb_clk),
    .rst_n            (rst_n),
    .apb_rst_n        (apb_rst_n),
    .part_rst_n       (part_rst_n),
    .clk_rst_n        (clk_rst_n),
    .clk_bridge_rst_n (clk_bridge_rst_n),
    .apb_reg_rst_n    (apb_reg_rst_n),
    .apb_bridge_rst_n (apb_bridge_rst_n)
  );

  feq_apb dut (
    .apb_clk          (apb_clk),
    .apb_reg_rst_n    (apb_reg_rst_n),
    .apb_bridge_rst_n (apb_bridge_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .clk_bridge_rst_n (clk_bridge_rst_n),
    .sts_coef_valid   (sts_coef_valid),
    .sts_busy         (sts_busy),
    .sts_bank         (sts_bank),
    .sts_update_done  (sts_update_done),
    .sts_drop         (sts_drop),
    .cfg_window       (cfg_window),
    .window_ready     (window_ready)
  );

  int checks = 0;
  int errors = 0;
  bit powered = 1'b0;     // the power-on resets have ended

  task automatic error(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) begin
      checks++;
    end else begin
      error(message);
    end
  endtask

  // RESET HISTORY
  // Pin times of the last fall and rise of each reset.
  realtime rst_fall = 0;
  realtime rst_rise = 0;
  realtime apb_rst_fall = 0;
  realtime apb_rst_rise = 0;

  always @(negedge rst_n) rst_fall = $realtime;
  always @(posedge rst_n) rst_rise = $realtime;
  always @(negedge apb_rst_n) apb_rst_fall = $realtime;
  always @(posedge apb_rst_n) apb_rst_rise = $realtime;

  function automatic realtime last_reset_rise();
    return rst_rise > apb_rst_rise ? rst_rise : apb_rst_rise;
  endfunction

  // STATUS MODEL
  // The clk side registers the partition status once and counts, in reset from the fourth clk edge
  // after rst_n falls until the fourth after it rises.
  logic [3:0]  reset_line = '0;
  logic [3:0]  model_coef_valid;
  logic [3:0]  model_busy;
  logic [3:0]  model_bank;
  logic        model_update;
  logic        model_drop;
  logic [7:0]  model_updates;
  logic [7:0]  model_dropped;
  logic [31:0] model_status;

  typedef struct {
    realtime     start;
    logic [31:0] value;
  } history_t;

  history_t history [$];

  always @(posedge clk) begin
    reset_line <= {reset_line[2:0], rst_n};
    if (!reset_line[3]) begin
      model_coef_valid <= '0;
      model_busy <= '0;
      model_bank <= '0;
      model_update <= 1'b0;
      model_drop <= 1'b0;
      model_updates <= '0;
      model_dropped <= '0;
    end else begin
      model_coef_valid <= sts_coef_valid;
      model_busy <= sts_busy;
      model_bank <= sts_bank;
      model_update <= sts_update_done;
      model_drop <= sts_drop;
      model_updates <= model_updates + 8'(model_update);
      if (model_drop && model_dropped != 8'hff) begin
        model_dropped <= model_dropped + 8'd1;
      end
    end
  end

  always_comb begin
    model_status = '0;
    model_status[0] = &model_coef_valid;
    model_status[1] = |model_busy;
    model_status[2] = model_bank[0];
    model_status[3] = model_coef_valid != {4{model_coef_valid[0]}} || model_busy != {4{model_busy[0]}}
                      || model_bank != {4{model_bank[0]}};
    model_status[15:8] = model_updates;
    model_status[23:16] = model_dropped;
  end

  always @(model_status) begin
    history_t item;
    item.start = $realtime;
    item.value = model_status;
    history.push_back(item);
    if (history.size() > 4000) begin
      void'(history.pop_front());
    end
  end

  // Age of a value at the moment given: zero if it was current then, else the time since it was replaced.
  // A value from before the last reset of either domain gives -1.
  function automatic realtime status_age(input logic [31:0] value, input realtime moment);
    for (int index = history.size() - 1; index >= 0; index--) begin
      if (history[index].value == value && history[index].start <= moment) begin
        realtime replaced;
        replaced = index == history.size() - 1 ? moment : history[index + 1].start;
        if (replaced > moment) begin
          replaced = moment;
        end
        if (replaced < last_reset_rise()) begin
          return -1;
        end
        return moment - replaced;
      end
    end
    return -1;
  endfunction

  // PARTITION STATUS STIMULUS
  int status_activity = 20;   // percent of clk cycles with a change

  always @(negedge clk) begin
    if ($urandom_range(0, 99) < status_activity) begin
      sts_coef_valid = 4'($urandom);
      sts_busy = $urandom_range(0, 3) == 0 ? 4'($urandom) : {4{sts_busy[0]}};
      sts_bank = $urandom_range(0, 3) == 0 ? 4'($urandom) : {4{sts_bank[0]}};
    end
    sts_update_done = $urandom_range(0, 99) < status_activity;
    sts_drop = $urandom_range(0, 99) < status_activity;
  end

  // APB TRANSFERS
  // Signals change 1 ns after the edge; read data and response are taken in the access phase.
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_WINDOW = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  logic [3:0] window_model = 4'd5;     // the APB register as the bench expects it
  realtime    worst_age = 0;
  realtime    setup_edge = 0;
  realtime    worst_write = 0;
  int         status_reads = 0;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic slave_error);
    #1ns;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    setup_edge = $realtime;
    #1ns;
    apb_penable = 1'b1;
    @(negedge apb_clk);
    check(apb_pready == 1'b1, "PREADY low");
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(posedge apb_clk);
    #1ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
    #0;
  endtask

  // The access phase ends at the next edge after the call, which is where time is taken.
  task automatic write_window(input logic [31:0] data, output realtime access_end);
    logic [31:0] read_data;
    logic        slave_error;
    transfer(1'b1, ADDR_WINDOW, data, read_data, slave_error);
    access_end = $realtime - 1ns;
    check(!slave_error, "WINDOW write answered PSLVERR");
    check(read_data == '0, "write gave read data");
    window_model = data[3:0];
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input bit expected_error);
    logic [31:0] read_data;
    logic        slave_error;
    transfer(1'b0, address, '0, read_data, slave_error);
    check(slave_error == expected_error && read_data == expected,
          $sformatf("read of %h gave %h error %b, expected %h error %b", address, read_data, slave_error,
                    expected, expected_error));
  endtask

  task automatic write_expect_error(input logic [11:0] address);
    logic [31:0] read_data;
    logic        slave_error;
    transfer(1'b1, address, $urandom, read_data, slave_error);
    check(slave_error, $sformatf("write of %h not answered PSLVERR", address));
    check(read_data == '0, "write gave read data");
  endtask

  // The APB registers leave reset two apb_clk edges after apb_rst_n rises. A write whose setup
  // phase is sampled at the second edge is refused; the next transfer is the first carried out.
  task automatic first_access_after_apb_reset();
    logic [31:0] read_data;
    logic        slave_error;
    logic [3:0]  held;
    held = window_model;
    @(posedge apb_clk);
    transfer(1'b1, ADDR_WINDOW, {28'd0, ~held}, read_data, slave_error);
    check(slave_error, "write in the register reset not answered PSLVERR");
    check(read_data == '0, "refused write gave read data");
    window_model = held;
  endtask

  // A status read is checked against the model's history: OKAY with a value that was the clk side's
  // status at most 9 apb_clk cycles before the end of the access phase, or PSLVERR with zero data.
  task automatic read_status(input int expect_kind);   // 0 either, 1 OKAY, 2 PSLVERR
    logic [31:0] read_data;
    logic        slave_error;
    realtime     age;
    transfer(1'b0, ADDR_STATUS, '0, read_data, slave_error);
    if (slave_error) begin
      check(read_data == '0, "STATUS error with data");
      check(expect_kind != 1, "STATUS read answered PSLVERR long after the resets");
    end else begin
      age = status_age(read_data, setup_edge + APB_PERIOD);
      check(age >= 0, $sformatf("STATUS %h was never the clk side's status since the last reset", read_data));
      check(age <= STATUS_BOUND, $sformatf("STATUS %h is %0t old", read_data, age));
      check(expect_kind != 2, "STATUS read answered OKAY in a reset");
      if (age > worst_age) begin
        worst_age = age;
      end
      status_reads++;
    end
  endtask

  // WINDOW MONITOR
  // Every change on the clk side carries the APB register as it was within the bound, or 5 while a
  // bridge half is reset.
  logic [3:0] window_past [$];

  always @(posedge apb_clk) begin
    window_past.push_back(window_model);
    if (window_past.size() > 10) begin
      void'(window_past.pop_front());
    end
  end

  always @(cfg_window) begin
    if (powered && clk_bridge_rst_n && cfg_window != 4'd5) begin
      bit found;
      found = 1'b0;
      foreach (window_past[index]) begin
        found |= window_past[index] == cfg_window;
      end
      check(found, $sformatf("clk side took window %0d, never written", cfg_window));
    end
  end

  // Waits for the clk side to hold the APB register, and fails after the bound.
  task automatic expect_window_arrives(input realtime from, input string what);
    realtime limit;
    limit = from + BOUND;
    while (!(cfg_window == window_model && window_ready) && $realtime < limit) begin
      @(posedge clk);
    end
    check(cfg_window == window_model && window_ready,
          $sformatf("%s: clk side holds %0d ready %b, APB %0d", what, cfg_window, window_ready, window_model));
    if ($realtime - from > worst_write) begin
      worst_write = $realtime - from;
    end
  endtask

  // RESETS
  realtime worst_ready = 0;

  task automatic pulse_resets(input bit clk_domain, input bit apb_domain, input realtime length);
    if (clk_domain) begin
      rst_n = 1'b0;
    end
    if (apb_domain) begin
      apb_rst_n = 1'b0;
    end
    #length;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    if (apb_domain) begin
      window_model = 4'd5;
    end
  endtask

  // After rst_n rises the clk side must be ready within 5 apb_clk plus 8 clk cycles, where the APB
  // side has left its own reset before.
  always @(posedge window_ready) begin
    if (rst_rise > 0 && apb_rst_rise < rst_rise && $realtime - rst_rise > worst_ready) begin
      worst_ready = $realtime - rst_rise;
    end
  end

  realtime ready_rise = 0;

  always @(posedge window_ready) ready_rise = $realtime;

  always @(negedge window_ready) begin
    if (powered) begin
      check(rst_fall > ready_rise, "window_ready dropped without rst_n");
    end
  end

  localparam realtime RESET_LENGTH = 4 * APB_PERIOD;

  // A status is taken within the bound after the last reset ends.
  task automatic wait_after_resets();
    while ($realtime < last_reset_rise() + BOUND) begin
      @(posedge apb_clk);
    end
  endtask

  initial begin
    realtime access_end;
    logic [31:0] read_data;
    logic        slave_error;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // POWER-ON
    // Both resets at the minimum length from a random state.
    #(RESET_LENGTH + 3ns);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    powered = 1'b1;
    first_access_after_apb_reset();

    // FIRST CYCLE AFTER BOTH RESETS
    read_expect(ADDR_ID, 32'h4645_5101, 1'b0);
    read_expect(ADDR_WINDOW, 32'd5, 1'b0);
    expect_window_arrives(rst_rise, "power-on");

    // REGISTERS
    read_expect(ADDR_ID, 32'h4645_5101, 1'b0);
    write_window(32'hffff_fff7, access_end);
    read_expect(ADDR_WINDOW, 32'd7, 1'b0);
    expect_window_arrives(access_end, "write 7");
    write_window(32'd0, access_end);
    read_expect(ADDR_WINDOW, 32'd0, 1'b0);
    expect_window_arrives(access_end, "write 0");
    write_window(32'd15, access_end);
    expect_window_arrives(access_end, "write 15");
    read_expect(ADDR_WINDOW, 32'd15, 1'b0);
    repeat (10) @(posedge apb_clk);
    read_status(1);

    // ERROR RESPONSES
    write_expect_error(ADDR_ID);
    write_expect_error(ADDR_STATUS);
    foreach (bad_addresses[index]) begin
      read_expect(bad_addresses[index], '0, 1'b1);
      write_expect_error(bad_addresses[index]);
    end
    read_expect(ADDR_ID, 32'h4645_5101, 1'b0);
    read_expect(ADDR_WINDOW, 32'd15, 1'b0);
    check(cfg_window == 4'd15, "an error write changed the window");

    // WINDOW LATENCY
    // Each write against a random phase of the clocks.
    repeat (200) begin
      logic [3:0] value;
      value = 4'($urandom);
      while (value == window_model) begin
        value = 4'($urandom);
      end
      repeat ($urandom_range(0, 3)) @(posedge apb_clk);
      #($urandom_range(0, 900) * 1ps);
      write_window({28'd0, value}, access_end);
      expect_window_arrives(access_end, "write");
    end

    // WRITES IN QUICK SUCCESSION
    repeat (50) begin
      repeat ($urandom_range(1, 4)) begin
        write_window($urandom, access_end);
        repeat ($urandom_range(0, 4)) @(posedge apb_clk);
      end
      expect_window_arrives(access_end, "last of several writes");
      read_expect(ADDR_WINDOW, {28'd0, window_model}, 1'b0);
    end

    // STATUS
    // Every read returns a whole status that is no older than the bound.
    for (int activity = 0; activity <= 100; activity += 25) begin
      status_activity = activity;
      repeat (300) begin
        read_status(1);
        repeat ($urandom_range(0, 3)) @(posedge apb_clk);
      end
    end
    status_activity = 20;

    // RESETS ACROSS A TRANSFER
    // Each reset alone and both together at the minimum length, started in every clk cycle of a
    // window transfer, then an access in the first apb_clk cycle after the reset.
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 110; offset++) begin
        logic [3:0]  value;
        bit          clk_domain;
        bit          apb_domain;
        logic [31:0] updates_before;
        clk_domain = kind != 1;
        apb_domain = kind != 0;
        value = 4'($urandom);
        while (value == window_model || value == 4'd5) begin
          value = 4'($urandom);
        end
        write_window({28'd0, value}, access_end);
        repeat (offset) @(posedge clk);
        #($urandom_range(0, 800) * 1ps);
        fork
          pulse_resets(clk_domain, apb_domain, RESET_LENGTH + $urandom_range(0, 2) * 1ns);
          begin
            // While only the clk side is in reset, a WINDOW write is accepted and sent later, and a
            // STATUS read is refused once the reset has reached the APB side.
            if (!apb_domain) begin
              #2ns;
              value = 4'($urandom);
              write_window({28'd0, value}, access_end);
              #(rst_fall + 3 * APB_PERIOD + 1ns - $realtime);
              read_status(2);
            end
          end
        join
        if (!apb_domain) begin
          @(posedge apb_clk);
          read_expect(ADDR_WINDOW, {28'd0, window_model}, 1'b0);
        end else begin
          first_access_after_apb_reset();
          read_expect(ADDR_WINDOW, 32'd5, 1'b0);
          check(window_model == 4'd5, "bench window model");
        end
        expect_window_arrives(last_reset_rise(), "after reset");
        wait_after_resets();
        read_status(1);
        if (clk_domain) begin
          check(worst_ready <= 5 * APB_PERIOD + 8 * CLK_PERIOD, "window_ready later than the bound");
        end
        if (offset % 8 == 0) begin
          // First cycle after the reset: a write goes through at once.
          value = 4'($urandom);
          #($urandom_range(0, 5000) * 1ps);
          pulse_resets(clk_domain, apb_domain, RESET_LENGTH);
          if (apb_domain) begin
            first_access_after_apb_reset();
          end else begin
            @(posedge apb_clk);
          end
          write_window({28'd0, value}, access_end);
          read_expect(ADDR_WINDOW, {28'd0, value}, 1'b0);
          expect_window_arrives(access_end, "write in the first cycle after reset");
        end
      end
    end

    // OVERLAPPING RESETS
    repeat (100) begin
      realtime gap;
      gap = $urandom_range(0, 60000) * 1ps;
      fork
        begin
          rst_n = 1'b0;
          #RESET_LENGTH;
          rst_n = 1'b1;
        end
        begin
          #gap;
          apb_rst_n = 1'b0;
          #RESET_LENGTH;
          apb_rst_n = 1'b1;
          window_model = 4'd5;
        end
      join
      first_access_after_apb_reset();
      read_expect(ADDR_ID, 32'h4645_5101, 1'b0);
      expect_window_arrives(last_reset_rise(), "after overlapping resets");
      wait_after_resets();
      read_status(1);
    end

    // COUNTERS
    // DROPPED saturates and UPDATES wraps; rst_n clears both and apb_rst_n leaves them.
    status_activity = 60;
    repeat (300) @(posedge apb_clk);
    read_status(1);
    check(dut.dropped == 8'hff, "DROPPED did not saturate");
    pulse_resets(1'b0, 1'b1, RESET_LENGTH);
    check(dut.dropped == 8'hff, "apb_rst_n cleared DROPPED");
    pulse_resets(1'b1, 1'b0, RESET_LENGTH);
    check(dut.dropped < 8'd10, "rst_n left DROPPED");
    wait_after_resets();
    read_status(1);

    $display("tb_apb: oldest STATUS %0.1f ns before the end of the access phase (%0.2f apb_clk), %0d reads",
             worst_age, worst_age / APB_PERIOD, status_reads);
    $display("tb_apb: slowest window %0.1f ns after its access phase or reset", worst_write);
    $display("tb_apb: window_ready at most %0.1f ns after rst_n rose (%0.2f apb_clk, %0.1f clk cycles)",
             worst_ready, worst_ready / APB_PERIOD, worst_ready / CLK_PERIOD);
    $display("tb_apb: %0d passed, %0d failed", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_apb failed");
    end
    $finish;
  end

  logic [11:0] bad_addresses [] = '{12'h00c, 12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007,
                                    12'h009, 12'h010, 12'h104, 12'h408, 12'h800, 12'hffc, 12'hfff};

endmodule
