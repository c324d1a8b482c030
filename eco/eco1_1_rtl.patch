--- a/rtl/feq_apb.sv
+++ b/rtl/feq_apb.sv
@@ -1,4 +1,4 @@
-// APB registers and the bridge that carries the window to the clk side and the status back.
+// APB registers and the bridge that carries the settings to the clk side and the status back.
 module feq_apb (
   input  logic        apb_clk,
   input  logic        apb_reg_rst_n,
@@ -23,12 +23,14 @@
   input  logic        sts_update_done,    // partition 0
   input  logic        sts_drop,           // partition 0
   output logic [3:0]  cfg_window,
+  output logic [1:0]  cfg_control,        // CPE_HOLD, CPE_BYPASS
   output logic        window_ready        // a window has arrived since rst_n
 );
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_WINDOW = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_CONTROL = 12'h00c;
   localparam logic [31:0] ID_VALUE = 32'h4645_5101;
   localparam logic [3:0]  WINDOW_RESET = 4'd5;
 
@@ -83,8 +85,9 @@
   assign mismatch = (coef_valid != {4{coef_valid[0]}}) | (busy != {4{busy[0]}}) | (bank != {4{bank[0]}});
   assign status = {dropped, updates, mismatch, bank[0], |busy, &coef_valid};
 
-  // WINDOW RECEIVER
-  logic [3:0] set_data;
+  // SETTINGS RECEIVER
+  // The settings word is {CONTROL[1:0], WINDOW[3:0]}.
+  logic [5:0] set_data;
   logic       set_req;
   logic       set_req_sync;
   logic       set_ack;
@@ -102,9 +105,11 @@
     if (!clk_bridge_rst_n) begin
       set_ack <= 1'b0;
       cfg_window <= WINDOW_RESET;
+      cfg_control <= '0;
     end else if (set_capture) begin
       set_ack <= 1'b1;
-      cfg_window <= set_data;
+      cfg_window <= set_data[3:0];
+      cfg_control <= set_data[5:4];
     end else if (!set_req_sync) begin
       set_ack <= 1'b0;
     end
@@ -158,6 +163,7 @@
   logic address_id;
   logic address_window;
   logic address_status;
+  logic address_control;
   logic address_error;
 
   assign setup = apb_psel & ~apb_penable;
@@ -165,7 +171,8 @@
   assign address_id = apb_paddr == ADDR_ID;
   assign address_window = apb_paddr == ADDR_WINDOW;
   assign address_status = apb_paddr == ADDR_STATUS;
-  assign address_error = ~(address_id | address_window | address_status);
+  assign address_control = apb_paddr == ADDR_CONTROL;
+  assign address_error = ~(address_id | address_window | address_status | address_control);
 
   // WINDOW REGISTER
   logic [3:0] window;
@@ -183,7 +190,21 @@
     end
   end
 
-  // WINDOW SENDER
+  // CONTROL REGISTER
+  logic [1:0] control;
+  logic       control_write;
+
+  assign control_write = access_write & address_control & ~apb_pslverr;
+
+  always_ff @(posedge apb_clk) begin
+    if (!apb_reg_rst_n) begin
+      control <= '0;
+    end else if (control_write) begin
+      control <= apb_pwdata[1:0];
+    end
+  end
+
+  // SETTINGS SENDER
   // A write during a transfer leaves the request pending, so the last value always follows.
   logic set_pending;
   logic set_ack_sync;
@@ -202,7 +223,7 @@
       set_pending <= 1'b1;
       set_req <= 1'b0;
     end else begin
-      if (window_write) begin
+      if (window_write || control_write) begin
         set_pending <= 1'b1;
       end else if (set_start) begin
         set_pending <= 1'b0;
@@ -217,7 +238,7 @@
 
   always_ff @(posedge apb_clk) begin
     if (apb_bridge_rst_n && set_start) begin
-      set_data <= window;
+      set_data <= {control, window};
     end
   end
 
