--- a/rtl/config_ring.v
+++ b/rtl/config_ring.v
@@ -3,6 +3,7 @@
 module config_ring (
     input  wire          ring_clk,
     input  wire          ring_rst_n,
+    input  wire          core_rst_n,
     input  wire          test_mode,
     input  wire          ring_shift,
     input  wire          ring_update,
@@ -35,6 +36,7 @@
     wire ack_seen;
     wire reload_seen;
     wire status_request_seen;
+    wire core_running;
 
     sync_bit u_ack_sync (
         .clk (ring_clk),
@@ -54,6 +56,12 @@
         .q   (status_request_seen)
     );
 
+    sync_bit u_core_reset_sync (
+        .clk (ring_clk),
+        .d   (core_rst_n),
+        .q   (core_running)
+    );
+
     reg [CHAIN_BITS - 1:0] chain;
 
     // configuration handshake
@@ -104,18 +112,25 @@
     end
 
     // status copy
+    always @(posedge ring_clk) begin
+        if (!ring_rst_n)
+            status_ack <= 1'b0;
+        else if (status_request_seen && !status_ack)
+            status_ack <= 1'b1;
+        else if (!status_request_seen)
+            status_ack <= 1'b0;
+    end
+
+    // A ring reset leaves the status as it is, since it belongs to the
+    // core's last decision. The core's reset clears it, which also gives it
+    // a known value from power-on until the core's first copy arrives.
     reg [29:0] status;
 
     always @(posedge ring_clk) begin
-        if (!ring_rst_n) begin
-            status_ack <= 1'b0;
+        if (!core_running)
             status <= 30'd0;
-        end else if (status_request_seen && !status_ack) begin
+        else if (ring_rst_n && status_request_seen && !status_ack)
             status <= status_copy;
-            status_ack <= 1'b1;
-        end else if (!status_request_seen) begin
-            status_ack <= 1'b0;
-        end
     end
 
     // chain
@@ -128,11 +143,15 @@
         .gated_clk   (chain_clk)
     );
 
+    // While the defaults wait for the handshake to end, the registers still
+    // hold what the core may be copying, and a capture shows the defaults.
+    wire [453:0] shown_config = defaults_due ? DEFAULTS : ring_config;
+
     always @(posedge chain_clk) begin
         if (!ring_rst_n)
             chain <= {DEFAULTS, 32'd0};
         else if (ring_capture)
-            chain <= {ring_config, refused, pending, status};
+            chain <= {shown_config, refused, pending, status};
         else
             chain <= {ring_si, chain[CHAIN_BITS - 1:1]};
     end
--- a/rtl/rawenc.v
+++ b/rtl/rawenc.v
@@ -278,6 +278,7 @@
     config_ring u_config_ring (
         .ring_clk       (ring_clk),
         .ring_rst_n     (ring_rst_n),
+        .core_rst_n     (lane_rst_n),
         .test_mode      (test_mode),
         .ring_shift     (ring_shift),
         .ring_update    (ring_update),
