--- a/tb/feq_tb.sv
+++ b/tb/feq_tb.sv
@@ -18,6 +18,7 @@
   localparam int MODE_MUST  = 0;
   localparam int MODE_MAYBE = 1;
   localparam int MODE_CUT   = 2;   // cut short by the next in_sym, output undefined
+  localparam int MODE_LONG  = 3;   // more than 128 beats, output undefined
   localparam int ST_OPEN     = 0;
   localparam int ST_ACCEPTED = 1;
   localparam int ST_REJECTED = 2;
@@ -27,10 +28,13 @@
   localparam logic [11:0] A_WINDOW = 12'h004;
   localparam logic [11:0] A_STATUS = 12'h008;
   localparam logic [11:0] A_CONTROL = 12'h00c;
-  localparam logic [31:0] ID_VALUE = 32'h46455101;
+  localparam logic [31:0] ID_VALUE = 32'h46455102;
 
   localparam realtime NEVER = 1.0e15;
   localparam int      LOAD_STAGE = 150;   // cycle after beat 0 in which stage 21 loads
+  localparam int      LOAD_AFTER = 23;    // cycles from a symbol's 128th beat to its load
+  localparam int      CHOICES    = 8;
+  localparam int      STATES     = 8;
 
   string   test = "workload";
   int      seed = 1;
@@ -220,6 +224,7 @@
   int      queue_noise   [0:QUEUE-1];
   real     queue_phase   [0:QUEUE-1];
   int      queue_length  [0:QUEUE-1];
+  int      queue_gap     [0:QUEUE-1];   // idle cycles after the 128th beat of a long symbol
   int      queue_head = 0;
   int      queue_tail = 0;
   longint  queue_end = -1000;          // last beat of the last symbol queued
@@ -231,6 +236,7 @@
   bit           cur_on = 0;
   int           cur_beat = 0;
   int           cur_length = BEATS;
+  int           cur_idle = 0;
   logic [127:0] cur_beats [0:BEATS-1];
   bit           cur_train = 0;
   bit           pend_on = 0;
@@ -239,11 +245,14 @@
   int           pend_kind = 0;
   int           pend_seq = 0;
   int           pend_length = BEATS;
+  int           pend_gap = 0;
 
   // Queues a symbol and returns the cycle of its beat 0. A length under 128 makes a symbol
-  // that the next in_sym cuts short, so the next one must follow at once.
+  // that the next in_sym cuts short, so the next one must follow at once. A longer one repeats
+  // its beats from beat 0 on, after inner_gap idle cycles, without in_sym.
   task automatic send(input int kind, input bit train, output longint start,
-                      input longint at = -1, input int gap = 0, input int length = BEATS);
+                      input longint at = -1, input int gap = 0, input int length = BEATS,
+                      input int inner_gap = 0);
     longint earliest;
     earliest = queue_end + 1 + gap;
     if (earliest < cycle + 2)
@@ -264,8 +273,9 @@
     queue_noise[queue_tail] = noise_now;
     queue_phase[queue_tail] = phase_now;
     queue_length[queue_tail] = length;
+    queue_gap[queue_tail] = (length > BEATS) ? inner_gap : 0;
+    queue_end = start + length - 1 + queue_gap[queue_tail];
     queue_tail = (queue_tail + 1) % QUEUE;
-    queue_end = start + length - 1;
     symbols_queued++;
   endtask
 
@@ -350,7 +360,10 @@
   bit           exp_alt_new [0:RING-1];
   bit           exp_swapped [0:RING-1];
   longint       exp_ty      [0:RING-1];
-  int           exp_length  [0:RING-1];
+  int           exp_length  [0:RING-1];   // cycles at in_, from beat 0 to the last beat
+  int           exp_beats   [0:RING-1];
+  int           exp_gap     [0:RING-1];
+  int           exp_class   [0:RING-1];
   bit           exp_early   [0:RING-1];   // training symbol whose output decides its role
   bit           exp_prim_ok [0:RING-1];
   bit           exp_alt_ok  [0:RING-1];
@@ -364,18 +377,36 @@
   int           exp_alt_eq  [0:RING-1][0:BINS-1][0:3];
   bit           exp_loaded  [0:RING-1];
   int           exp_choices [0:RING-1];
-  int           exp_control [0:RING-1][0:2];
-  int           exp_sent    [0:RING-1][0:2][0:3];
-  bit           exp_match   [0:RING-1][0:2];
-  bit           exp_due_ok  [0:RING-1][0:2];   // the choice keeps to the settings handshake
-  logic [127:0] exp_beat    [0:RING-1][0:2][0:BEATS-1];
+  int           exp_control [0:RING-1][0:CHOICES-1];
+  int           exp_sent    [0:RING-1][0:CHOICES-1][0:3];
+  int           exp_kind    [0:RING-1][0:CHOICES-1];
+  bit           exp_match   [0:RING-1][0:CHOICES-1];
+  logic [127:0] exp_beat    [0:RING-1][0:CHOICES-1][0:BEATS-1];
+  logic [127:0] exp_own_beat [0:RING-1][0:BEATS-1];
   int           exp_head = 0;
   int           exp_count = 0;
 
