--- a/rtl/feq_apb.sv
+++ b/rtl/feq_apb.sv
@@ -31,7 +31,7 @@
   localparam logic [11:0] ADDR_WINDOW = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_CONTROL = 12'h00c;
-  localparam logic [31:0] ID_VALUE = 32'h4645_5101;
+  localparam logic [31:0] ID_VALUE = 32'h4645_5102;
   localparam logic [3:0]  WINDOW_RESET = 4'd5;
 
   // CLK SIDE
--- a/rtl/feq_cpe.sv
+++ b/rtl/feq_cpe.sv
@@ -4,6 +4,9 @@
   input  logic               rst_n,
   input  logic               scan_en,
   input  logic [1:0]         cfg_control,         // CPE_HOLD, CPE_BYPASS
+  input  logic               beat_valid,          // the column stage that feeds the partitions
+  input  logic               beat_sym,
+  input  logic               beat_train,
   input  logic               corr_valid,          // partition 0's flag, stage 8
   input  logic signed [20:0] corr_x_re [4],
   input  logic signed [20:0] corr_x_im [4],
@@ -301,6 +304,59 @@
     end
   end
 
+  // CLASS OF THE NEXT LOAD
+  // The partitions close a symbol's correlation at its 128th beat and at every further 128th, and
+  // their ports carry no class, so the column stage counts beats as they do. The class of a load
+  // is taken at that beat and marked bad when the symbol runs on past it before the load.
+  logic [6:0] beat_count;
+  logic       symbol_bad;            // training, or a 129th beat
+  logic       load_bad;              // class of the load under way
+  logic       beat_last;
+  logic       beat_over;
+
+  assign beat_last = beat_valid & ~beat_sym & (beat_count == 7'd126);
+  assign beat_over = beat_valid & ~beat_sym & (beat_count == 7'd127);
+
+  always_ff @(posedge clk) begin
+    if (beat_valid) begin
+      beat_count <= beat_sym ? 7'd0 : beat_count + 7'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      symbol_bad <= 1'b0;
+      load_bad <= 1'b0;
+    end else begin
+      if (beat_valid && beat_sym) begin
+        symbol_bad <= beat_train;
+      end else if (beat_over) begin
+        symbol_bad <= 1'b1;
+      end
+      if (beat_last) begin
+        load_bad <= symbol_bad;
+      end else if (beat_over) begin
+        load_bad <= 1'b1;
+      end
+    end
+  end
+
+  // PHASOR MEANING
+  // HOLD keeps the register only while it holds a phasor with meaning, so a training or long
+  // symbol's phasor is replaced by the next well-formed data symbol's.
+  logic phasor_meaning;
+  logic hold;
+
+  assign hold = cfg_control[1] & (phasor_meaning | load_bad);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      phasor_meaning <= 1'b1;
+    end else if (valid[20]) begin
+      phasor_meaning <= cfg_control[0] | (hold ? phasor_meaning : ~load_bad);
+    end
+  end
+
   // STAGE 21 OUTPUT REGISTER
   // The data clock is open from stage 8 to stage 20, so the register takes its own load enable
   // and loads only when valid[20] marks the symbol's phasor. CPE_BYPASS wins over CPE_HOLD.
@@ -316,7 +372,7 @@
         phasor_x_im <= 16'sd0;
         phasor_y_re <= 16'sd16384;
         phasor_y_im <= 16'sd0;
-      end else if (!cfg_control[1]) begin
+      end else if (!hold) begin
         phasor_x_re <= phasor_re[0];
         phasor_x_im <= phasor_im[0];
         phasor_y_re <= phasor_re[1];
--- a/rtl/feq_top.sv
+++ b/rtl/feq_top.sv
@@ -158,6 +158,9 @@
     .rst_n        (clk_rst_n),
     .scan_en      (scan_en),
     .cfg_control  (cfg_control),
+    .beat_valid   (part_in_valid),
+    .beat_sym     (part_in_sym),
+    .beat_train   (part_in_train),
     .corr_valid   (corr_valid[0]),
     .corr_x_re    (corr_x_re),
     .corr_x_im    (corr_x_im),
