--- a/tb/feq_tb.sv
+++ b/tb/feq_tb.sv
@@ -27,9 +27,11 @@
   localparam logic [11:0] A_ID     = 12'h000;
   localparam logic [11:0] A_WINDOW = 12'h004;
   localparam logic [11:0] A_STATUS = 12'h008;
+  localparam logic [11:0] A_CONTROL = 12'h00c;
   localparam logic [31:0] ID_VALUE = 32'h46455101;
 
   localparam realtime NEVER = 1.0e15;
+  localparam int      LOAD_STAGE = 150;   // cycle after beat 0 in which stage 21 loads
 
   string   test = "workload";
   int      seed = 1;
@@ -149,6 +151,18 @@
   int      window_reg = 5;
   realtime window_settle_t = NEVER;
 
+  // CONTROL as the APB side holds it, and each change of the clk side's copy in the order made.
+  // A change lands at a clk edge after its time lo and at or before its time hi.
+  typedef struct {
+    realtime lo;
+    realtime hi;
+    int      value;
+  } control_change_t;
+
+  int              control_reg = 0;
+  int              control_before = 0;
+  control_change_t control_changes [$];
+
   // Counters for the report
   int      symbols_sent = 0;
   int      symbols_checked = 0;
@@ -331,11 +345,36 @@
   bit           exp_early   [0:RING-1];   // training symbol whose output decides its role
   bit           exp_prim_ok [0:RING-1];
   bit           exp_alt_ok  [0:RING-1];
-  logic [127:0] exp_beat    [0:RING-1][0:BEATS-1];
   logic [127:0] exp_alt     [0:RING-1][0:BEATS-1];
+
+  // Phasors the symbol may have been sent, and the output that each gives
+  int           exp_epoch   [0:RING-1];
+  int           exp_own     [0:RING-1][0:3];
+  int           exp_alt_own [0:RING-1][0:3];
+  int           exp_eq      [0:RING-1][0:BINS-1][0:3];
+  int           exp_alt_eq  [0:RING-1][0:BINS-1][0:3];
+  bit           exp_loaded  [0:RING-1];
+  int           exp_choices [0:RING-1];
+  int           exp_control [0:RING-1][0:2];
+  int           exp_sent    [0:RING-1][0:2][0:3];
+  bit           exp_match   [0:RING-1][0:2];
+  logic [127:0] exp_beat    [0:RING-1][0:2][0:BEATS-1];
   int           exp_head = 0;
   int           exp_count = 0;
 
+  // Held phasor for the symbols started since the last rst_n, and for those before it
+  int      reset_epoch = 0;
+  int      held_before_reset [0:3];
+  bit      held_known = 1;
+  int      load_eq  [0:BINS-1][0:3];
+  int      load_out [0:BINS-1][0:3];
+  int      loads_own = 0;
+  int      loads_bypass = 0;
+  int      loads_held = 0;
+  int      loads_held_moved = 0;     // held phasor other than the symbol's own
+  int      loads_open = 0;           // two CONTROL values were legal
+  int      loads_late = 0;           // of those, the later value was taken
+
   // Figures
   int      symbols_queued = 0;
   int      measure_from_seq = 0;
@@ -381,13 +420,170 @@
     exp_early[r] = (mode == MODE_MAYBE) && pend_train;
     exp_prim_ok[r] = 1;
     exp_alt_ok[r] = res_has_alt;
+    exp_epoch[r] = reset_epoch;
+    exp_own[r] = res_phasor;
+    exp_alt_own[r] = res_alt_phasor;
+    exp_eq[r] = sym_eq;
+    if (res_has_alt)
+      exp_alt_eq[r] = sym_alt_eq;
+    exp_loaded[r] = 0;
+    exp_choices[r] = 1;
+    exp_match[r][0] = 1;
     for (int j = 0; j < BEATS; j++) begin
-      exp_beat[r][j] = pack_output_beat(sym_out, j);
+      exp_beat[r][0][j] = pack_output_beat(sym_out, j);
       if (res_has_alt)
         exp_alt[r][j] = pack_output_beat(sym_alt, j);
     end
   endtask
 
