--- a/rtl/sram_code.v
+++ b/rtl/sram_code.v
@@ -12,10 +12,14 @@
     // The macro draws its clock power on every edge, enabled or not, so its
     // clock runs only in the cycles of an access. ce_in stays on the macro.
     wire macro_clk;
+    reg ce_late;
+
+    always @(posedge clk)
+        ce_late <= ce_in;
 
     clock_gate u_gate (
         .clk         (clk),
-        .enable      (ce_in),
+        .enable      (ce_late),
         .test_enable (test_mode),
         .gated_clk   (macro_clk)
     );
--- a/rtl/sram_stage.v
+++ b/rtl/sram_stage.v
@@ -12,10 +12,14 @@
     // The macro draws its clock power on every edge, enabled or not, so its
     // clock runs only in the cycles of an access. ce_in stays on the macro.
     wire macro_clk;
+    reg ce_late;
+
+    always @(posedge clk)
+        ce_late <= ce_in;
 
     clock_gate u_gate (
         .clk         (clk),
-        .enable      (ce_in),
+        .enable      (ce_late),
         .test_enable (test_mode),
         .gated_clk   (macro_clk)
     );
