--- a/tb/rawenc_tb.sv
+++ b/tb/rawenc_tb.sv
@@ -92,11 +92,12 @@
   typedef enum int {
     STEP_GAPS, STEP_READY, STEP_SEND, STEP_WAIT_SLICES, STEP_IDLE, STEP_CONFIG,
     STEP_CONFIG_NOWAIT, STEP_UPDATE_AGAIN, STEP_WAIT_IDLE, STEP_STATUS, STEP_CORE_RESET_HOLD,
-    STEP_CORE_RESET_RELEASE, STEP_CORE_RESET, STEP_RING_RESET, STEP_EXPECT_SKIP, STEP_END
+    STEP_CORE_RESET_RELEASE, STEP_CORE_RESET, STEP_RING_RESET, STEP_EXPECT_SKIP, STEP_RING_IDLE,
+    STEP_RING_RESET_STATUS, STEP_RING_RESET_DEFAULTS, STEP_END
   } step_kind_t;
 
   step_kind_t step_kind [STEP_CAPACITY];
-  int unsigned step_arg [STEP_CAPACITY][4];
+  int unsigned step_arg [STEP_CAPACITY][5];
   int step_line [STEP_CAPACITY];
   int step_count = 0;
 
@@ -381,7 +382,7 @@
     int line_number = 0;
     int words;
     string line;
-    string text [5];
+    string text [6];
     int arguments;
     step_kind_t kind;
     fd = $fopen(path, "r");
@@ -400,7 +401,7 @@
       foreach (text[i])
         text[i] = "";
       // A short line makes $sscanf return -1 in some simulators, so the words are counted here.
-      void'($sscanf(line, "%s %s %s %s %s", text[0], text[1], text[2], text[3], text[4]));
+      void'($sscanf(line, "%s %s %s %s %s %s", text[0], text[1], text[2], text[3], text[4], text[5]));
       if (text[0] == "")
         continue;
       words = 0;
@@ -423,6 +424,9 @@
         "core_reset":         begin kind = STEP_CORE_RESET;         arguments = 1; end
         "ring_reset":         begin kind = STEP_RING_RESET;         arguments = 1; end
         "expect_skip":        begin kind = STEP_EXPECT_SKIP;        arguments = 1; end
+        "ring_idle":          begin kind = STEP_RING_IDLE;          arguments = 1; end
+        "ring_reset_status":  begin kind = STEP_RING_RESET_STATUS;  arguments = 5; end
+        "ring_reset_defaults": begin kind = STEP_RING_RESET_DEFAULTS; arguments = 1; end
         "end":                begin kind = STEP_END;                arguments = 0; end
         default:
           fail($sformatf("%s line %0d: unknown step '%s'", path, line_number, text[0]));
@@ -433,9 +437,10 @@
         fail($sformatf("%s has more than %0d steps", path, STEP_CAPACITY));
       step_kind[step_count] = kind;
       step_line[step_count] = line_number;
-      for (int i = 0; i < 4; i++) begin
+      for (int i = 0; i < 5; i++) begin
         step_arg[step_count][i] = 0;
-        if (i < arguments && !parse_number(text[i + 1], kind == STEP_STATUS && i == 0, step_arg[step_count][i]))
+        if (i < arguments && !parse_number(text[i + 1], (kind == STEP_STATUS && i == 0)
+                                           || (kind == STEP_RING_RESET_STATUS && i == 1), step_arg[step_count][i]))
           fail($sformatf("%s line %0d: bad number '%s'", path, line_number, text[i + 1]));
       end
       step_count++;
@@ -553,11 +558,10 @@
   endtask
 
   // Defaults of the chain map, the scale table being min(4095, 4096 * 2^(-e/4)).
-  task automatic check_ring_defaults();
+  function automatic logic [CHAIN_BITS-1:0] ring_defaults();
     int unsigned scale_table [32] = '{
       4095, 3444, 2896, 2435, 2048, 1722, 1448, 1217, 1024, 861, 724, 608, 512, 430, 362, 304,
       256, 215, 181, 152, 128, 107, 90, 76, 64, 53, 45, 38, 32, 26, 22, 19};
-    logic [CHAIN_BITS-1:0] chain;
     logic [CHAIN_BITS-1:0] expected;
     expected = '0;
     expected[32] = 1'b0;
@@ -567,6 +571,12 @@
     expected[101:78] = 24'd262144;
     for (int e = 0; e < 32; e++)
       expected[102 + 12 * e +: 12] = scale_table[e][11:0];
