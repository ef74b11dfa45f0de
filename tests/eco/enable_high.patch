--- a/rtl/sram_code.v
+++ b/rtl/sram_code.v
@@ -15,7 +15,7 @@
 
     clock_gate u_gate (
         .clk         (clk),
-        .enable      (ce_in),
+        .enable      (1'b1),
         .test_enable (test_mode),
         .gated_clk   (macro_clk)
     );
--- a/rtl/sram_stage.v
+++ b/rtl/sram_stage.v
@@ -15,7 +15,7 @@
 
     clock_gate u_gate (
         .clk         (clk),
-        .enable      (ce_in),
+        .enable      (1'b1),
         .test_enable (test_mode),
         .gated_clk   (macro_clk)
     );
