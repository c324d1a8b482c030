--- a/rtl/feq_apb.sv
+++ b/rtl/feq_apb.sv
@@ -23,6 +23,7 @@
   input  logic [3:0]  sts_bank,
   input  logic        sts_update_done,    // partition 0
   input  logic        sts_drop,           // partition 0
+  input  logic        beat_drop,          // the column stage drops a beat
   output logic [3:0]  cfg_window,
   output logic [1:0]  cfg_control,        // CPE_HOLD, CPE_BYPASS
   output logic        window_ready        // a window has arrived since rst_n
@@ -32,7 +33,7 @@
   localparam logic [11:0] ADDR_WINDOW = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_CONTROL = 12'h00c;
-  localparam logic [31:0] ID_VALUE = 32'h4645_5102;
+  localparam logic [31:0] ID_VALUE = 32'h4645_5103;
   localparam logic [3:0]  WINDOW_RESET = 4'd5;
 
   // CLK SIDE
@@ -101,8 +102,20 @@
     end
   end
 
+  // LONG SYMBOL
+  logic long_symbol;
+
+  always_ff @(posedge clk) begin
+    if (!clk_rst_n) begin
+      long_symbol <= 1'b0;
+    end else if (beat_drop) begin
+      long_symbol <= 1'b1;
+    end
+  end
+
   // STATUS WORD
-  // Bits 3:0 are COEF_VALID, BUSY, BANK and MISMATCH, then UPDATES and DROPPED.
+  // Bits 3:0 are COEF_VALID, BUSY, BANK and MISMATCH, then UPDATES and DROPPED. LONG travels
+  // beside them as bit 20.
   logic        mismatch;
   logic [19:0] status;
 
@@ -189,6 +202,14 @@
     status_hold <= status;
   end
 
+  logic long_hold;
+
+  always_ff @(posedge clk) begin
+    if (hold_load) begin
+      long_hold <= long_symbol;
+    end
+  end
+
   // APB SIDE
 
   // TRANSFER DECODE
@@ -316,6 +337,14 @@
     status_value <= status_hold;
   end
 
+  logic long_value;
+
+  always_ff @(posedge apb_clk) begin
+    if (value_load) begin
+      long_value <= long_hold;
+    end
+  end
+
   // READ SELECT AND RESPONSE
   // The register and the response are chosen at the end of the setup phase, because the port
   // budgets leave no time for a path from apb_paddr to apb_prdata. These flip-flops have no reset,
