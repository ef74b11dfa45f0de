--- a/tb/rawenc_tb.sv
+++ b/tb/rawenc_tb.sv
@@ -1,5 +1,6 @@
-// Top-level testbench of the RAW encoder. It plays one case of tests/cases (+test=NAME) at the
-// ports and checks every output word, the stream rules and the ring status against the model.
+// Top-level testbench of revision B1 of the RAW encoder. It plays one case of build/revb1/cases
+// (+test=NAME, +cases=DIR for another folder) at the ports and checks every output word, the
+// slice number in header word 1, the stream rules and the ring status against the model.
 module rawenc_tb;
   timeunit 1ns;
   timeprecision 100fs;
@@ -73,6 +74,7 @@
 
   // run settings
   string test_name = "";
+  string case_root = "build/revb1/cases/";
   string case_dir = "";
   int unsigned seed = 1;
   real period_ns = 0.889;
@@ -131,6 +133,13 @@
   bit reset_seen = 0;
   int first_cycle_offers = 0;
 
+  // slice numbers taken from header word 1
+  int numbers_checked = 0;
+  int numbers_zero = 0;
+  int numbers_nonzero = 0;
+  int numbers_wrapped = 0;
+  logic [3:0] number_before = '0;
+
   // watchdog
   bit waiting_on_dut = 0;
   longint progress_cycle = 0;
@@ -306,6 +315,8 @@
       fail($sformatf("unexpected word %h_%h after the last expected word %0d",
                      out_last, out_data, expect_count));
     expected = expect_words[words_taken][64:0];
+    if (word_in_slice == 1)
+      check_slice_number(expected[39:36]);
     if ({out_last, out_data} !== expected)
       fail($sformatf("word %0d (slice %0d, word %0d) expected %h_%h, got %h_%h",
                      words_taken, slice_index, word_in_slice, expected[64], expected[63:0],
@@ -327,7 +338,8 @@
     if (trace && word_in_slice == 0)
       $display("rawenc_tb: slice %0d header at cycle %0d: index %0d", slice_index, cycle, out_data[52:48]);
     if (trace && word_in_slice == 1)
-      $display("rawenc_tb: slice %0d fullness %h scale %0d", slice_index, out_data[23:0], out_data[35:24]);
+      $display("rawenc_tb: slice %0d fullness %h scale %0d number %0d", slice_index, out_data[23:0],
+               out_data[35:24], out_data[39:36]);
     words_taken++;
     words_checked++;
     word_in_slice++;
@@ -338,6 +350,20 @@
     end
   endfunction
 
+  // The model numbers the slices in the case files. A 1 after a 15 is the wrap.
+  function automatic void check_slice_number(input logic [3:0] expected);
+    if (out_data[39:36] !== expected)
+      fail($sformatf("slice %0d carries slice number %0d, expected %0d", slice_index, out_data[39:36], expected));
+    numbers_checked++;
+    if (expected == 4'd0)
+      numbers_zero++;
+    else
+      numbers_nonzero++;
+    if (expected == 4'd1 && number_before == 4'd15)
+      numbers_wrapped++;
+    number_before = expected;
+  endfunction
+
   // case loading
   task automatic require_file(input string path);
     int fd;
@@ -638,6 +664,18 @@
     $display("rawenc_tb %s seed %0d: %0d slices, %0d words checked, %0d beats sent, %0d status reads, %0d core resets, %0d ring resets, %0d first-cycle beats after a core reset",
              test_name, seed, slices_ended, words_checked, beats_taken, status_reads, core_resets,
              ring_resets, first_cycle_offers);
+    $display("rawenc_tb %s: slice numbers %0d checked, %0d zero, %0d wrapped from 15 to 1",
+             test_name, numbers_checked, numbers_zero, numbers_wrapped);
+
+    // With more slices checked than core resets, the first reset included,
+    // two of them follow one reset, and the second must carry a number
+    // other than 0.
+    if (numbers_checked > core_resets + 1 && numbers_nonzero == 0)
+      fail($sformatf("%0d slice numbers checked across %0d core resets, all 0: %s holds no slice numbers",
+                     numbers_checked, core_resets, case_dir));
+    if (test_name == "slice_number" && (numbers_wrapped < 2 || numbers_zero != core_resets + 1))
+      fail($sformatf("%0d wraps and %0d slices numbered 0 after %0d core resets, expected two wraps and a 0 after each reset",
+                     numbers_wrapped, numbers_zero, core_resets));
 
     if (measure_latency) begin
       if (input_slices < 2 || latency_count < 2 || input_slices > SLICE_CAPACITY)
@@ -752,7 +790,7 @@
     trace = $test$plusargs("trace");
     case (test_name)
       "workload", "dense", "onelane", "quality", "backpressure", "gaps", "worst", "saturate",
-      "config", "framing", "core_reset", "ring_reset": ;
+      "config", "framing", "core_reset", "ring_reset", "slice_number": ;
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     measure_latency = test_name == "workload" || test_name == "dense" || test_name == "onelane";
@@ -761,7 +799,9 @@
     ready_state = 32'h85EB_CA6B ^ (seed * 32'h0001_0003 + 7);
     noise_state = 32'hC2B2_AE35 ^ (seed * 32'h0001_0007 + 13);
 
-    case_dir = {"tests/cases/", test_name, "/"};
+    if ($value$plusargs("cases=%s", case_root) && case_root.len() > 0 && case_root.getc(case_root.len() - 1) != "/")
+      case_root = {case_root, "/"};
+    case_dir = {case_root, test_name, "/"};
     load_cases();
     load_script({case_dir, "script.txt"});
 