-  // Held phasor for the symbols started since the last rst_n, and for those before it
+  // What a load did with the phasor register
+  localparam int KIND_OWN     = 0;   // the symbol's own phasor, CONTROL 0
+  localparam int KIND_BYPASS  = 1;
+  localparam int KIND_HELD    = 2;   // kept under HOLD
+  localparam int KIND_RENEWED = 3;   // own phasor under HOLD, the mark being clear
+
+  // The phasor register and its mark as the outputs seen so far allow. There can be more than
+  // one state: an undefined output hides a load, and equal outputs can leave different marks.
+  // A state reached only through a CONTROL value that a due time rules out is kept until an
+  // output decides.
+  typedef struct packed {
+    logic [63:0] held;         // X re, X im, Y re, Y im, 16 bits each
+    bit          held_known;
+    bit          meaning;
+    bit          due_ok;
+  } register_state_t;
+
+  register_state_t states [$];                // symbols started since the last rst_n
+  register_state_t states_before_reset [$];
+  register_state_t exp_after [0:RING-1][0:CHOICES-1];
   int      reset_epoch = 0;
-  int      held_before_reset [0:3];
-  bit      held_known = 1;
   int      load_eq  [0:BINS-1][0:3];
   int      load_out [0:BINS-1][0:3];
   int      loads_own = 0;
@@ -383,6 +414,18 @@
   int      loads_held = 0;
   int      loads_held_moved = 0;     // held phasor other than the symbol's own
   int      loads_open = 0;           // two CONTROL values were legal
+  int      loads_renewed = 0;        // own phasor under HOLD after a phasor without meaning
+  int      loads_kept_void = 0;      // training or long load that kept a phasor under HOLD
+  int      loads_void = 0;           // training or long loads seen at the output
+  int      loads_hidden = 0;         // loads of long symbols, whose output is undefined
+  int      loads_inexact = 0;        // loads with more than one outcome left by the due times
+  int      cut_symbols = 0;
+
+  // Own phasor of every symbol, and the phasor that a HOLD sweep expects a symbol to be rotated
+  // with: the own phasor of the symbol named, or (16384, 0) for -1
+  logic [63:0] own_by_seq [int];
+  int          table_source [int];
+  int          table_checked = 0;
   int      loads_late = 0;           // of those, the later value was taken
   int      loads_due = 0;            // open loads that the due time of a write decided
 
@@ -427,7 +470,10 @@
     exp_alt_new[r] = res_alt_new;
     exp_swapped[r] = res_swapped;
     exp_ty[r] = t_y_end;
-    exp_length[r] = (mode == MODE_CUT) ? pend_length : BEATS;
+    exp_length[r] = (mode == MODE_CUT) ? pend_length : (mode == MODE_LONG) ? pend_length + pend_gap : BEATS;
+    exp_beats[r] = pend_length;
+    exp_gap[r] = pend_gap;
+    exp_class[r] = load_class_of(pend_train, pend_length, pend_gap + 1);
     exp_early[r] = (mode == MODE_MAYBE) && pend_train;
     exp_prim_ok[r] = 1;
     exp_alt_ok[r] = res_has_alt;
@@ -438,10 +484,10 @@
     if (res_has_alt)
       exp_alt_eq[r] = sym_alt_eq;
     exp_loaded[r] = 0;
-    exp_choices[r] = 1;
-    exp_match[r][0] = 1;
+    exp_choices[r] = 0;
+    own_by_seq[pend_seq] = pack_phasor(res_phasor);
     for (int j = 0; j < BEATS; j++) begin
-      exp_beat[r][0][j] = pack_output_beat(sym_out, j);
+      exp_own_beat[r][j] = pack_output_beat(sym_out, j);
       if (res_has_alt)
         exp_alt[r][j] = pack_output_beat(sym_alt, j);
     end
@@ -450,8 +496,8 @@
   // PHASOR LOADS
   // A symbol's phasor is loaded in its stage 20 cycle, but which of two CONTROL values it met
   // shows only in its output, after the next symbol's load. The expected output of a symbol is
-  // therefore made when its output starts, from the phasor that the symbol before it was seen
-  // to get. Symbols started before the last rst_n keep their own copy of the held phasor.
+  // therefore made when its output starts, from the register states that the outputs before it
+  // left. Symbols started before the last rst_n keep their own copy of the states.
 
   task automatic control_change(realtime lo, realtime hi, int value, realtime due = NEVER);
     control_change_t change;
@@ -467,14 +513,24 @@
     end
   endtask
 
+  // The last clk edge at or before time t
+  function automatic realtime edge_at_or_before(realtime t);
+    longint n;
+    n = cycle_at_or_after(t);
+    if (cycle_time(n) > t)
+      n--;
+    return cycle_time(n);
+  endfunction
+
   // Values that the clk side's copy may hold in the cycle that starts at the edge at time t, by
-  // the bounds of each change or, with by_due set, by the due times of the handshake
+  // the bounds of each change or, with by_due set, by the due times of the handshake. A change
+  // lands at a clk edge, so it has landed from the last edge at or before its due time on.
   function automatic void control_candidates(realtime t, ref int values [$], input bit by_due = 0);
     int  last;
     bit  known;
     last = -1;
     foreach (control_changes[i])
-      if ((by_due ? control_changes[i].due : control_changes[i].hi) <= t)
+      if ((by_due ? edge_at_or_before(control_changes[i].due) : control_changes[i].hi) <= t)
         last = i;
     values.delete();
     values.push_back((last < 0) ? control_before : control_changes[last].value);
@@ -492,59 +548,141 @@
     return a[0] == b[0] && a[1] == b[1] && a[2] == b[2] && a[3] == b[3];
   endfunction
 