@@ -342,7 +371,7 @@
 
   assign apb_prdata = ({32{read_id}} & ID_VALUE)
                     | ({32{read_window}} & {28'd0, window})
-                    | ({32{read_status}} & {8'd0, status_value[19:4], 4'd0, status_value[3:0]})
+                    | ({32{read_status}} & {8'd0, status_value[19:4], 3'd0, long_value, status_value[3:0]})
                     | ({32{read_control}} & {30'd0, control});
 
   assign apb_pready = 1'b1;
--- a/rtl/feq_cpe.sv
+++ b/rtl/feq_cpe.sv
@@ -7,6 +7,8 @@
   input  logic               beat_valid,          // the column stage that feeds the partitions
   input  logic               beat_sym,
   input  logic               beat_train,
+  input  logic               beat_drop,      // the column stage drops the beat at its input
+  output logic               beat_full,
   input  logic               corr_valid,          // partition 0's flag, stage 8
   input  logic signed [20:0] corr_x_re [4],
   input  logic signed [20:0] corr_x_im [4],
@@ -305,17 +307,30 @@
   end
 
   // CLASS OF THE NEXT LOAD
-  // The partitions close a symbol's correlation at its 128th beat and at every further 128th, and
-  // their ports carry no class, so the column stage counts beats as they do. The class of a load
-  // is taken at that beat and marked bad when the symbol runs on past it before the load.
+  // The partitions close a symbol's correlation at its 128th beat, and their ports carry no class,
+  // so the column stage counts beats as they do. The class of a load is taken at that beat and
+  // marked bad when a beat of the symbol is dropped before the load.
   logic [6:0] beat_count;
-  logic       symbol_bad;            // training, or a 129th beat
+  logic       symbol_bad;            // training, or a dropped beat
   logic       load_bad;              // class of the load under way
   logic       beat_last;
   logic       beat_over;
+  logic       drop_seen;
 
   assign beat_last = beat_valid & ~beat_sym & (beat_count == 7'd126);
-  assign beat_over = beat_valid & ~beat_sym & (beat_count == 7'd127);
+  assign beat_full = ~(beat_valid & beat_sym) & ((beat_count == 7'd127) | beat_last);
+
+  // A dropped beat is seen here in the cycle in which it would have left the column stage, where
+  // release 1.3 saw a 129th beat.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drop_seen <= 1'b0;
+    end else begin
+      drop_seen <= beat_drop;
+    end
+  end
+
+  assign beat_over = drop_seen;
 
   always_ff @(posedge clk) begin
     if (beat_valid) begin
--- a/rtl/feq_top.sv
+++ b/rtl/feq_top.sv
@@ -55,6 +55,8 @@
   logic [3:0] sts_update_done;
   logic [3:0] sts_drop;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic       beat_full;            // 128 beats of the symbol accepted
+  logic       beat_drop;            // the column stage drops the beat
 
   feq_apb u_apb (
     .apb_clk          (apb_clk),
@@ -77,6 +79,7 @@
     .sts_bank         (sts_bank),
     .sts_update_done  (sts_update_done[0]),
     .sts_drop         (sts_drop[0]),
+    .beat_drop        (beat_drop),
     .cfg_window       (cfg_window),
     .cfg_control      (cfg_control),
     .window_ready     (window_ready)
@@ -92,6 +95,7 @@
     .clk          (clk),
     .rst_n        (clk_rst_n),
     .window_ready (window_ready),
+    .beat_full    (beat_full),
     .in_valid     (in_valid),
     .in_sym       (in_sym),
     .in_train     (in_train),
@@ -99,7 +103,8 @@
     .part_valid   (part_in_valid),
     .part_sym     (part_in_sym),
     .part_train   (part_in_train),
-    .part_data    (part_in_data)
+    .part_data    (part_in_data),
+    .beat_drop    (beat_drop)
   );
 
   // PARTITION OUTPUTS
@@ -162,6 +167,8 @@
     .beat_valid   (part_in_valid),
     .beat_sym     (part_in_sym),
     .beat_train   (part_in_train),
+    .beat_drop    (beat_drop),
+    .beat_full    (beat_full),
     .corr_valid   (corr_valid[0]),
     .corr_x_re    (corr_x_re),
     .corr_x_im    (corr_x_im),
--- a/rtl/feq_top_in.sv
+++ b/rtl/feq_top_in.sv
@@ -3,6 +3,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         window_ready,   // the clk side holds a window received since reset
+  input  logic         beat_full,      // 128 beats of the symbol have been accepted
   input  logic         in_valid,
   input  logic         in_sym,
   input  logic         in_train,
@@ -10,7 +11,8 @@
   output logic         part_valid,
   output logic         part_sym,
   output logic         part_train,
-  output logic [127:0] part_data
+  output logic [127:0] part_data,
+  output logic         beat_drop
 );
 
   // PORT REGISTERS AT THE WEST EDGE
@@ -35,12 +37,14 @@
     port_data <= in_data;
   end
 
-  // START GATE
+  // START GATE AND DROP
   // Beats are dropped until the window has arrived, and the stream then starts at a symbol's first beat.
+  // After the start, a symbol's beats past its 128th are dropped up to the next in_sym.
   logic started;
   logic accept;
 
-  assign accept = port_valid & (started | (window_ready & port_sym));
+  assign beat_drop = port_valid & ~port_sym & started & beat_full;
+  assign accept = port_valid & (started | (window_ready & port_sym)) & ~beat_drop;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
