# ==============================================================================
# 01_round_bit.patch        B1 rounding to nearest, ties away from zero
# ==============================================================================

--- a/rtl/sre.sv
+++ b/rtl/sre.sv
@@ -420,9 +420,10 @@
   // Back end: requantizer, Huffman encoder, packer, output band
   // ==========================================================================
 
+  // Rounding to nearest, ties away from zero
   logic round_bit;
 
-  sre_tie_low u_round_bit (
+  sre_tie_high u_round_bit (
     .value (round_bit)
   );
 
--- a/rtl/sre_tie_high.sv
+++ b/rtl/sre_tie_high.sv
@@ -0,0 +1,16 @@
+// ============================================================================
+// sre_tie_high.sv        Kept tie-high cell of revision B1
+// ============================================================================
+
+module sre_tie_high (
+  output logic value
+);
+
+  // Kept so that synthesis leaves the logic behind the constant in place, as
+  // the B0 layout has it
+  (* keep *)
+  sg13g2_tiehi u_cell (
+    .L_HI (value)
+  );
+
+endmodule