+  function automatic logic [63:0] pack_phasor(int ph [0:3]);
+    return {16'(ph[0]), 16'(ph[1]), 16'(ph[2]), 16'(ph[3])};
+  endfunction
+
+  function automatic void unpack_phasor(input logic [63:0] word, output int ph [0:3]);
+    ph[0] = int'($signed(word[63:48]));
+    ph[1] = int'($signed(word[47:32]));
+    ph[2] = int'($signed(word[31:16]));
+    ph[3] = int'($signed(word[15:0]));
+  endfunction
+
+  function automatic bit value_in(int value, int values [$]);
+    foreach (values[v])
+      if (values[v] == value)
+        return 1;
+    return 0;
+  endfunction
+
+  // The register after rst_n, as the model resets it
+  task automatic clear_states();
+    register_state_t state;
+    state.held = pack_phasor(held_phasor);
+    state.held_known = 1;
+    state.meaning = held_meaning;
+    state.due_ok = 1;
+    states.delete();
+    states.push_back(state);
+  endtask
+
+  // States that differ only in due_ok are one, reached within the due times if either is
+  function automatic bit same_state(register_state_t a, register_state_t b);
+    return a.held == b.held && a.held_known == b.held_known && a.meaning == b.meaning;
+  endfunction
+
+  function automatic void add_state(ref register_state_t list [$], input register_state_t state);
+    foreach (list[n])
+      if (same_state(list[n], state)) begin
+        list[n].due_ok |= state.due_ok;
+        return;
+      end
+    list.push_back(state);
+  endfunction
+
+  // One load from a state with a CONTROL value. own_known is clear where the bench does not
+  // compute the symbol's own phasor.
+  function automatic register_state_t load_from(input register_state_t state, input int control,
+                                                input int own [0:3], input bit own_known,
+                                                input int load_class, input bit control_due,
+                                                output int sent [0:3], output int kind);
+    register_state_t after;
+    int held [0:3];
+    unpack_phasor(state.held, held);
+    select_phasor(own, control, held, sent, load_class, state.meaning);
+    after.held = pack_phasor(sent);
+    after.meaning = meaning_after(control, state.meaning, load_class);
+    after.due_ok = state.due_ok && control_due;
+    if ((control & CONTROL_BYPASS) != 0) begin
+      kind = KIND_BYPASS;
+      after.held_known = 1;
+    end else if (phasor_kept(control, state.meaning, load_class)) begin
+      kind = KIND_HELD;
+      after.held_known = state.held_known;
+    end else begin
+      kind = ((control & CONTROL_HOLD) != 0) ? KIND_RENEWED : KIND_OWN;
+      after.held_known = own_known;
+    end
+    return after;
+  endfunction
+
+  // The edge that starts load m of a symbol: 23 cycles after its 128th, 256th, ... beat
+  function automatic realtime load_edge(int r, int m);
+    return cycle_time(exp_t0[r] + BEATS * (m + 1) - 1 + ((m > 0) ? exp_gap[r] : 0) + LOAD_AFTER - 1);
+  endfunction
+
   task automatic start_load(int r);
+    register_state_t source [$];
+    register_state_t after;
     int values [$];
     int due_values [$];
-    int held [0:3];
     int sent [0:3];
+    int kind;
     int c;
-    bit known;
     bit seen;
     exp_loaded[r] = 1;
-    if (exp_epoch[r] == reset_epoch) begin
-      held = held_phasor;
-      known = held_known;
-    end else begin
-      held = held_before_reset;
-      known = 1;
-    end
-    control_candidates(cycle_time(exp_t0[r] + LOAD_STAGE - 1), values);
+    if (exp_epoch[r] == reset_epoch)
+      source = states;
+    else
+      source = states_before_reset;
+    control_candidates(load_edge(r, 0), values);
+    control_candidates(load_edge(r, 0), due_values, 1);
     exp_choices[r] = 0;
-    foreach (values[v]) begin
-      if (!known && values[v] == CONTROL_HOLD)
-        stimulus_error($sformatf("symbol %0d may hold a phasor that the bench does not know", exp_seq[r]));
-      select_phasor(exp_own[r], values[v], held, sent);
-      seen = 0;
-      for (int n = 0; n < exp_choices[r]; n++)
-        seen |= same_phasor(exp_sent[r][n], sent);
-      if (seen)
-        continue;
-      c = exp_choices[r];
-      exp_choices[r]++;
-      exp_control[r][c] = values[v];
-      exp_sent[r][c] = sent;
-      exp_match[r][c] = 1;
-      if (c > 0 || !same_phasor(sent, exp_own[r])) begin
-        load_eq = exp_eq[r];
-        rotate_symbol(load_eq, sent, load_out);
-        for (int j = 0; j < BEATS; j++)
-          exp_beat[r][c][j] = pack_output_beat(load_out, j);
+    foreach (source[s])
+      foreach (values[v]) begin
+        after = load_from(source[s], values[v], exp_own[r], 1, exp_class[r], value_in(values[v], due_values),
+                          sent, kind);
+        if (kind == KIND_HELD && !source[s].held_known) begin
+          stimulus_error($sformatf("symbol %0d may hold a phasor that the bench does not know", exp_seq[r]));
+          continue;
+        end
+        seen = 0;
+        for (int n = 0; n < exp_choices[r]; n++)
+          if (same_state(exp_after[r][n], after)) begin
+            seen = 1;
+            if (after.due_ok && !exp_after[r][n].due_ok) begin
+              exp_after[r][n].due_ok = 1;
+              exp_control[r][n] = values[v];
+              exp_kind[r][n] = kind;
+            end
+          end
+        if (seen)
+          continue;
+        if (exp_choices[r] == CHOICES) begin
+          stimulus_error($sformatf("symbol %0d has more outcomes than the bench keeps", exp_seq[r]));
+          continue;
+        end
+        c = exp_choices[r];
+        exp_choices[r]++;
+        exp_control[r][c] = values[v];
+        exp_sent[r][c] = sent;
+        exp_kind[r][c] = kind;
+        exp_after[r][c] = after;
+        exp_match[r][c] = 1;
+        if (same_phasor(sent, exp_own[r])) begin
+          exp_beat[r][c] = exp_own_beat[r];
+        end else begin
+          load_eq = exp_eq[r];
+          rotate_symbol(load_eq, sent, load_out);
+          for (int j = 0; j < BEATS; j++)
+            exp_beat[r][c][j] = pack_output_beat(load_out, j);
+        end
       end
