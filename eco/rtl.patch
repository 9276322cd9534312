diff -ruN a/rtl/mld_slice.sv b/rtl/mld_slice.sv
--- a/rtl/mld_slice.sv
+++ b/rtl/mld_slice.sv
@@ -62,7 +62,9 @@
 
   logic               scale_enable;
   logic               frame_start;
-  logic               fs_close;
+  logic               fs_request;
+  logic               fs_clear;
+  logic               fs_acknowledge;
   logic [SAMPLES-1:0] sample_port;
   logic [7:0]         level1_scale;
   logic [SAMPLES-1:0] level1_llr;
@@ -170,7 +172,9 @@
     .smp_fs                 (smp_fs),
     .scale_enable           (scale_enable),
     .frame_start            (frame_start),
-    .fs_close               (fs_close),
+    .fs_request             (fs_request),
+    .fs_clear               (fs_clear),
+    .fs_acknowledge         (fs_acknowledge),
     .live                   (live),
     .apply                  (apply),
     .drain1                 (drain1),
@@ -530,7 +534,9 @@
     .ring_shift     (ring_shift),
     .ring_update    (ring_update),
     .ring_capture   (ring_capture),
-    .fs_close       (fs_close),
+    .fs_request     (fs_request),
+    .fs_clear       (fs_clear),
+    .fs_acknowledge (fs_acknowledge),
     .live           (live),
     .pending        (pending_valid),
     .handshake_idle (handshake_idle),
diff -ruN a/rtl/pipe_ctrl.sv b/rtl/pipe_ctrl.sv
--- a/rtl/pipe_ctrl.sv
+++ b/rtl/pipe_ctrl.sv
@@ -14,7 +14,11 @@
   input  logic       smp_fs,
   output logic       scale_enable,      // gate enable of the scale port register
   output logic       frame_start,       // taken frame start in the port registers
-  output logic       fs_close,
+
+  // STATUS CROSSING
+  output logic       fs_request,
+  output logic       fs_clear,          // held with the request: clear, not set, the ring's bit
+  input  logic       fs_acknowledge,    // ring register, asynchronous here
 
   // PARAMETER SETS
   input  logic       live,
@@ -75,6 +79,11 @@
   logic accept;
   logic frame_start_take;
   logic sample_valid;
+  logic fs_close;
+  logic fs_clear_pending;
+  logic fs_error;
+  logic fs_send;
+  logic fs_acknowledge_seen;
 
   // Level-1 pipeline, index = transfers since the port register
   logic [7:2] level1_valid;
@@ -179,11 +188,43 @@
     if (core_reset) begin
       sample_valid <= 1'b0;
       frame_start <= 1'b0;
-      fs_close <= 1'b0;
     end else begin
       sample_valid <= smp_valid & accept;
       frame_start <= frame_start_take;
-      fs_close <= fs_close | (smp_fs & smp_valid & frame_start & accept);
+    end
+  end
+
+  // STATUS CROSSING
+  // A frame-start error waits in fs_close until a four-phase request carries it to the ring, and after a
+  // core reset a request that clears the ring's bit goes first. The side runs on the free clock so that a
+  // stall cannot hold an error back. The request has no reset: only the acknowledge takes it down, so a
+  // reset never cuts a handshake, and the ring holds the acknowledge up while both resets are asserted.
+  assign fs_error = smp_fs & smp_valid & frame_start & accept & ~stall_copy_l1;
+  assign fs_send = (fs_close | fs_clear_pending) & ~fs_request & ~fs_acknowledge_seen & ~core_reset;
+
+  sync_2ff u_fs_acknowledge_sync (
+    .clk     (clk),
+    .async_in(fs_acknowledge),
+    .sync_out(fs_acknowledge_seen)
+  );
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      fs_close <= 1'b0;
+      fs_clear_pending <= 1'b1;
+    end else begin
+      fs_close <= (fs_close & ~(fs_send & ~fs_clear_pending)) | fs_error;
+      fs_clear_pending <= fs_clear_pending & ~fs_send;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    fs_request <= fs_send | (fs_request & ~fs_acknowledge_seen);
+  end
+
+  always_ff @(posedge clk) begin
+    if (fs_send) begin
+      fs_clear <= fs_clear_pending;
     end
   end
 
diff -ruN a/rtl/reg_ring.sv b/rtl/reg_ring.sv
--- a/rtl/reg_ring.sv
+++ b/rtl/reg_ring.sv
@@ -8,7 +8,9 @@
   input  logic        ring_shift,
   input  logic        ring_update,
   input  logic        ring_capture,
-  input  logic        fs_close,         // core status levels, asynchronous here
+  input  logic        fs_request,       // core status request and levels, asynchronous here
+  input  logic        fs_clear,         // held with the request
+  output logic        fs_acknowledge,
   input  logic        live,
   input  logic        pending,
   input  logic        handshake_idle,
@@ -25,7 +27,12 @@
   logic       shadow_valid;
   logic       clamped;
   logic       refused;
-  logic       fs_close_seen;
+  logic       fs_close;
+  logic       fs_request_seen;
+  logic       fs_arrival;
+  logic       both_reset;
+  logic       fs_flush;
+  logic       status_clear;
   logic       live_seen;
   logic       pending_seen;
   logic [7:0] status;
@@ -50,8 +57,8 @@
   // CORE STATUS
   sync_2ff u_fs_close_sync (
     .clk     (ring_clk),
-    .async_in(fs_close),
-    .sync_out(fs_close_seen)
+    .async_in(fs_request),
+    .sync_out(fs_request_seen)
   );
 
   sync_2ff u_live_sync (
@@ -66,7 +73,7 @@
     .sync_out(pending_seen)
   );
 
-  assign status = {2'b00, shadow_valid, pending_seen, live_seen, refused, clamped, fs_close_seen};
+  assign status = {2'b00, shadow_valid, pending_seen, live_seen, refused, clamped, fs_close};
 
   // COMMANDS
   assign written_d1 = {chain[9][0], chain[8]};
@@ -125,14 +132,38 @@
     end
   end
 
-  // STICKY RING STATUS
+  // STICKY STATUS
+  // A capture clears what it read; an event at the same edge sets the bit again for the next capture.
+  assign status_clear = ring_capture & ~ring_reset;
+
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
       clamped <= 1'b0;
       refused <= 1'b0;
     end else begin
-      clamped <= clamped | (accept & out_of_range);
-      refused <= refused | refuse;
+      clamped <= (clamped & ~status_clear) | (accept & out_of_range);
+      refused <= (refused & ~status_clear) | refuse;
+    end
+  end
+
+  // The acknowledge follows the synchronized request. While both resets are asserted, and for one edge
+  // more, it is held up: that takes the core's request down, and a request that the synchronizer took
+  // before the acknowledge rose has passed it before the acknowledge falls. Neither reset alone touches it.
+  assign both_reset = ring_reset & core_reset_seen;
+  assign fs_arrival = fs_request_seen & ~fs_acknowledge;
+
+  always_ff @(posedge ring_clk) begin
+    fs_flush <= both_reset;
+    fs_acknowledge <= fs_request_seen | both_reset | fs_flush;
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (both_reset) begin
+      fs_close <= 1'b0;
+    end else if (fs_arrival) begin
+      fs_close <= ~fs_clear;
+    end else begin
+      fs_close <= fs_close & ~status_clear;
     end
   end
 
