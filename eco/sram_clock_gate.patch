--- a/rtl/code_buffer.v
+++ b/rtl/code_buffer.v
@@ -114,7 +114,8 @@
         .we_in   (!read_now),
         .wd_in   (head[63:0]),
         .clk     (clk),
-        .ce_in   (read_now || pop)
+        .ce_in   (read_now || pop),
+        .test_mode (test_mode)
     );
 
     // Read data are registered beside the macro, so that the run east along
--- a/rtl/rawenc.v
+++ b/rtl/rawenc.v
@@ -104,7 +104,8 @@
                 .we_in   (write_here),
                 .wd_in   (write_word),
                 .clk     (clk),
-                .ce_in   (write_here || read_here)
+                .ce_in   (write_here || read_here),
+                .test_mode (test_mode)
             );
 
             always @(posedge clk)
--- a/rtl/sram_code.v
+++ b/rtl/sram_code.v
@@ -1,19 +1,31 @@
-// Lane buffer macro, 128 words of 64 bits
+// Lane buffer macro, 128 words of 64 bits, clocked only in access cycles
 module sram_code (
     output wire [63:0] rd_out,
     input  wire [6:0]  addr_in,
     input  wire        we_in,
     input  wire [63:0] wd_in,
     input  wire        clk,
-    input  wire        ce_in
+    input  wire        ce_in,
+    input  wire        test_mode
 );
 
+    // The macro draws its clock power on every edge, enabled or not, so its
+    // clock runs only in the cycles of an access. ce_in stays on the macro.
+    wire macro_clk;
+
+    clock_gate u_gate (
+        .clk         (clk),
+        .enable      (ce_in),
+        .test_enable (test_mode),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram7_128x64 u_macro (
         .rd_out  (rd_out),
         .addr_in (addr_in),
         .we_in   (we_in),
         .wd_in   (wd_in),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce_in)
     );
 
--- a/rtl/sram_stage.v
+++ b/rtl/sram_stage.v
@@ -1,19 +1,31 @@
-// Staging buffer macro, 256 words of 128 bits
+// Staging buffer macro, 256 words of 128 bits, clocked only in access cycles
 module sram_stage (
     output wire [127:0] rd_out,
     input  wire [7:0]   addr_in,
     input  wire         we_in,
     input  wire [127:0] wd_in,
     input  wire         clk,
-    input  wire         ce_in
+    input  wire         ce_in,
+    input  wire         test_mode
 );
 
+    // The macro draws its clock power on every edge, enabled or not, so its
+    // clock runs only in the cycles of an access. ce_in stays on the macro.
+    wire macro_clk;
+
+    clock_gate u_gate (
+        .clk         (clk),
+        .enable      (ce_in),
+        .test_enable (test_mode),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram_256x128 u_macro (
         .rd_out  (rd_out),
         .addr_in (addr_in),
         .we_in   (we_in),
         .wd_in   (wd_in),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce_in)
     );
 