-    end
 
-    // Choices that the due times allow
-    control_candidates(cycle_time(exp_t0[r] + LOAD_STAGE - 1), due_values, 1);
-    for (int n = 0; n < exp_choices[r]; n++)
-      exp_due_ok[r][n] = 0;
-    foreach (due_values[d]) begin
-      select_phasor(exp_own[r], due_values[d], held, sent);
-      for (int n = 0; n < exp_choices[r]; n++)
-        exp_due_ok[r][n] |= same_phasor(exp_sent[r][n], sent);
-    end
-
-    // The other bank, for the report only, with the first value
+    // The other bank, for the report only, with the first state and value
     if (exp_has_alt[r]) begin
-      select_phasor(exp_alt_own[r], values[0], held, sent);
+      after = load_from(source[0], values[0], exp_alt_own[r], 1, exp_class[r], 1, sent, kind);
       if (!same_phasor(sent, exp_alt_own[r])) begin
         load_eq = exp_alt_eq[r];
         rotate_symbol(load_eq, sent, load_out);
@@ -552,49 +690,85 @@
           exp_alt[r][j] = pack_output_beat(load_out, j);
       end
     end
-    if (exp_choices[r] > 1)
-      $display("NOTE symbol %0d (t0 %0d) may meet CONTROL %0d or %0d at its load", exp_seq[r], exp_t0[r],
-               exp_control[r][0], exp_control[r][1]);
+    for (int n = 1; n < exp_choices[r]; n++)
+      if (exp_control[r][n] != exp_control[r][0]) begin
+        $display("NOTE symbol %0d (t0 %0d) may meet CONTROL %0d or %0d at its load", exp_seq[r], exp_t0[r],
+                 exp_control[r][0], exp_control[r][n]);
+        break;
+      end
   endtask
 
-  // The phasor that the output showed becomes the held one
+  // The outcomes that the output showed become the states
   task automatic finish_load(int r);
+    register_state_t kept [$];
+    register_state_t after;
     int chosen;
     int matched;
-    bit due_ok;
+    int due_matched;
     int due_count;
+    int want [0:3];
+    int held [0:3];
     if (!exp_loaded[r])
       return;
     chosen = -1;
     matched = 0;
-    for (int c = 0; c < exp_choices[r]; c++)
+    due_matched = 0;
+    due_count = 0;
+    for (int c = 0; c < exp_choices[r]; c++) begin
+      due_count += exp_after[r][c].due_ok;
       if (exp_match[r][c]) begin
         matched++;
-        if (chosen < 0)
-          chosen = c;
+        if (exp_after[r][c].due_ok) begin
+          due_matched++;
+          if (chosen < 0)
+            chosen = c;
+        end
       end
+    end
+    for (int c = 0; c < exp_choices[r] && chosen < 0; c++)
+      if (exp_match[r][c])
+        chosen = c;
     if (chosen < 0)
       chosen = 0;
-    if (exp_epoch[r] == reset_epoch) begin
-      held_phasor = exp_sent[r][chosen];
-      held_known = matched < 2;
-    end else begin
-      held_before_reset = exp_sent[r][chosen];
-    end
+    if (exp_choices[r] == 0)
+      return;
 
     // The word is sent only for a write or after a reset. A transfer that nothing asked for
     // holds back a write that found the bridge idle, past its due time.
-    due_ok = 0;
-    due_count = 0;
-    for (int c = 0; c < exp_choices[r]; c++) begin
-      due_ok |= exp_match[r][c] && exp_due_ok[r][c];
-      due_count += exp_due_ok[r][c];
-    end
-    if (matched > 0 && !due_ok)
+    if (matched > 0 && due_matched == 0)
       fail($sformatf("symbol %0d (t0 %0d) met CONTROL %0d at its load in cycle %0d, after a write that found no settings transfer running was due on the clk side",
                      exp_seq[r], exp_t0[r], exp_control[r][chosen], exp_t0[r] + LOAD_STAGE - 1));
+    for (int c = 0; c < exp_choices[r]; c++)
+      if ((exp_match[r][c] && (exp_after[r][c].due_ok || due_matched == 0)) || (matched == 0 && c == chosen)) begin
+        after = exp_after[r][c];
+        after.due_ok = 1;
+        add_state(kept, after);
+      end
+    if (exp_epoch[r] == reset_epoch)
+      states = kept;
+    else
+      states_before_reset = kept;
     if (exp_choices[r] > 1 && due_count == 1)
       loads_due++;