+  // PHASOR LOADS
+  // A symbol's phasor is loaded in its stage 20 cycle, but which of two CONTROL values it met
+  // shows only in its output, after the next symbol's load. The expected output of a symbol is
+  // therefore made when its output starts, from the phasor that the symbol before it was seen
+  // to get. Symbols started before the last rst_n keep their own copy of the held phasor.
+
+  task automatic control_change(realtime lo, realtime hi, int value);
+    control_change_t change;
+    change.lo = lo;
+    change.hi = hi;
+    change.value = value;
+    control_changes.push_back(change);
+    // A change followed by one certain to have landed long ago can matter no more
+    while (control_changes.size() > 1 && control_changes[1].hi < $realtime - 2000.0) begin
+      control_before = control_changes[0].value;
+      void'(control_changes.pop_front());
+    end
+  endtask
+
+  // Values that the clk side's copy may hold in the cycle that starts at the edge at time t
+  function automatic void control_candidates(realtime t, ref int values [$]);
+    int  last;
+    bit  known;
+    last = -1;
+    foreach (control_changes[i])
+      if (control_changes[i].hi <= t)
+        last = i;
+    values.delete();
+    values.push_back((last < 0) ? control_before : control_changes[last].value);
+    for (int i = last + 1; i < control_changes.size(); i++)
+      if (control_changes[i].lo < t) begin
+        known = 0;
+        foreach (values[v])
+          known |= values[v] == control_changes[i].value;
+        if (!known)
+          values.push_back(control_changes[i].value);
+      end
+  endfunction
+
+  function automatic bit same_phasor(int a [0:3], int b [0:3]);
+    return a[0] == b[0] && a[1] == b[1] && a[2] == b[2] && a[3] == b[3];
+  endfunction
+
+  task automatic start_load(int r);
+    int values [$];
+    int held [0:3];
+    int sent [0:3];
+    int c;
+    bit known;
+    bit seen;
+    exp_loaded[r] = 1;
+    if (exp_epoch[r] == reset_epoch) begin
+      held = held_phasor;
+      known = held_known;
+    end else begin
+      held = held_before_reset;
+      known = 1;
+    end
+    control_candidates(cycle_time(exp_t0[r] + LOAD_STAGE - 1), values);
+    exp_choices[r] = 0;
+    foreach (values[v]) begin
+      if (!known && values[v] == CONTROL_HOLD)
+        stimulus_error($sformatf("symbol %0d may hold a phasor that the bench does not know", exp_seq[r]));
+      select_phasor(exp_own[r], values[v], held, sent);
+      seen = 0;
+      for (int n = 0; n < exp_choices[r]; n++)
+        seen |= same_phasor(exp_sent[r][n], sent);
+      if (seen)
+        continue;
+      c = exp_choices[r];
+      exp_choices[r]++;
+      exp_control[r][c] = values[v];
+      exp_sent[r][c] = sent;
+      exp_match[r][c] = 1;
+      if (c > 0 || !same_phasor(sent, exp_own[r])) begin
+        load_eq = exp_eq[r];
+        rotate_symbol(load_eq, sent, load_out);
+        for (int j = 0; j < BEATS; j++)
+          exp_beat[r][c][j] = pack_output_beat(load_out, j);
+      end
+    end
+
+    // The other bank, for the report only, with the first value
+    if (exp_has_alt[r]) begin
+      select_phasor(exp_alt_own[r], values[0], held, sent);
+      if (!same_phasor(sent, exp_alt_own[r])) begin
+        load_eq = exp_alt_eq[r];
+        rotate_symbol(load_eq, sent, load_out);
+        for (int j = 0; j < BEATS; j++)
+          exp_alt[r][j] = pack_output_beat(load_out, j);
+      end
+    end
+    if (exp_choices[r] > 1)
+      $display("NOTE symbol %0d (t0 %0d) may meet CONTROL %0d or %0d at its load", exp_seq[r], exp_t0[r],
+               exp_control[r][0], exp_control[r][1]);
+  endtask
+
+  // The phasor that the output showed becomes the held one
+  task automatic finish_load(int r);
+    int chosen;
+    int matched;
+    if (!exp_loaded[r])
+      return;
+    chosen = -1;
+    matched = 0;
+    for (int c = 0; c < exp_choices[r]; c++)
+      if (exp_match[r][c]) begin
+        matched++;
+        if (chosen < 0)
+          chosen = c;
+      end
+    if (chosen < 0)
+      chosen = 0;
+    if (exp_epoch[r] == reset_epoch) begin
+      held_phasor = exp_sent[r][chosen];
+      held_known = matched < 2;
+    end else begin
+      held_before_reset = exp_sent[r][chosen];
+    end
+    if (matched > 1)
+      $display("NOTE symbol %0d (t0 %0d): CONTROL %0d and %0d give the same output, held phasor unknown",
+               exp_seq[r], exp_t0[r], exp_control[r][0], exp_control[r][1]);
+    if (exp_choices[r] > 1) begin
+      loads_open++;
+      if (chosen > 0)
+        loads_late++;
+      $display("NOTE symbol %0d (t0 %0d) met CONTROL %0d", exp_seq[r], exp_t0[r], exp_control[r][chosen]);
+    end
+    if ((exp_control[r][chosen] & CONTROL_BYPASS) != 0)
+      loads_bypass++;
+    else if (exp_control[r][chosen] == CONTROL_HOLD)
+      loads_held++;
+    else
+      loads_own++;
+    if (exp_control[r][chosen] == CONTROL_HOLD && !same_phasor(exp_sent[r][chosen], exp_own[r]))
+      loads_held_moved++;
+  endtask
+
+  // A cut symbol may load a phasor or not, which leaves the held one unknown unless HOLD keeps it
+  task automatic cut_load(int r);
+    int values [$];
+    exp_loaded[r] = 1;
+    control_candidates(cycle_time(exp_t0[r] + LOAD_STAGE - 1), values);
+    foreach (values[v])
+      if (values[v] != CONTROL_HOLD && exp_epoch[r] == reset_epoch)
+        held_known = 0;
+  endtask
+
   // CUT AND EARLY TRAINING SYMBOLS
   bit      cut_open = 0;             // the next in_sym cuts the last symbol short
   int      cut_role = ROLE_DATA;     // role of that symbol
@@ -496,7 +692,7 @@
                      out_sym, out_train, out_data));
   endtask
 
-  task automatic report_data(int r, longint j);
+  task automatic report_data(int r, longint j, int c);
     int b;
     int shown;
     logic [7:0] want;
@@ -504,7 +700,7 @@
     shown = 0;
     for (int i = 0; i < 4; i++)
       for (int f = 0; f < 4; f++) begin
-        want = exp_beat[r][j][32*i+8*f +: 8];
+        want = exp_beat[r][c][j][32*i+8*f +: 8];
         got = out_data[32*i+8*f +: 8];
         if (got !== want && shown < 16) begin
           b = 4 * int'(j) + i;
@@ -519,8 +715,13 @@
     bit flags_ok;
     bit prim;
     bit alt;
-    if (exp_mode[r] == MODE_CUT)
+    bit same;
+    int first;
+    if (exp_mode[r] == MODE_CUT) begin
+      if (!exp_loaded[r])
+        cut_load(r);
       return;
+    end
     if (exp_state[r] == ST_LOST || exp_state[r] == ST_REJECTED) begin
       expect_idle(n, $sformatf("symbol %0d is not output", exp_seq[r]));
       return;
@@ -549,18 +750,29 @@
         take_early_x();
     end
 
