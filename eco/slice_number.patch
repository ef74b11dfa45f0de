--- a/rtl/merger.v
+++ b/rtl/merger.v
@@ -184,11 +184,28 @@
         back_last <= fetch_last;
     end
 
+    // Revision B1: the slice number in bits 39:36 of header word 1. It is 0
+    // for the first slice after a core reset, then 1 to 15, and after 15 it
+    // goes on from 1, so that a 0 always marks the first slice after a core
+    // reset. It advances as header word 1 passes the back stage, and that
+    // word carries the value from before the advance. The field is ORed
+    // onto back_data, whose bits 39:36 are zero for header word 1.
+    reg  [3:0] slice_number;
+    wire       back_header1 = back_kind == KIND_HEADER1;
+
+    always @(posedge clk) begin
+        if (reset)
+            slice_number <= 4'd0;
+        else if (back_valid && back_header1)
+            slice_number <= slice_number == 4'd15 ? 4'd1 : slice_number + 4'd1;
+    end
+
     wire [63:0] header_word0 = {11'd0, header_index_flat[5 * slot +: 5], lengths};
     wire [63:0] header_word1 = {28'd0, header_value_flat[12 * slot +: 12], header_fullness_flat[24 * slot +: 24]};
-    wire [63:0] back_data = back_kind == KIND_DATA ? read_data_flat[64 * back_lane +: 64]
+    wire [63:0] back_data = (back_kind == KIND_DATA ? read_data_flat[64 * back_lane +: 64]
                           : back_kind == KIND_HEADER1 ? header_word1
-                          : header_word0;
+                          : header_word0)
+                          | {24'd0, back_header1 ? slice_number : 4'd0, 36'd0};
 
     // queue, each entry clocked only when written, and the port register
     reg [1:0]  queue_write;
