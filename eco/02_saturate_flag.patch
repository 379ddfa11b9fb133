# ==============================================================================
# 02_saturate_flag.patch        B1 sticky saturation flag and its mask bit
# ==============================================================================

--- a/rtl/sre.sv
+++ b/rtl/sre.sv
@@ -112,6 +112,7 @@
   logic        engine_busy;
   logic        decode_error_toggle;
   logic        encode_error_toggle;
+  logic        resize_saturated;
 
   sre_regfile u_regfile (
     .clk                 (axil_clk),
@@ -149,7 +150,8 @@
     .answer_data         (answer_data),
     .engine_busy         (engine_busy),
     .decode_error_toggle (decode_error_toggle),
-    .encode_error_toggle (encode_error_toggle)
+    .encode_error_toggle (encode_error_toggle),
+    .resize_saturated    (resize_saturated)
   );
 
   // ==========================================================================
@@ -385,7 +387,6 @@
   logic [1:0]        coef_qout;
   logic [7:0]        coef_width;
   logic [7:0]        coef_height;
-  logic              resize_saturated;
 
   sre_transform u_transform (
     .clk              (clk),
--- a/rtl/sre_regfile.sv
+++ b/rtl/sre_regfile.sv
@@ -40,7 +40,8 @@
   input  logic [31:0] answer_data,
   input  logic        engine_busy,
   input  logic        decode_error_toggle,
-  input  logic        encode_error_toggle
+  input  logic        encode_error_toggle,
+  input  logic        resize_saturated
 );
 
   // ==========================================================================
@@ -323,19 +324,11 @@
   logic       encode_seen;
   (* keep *) logic decode_event;
   (* keep *) logic encode_event;
+  logic       error_write;
   logic       mask_write;
   logic       saturate_flag;
   logic       saturate_enable;
 
-  // Revision B1 moves these nets to the saturation flag and its mask bit
-  sre_tie_low u_saturate_flag (
-    .value (saturate_flag)
-  );
-
-  sre_tie_low u_saturate_enable (
-    .value (saturate_enable)
-  );
-
   always_ff @(posedge clk) begin
     if (cross_clear) begin
       decode_seen <= 1'b0;
@@ -355,7 +348,8 @@
 
   // Error flags, a set wins over a clear at the same edge
   assign error_set     = {encode_event, refused, decode_event};
-  assign error_clear   = (write_done & !write_error & write_is_error) ? w_data[2:0] : 3'b000;
+  assign error_write   = write_done & !write_error & write_is_error;
+  assign error_clear   = error_write ? w_data[2:0] : 3'b000;
   assign error_next    = (error_flags & ~error_clear) | error_set;
   assign mask_write    = write_done & !write_error & write_is_mask;
   assign irq_mask_next = mask_write ? w_data[2:0] : irq_mask;
@@ -372,6 +366,18 @@
     end
   end
 
+  // Saturation flag and its mask bit, built from spare cells. The irq term
+  // above reads the registered bits, so irq follows them one cycle late.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturate_flag   <= 1'b0;
+      saturate_enable <= 1'b0;
+    end else begin
+      saturate_flag   <= (saturate_flag & !(error_write & w_data[8])) | resize_saturated;
+      saturate_enable <= mask_write ? w_data[8] : saturate_enable;
+    end
+  end
+
   // Settings, written when the clk domain grants. The clk domain samples
   // them, so they clear at clock edges on the level of axil_rst_n. The write
   // is taken into settings_due first, since waiting clears between edges.