+    if (due_count > 1)
+      loads_inexact++;
+
+    // A sweep point names the phasor that the interface's table gives
+    if (table_source.exists(exp_seq[r])) begin
+      table_checked++;
+      if (table_source[exp_seq[r]] < 0)
+        want = '{16384, 0, 16384, 0};
+      else
+        unpack_phasor(own_by_seq[table_source[exp_seq[r]]], want);
+      foreach (kept[n]) begin
+        unpack_phasor(kept[n].held, held);
+        if (!same_phasor(held, want))
+          fail($sformatf("symbol %0d (t0 %0d) was rotated with X (%0d, %0d) Y (%0d, %0d); the phasor meaning rule gives %s: X (%0d, %0d) Y (%0d, %0d)",
+                         exp_seq[r], exp_t0[r], held[0], held[1], held[2], held[3],
+                         (table_source[exp_seq[r]] < 0) ? "(16384, 0)" : $sformatf("symbol %0d's own", table_source[exp_seq[r]]),
+                         want[0], want[1], want[2], want[3]));
+      end
+    end
 
     if (matched > 1)
       $display("NOTE symbol %0d (t0 %0d): CONTROL %0d and %0d give the same output, held phasor unknown",
@@ -605,24 +779,54 @@
         loads_late++;
       $display("NOTE symbol %0d (t0 %0d) met CONTROL %0d", exp_seq[r], exp_t0[r], exp_control[r][chosen]);
     end
-    if ((exp_control[r][chosen] & CONTROL_BYPASS) != 0)
-      loads_bypass++;
-    else if (exp_control[r][chosen] == CONTROL_HOLD)
-      loads_held++;
-    else
-      loads_own++;
-    if (exp_control[r][chosen] == CONTROL_HOLD && !same_phasor(exp_sent[r][chosen], exp_own[r]))
+    case (exp_kind[r][chosen])
+      KIND_BYPASS: loads_bypass++;
+      KIND_HELD: loads_held++;
+      KIND_RENEWED: loads_renewed++;
+      default: loads_own++;
+    endcase
+    if (exp_kind[r][chosen] == KIND_HELD && !same_phasor(exp_sent[r][chosen], exp_own[r]))
       loads_held_moved++;
+    if (exp_class[r] != LOAD_DATA)
+      loads_void++;
+    if (exp_kind[r][chosen] == KIND_HELD && !exp_after[r][chosen].meaning)
+      loads_kept_void++;
   endtask
 
-  // A cut symbol may load a phasor or not, which leaves the held one unknown unless HOLD keeps it
-  task automatic cut_load(int r);
+  // The loads of a long symbol, whose output is undefined, keep every outcome that the CONTROL
+  // values allow. The first load is of the symbol's first 128 beats, and the phasor of a later
+  // one is not computed.
+  task automatic hidden_loads(int r);
+    register_state_t source [$];
+    register_state_t result [$];
+    register_state_t after;
     int values [$];
+    int due_values [$];
+    int sent [0:3];
+    int kind;
     exp_loaded[r] = 1;
-    control_candidates(cycle_time(exp_t0[r] + LOAD_STAGE - 1), values);
-    foreach (values[v])
-      if (values[v] != CONTROL_HOLD && exp_epoch[r] == reset_epoch)
-        held_known = 0;
+    if (exp_epoch[r] == reset_epoch)
+      source = states;
+    else
+      source = states_before_reset;
+    for (int m = 0; m < exp_beats[r] / BEATS; m++) begin
+      control_candidates(load_edge(r, m), values);
+      control_candidates(load_edge(r, m), due_values, 1);
+      result.delete();
+      foreach (source[s])
+        foreach (values[v])
+          add_state(result, load_from(source[s], values[v], exp_own[r], m == 0,
+                                      (m == 0) ? exp_class[r] : LOAD_LONG, value_in(values[v], due_values),
+                                      sent, kind));
+      source = result;
+      loads_hidden++;
+    end
+    if (source.size() > STATES)
+      stimulus_error($sformatf("long symbol %0d leaves more register states than the bench keeps", exp_seq[r]));
+    if (exp_epoch[r] == reset_epoch)
+      states = source;
+    else
+      states_before_reset = source;
   endtask
 
   // CUT AND EARLY TRAINING SYMBOLS
@@ -653,10 +857,17 @@
     if (rst_low_seen)
       return;
     mode = (cycle_time(cycle) < accept_t) ? MODE_MAYBE : MODE_MUST;
-    if (pend_length != BEATS && pend_train && mode == MODE_MAYBE)
+    if (pend_length < BEATS && pend_train && mode == MODE_MAYBE)
       stimulus_error($sformatf("short training symbol %0d before the accept bound", pend_seq));
-    if (pend_length != BEATS)
+    // The training state and a second load after a gap inside the symbol are not specified
+    if (pend_length > BEATS && (pend_train || mode == MODE_MAYBE || busy || x_held
+                                || (pend_length >= 2 * BEATS && pend_gap >= 20)))
+      stimulus_error($sformatf("long symbol %0d in training, before the accept bound or with two loads after a gap",
+                               pend_seq));
+    if (pend_length < BEATS)
       mode = MODE_CUT;
+    if (pend_length > BEATS)
+      mode = MODE_LONG;
     if (early_open)
       stimulus_error($sformatf("symbol %0d starts before the output of early symbol %0d", pend_seq, early_seq));
 
@@ -758,9 +969,17 @@
     bit alt;
     bit same;
     int first;
+    // A cut symbol has no 128th beat and makes no load
     if (exp_mode[r] == MODE_CUT) begin
-      if (!exp_loaded[r])
-        cut_load(r);
+      if (!exp_loaded[r]) begin
+        exp_loaded[r] = 1;
+        cut_symbols++;
+      end
+      return;
+    end
+    if (exp_mode[r] == MODE_LONG) begin
+      if (!exp_loaded[r] && exp_loss[r] < 0)
+        hidden_loads(r);
       return;
     end
     if (exp_state[r] == ST_LOST || exp_state[r] == ST_REJECTED) begin
@@ -823,7 +1042,7 @@
   endtask
 
   task automatic finish_record(int r);
-    if (exp_state[r] == ST_LOST || exp_state[r] == ST_REJECTED || exp_mode[r] == MODE_CUT)
+    if (exp_state[r] == ST_LOST || exp_state[r] == ST_REJECTED || exp_mode[r] == MODE_CUT || exp_mode[r] == MODE_LONG)
       return;
     symbols_checked++;
     finish_load(r);
@@ -879,26 +1098,30 @@
         cur_on = 1;
         cur_beat = 0;
         cur_length = queue_length[queue_head];
+        cur_idle = queue_gap[queue_head];
         cur_train = queue_train[queue_head];
         pend_on = 1;
         pend_t0 = cycle + 1;
         pend_train = queue_train[queue_head];
         pend_kind = queue_kind[queue_head];
         pend_length = queue_length[queue_head];
+        pend_gap = queue_gap[queue_head];
         pend_seq = symbols_sent;
         symbols_sent++;
         queue_head = (queue_head + 1) % QUEUE;
       end
     end
-    if (cur_on) begin
+    if (cur_on && !(cur_beat == BEATS && cur_idle > 0)) begin
       in_valid = 1'b1;
       in_sym = (cur_beat == 0);
       in_train = cur_train;
-      in_data = cur_beats[cur_beat];
+      in_data = cur_beats[cur_beat % BEATS];
       cur_beat++;
       if (cur_beat == cur_length)
         cur_on = 0;
     end else begin
+      if (cur_on)
+        cur_idle--;
       // Idle beats carry junk, which the block must ignore
       in_valid = 1'b0;
       in_sym = rng_below(2) != 0;
@@ -916,10 +1139,10 @@
       if (!rst_low_seen) begin
         rst_low_seen = 1;
         rst_fall_cycle = cycle;
-        held_before_reset = held_phasor;
+        states_before_reset = states;
         reset_epoch++;
         model_reset(cycle);
-        held_known = 1;
+        clear_states();
         cut_open = 0;
         early_open = 0;
         for (int m = 0; m < exp_count; m++)
@@ -1917,6 +2140,8 @@
              loads_own, loads_bypass, loads_held, loads_held_moved, loads_open, loads_late);
     $display("NOTE settings handshake: %0d open loads decided by the due time of a write that found the bridge idle",
              loads_due);