+    if (!exp_loaded[r])
+      start_load(r);
+
     beats_checked++;
     flags_ok = (out_valid === 1'b1) && (out_sym === (j == 0)) && (out_train === exp_train[r]);
     if (!flags_ok) begin
       fail($sformatf("symbol %0d (t0 %0d) beat %0d: out_valid/out_sym/out_train expected 1/%0d/%0d got %b/%b/%b",
                      exp_seq[r], exp_t0[r], j, j == 0, exp_train[r], out_valid, out_sym, out_train));
     end
-    prim = (out_data === exp_beat[r][j]);
+    prim = 0;
+    first = -1;
+    for (int c = 0; c < exp_choices[r]; c++) begin
+      if (exp_match[r][c] && first < 0)
+        first = c;
+      same = out_data === exp_beat[r][c][j];
+      prim |= exp_match[r][c] && same;
+      exp_match[r][c] &= same;
+    end
     alt = exp_has_alt[r] && (out_data === exp_alt[r][j]);
     exp_prim_ok[r] &= prim;
     exp_alt_ok[r] &= alt;
     if (!prim)
-      report_data(r, j);
+      report_data(r, j, (first < 0) ? 0 : first);
     if (out_valid === 1'b1 && out_sym === 1'b1 && exp_seq[r] >= measure_from_seq) begin
       if (first_out_sym < 0)
         first_out_sym = n;
@@ -573,6 +785,7 @@
     if (exp_state[r] == ST_LOST || exp_state[r] == ST_REJECTED || exp_mode[r] == MODE_CUT)
       return;
     symbols_checked++;
+    finish_load(r);
     if (!exp_prim_ok[r] && exp_alt_ok[r])
       fail($sformatf("symbol %0d (t0 %0d) matches the %s bank in every beat: swap at the wrong symbol",
                      exp_seq[r], exp_t0[r], exp_alt_new[r] ? "new" : "old"));
@@ -662,7 +875,10 @@
       if (!rst_low_seen) begin
         rst_low_seen = 1;
         rst_fall_cycle = cycle;
+        held_before_reset = held_phasor;
+        reset_epoch++;
         model_reset(cycle);
+        held_known = 1;
         cut_open = 0;
         early_open = 0;
         for (int m = 0; m < exp_count; m++)
@@ -697,6 +913,8 @@
     // The clk side takes the window before it accepts input
     if (apb_rst_n === 1'b1)
       window_settle_t = $realtime;
+    // CONTROL is sent again with the window, so every symbol accepted from now on meets it
+    control_change($realtime, $realtime, control_reg);
   endtask
 
   realtime apb_fall_t = 0.0;
@@ -706,6 +924,9 @@
     apb_fall_t = $realtime;
     window_reg = 5;
     window_settle_t = NEVER;
+    // The clk side's copy clears once the reset has crossed, within the reset's minimum length
+    control_reg = 0;
+    control_change($realtime, $realtime + RESET_MIN, 0);
   endtask
 
   task automatic apb_reset_release();
@@ -798,6 +1019,14 @@
       if (rst_n === 1'b1)
         window_settle_t = last_access_t + 8 * APB_PERIOD + 8 * clk_period + 1.0;
     end
+    // A write answered while apb_rst_n is low is undone by the reset. One made during rst_n
+    // is sent after it.
+    if (addr == A_CONTROL && err === 1'b0 && apb_rst_n === 1'b1) begin
+      control_reg = int'(data[1:0]);
+      if (rst_n === 1'b1)
+        control_change(last_access_t + APB_PERIOD + 2 * clk_period,
+                       last_access_t + 8 * APB_PERIOD + 8 * clk_period, control_reg);
+    end
     if (!now)
       apb_busy = 0;
   endtask
@@ -1405,21 +1634,25 @@
     realtime     fall;
     logic [31:0] value;
     string       name;
-    name = (addr == A_ID) ? "ID" : (addr == A_WINDOW) ? "WINDOW" : "STATUS";
+    name = (addr == A_ID) ? "ID" : (addr == A_WINDOW) ? "WINDOW" : (addr == A_CONTROL) ? "CONTROL" : "STATUS";
     poll_pause();
 
-    // Status taken again since the last reset, WINDOW away from its reset value
+    // Status taken again since the last reset, WINDOW and CONTROL away from their reset values
     wait_until_time(apb_rise_t + 16 * APB_PERIOD);
-    if (addr == A_WINDOW || write)
+    if (addr == A_CONTROL)
+      apb_write(A_CONTROL, first, 0);
+    else if (addr == A_WINDOW || write)
       apb_write(A_WINDOW, 9 + first, 0);
-    value = (addr == A_ID) ? ID_VALUE : 32'(window_reg);
+    value = (addr == A_ID) ? ID_VALUE : (addr == A_CONTROL) ? 32'(control_reg) : 32'(window_reg);
     fall = apb_edge_after($realtime, 1) + 3.3;
     wait_until_time(fall);
     apb_reset_assert();
 
     // Answered before the reset reaches the registers, which then clears a write
     apb_setup_at(fall, first);
-    if (write) begin
+    if (write && addr == A_CONTROL) begin
+      apb_write(A_CONTROL, 3, 0, 1);
+    end else if (write) begin
       apb_write(A_WINDOW, 12, 0, 1);
       window_reg = 5;
       window_settle_t = NEVER;
@@ -1436,7 +1669,7 @@
     probe_read(addr, 1, 0, $sformatf("%s, setup at edge %0d after apb_rst_n rises", name, first));
 
     // Carried out. STATUS waits for the first status transfer after the reset.
-    value = (addr == A_ID) ? ID_VALUE : 32'(window_reg);
+    value = (addr == A_ID) ? ID_VALUE : (addr == A_CONTROL) ? 32'(control_reg) : 32'(window_reg);
     apb_setup_at(apb_rise_t, first + 2);
     probe_read(addr, (addr == A_STATUS) ? 0 : 2, value,
                $sformatf("%s, setup at edge %0d after apb_rst_n rises", name, first + 2));
@@ -1449,7 +1682,7 @@
     logic [31:0] rdata;
     logic        err;
     logic [11:0] unmapped [0:14];
-    unmapped = '{12'h00c, 12'h010, 12'h100, 12'h800, 12'hffc, 12'h404, 12'h408, 12'h001, 12'h002,
+    unmapped = '{12'h010, 12'h100, 12'h800, 12'hffc, 12'h404, 12'h408, 12'h40c, 12'h001, 12'h002,
                  12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00b};
     make_channel(0, CH_SMOOTH, 0.0);
     start_up();
@@ -1464,6 +1697,7 @@
     for (int first = 1; first <= 2; first++) begin
       apb_reset_probe(A_ID, first, 0);
       apb_reset_probe(A_WINDOW, first, 0);
+      apb_reset_probe(A_CONTROL, first, 0);
     end
 
     // WINDOW holds four bits
@@ -1474,6 +1708,17 @@
     apb_write(A_WINDOW, 15, 0);
     apb_read(A_WINDOW, 15, 0);
 
+    // CONTROL holds two bits
+    apb_read(A_CONTROL, 0, 0);
+    apb_write(A_CONTROL, 32'hffffffff, 0);
+    apb_read(A_CONTROL, 3, 0);
+    apb_write(A_CONTROL, 32'hfffffffd, 0);
+    apb_read(A_CONTROL, 1, 0);
+    apb_write(A_CONTROL, 32'h8000fffe, 0);
+    apb_read(A_CONTROL, 2, 0);
+    apb_write(A_CONTROL, 32'hfffffffc, 0);
+    apb_read(A_CONTROL, 0, 0);
+
     // Read-only and unmapped addresses
     apb_write(A_ID, 32'h12345678, 1);
     apb_read(A_ID, ID_VALUE, 0);
@@ -1491,10 +1736,21 @@
     apb_read(A_WINDOW, 2, 0, 1);
     poll_resume();
 
+    // WINDOW and CONTROL back to back: each register keeps its own last value
+    poll_pause();
+    apb_write(A_CONTROL, CONTROL_HOLD, 0);
+    apb_write(A_WINDOW, 3, 0, 1);
+    apb_write(A_CONTROL, CONTROL_BYPASS, 0, 1);
+    apb_read(A_WINDOW, 3, 0, 1);
+    apb_read(A_CONTROL, CONTROL_BYPASS, 0, 1);
+    poll_resume();
+
     // A WINDOW write answered just after apb_rst_n falls is undone, and the pairs below
     // are averaged with W = 5
     apb_reset_probe(A_WINDOW, 1, 1);
     apb_reset_probe(A_WINDOW, 2, 1);
+    apb_reset_probe(A_CONTROL, 1, 1);
+    apb_reset_probe(A_CONTROL, 2, 1);
 
     // Pairs and drops for the STATUS counters
     wait_training_ready();
@@ -1545,6 +1801,258 @@
     wait_outputs();
   endtask
 
+  // COMMON-PHASE CONTROL
+  // A change of CONTROL reaches the clk side more than lo and at most hi after the access phase
+  function automatic realtime control_lo();
+    return APB_PERIOD + 2 * clk_period;
+  endfunction
+
+  function automatic realtime control_hi();
+    return 8 * APB_PERIOD + 8 * clk_period;
+  endfunction
+
+  task automatic wait_control();
+    if (control_changes.size() > 0)
+      wait_until_time(control_changes[control_changes.size() - 1].hi + 1.0);
+  endtask
+
+  // Queues data symbols and waits until the last one starts
+  task automatic data_through(int count);
+    longint start;
+    repeat (count)
+      send(SYM_DATA, 0, start);
+    wait_until_cycle(start);
+  endtask
+
+  // A CONTROL write whose access phase ends at the apb_clk edge at access_end. The background
+  // reads must be paused.
+  task automatic control_write_at(realtime access_end, int value);
+    apb_lock();
+    if ($realtime > access_end - 2 * APB_PERIOD + APB_DRIVE + 0.001)
+      stimulus_error($sformatf("CONTROL write to end at %0.3f ns started too late", access_end));
+    wait_until_time(access_end - 2 * APB_PERIOD + APB_DRIVE);
+    apb_write(A_CONTROL, value, 0, 1);
+    if (last_access_t < access_end - 0.01 || last_access_t > access_end + 0.01)
+      stimulus_error($sformatf("CONTROL write ended at %0.3f ns, not %0.3f ns", last_access_t, access_end));
+    apb_busy = 0;
+  endtask
+
+  // CONTROL writes back to back, all landing after the load of the symbol at t0 and before the
+  // load of a symbol that follows it at once
+  task automatic control_writes_between(longint t0, int values [$]);
+    realtime access_end;
+    access_end = apb_edge_after(cycle_time(t0 + LOAD_STAGE - 1) - control_lo() - 0.001, 1);
+    if (access_end + 2 * APB_PERIOD * (values.size() - 1) + control_hi()
+        > cycle_time(t0 + BEATS + LOAD_STAGE - 1))
+      stimulus_error("no apb_clk edge lets the CONTROL writes land between two loads");
+    foreach (values[n])
+      control_write_at(access_end + 2 * APB_PERIOD * n, values[n]);
+  endtask
+
+  task automatic report_loads();
+    $display("NOTE phasor loads: %0d own, %0d bypassed, %0d held (%0d other than the own phasor); %0d met either of two CONTROL values, %0d of them the later",
+             loads_own, loads_bypass, loads_held, loads_held_moved, loads_open, loads_late);
+  endtask
+
+  // BYPASS, HOLD and the two around training symbols
+  task automatic run_control();
+    longint start;
+    longint train;
+    int     values [$];
+    make_channel(0, CH_SMOOTH, 0.0);
+    phase_now = 0.6;
+    start_up();
+    apb_read(A_CONTROL, 0, 0);
+    data_through(3);
+
+    // BYPASS alone
+    apb_write(A_CONTROL, CONTROL_BYPASS, 0);
+    apb_read(A_CONTROL, CONTROL_BYPASS, 0);
+    data_through(3);
+    apb_write(A_CONTROL, 0, 0);
+    data_through(3);
+
+    // HOLD over symbols whose common phases differ
+    apb_write(A_CONTROL, CONTROL_HOLD, 0);
+    apb_read(A_CONTROL, CONTROL_HOLD, 0);
+    data_through(4);
+    apb_write(A_CONTROL, 0, 0);
+    data_through(2);
+
+    // Both, then BYPASS cleared under HOLD after a load, which holds (16384, 0)
+    apb_write(A_CONTROL, CONTROL_BYPASS | CONTROL_HOLD, 0);
+    data_through(3);
+    apb_write(A_CONTROL, CONTROL_HOLD, 0);
+    data_through(3);
+    apb_write(A_CONTROL, 0, 0);
+    data_through(2);
+
+    // BYPASS set and cleared under HOLD between two loads keeps the phasor held before
+    poll_pause();
+    send(SYM_DATA, 0, start);
+    send_data(4);
+    values = '{CONTROL_BYPASS | CONTROL_HOLD, CONTROL_HOLD};
+    control_writes_between(start, values);
+    data_through(1);
+    apb_write(A_CONTROL, 0, 0);
+    data_through(2);
+    poll_resume();
+
+    // BYPASS set before a training pair and cleared after its Y symbol's load. The pair is
+    // accepted, and the data after the swap shows an estimate that CONTROL did not touch.
+    wait_training_ready();
+    apb_write(A_CONTROL, CONTROL_BYPASS, 0);
+    wait_control();
+    send(SYM_TRAIN_X, 1, start);
+    send(SYM_TRAIN_Y, 1, train);
+    send_data(2);
+    wait_until_cycle(train + LOAD_STAGE);
+    apb_write(A_CONTROL, 0, 0);
+    wait_y(1);
+
+    // HOLD landing after the load of a training symbol that the update drops holds that
+    // symbol's phasor for the data after it
+    poll_pause();
+    data_through(1);
+    send(SYM_TRAIN_X, 1, train);
+    send_data(3);
+    values = '{CONTROL_HOLD};
+    control_writes_between(train, values);
+    data_through(1);
+    apb_write(A_CONTROL, 0, 0);
+    poll_resume();
+
+    // HOLD set before the next pair and cleared after its Y symbol's load
+    data_until_swap();
+    apb_write(A_CONTROL, CONTROL_HOLD, 0);
+    wait_control();
+    send(SYM_TRAIN_X, 1, start);
+    send(SYM_TRAIN_Y, 1, train);
+    send_data(2);
+    wait_until_cycle(train + LOAD_STAGE);
+    apb_write(A_CONTROL, 0, 0);
+    wait_y(2);
+    send_data(2);
+    wait_outputs();
+    report_loads();
+    if (loads_bypass < 5 || loads_held_moved < 5 || loads_own < 5)
+      fail("too few symbols bypassed, held or with their own phasor");
+  endtask
+
+  // A CONTROL write swept across the load of one symbol, in clk cycles from its access phase's
+  // end to the start of the symbol's stage 20 cycle
+  task automatic run_control_sweep();
+    int      offsets [$];
+    int      values [0:5];
+    realtime access_end;
+    longint  load;
+    values = '{CONTROL_BYPASS, 0, CONTROL_HOLD, 0, CONTROL_BYPASS | CONTROL_HOLD, 0};
+    for (int k = -2; k <= 30; k++)
+      offsets.push_back(k);
+    for (int k = 36; k <= 84; k += 8)
+      offsets.push_back(k);
+    for (int k = 92; k <= 102; k++)
+      offsets.push_back(k);
+    make_channel(0, CH_SMOOTH, 0.0);
+    phase_now = 0.6;
+    start_up();
+    poll_pause();
+    send_data(2);
+    foreach (offsets[p]) begin
+      access_end = apb_edge_after($realtime + 2 * APB_PERIOD, 1);
+      load = cycle_at_or_after(access_end + offsets[p] * clk_period);
+      while (load - (LOAD_STAGE - 1) < queue_end + 1 || load - (LOAD_STAGE - 1) < cycle + 2) begin
+        access_end += APB_PERIOD;
+        load = cycle_at_or_after(access_end + offsets[p] * clk_period);
+      end
+      stream_to(load - (LOAD_STAGE - 1), SYM_DATA, 0);
+      $display("NOTE sweep: CONTROL %0d written %0.3f ns before the load of the symbol at cycle %0d",
+               values[p % 6], cycle_time(load) - access_end, load - (LOAD_STAGE - 1));
+      control_write_at(access_end, values[p % 6]);
+    end
+    send_data(2);
+    wait_outputs();
+    poll_resume();
+    report_loads();
+    if (loads_open == 0 || loads_bypass == 0 || loads_held_moved == 0)
+      fail("the sweep met no open load, or no bypassed or held symbol");
+  endtask
+
+  // Each reset alone in traffic with CONTROL set
+  task automatic run_control_reset();
+    realtime fall;
+    make_channel(0, CH_SMOOTH, 0.0);
+    phase_now = 0.6;
+    start_up();
+    data_through(2);
+
+    // rst_n under HOLD: the phasor sent becomes (16384, 0) and stays so until HOLD is cleared
+    apb_write(A_CONTROL, CONTROL_HOLD, 0);
+    data_through(3);
+    clk_reset_event(RESET_MIN, AFTER_THROUGH, 1);
+    apb_read(A_CONTROL, CONTROL_HOLD, 0);
+    data_through(4);
+    apb_write(A_CONTROL, 0, 0);
+    data_through(2);
+
+    // A CONTROL write during rst_n is answered and sent after the reset
+    poll_pause();
+    fall = $realtime + 1.9;
+    wait_until_time(fall);
+    clk_reset_assert();
+    wait_until_time(fall + 45.0);
+    apb_write(A_CONTROL, CONTROL_BYPASS, 0);
+    apb_read(A_CONTROL, CONTROL_BYPASS, 0);
+    wait_until_time(fall + 120.0);
+    clk_reset_release();
+    poll_resume();
+    data_through(4);
+    apb_write(A_CONTROL, CONTROL_HOLD, 0);
+    data_through(3);
+
+    // apb_rst_n under HOLD: answered once with the old value, refused in the register reset,
+    // read as 0 in the first cycle after it, and later symbols get their own phasor
+    send_data(6);
+    wait_cycles(200);
+    poll_pause();
+    fall = apb_edge_after($realtime, 1) + 3.3;
+    wait_until_time(fall);
+    apb_reset_assert();
+    apb_setup_at(fall, 1);
+    apb_read(A_CONTROL, CONTROL_HOLD, 0, 1, "setup at edge 1 after apb_rst_n falls");
+    apb_read(A_CONTROL, 0, 1, 1, "setup at edge 3 after apb_rst_n falls");
+    apb_write(A_CONTROL, CONTROL_BYPASS, 1, 1);
+    wait_until_time(fall + RESET_MIN);
+    apb_reset_release();
+    apb_setup_at(apb_rise_t, 1);
+    apb_read(A_CONTROL, 0, 1, 1, "setup at edge 1 after apb_rst_n rises");
+    apb_read(A_CONTROL, 0, 0, 1, "setup at edge 3 after apb_rst_n rises");
+    poll_resume();
+    data_through(3);
+
+    // apb_rst_n under BYPASS in traffic. A write whose setup phase is sampled at the second edge
+    // after the rise ends its access phase with the registers out of reset, and must still do nothing.
+    apb_write(A_CONTROL, CONTROL_BYPASS, 0);
+    send_data(6);
+    wait_cycles(330);
+    poll_pause();
+    fall = apb_edge_after($realtime, 1) + 6.1;
+    wait_until_time(fall);
+    apb_reset_assert();
+    wait_until_time(fall + RESET_MIN);
+    apb_reset_release();
+    apb_setup_at(apb_rise_t, 2);
+    apb_write(A_CONTROL, CONTROL_BYPASS | CONTROL_HOLD, 1, 1);
+    apb_read(A_CONTROL, 0, 0, 1, "after a write refused at edge 2 after apb_rst_n rises");
+    poll_resume();
+    data_through(3);
+    send_data(1);
+    wait_outputs();
+    report_loads();
+    if (loads_bypass == 0 || loads_held_moved == 0 || loads_own == 0)
+      fail("no symbol bypassed, held or with its own phasor");
+  endtask
+
   // RUN
   initial begin
     realtime limit;
@@ -1580,6 +2088,9 @@
       "reset":    run_reset();
       "transfer": run_transfer();
       "apb":      run_apb();
+      "control":  run_control();
+      "control_sweep": run_control_sweep();
+      "control_reset": run_control_reset();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     poll_on = 0;
--- a/tests/unit/top/tb_apb.sv
+++ b/tests/unit/top/tb_apb.sv
@@ -45,6 +45,7 @@
   logic        sts_update_done = 1'b0;
   logic        sts_drop = 1'b0;
   logic [3:0]  cfg_window;
+  logic [1:0]  cfg_control;
   logic        window_ready;
   logic        part_rst_n;
   logic        clk_rst_n;
@@ -85,6 +86,7 @@
     .sts_update_done  (sts_update_done),
     .sts_drop         (sts_drop),
     .cfg_window       (cfg_window),
+    .cfg_control      (cfg_control),
     .window_ready     (window_ready)
   );
 
@@ -222,8 +224,10 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_WINDOW = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_CONTROL = 12'h00c;
 
-  logic [3:0] window_model = 4'd5;     // the APB register as the bench expects it
+  logic [3:0] window_model = 4'd5;     // the APB registers as the bench expects them
+  logic [1:0] control_model = 2'd0;
   realtime    worst_age = 0;
   realtime    setup_edge = 0;
   realtime    worst_write = 0;
@@ -266,6 +270,25 @@
     window_model = data[3:0];
   endtask
 
+  task automatic write_control(input logic [31:0] data, output realtime access_end);
+    logic [31:0] read_data;
+    logic        slave_error;
+    transfer(1'b1, ADDR_CONTROL, data, read_data, slave_error);
+    access_end = $realtime - 1ns;
+    check(!slave_error, "CONTROL write answered PSLVERR");
+    check(read_data == '0, "write gave read data");
+    control_model = data[1:0];
+  endtask
+
+  // A write of either register, at random
+  task automatic write_setting(input logic [31:0] data, output realtime access_end);
+    if ($urandom_range(0, 1) == 1) begin
+      write_control(data, access_end);
+    end else begin
+      write_window(data, access_end);
+    end
+  endtask
+
   task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input bit expected_error);
     logic [31:0] read_data;
     logic        slave_error;
@@ -283,18 +306,22 @@
     check(read_data == '0, "write gave read data");
   endtask
 
-  // The APB registers leave reset two apb_clk edges after apb_rst_n rises. A write whose setup
+  // The APB registers leave reset two apb_clk edges after apb_rst_n rises. A transfer whose setup
   // phase is sampled at the second edge is refused; the next transfer is the first carried out.
+  int refused_kind = 0;
+
   task automatic first_access_after_apb_reset();
     logic [31:0] read_data;
     logic        slave_error;
-    logic [3:0]  held;
-    held = window_model;
     @(posedge apb_clk);
-    transfer(1'b1, ADDR_WINDOW, {28'd0, ~held}, read_data, slave_error);
-    check(slave_error, "write in the register reset not answered PSLVERR");
-    check(read_data == '0, "refused write gave read data");
-    window_model = held;
+    case (refused_kind)
+      0: transfer(1'b1, ADDR_WINDOW, {28'd0, ~window_model}, read_data, slave_error);
+      1: transfer(1'b1, ADDR_CONTROL, {30'd0, ~control_model}, read_data, slave_error);
+      default: transfer(1'b0, ADDR_CONTROL, $urandom, read_data, slave_error);
+    endcase
+    check(slave_error, $sformatf("access %0d in the register reset not answered PSLVERR", refused_kind));
+    check(read_data == '0, "refused access gave read data");
+    refused_kind = (refused_kind + 1) % 3;
   endtask
 
   // A status read is checked against the model's history: OKAY with a value that was the clk side's
@@ -319,39 +346,62 @@
     end
   endtask
 
-  // WINDOW MONITOR
-  // Every change on the clk side carries the APB register as it was within the bound, or 5 while a
-  // bridge half is reset.
-  logic [3:0] window_past [$];
+  // SETTINGS MONITOR
+  // Every change on the clk side carries both APB registers as they were within the bound, or their
+  // reset values while a bridge half is reset. A word seen at an apb_clk edge cannot arrive within
+  // two clk cycles of that edge, which is the lower bound of 1 apb_clk plus 2 clk cycles after the
+  // access phase.
+  typedef struct {
+    realtime     seen;
+    logic [5:0]  word;
+  } setting_t;
+
+  setting_t settings_past [$];
 
   always @(posedge apb_clk) begin
-    window_past.push_back(window_model);
-    if (window_past.size() > 10) begin
-      void'(window_past.pop_front());
+    setting_t item;
+    item.seen = $realtime;
+    item.word = {control_model, window_model};
+    settings_past.push_back(item);
+    if (settings_past.size() > 10) begin
+      void'(settings_past.pop_front());
     end
   end
 
-  always @(cfg_window) begin
-    if (powered && clk_bridge_rst_n && cfg_window != 4'd5) begin
+  always @(cfg_window or cfg_control) begin
+    if (powered && clk_bridge_rst_n && {cfg_control, cfg_window} != {2'd0, 4'd5}) begin
       bit found;
       found = 1'b0;
-      foreach (window_past[index]) begin
-        found |= window_past[index] == cfg_window;
+      foreach (settings_past[index]) begin
+        found |= settings_past[index].word == {cfg_control, cfg_window}
+                 && settings_past[index].seen < $realtime - 2 * CLK_PERIOD;
       end
-      check(found, $sformatf("clk side took window %0d, never written", cfg_window));
+      check(found, $sformatf("clk side took window %0d and CONTROL %0d, not written in time", cfg_window,
+                             cfg_control));
+    end
+  end
+
+  // Either reset clears the clk side's copy within its minimum length
+  always @(posedge rst_n or posedge apb_rst_n) begin
+    if (powered) begin
+      check(cfg_window == 4'd5 && cfg_control == 2'd0,
+            $sformatf("clk side holds window %0d and CONTROL %0d as a reset ends", cfg_window, cfg_control));
     end
   end
 
-  // Waits for the clk side to hold the APB register, and fails after the bound.
-  task automatic expect_window_arrives(input realtime from, input string what);
+  // Waits for the clk side to hold the APB registers, and fails after the bound.
+  task automatic expect_settings_arrive(input realtime from, input string what);
     realtime limit;
+    bit      waited;
     limit = from + BOUND;
-    while (!(cfg_window == window_model && window_ready) && $realtime < limit) begin
+    waited = !(cfg_window == window_model && cfg_control == control_model && window_ready);
+    while (!(cfg_window == window_model && cfg_control == control_model && window_ready) && $realtime < limit) begin
       @(posedge clk);
     end
-    check(cfg_window == window_model && window_ready,
-          $sformatf("%s: clk side holds %0d ready %b, APB %0d", what, cfg_window, window_ready, window_model));
-    if ($realtime - from > worst_write) begin
+    check(cfg_window == window_model && cfg_control == control_model && window_ready,
+          $sformatf("%s: clk side holds %0d and %0d ready %b, APB %0d and %0d", what, cfg_window, cfg_control,
+                    window_ready, window_model, control_model));
+    if (waited && $realtime - from > worst_write) begin
       worst_write = $realtime - from;
     end
   endtask
@@ -371,6 +421,7 @@
     apb_rst_n = 1'b1;
     if (apb_domain) begin
       window_model = 4'd5;
+      control_model = 2'd0;
     end
   endtask
 
@@ -420,19 +471,33 @@
     // FIRST CYCLE AFTER BOTH RESETS
     read_expect(ADDR_ID, 32'h4645_5101, 1'b0);
     read_expect(ADDR_WINDOW, 32'd5, 1'b0);
-    expect_window_arrives(rst_rise, "power-on");
+    read_expect(ADDR_CONTROL, 32'd0, 1'b0);
+    expect_settings_arrive(rst_rise, "power-on");
 
     // REGISTERS
     read_expect(ADDR_ID, 32'h4645_5101, 1'b0);
     write_window(32'hffff_fff7, access_end);
     read_expect(ADDR_WINDOW, 32'd7, 1'b0);
-    expect_window_arrives(access_end, "write 7");
+    expect_settings_arrive(access_end, "write 7");
     write_window(32'd0, access_end);
     read_expect(ADDR_WINDOW, 32'd0, 1'b0);
-    expect_window_arrives(access_end, "write 0");
+    expect_settings_arrive(access_end, "write 0");
     write_window(32'd15, access_end);
-    expect_window_arrives(access_end, "write 15");
+    expect_settings_arrive(access_end, "write 15");
     read_expect(ADDR_WINDOW, 32'd15, 1'b0);
+    write_control(32'hffff_ffff, access_end);
+    read_expect(ADDR_CONTROL, 32'd3, 1'b0);
+    expect_settings_arrive(access_end, "CONTROL 3");
+    write_control(32'hffff_fffc, access_end);
+    read_expect(ADDR_CONTROL, 32'd0, 1'b0);
+    expect_settings_arrive(access_end, "CONTROL 0");
+    write_control(32'h8000_0001, access_end);
+    read_expect(ADDR_CONTROL, 32'd1, 1'b0);
+    expect_settings_arrive(access_end, "CONTROL 1");
+    write_control(32'h7fff_fffe, access_end);
+    read_expect(ADDR_CONTROL, 32'd2, 1'b0);
+    read_expect(ADDR_WINDOW, 32'd15, 1'b0);
+    expect_settings_arrive(access_end, "CONTROL 2");
     repeat (10) @(posedge apb_clk);
     read_status(1);
 
@@ -445,9 +510,10 @@
     end
     read_expect(ADDR_ID, 32'h4645_5101, 1'b0);
     read_expect(ADDR_WINDOW, 32'd15, 1'b0);
-    check(cfg_window == 4'd15, "an error write changed the window");
+    read_expect(ADDR_CONTROL, 32'd2, 1'b0);
+    check(cfg_window == 4'd15 && cfg_control == 2'd2, "an error write changed the settings");
 
-    // WINDOW LATENCY
+    // SETTINGS LATENCY
     // Each write against a random phase of the clocks.
     repeat (200) begin
       logic [3:0] value;
@@ -458,17 +524,29 @@
       repeat ($urandom_range(0, 3)) @(posedge apb_clk);
       #($urandom_range(0, 900) * 1ps);
       write_window({28'd0, value}, access_end);
-      expect_window_arrives(access_end, "write");
+      expect_settings_arrive(access_end, "write");
+    end
+    repeat (100) begin
+      logic [1:0] value;
+      value = 2'($urandom);
+      while (value == control_model) begin
+        value = 2'($urandom);
+      end
+      repeat ($urandom_range(0, 3)) @(posedge apb_clk);
+      #($urandom_range(0, 900) * 1ps);
+      write_control({30'($urandom), value}, access_end);
+      expect_settings_arrive(access_end, "CONTROL write");
     end
 
     // WRITES IN QUICK SUCCESSION
     repeat (50) begin
       repeat ($urandom_range(1, 4)) begin
-        write_window($urandom, access_end);
+        write_setting($urandom, access_end);
         repeat ($urandom_range(0, 4)) @(posedge apb_clk);
       end
-      expect_window_arrives(access_end, "last of several writes");
+      expect_settings_arrive(access_end, "last of several writes");
       read_expect(ADDR_WINDOW, {28'd0, window_model}, 1'b0);
+      read_expect(ADDR_CONTROL, {30'd0, control_model}, 1'b0);
     end
 
     // STATUS
@@ -484,7 +562,8 @@
 
     // RESETS ACROSS A TRANSFER
     // Each reset alone and both together at the minimum length, started in every clk cycle of a
-    // window transfer, then an access in the first apb_clk cycle after the reset.
+    // settings transfer that carries a new window or a new CONTROL value, then an access in the
+    // first apb_clk cycle after the reset.
     for (int kind = 0; kind < 3; kind++) begin
       for (int offset = 0; offset < 110; offset++) begin
         logic [3:0]  value;
@@ -493,11 +572,19 @@
         logic [31:0] updates_before;
         clk_domain = kind != 1;
         apb_domain = kind != 0;
-        value = 4'($urandom);
-        while (value == window_model || value == 4'd5) begin
+        if (offset % 2 == 0) begin
           value = 4'($urandom);
+          while (value == window_model || value == 4'd5) begin
+            value = 4'($urandom);
+          end
+          write_window({28'd0, value}, access_end);
+        end else begin
+          value = 4'($urandom_range(1, 3));
+          while (value[1:0] == control_model) begin
+            value = 4'($urandom_range(1, 3));
+          end
+          write_control({28'd0, value}, access_end);
         end
-        write_window({28'd0, value}, access_end);
         repeat (offset) @(posedge clk);
         #($urandom_range(0, 800) * 1ps);
         fork
@@ -507,8 +594,7 @@
             // STATUS read is refused once the reset has reached the APB side.
             if (!apb_domain) begin
               #2ns;
-              value = 4'($urandom);
-              write_window({28'd0, value}, access_end);
+              write_setting($urandom, access_end);
               #(rst_fall + 3 * APB_PERIOD + 1ns - $realtime);
               read_status(2);
             end
@@ -517,12 +603,14 @@
         if (!apb_domain) begin
           @(posedge apb_clk);
           read_expect(ADDR_WINDOW, {28'd0, window_model}, 1'b0);
+          read_expect(ADDR_CONTROL, {30'd0, control_model}, 1'b0);
         end else begin
           first_access_after_apb_reset();
+          read_expect(ADDR_CONTROL, 32'd0, 1'b0);
           read_expect(ADDR_WINDOW, 32'd5, 1'b0);
-          check(window_model == 4'd5, "bench window model");
+          check(window_model == 4'd5 && control_model == 2'd0, "bench register model");
         end
-        expect_window_arrives(last_reset_rise(), "after reset");
+        expect_settings_arrive(last_reset_rise(), "after reset");
         wait_after_resets();
         read_status(1);
         if (clk_domain) begin
@@ -538,9 +626,10 @@
           end else begin
             @(posedge apb_clk);
           end
-          write_window({28'd0, value}, access_end);
-          read_expect(ADDR_WINDOW, {28'd0, value}, 1'b0);
-          expect_window_arrives(access_end, "write in the first cycle after reset");
+          write_setting({28'($urandom), value}, access_end);
+          read_expect(ADDR_WINDOW, {28'd0, window_model}, 1'b0);
+          read_expect(ADDR_CONTROL, {30'd0, control_model}, 1'b0);
+          expect_settings_arrive(access_end, "write in the first cycle after reset");
         end
       end
     end
@@ -561,11 +650,12 @@
           #RESET_LENGTH;
           apb_rst_n = 1'b1;
           window_model = 4'd5;
+          control_model = 2'd0;
         end
       join
       first_access_after_apb_reset();
       read_expect(ADDR_ID, 32'h4645_5101, 1'b0);
-      expect_window_arrives(last_reset_rise(), "after overlapping resets");
+      expect_settings_arrive(last_reset_rise(), "after overlapping resets");
       wait_after_resets();
       read_status(1);
     end
@@ -585,7 +675,7 @@
 
     $display("tb_apb: oldest STATUS %0.1f ns before the end of the access phase (%0.2f apb_clk), %0d reads",
              worst_age, worst_age / APB_PERIOD, status_reads);
-    $display("tb_apb: slowest window %0.1f ns after its access phase or reset", worst_write);
+    $display("tb_apb: slowest settings word %0.1f ns after its access phase or reset, where it was waited for", worst_write);
     $display("tb_apb: window_ready at most %0.1f ns after rst_n rose (%0.2f apb_clk, %0.1f clk cycles)",
              worst_ready, worst_ready / APB_PERIOD, worst_ready / CLK_PERIOD);
     $display("tb_apb: %0d passed, %0d failed", checks, errors);
@@ -595,7 +685,8 @@
     $finish;
   end
 
-  logic [11:0] bad_addresses [] = '{12'h00c, 12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007,
-                                    12'h009, 12'h010, 12'h104, 12'h408, 12'h800, 12'hffc, 12'hfff};
+  logic [11:0] bad_addresses [] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00d,
+                                    12'h00e, 12'h00f, 12'h010, 12'h104, 12'h408, 12'h40c, 12'h800, 12'hffc,
+                                    12'hfff};
 
 endmodule
--- a/tests/unit/top/tb_cpe.sv
+++ b/tests/unit/top/tb_cpe.sv
@@ -11,6 +11,7 @@
 
   always #0.4445ns clk = ~clk;
 
+  logic [1:0]         cfg_control = 2'd0;
   logic               corr_valid = 1'b0;
   logic signed [20:0] corr_x_re [4];
   logic signed [20:0] corr_x_im [4];
@@ -26,6 +27,7 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
+    .cfg_control  (cfg_control),
     .corr_valid   (corr_valid),
     .corr_x_re    (corr_x_re),
     .corr_x_im    (corr_x_im),
@@ -39,7 +41,9 @@
   );
 
   // SCOREBOARD
-  // A correlation at the partition outputs in cycle c gives the phasor at the outputs in cycle c + 13.
+  // A correlation at the partition outputs in cycle c gives the phasor at the outputs in cycle c + 13,
+  // chosen by CONTROL as the stage 21 register sampled it. In every other cycle the outputs hold, and
+  // a reset sets them to (16384, 0).
   typedef struct {
     longint cycle;
     longint x_re;
@@ -54,11 +58,36 @@
   int      errors = 0;
   real     worst_magnitude = 0.0;
 
+  logic [1:0]  control_at_edge = 2'd0;
+  logic        reset_at_edge = 1'b1;
+  bit          outputs_known = 1'b0;
+  logic [63:0] last_outputs;
+  logic [63:0] outputs;
+  longint      held [4];
+  int          loads [4] = '{0, 0, 0, 0};   // own, bypassed, held, held (16384, 0)
+
+  assign outputs = {phasor_y_im, phasor_y_re, phasor_x_im, phasor_x_re};
+
   always @(posedge clk) begin
     cycle <= cycle + 1;
+    control_at_edge <= cfg_control;
+    reset_at_edge <= rst_n;
   end
 
   always @(negedge clk) begin
+    if (!reset_at_edge) begin
+      if (outputs != {16'sd0, 16'sd16384, 16'sd0, 16'sd16384}) begin
+        $display("ERROR cycle %0d: phasor outputs %h in reset", cycle, outputs);
+        errors++;
+      end
+      held = '{16384, 0, 16384, 0};
+      outputs_known = 1'b1;
+    end else if (outputs_known && !phasor_valid && outputs != last_outputs) begin
+      $display("ERROR cycle %0d: phasor outputs changed from %h to %h without phasor_valid", cycle,
+               last_outputs, outputs);
+      errors++;
+    end
+    last_outputs = outputs;
     if (rst_n) begin
       if (expected.size() > 0 && expected[0].cycle < cycle) begin
         $display("ERROR cycle %0d: no phasor for the correlation expected in cycle %0d", cycle, expected[0].cycle);
@@ -70,6 +99,22 @@
           $display("ERROR cycle %0d: phasor without a correlation 13 cycles earlier", cycle);
           errors++;
         end else begin
+          if (control_at_edge[0]) begin
+            expected[0].x_re = 16384;
+            expected[0].x_im = 0;
+            expected[0].y_re = 16384;
+            expected[0].y_im = 0;
+            loads[1]++;
+          end else if (control_at_edge[1]) begin
+            expected[0].x_re = held[0];
+            expected[0].x_im = held[1];
+            expected[0].y_re = held[2];
+            expected[0].y_im = held[3];
+            loads[(held[0] == 16384 && held[1] == 0) ? 3 : 2]++;
+          end else begin
+            loads[0]++;
+          end
+          held = '{expected[0].x_re, expected[0].x_im, expected[0].y_re, expected[0].y_im};
           if (phasor_x_re != 16'(expected[0].x_re) || phasor_x_im != 16'(expected[0].x_im)
               || phasor_y_re != 16'(expected[0].y_re) || phasor_y_im != 16'(expected[0].y_im)) begin
             $display("ERROR cycle %0d: phasor X (%0d, %0d) Y (%0d, %0d), expected X (%0d, %0d) Y (%0d, %0d)",
@@ -86,6 +131,14 @@
   end
 
   // STIMULUS
+  bit control_random = 1'b0;
+
+  always @(negedge clk) begin
+    if (control_random && $urandom_range(0, 5) == 0) begin
+      cfg_control = 2'($urandom);
+    end
+  end
+
   localparam longint FULL = 64'sd4194300;     // four partitions at 2^20 - 1
   localparam longint LOWEST = -64'sd4194304;  // four partitions at -2^20
 
@@ -260,11 +313,40 @@
     end
     gap(30);
 
+    // CONTROL
+    // Random values that change in random cycles, symbols at random spacings, and resets under HOLD.
+    for (int round = 0; round < 4; round++) begin
+      control_random = 1'b1;
+      repeat (1500) begin
+        send_sums(random_sum(), random_sum(), random_sum(), random_sum());
+        gap($urandom_range(0, 16));
+      end
+      control_random = 1'b0;
+      gap(20);
+      cfg_control = 2'd2;
+      rst_n = 1'b0;
+      gap($urandom_range(1, 4));
+      rst_n = 1'b1;
+      repeat (20) begin
+        send_sums(random_sum(), random_sum(), random_sum(), random_sum());
+        gap($urandom_range(0, 16));
+      end
+      gap(20);
+    end
+    cfg_control = 2'd0;
+    if (loads[0] == 0 || loads[1] == 0 || loads[2] == 0 || loads[3] < 20) begin
+      $display("ERROR: CONTROL loads %0d own, %0d bypassed, %0d held, %0d held (16384, 0)", loads[0], loads[1],
+               loads[2], loads[3]);
+      errors++;
+    end
+
     if (expected.size() != 0) begin
       $display("ERROR: %0d phasors never arrived", expected.size());
       errors++;
     end
     $display("tb_cpe: worst magnitude error of a phasor %0.2f LSB of 16384", worst_magnitude);
+    $display("tb_cpe: loads with CONTROL, %0d own, %0d bypassed, %0d held, %0d held (16384, 0)", loads[0],
+             loads[1], loads[2], loads[3]);
     $display("tb_cpe: %0d passed, %0d failed", checks, errors);
     if (errors != 0) begin
       $fatal(1, "tb_cpe failed");
