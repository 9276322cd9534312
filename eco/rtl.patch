--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -31,7 +31,6 @@
   logic       fs_request_seen;
   logic       fs_arrival;
   logic       both_reset;
-  logic       fs_flush;
   logic       status_clear;
   logic       live_seen;
   logic       pending_seen;
@@ -146,15 +145,14 @@
     end
   end
 
-  // The acknowledge follows the synchronized request. While both resets are asserted, and for one edge
-  // more, it is held up: that takes the core's request down, and a request that the synchronizer took
-  // before the acknowledge rose has passed it before the acknowledge falls. Neither reset alone touches it.
+  // The acknowledge follows the synchronized request and nothing else, so the core never sees an
+  // acknowledge for a request that the ring did not take. While the ring sees both resets asserted an arrival
+  // is acknowledged but leaves fs_close cleared. Neither reset alone touches the crossing.
   assign both_reset = ring_reset & core_reset_seen;
   assign fs_arrival = fs_request_seen & ~fs_acknowledge;
 
   always_ff @(posedge ring_clk) begin
-    fs_flush <= both_reset;
-    fs_acknowledge <= fs_request_seen | both_reset | fs_flush;
+    fs_acknowledge <= fs_request_seen;
   end
 
   always_ff @(posedge ring_clk) begin