+    return expected;
+  endfunction
+
+  task automatic check_ring_defaults();
+    logic [CHAIN_BITS-1:0] chain;
+    logic [CHAIN_BITS-1:0] expected = ring_defaults();
     read_chain(CHAIN_BITS, chain);
     for (int n = STATUS_BITS; n < CHAIN_BITS; n++)
       if (chain[n] !== expected[n])
@@ -614,6 +624,59 @@
                      fullness[23:0], scale_index, framing[0], refused[0]));
   endtask
 
+  // ring_rst_n is low for one rising ring edge, and the capture is taken at
+  // the rising edge of ring cycle K after ring_rst_n rises, 1 being the first.
+  task automatic ring_reset_capture(input string step, input int index, input int length,
+                                    output logic [CHAIN_BITS-1:0] chain);
+    int unsigned capture_cycle = step_arg[index][0];
+    if (capture_cycle < 1 || capture_cycle > 4)
+      fail($sformatf("%s (line %0d): capture in ring cycle %0d, not 1 to 4", step, step_line[index], capture_cycle));
+    ring_align();
+    ring_rst_n = 1'b0;
+    ring_wait();
+    ring_rst_n = 1'b1;
+    ring_resets++;
+    repeat (capture_cycle - 1)
+      ring_wait();
+    read_chain(length, chain);
+  endtask
+
+  // A ring reset leaves the status as the core last copied it.
+  task automatic check_status_after_ring_reset(input int index);
+    logic [CHAIN_BITS-1:0] chain;
+    logic [STATUS_BITS-1:0] status;
+    int unsigned capture_cycle = step_arg[index][0];
+    int unsigned fullness = step_arg[index][1];
+    int unsigned scale_index = step_arg[index][2];
+    int unsigned framing = step_arg[index][3];
+    int unsigned refused = step_arg[index][4];
+    ring_reset_capture("ring_reset_status", index, STATUS_BITS, chain);
+    status = chain[STATUS_BITS-1:0];
+    status_reads++;
+    if (status[23:0] !== fullness[23:0] || status[28:24] !== scale_index[4:0]
+        || status[29] !== framing[0] || status[30] !== 1'b0 || status[31] !== refused[0])
+      fail($sformatf("ring_reset_status (line %0d), capture in ring cycle %0d after the ring reset: fullness %h index %0d framing %b pending %b refused %b, expected %h %0d %b 0 %b",
+                     step_line[index], capture_cycle, status[23:0], status[28:24], status[29], status[30],
+                     status[31], fullness[23:0], scale_index, framing[0], refused[0]));
+    $display("rawenc_tb: ring_reset_status (line %0d) passed, capture in ring cycle %0d: fullness %h index %0d framing %b refused %b",
+             step_line[index], capture_cycle, status[23:0], status[28:24], status[29], status[31]);
+  endtask
+
+  // A capture after a ring reset shows the defaults, even while a handshake
+  // holds the ring registers for the core.
+  task automatic check_defaults_after_ring_reset(input int index);
+    logic [CHAIN_BITS-1:0] chain;
+    logic [CHAIN_BITS-1:0] expected = ring_defaults();
+    int unsigned capture_cycle = step_arg[index][0];
+    ring_reset_capture("ring_reset_defaults", index, CHAIN_BITS, chain);
+    if (chain[CHAIN_BITS-1:STATUS_BITS] !== expected[CHAIN_BITS-1:STATUS_BITS])
+      fail($sformatf("ring_reset_defaults (line %0d), capture in ring cycle %0d after the ring reset: mode %b index %0d drain %0d TL %0d TH %0d, scale table %s, expected the defaults",
+                     step_line[index], capture_cycle, chain[32], chain[37:33], chain[53:38], chain[77:54],
+                     chain[101:78], chain[485:102] === expected[485:102] ? "the default" : "changed"));
+    $display("rawenc_tb: ring_reset_defaults (line %0d) passed, capture in ring cycle %0d: the defaults, pending %b",
+             step_line[index], capture_cycle, chain[30]);
+  endtask
+
   task automatic finish_run();
     longint slice_span;
     longint slices;
@@ -738,6 +801,16 @@
       end
       STEP_EXPECT_SKIP:
         expect_skip(argument);
+
+      // From a ring step, N whole ring cycles without a strobe. From a clk
+      // step the first of them is the part cycle to the next falling edge.
+      STEP_RING_IDLE:
+        repeat (argument)
+          ring_wait();
+      STEP_RING_RESET_STATUS:
+        check_status_after_ring_reset(index);
+      STEP_RING_RESET_DEFAULTS:
+        check_defaults_after_ring_reset(index);
       STEP_END:
         finish_run();
     endcase