@@ -258,6 +279,7 @@
   logic read_id;
   logic read_window;
   logic read_status;
+  logic read_control;
 
   assign error = address_error
                | (apb_pwrite & (address_id | address_status))
@@ -269,12 +291,14 @@
     read_id <= setup & ~apb_pwrite & address_id & apb_reg_rst_n;
     read_window <= setup & ~apb_pwrite & address_window & apb_reg_rst_n;
     read_status <= setup & ~apb_pwrite & address_status & status_valid & apb_reg_rst_n;
+    read_control <= setup & ~apb_pwrite & address_control & apb_reg_rst_n;
     apb_pslverr <= setup & error;
   end
 
   assign apb_prdata = ({32{read_id}} & ID_VALUE)
                     | ({32{read_window}} & {28'd0, window})
-                    | ({32{read_status}} & {8'd0, status_value[19:4], 4'd0, status_value[3:0]});
+                    | ({32{read_status}} & {8'd0, status_value[19:4], 4'd0, status_value[3:0]})
+                    | ({32{read_control}} & {30'd0, control});
 
   assign apb_pready = 1'b1;
 
--- a/rtl/feq_cpe.sv
+++ b/rtl/feq_cpe.sv
@@ -3,6 +3,7 @@
   input  logic               clk,
   input  logic               rst_n,
   input  logic               scan_en,
+  input  logic [1:0]         cfg_control,         // CPE_HOLD, CPE_BYPASS
   input  logic               corr_valid,          // partition 0's flag, stage 8
   input  logic signed [20:0] corr_x_re [4],
   input  logic signed [20:0] corr_x_im [4],
@@ -301,11 +302,27 @@
   end
 
   // STAGE 21 OUTPUT REGISTER
+  // The data clock is open from stage 8 to stage 20, so the register takes its own load enable
+  // and loads only when valid[20] marks the symbol's phasor. CPE_BYPASS wins over CPE_HOLD.
   always_ff @(posedge data_clk) begin
-    phasor_x_re <= phasor_re[0];
-    phasor_x_im <= phasor_im[0];
-    phasor_y_re <= phasor_re[1];
-    phasor_y_im <= phasor_im[1];
+    if (!rst_n) begin
+      phasor_x_re <= 16'sd16384;
+      phasor_x_im <= 16'sd0;
+      phasor_y_re <= 16'sd16384;
+      phasor_y_im <= 16'sd0;
+    end else if (valid[20]) begin
+      if (cfg_control[0]) begin
+        phasor_x_re <= 16'sd16384;
+        phasor_x_im <= 16'sd0;
+        phasor_y_re <= 16'sd16384;
+        phasor_y_im <= 16'sd0;
+      end else if (!cfg_control[1]) begin
+        phasor_x_re <= phasor_re[0];
+        phasor_x_im <= phasor_im[0];
+        phasor_y_re <= phasor_re[1];
+        phasor_y_im <= phasor_im[1];
+      end
+    end
   end
 
   function automatic logic [4:0] bit_length(input logic [22:0] value);
--- a/rtl/feq_top.sv
+++ b/rtl/feq_top.sv
@@ -46,6 +46,7 @@
 
   // REGISTERS AND BRIDGE
   logic [3:0] cfg_window;
+  logic [1:0] cfg_control;
   logic       window_ready;
   logic [3:0] sts_coef_valid;
   logic [3:0] sts_busy;
@@ -76,6 +77,7 @@
     .sts_update_done  (sts_update_done[0]),
     .sts_drop         (sts_drop[0]),
     .cfg_window       (cfg_window),
+    .cfg_control      (cfg_control),
     .window_ready     (window_ready)
   );
 
@@ -155,6 +157,7 @@
     .clk          (clk),
     .rst_n        (clk_rst_n),
     .scan_en      (scan_en),
+    .cfg_control  (cfg_control),
     .corr_valid   (corr_valid[0]),
     .corr_x_re    (corr_x_re),
     .corr_x_im    (corr_x_im),