+    $display("NOTE phasor meaning: %0d training or long loads seen, %0d kept a phasor under HOLD; %0d own phasors loaded under HOLD after one without meaning; %0d loads of long symbols, %0d cut symbols",
+             loads_void, loads_kept_void, loads_renewed, loads_hidden, cut_symbols);
   endtask
 
   // BYPASS, HOLD and the two around training symbols
@@ -2124,6 +2349,292 @@
       fail("no symbol bypassed, held or with its own phasor");
   endtask
 
+  // HOLD AROUND A LOAD
+  // HOLD is written so that the clk side first holds it in a chosen cycle h, swept one cycle at
+  // a time across the loads around a symbol whose phasor has no meaning. A write that finds the
+  // settings bridge free lands at the one clk edge after its lower bound and at or before its
+  // due time, so every point meets the loads in a known order.
+  localparam int FROM_D0      = 0;
+  localparam int FROM_SUBJECT = 1;
+  localparam int FROM_D1      = 2;
+
+  localparam int RESET_CLK  = 0;
+  localparam int RESET_APB  = 1;
+  localparam int RESET_BOTH = 2;
+
+  int sweep_points = 0;
+
+  // The cycle in which the clk side first holds a CONTROL write whose access phase ends at
+  // access_end and finds the bridge free, or -1 where two clk edges fit its bounds
+  function automatic longint free_arrival(realtime access_end);
+    realtime lo;
+    realtime due;
+    longint  n;
+    lo = access_end + control_lo();
+    due = access_end + APB_PERIOD + 3 * clk_period + 0.01;
+    n = cycle_at_or_after(lo);
+    if (cycle_time(n) <= lo)
+      n++;
+    if (cycle_time(n) > due || cycle_time(n + 1) <= due)
+      return -1;
+    return n + 1;
+  endfunction
+
+  // From this time on the clk side holds the last CONTROL value written
+  function automatic realtime control_settled();
+    if (control_changes.size() == 0)
+      return 0.0;
+    return control_changes[control_changes.size() - 1].due;
+  endfunction
+
+  // The first apb_clk edge at which a write started now can end its access phase with the
+  // bridge free
+  function automatic realtime free_access_end();
+    realtime t;
+    t = $realtime + 2 * APB_PERIOD;
+    if (t < settings_free_t)
+      t = settings_free_t;
+    return apb_edge_after(t, 1);
+  endfunction
+
+  // Data symbols back to back while a whole one fits before cycle c, then a data symbol at c
+  task automatic fill_to(longint c);
+    longint start;
+    while (((queue_end + 1 > cycle + 2) ? queue_end + 1 : cycle + 2) + BEATS <= c)
+      send(SYM_DATA, 0, start);
+    send(SYM_DATA, 0, start, c);
+  endtask
+
+  task automatic hold_write_at(realtime access_end);
+    control_write_at(access_end, CONTROL_HOLD);
+    if (settings_start_t > access_end + APB_PERIOD + 0.001)
+      stimulus_error($sformatf("HOLD write ending at %0.3f ns found a settings transfer running", access_end));
+  endtask
+
+  // One point: a data symbol D0 that loads with CONTROL 0, the subject symbols and a data
+  // symbol D1, back to back. HOLD is first held in cycle ref + offset, ref being ref_after cycles
+  // after the subject's beat 0, and cleared after D1's load. D1's output must show the phasor
+  // that source names.
+  task automatic hold_point(int kinds [$], int lengths [$], int gaps [$], int ref_after, int offset,
+                            int source);
+    realtime access_end;
+    longint  h;
+    longint  first;
+    longint  start;
+    longint  d1;
+    int      seq_d0;
+    int      seq_first;
+    access_end = free_access_end();
+    forever begin
+      h = free_arrival(access_end);
+      first = h - offset - ref_after;
+      if (h > 0 && first - BEATS >= queue_end + 1 && first - BEATS >= cycle + 4
+          && cycle_time(first - BEATS + LOAD_STAGE - 1) > control_settled())
+        break;
+      access_end += APB_PERIOD;
+    end
+    fill_to(first - BEATS);
+    seq_d0 = symbols_queued - 1;
+    seq_first = symbols_queued;
+    foreach (kinds[n])
+      send(kinds[n], kinds[n] == SYM_TRAIN_X || kinds[n] == SYM_TRAIN_Y, start, -1, 0, lengths[n], gaps[n]);
+    send(SYM_DATA, 0, d1);
+    table_source[symbols_queued - 1] = (source == FROM_D0) ? seq_d0 : (source == FROM_SUBJECT) ? seq_first
+                                       : symbols_queued - 1;
+    $display("NOTE HOLD sweep: held from cycle %0d, %0d cycles after the load in cycle %0d",
+             h, offset, first + ref_after);
+    hold_write_at(access_end);
+    wait_until_cycle(d1 + LOAD_STAGE + 1);
+    apb_write(A_CONTROL, 0, 0);
+    sweep_points++;
+  endtask
+
+  // One point after a reset. D0 and, with train set, a training symbol load with CONTROL 0
+  // before the reset. HOLD is then first held offset cycles after the load of D1, the next
+  // symbol, or with during set it is written while rst_n is low.
+  task automatic reset_point(int which, bit train, int offset, bit during);
+    longint  start;
+    longint  last;
+    longint  h;
+    longint  d1;
+    longint  earliest;
+    int      seq_d0;
+    int      seq_d1;
+    realtime fall;
+    realtime access_end;
+    if (train)
+      wait_training_ready();
+    send(SYM_DATA, 0, last);
+    seq_d0 = symbols_queued - 1;
+    if (train)
+      send(SYM_TRAIN_X, 1, last);
+    wait_until_cycle(last + LOAD_STAGE + 2);
+
+    fall = apb_edge_after($realtime, 1) + 3.3;
+    wait_until_time(fall);
+    if (which != RESET_APB)
+      clk_reset_assert();
+    if (which != RESET_CLK)
+      apb_reset_assert();
+    if (during)
+      apb_write(A_CONTROL, CONTROL_HOLD, 0);
+    wait_until_time(fall + RESET_MIN);
+    if (which != RESET_CLK)
+      apb_reset_release();
+    if (which != RESET_APB)
+      clk_reset_release();
+
+    if (during) begin
+      send(SYM_DATA, 0, d1, cycle_at_or_after(accept_t + 0.002));
+      seq_d1 = symbols_queued - 1;
+      table_source[seq_d1] = -1;
+      $display("NOTE HOLD sweep: HOLD written during rst_n, symbol %0d at cycle %0d", seq_d1, d1);
+    end else begin
+      access_end = free_access_end();
+      forever begin
+        h = free_arrival(access_end);
+        d1 = h - offset - LOAD_STAGE;
+        earliest = (queue_end + 1 > cycle + 4) ? queue_end + 1 : cycle + 4;
+        if (h > 0 && d1 >= earliest && (which == RESET_APB || cycle_time(d1) >= accept_t + 0.002))
+          break;
+        access_end += APB_PERIOD;
+      end
+      send(SYM_DATA, 0, start, d1);
+      seq_d1 = symbols_queued - 1;
+      if (offset > 0 || (which == RESET_APB && train))
+        table_source[seq_d1] = seq_d1;
+      else
+        table_source[seq_d1] = (which == RESET_APB) ? seq_d0 : -1;
+      $display("NOTE HOLD sweep: held from cycle %0d, %0d cycles after the load in cycle %0d",
+               h, offset, d1 + LOAD_STAGE);
+      hold_write_at(access_end);
+    end
+    wait_until_cycle(d1 + LOAD_STAGE + 1);
+    apb_write(A_CONTROL, 0, 0);
+    sweep_points++;
+  endtask
+
+  // Every point judged, one outcome left at every load, and the loads that show the rule met
+  task automatic check_sweep(bit kinds_met, string kinds);
+    $display("NOTE HOLD sweep: %0d points, %0d judged against the phasor meaning rule", sweep_points, table_checked);
+    if (table_checked != sweep_points)
+      fail($sformatf("%0d of %0d sweep points judged", table_checked, sweep_points));
+    if (loads_inexact != 0)
+      fail($sformatf("%0d loads had more than one outcome within the due times", loads_inexact));
+    if (!kinds_met)
+      fail($sformatf("the sweep met no %s", kinds));
+  endtask
+
+  // A training pair between D0 and D1, HOLD from 8 cycles before X's load to 8 after D1's
+  task automatic run_hold_train();
+    int kinds [$];
+    int lengths [$];
+    int gaps [$];
+    kinds = '{SYM_TRAIN_X, SYM_TRAIN_Y};
+    lengths = '{BEATS, BEATS};
+    gaps = '{0, 0};
+    make_channel(0, CH_SMOOTH, 0.0);
+    phase_now = 0.6;
+    start_up();
+    poll_pause();
+    send_data(2);
+    wait_training_ready();
+    for (int offset = -8; offset <= 2 * BEATS + 8; offset++)
+      hold_point(kinds, lengths, gaps, LOAD_STAGE, offset, (offset <= 0) ? FROM_D0 : FROM_D1);
+    send_data(2);
+    wait_outputs();
+    poll_resume();
+    report_loads();
+    check_sweep(loads_renewed > 0 && loads_kept_void > 0 && loads_held > 0,
+                "own phasor loaded under HOLD, training load that kept a phasor, or held load");
+  endtask
+
+  // A long data symbol between D0 and D1: its 129th beat at once, two loads, the 129th beat
+  // 20 cycles after the 128th, and 21 cycles after it, which makes a well-formed first load
+  task automatic run_hold_long();
+    int kinds [$];
+    int lengths [$];
+    int gaps [$];
+    int span;
+    int beats [0:3];
+    int inner [0:3];
+    beats = '{BEATS + 1, 2 * BEATS + 44, BEATS + 1, BEATS + 2};
+    inner = '{0, 0, 19, 20};
+    kinds = '{SYM_DATA};
+    make_channel(0, CH_SMOOTH, 0.0);
+    phase_now = 0.6;
+    start_up();
+    poll_pause();
+    send_data(2);
+    for (int variant = 0; variant < 4; variant++) begin
+      lengths = '{beats[variant]};
+      gaps = '{inner[variant]};
+      span = beats[variant] + inner[variant];
+      for (int offset = -8; offset <= span + 8; offset++)
+        hold_point(kinds, lengths, gaps, LOAD_STAGE, offset,
+                   (offset <= 0) ? FROM_D0 : (offset <= span && inner[variant] >= 20) ? FROM_SUBJECT : FROM_D1);
+    end
+    send_data(2);
+    wait_outputs();
+    poll_resume();
+    report_loads();
+    check_sweep(loads_renewed > 0 && loads_hidden > 0 && loads_held > 0,
+                "own phasor loaded under HOLD, load of a long symbol, or held load");
+  endtask
+
+  // A data and a training symbol cut short between D0 and D1, HOLD from just after D0's load to
+  // 8 cycles after D1's
+  task automatic run_hold_cut();
+    int kinds [$];
+    int lengths [$];
+    int gaps [$];
+    int beats [0:1];
+    beats = '{BEATS - 1, 100};
+    gaps = '{0};
+    make_channel(0, CH_SMOOTH, 0.0);
+    phase_now = 0.6;
+    start_up();
+    poll_pause();
+    send_data(2);
+    wait_training_ready();
+    for (int variant = 0; variant < 2; variant++) begin
+      kinds = '{(variant == 0) ? SYM_DATA : SYM_TRAIN_X};
+      lengths = '{beats[variant]};
+      for (int offset = -(beats[variant] + BEATS - 1); offset <= 8; offset++)
+        hold_point(kinds, lengths, gaps, beats[variant] + LOAD_STAGE, offset, (offset <= 0) ? FROM_D0 : FROM_D1);
+    end
+    send_data(2);
+    wait_outputs();
+    poll_resume();
+    report_loads();
+    check_sweep(cut_symbols > 0 && loads_held > 0, "cut symbol or held load");
+  endtask
+
+  // HOLD after rst_n, apb_rst_n and both, with the mark set or cleared before the reset,
+  // from 40 cycles before to 8 after the load of the first symbol after it
+  task automatic run_hold_reset();
+    int which [0:4];
+    bit train [0:4];
+    which = '{RESET_CLK, RESET_CLK, RESET_APB, RESET_APB, RESET_BOTH};
+    train = '{1, 0, 1, 0, 1};
+    make_channel(0, CH_SMOOTH, 0.0);
+    phase_now = 0.6;
+    start_up();
+    poll_pause();
+    send_data(2);
+    for (int variant = 0; variant < 5; variant++) begin
+      if (which[variant] == RESET_CLK)
+        reset_point(which[variant], train[variant], 0, 1);
+      for (int offset = -40; offset <= 8; offset++)
+        reset_point(which[variant], train[variant], offset, 0);
+    end
+    send_data(2);
+    wait_outputs();
+    poll_resume();
+    report_loads();
+    check_sweep(loads_renewed > 0 && loads_held > 0, "own phasor loaded under HOLD or held load");
+  endtask
+
   // RUN
   initial begin
     realtime limit;
@@ -2138,6 +2649,7 @@
     for (int n = 0; n < 5; n++)
       role_count[n] = 0;
     model_init();
+    clear_states();
     rng_seed(seed);
     update_length = update_cycles(INV_MULTS);
     limit = 2.0e6;
@@ -2163,6 +2675,10 @@
       "control":  run_control();
       "control_sweep": run_control_sweep();
       "control_reset": run_control_reset();
+      "hold_train": run_hold_train();
+      "hold_long":  run_hold_long();
+      "hold_cut":   run_hold_cut();
+      "hold_reset": run_hold_reset();
       default:    fail($sformatf("unknown test %s", test));
     endcase
     poll_on = 0;
