diff -ruN fa/tests/formal/control_miter.sv fb/tests/formal/control_miter.sv
--- fa/tests/formal/control_miter.sv
+++ fb/tests/formal/control_miter.sv
@@ -18,6 +18,7 @@
   input logic [63:0]  shadow_priors,
   input logic [8:0]   shadow_d1,
   input logic [8:0]   shadow_d2,
+  input logic         fs_acknowledge,
   input logic [63:0]  ram_free [2]
 );
 
@@ -27,7 +28,8 @@
     logic         stall_l3;
     logic         stall_ctrl;
     logic         scale_enable;
-    logic         fs_close;
+    logic         fs_request;
+    logic         fs_clear;
     logic [1:0]   stage2_control;
     logic         stage2_new_set;
     logic         llr1_valid;
@@ -58,9 +60,9 @@
   control_part #(.MUTANT(0)) original (
     .clk, .core_reset, .stall, .smp_valid, .smp_fs, .level1_scale, .sample_port, .level2_scale,
     .stage2_returned, .stage2_returned_new_set, .transport_scale, .ring_reset, .start,
-    .shadow_priors, .shadow_d1, .shadow_d2,
+    .shadow_priors, .shadow_d1, .shadow_d2, .fs_acknowledge,
     .stall_l1(good.stall_l1), .stall_l2(good.stall_l2), .stall_l3(good.stall_l3), .stall_ctrl(good.stall_ctrl),
-    .scale_enable(good.scale_enable), .fs_close(good.fs_close), .stage2_control(good.stage2_control),
+    .scale_enable(good.scale_enable), .fs_request(good.fs_request), .fs_clear(good.fs_clear), .stage2_control(good.stage2_control),
     .stage2_new_set(good.stage2_new_set), .llr1_valid(good.llr1_valid), .llr1_fs(good.llr1_fs),
     .llr2_valid(good.llr2_valid), .llr2_fs(good.llr2_fs), .llr3_valid(good.llr3_valid), .llr3_fs(good.llr3_fs),
     .phase(good.phase), .word_count(good.word_count), .address2(good.address2), .late2(good.late2),
@@ -72,9 +74,9 @@
   control_part #(.MUTANT(MUTANT)) mutant (
     .clk, .core_reset, .stall, .smp_valid, .smp_fs, .level1_scale, .sample_port, .level2_scale,
     .stage2_returned, .stage2_returned_new_set, .transport_scale, .ring_reset, .start,
-    .shadow_priors, .shadow_d1, .shadow_d2,
+    .shadow_priors, .shadow_d1, .shadow_d2, .fs_acknowledge,
     .stall_l1(bad.stall_l1), .stall_l2(bad.stall_l2), .stall_l3(bad.stall_l3), .stall_ctrl(bad.stall_ctrl),
-    .scale_enable(bad.scale_enable), .fs_close(bad.fs_close), .stage2_control(bad.stage2_control),
+    .scale_enable(bad.scale_enable), .fs_request(bad.fs_request), .fs_clear(bad.fs_clear), .stage2_control(bad.stage2_control),
     .stage2_new_set(bad.stage2_new_set), .llr1_valid(bad.llr1_valid), .llr1_fs(bad.llr1_fs),
     .llr2_valid(bad.llr2_valid), .llr2_fs(bad.llr2_fs), .llr3_valid(bad.llr3_valid), .llr3_fs(bad.llr3_fs),
     .phase(bad.phase), .word_count(bad.word_count), .address2(bad.address2), .late2(bad.late2),
@@ -123,7 +125,8 @@
     assert (good.stall_l3 == bad.stall_l3);
     assert (good.stall_ctrl == bad.stall_ctrl);
     assert (good.scale_enable == bad.scale_enable);
-    assert (good.fs_close == bad.fs_close);
+    assert (good.fs_request == bad.fs_request);
+    assert (good.fs_clear == bad.fs_clear);
     assert (good.stage2_control == bad.stage2_control);
     assert (good.stage2_new_set == bad.stage2_new_set);
     assert (good.llr1_valid == bad.llr1_valid);
diff -ruN fa/tests/formal/control_part.sv fb/tests/formal/control_part.sv
--- fa/tests/formal/control_part.sv
+++ fb/tests/formal/control_part.sv
@@ -18,12 +18,14 @@
   input  logic [63:0]  shadow_priors,
   input  logic [8:0]   shadow_d1,
   input  logic [8:0]   shadow_d2,
+  input  logic         fs_acknowledge,
   output logic         stall_l1,
   output logic         stall_l2,
   output logic         stall_l3,
   output logic         stall_ctrl,
   output logic         scale_enable,
-  output logic         fs_close,
+  output logic         fs_request,
+  output logic         fs_clear,
   output logic [1:0]   stage2_control,
   output logic         stage2_new_set,
   output logic         llr1_valid,
diff -ruN fa/tests/formal/design_miter.sv fb/tests/formal/design_miter.sv
--- fa/tests/formal/design_miter.sv
+++ fb/tests/formal/design_miter.sv
@@ -125,7 +125,8 @@
   // RING
   // Both rings get the same commands, so they behave alike while the core drives them alike.
   always @(posedge clk) begin
-    assert (original.u_ring.fs_close == mutant.u_ring.fs_close);
+    assert (original.u_ring.fs_request == mutant.u_ring.fs_request);
+    assert (original.u_ring.fs_clear == mutant.u_ring.fs_clear);
     assert (original.u_ring.live == mutant.u_ring.live);
     assert (original.u_ring.pending == mutant.u_ring.pending);
     assert (original.u_ring.handshake_idle == mutant.u_ring.handshake_idle);
diff -ruN fa/tests/formal/lane_miter.sv fb/tests/formal/lane_miter.sv
--- fa/tests/formal/lane_miter.sv
+++ fb/tests/formal/lane_miter.sv
@@ -38,7 +38,7 @@
   pipe_ctrl u_ctrl (
     .clk(clk), .core_reset(core_reset), .scan_en(1'b0), .stall(stall),
     .stall_l1(stall_l1), .stall_l2(stall_l2), .stall_l3(stall_l3), .stall_ctrl(),
-    .smp_valid(smp_valid), .smp_fs(smp_fs), .scale_enable(), .frame_start(), .fs_close(),
+    .smp_valid(smp_valid), .smp_fs(smp_fs), .scale_enable(), .frame_start(), .fs_request(), .fs_clear(), .fs_acknowledge(1'b0),
     .live(live), .apply(apply), .drain1(drain1), .apply_tag(apply_tag), .active_d1(active_d1),
     .active_d2(active_d2), .drain2(drain2), .pop1_tag(pop1_tag), .pop1(), .pop2(), .clear1(), .clear1_tag(),
     .clear2(), .clear2_tag(), .stage1_control(), .stage1_returned(stage1_returned), .level2_frame_start(),
diff -ruN fa/tests/formal/mutant94_lane.sby fb/tests/formal/mutant94_lane.sby
--- fa/tests/formal/mutant94_lane.sby
+++ fb/tests/formal/mutant94_lane.sby
@@ -20,10 +20,10 @@
 
 [script]
 read_verilog -lib icg_box.v
-level1: read_slang -G LEVEL=1 --top lane_miter clock_gate.sv l1_lane.sv l2_lane.sv pipe_ctrl.sv lane_slice.sv lane_miter.sv
-level2: read_slang -G LEVEL=2 --top lane_miter clock_gate.sv l1_lane.sv l2_lane.sv pipe_ctrl.sv lane_slice.sv lane_miter.sv
-level1_selftest: read_slang -G LEVEL=1 -D WITHOUT_SCALE_ASSUMPTION --top lane_miter clock_gate.sv l1_lane.sv l2_lane.sv pipe_ctrl.sv lane_slice.sv lane_miter.sv
-level2_selftest: read_slang -G LEVEL=2 -D WITHOUT_SCALE_ASSUMPTION --top lane_miter clock_gate.sv l1_lane.sv l2_lane.sv pipe_ctrl.sv lane_slice.sv lane_miter.sv
+level1: read_slang -G LEVEL=1 --top lane_miter clock_gate.sv sync_2ff.sv l1_lane.sv l2_lane.sv pipe_ctrl.sv lane_slice.sv lane_miter.sv
+level2: read_slang -G LEVEL=2 --top lane_miter clock_gate.sv sync_2ff.sv l1_lane.sv l2_lane.sv pipe_ctrl.sv lane_slice.sv lane_miter.sv
+level1_selftest: read_slang -G LEVEL=1 -D WITHOUT_SCALE_ASSUMPTION --top lane_miter clock_gate.sv sync_2ff.sv l1_lane.sv l2_lane.sv pipe_ctrl.sv lane_slice.sv lane_miter.sv
+level2_selftest: read_slang -G LEVEL=2 -D WITHOUT_SCALE_ASSUMPTION --top lane_miter clock_gate.sv sync_2ff.sv l1_lane.sv l2_lane.sv pipe_ctrl.sv lane_slice.sv lane_miter.sv
 hierarchy -top lane_miter
 proc
 flatten
@@ -38,6 +38,7 @@
 
 [files]
 ../../rtl/clock_gate.sv
+../../rtl/sync_2ff.sv
 ../../rtl/l1_lane.sv
 ../../rtl/l2_lane.sv
 ../../rtl/pipe_ctrl.sv
diff -ruN fa/tests/formal/ring_free.sv fb/tests/formal/ring_free.sv
--- fa/tests/formal/ring_free.sv
+++ fb/tests/formal/ring_free.sv
@@ -8,7 +8,9 @@
   input  logic        ring_shift,
   input  logic        ring_update,
   input  logic        ring_capture,
-  input  logic        fs_close,
+  input  logic        fs_request,
+  input  logic        fs_clear,
+  output logic        fs_acknowledge,
   input  logic        live,
   input  logic        pending,
   input  logic        handshake_idle,
@@ -20,6 +22,7 @@
 );
 
   assign ring_out = 8'h00;
+  assign fs_acknowledge = 1'b0;
   assign start = `MITER.ring_start;
   assign shadow_priors = `MITER.ring_shadow_priors;
   assign shadow_d1 = `MITER.ring_shadow_d1;
diff -ruN fa/tests/formal/scale_miter.sv fb/tests/formal/scale_miter.sv
--- fa/tests/formal/scale_miter.sv
+++ fb/tests/formal/scale_miter.sv
@@ -17,6 +17,7 @@
   input logic [63:0]  shadow_priors,
   input logic [8:0]   shadow_d1,
   input logic [8:0]   shadow_d2,
+  input logic         fs_acknowledge,
   input logic [63:0]  ram_free [2],
   input logic [7:0]   scale_free [2]
 );
@@ -26,7 +27,8 @@
     logic         stall_l2;
     logic         stall_l3;
     logic         stall_ctrl;
-    logic         fs_close;
+    logic         fs_request;
+    logic         fs_clear;
     logic [1:0]   stage2_control;
     logic         stage2_new_set;
     logic [7:0]   stage2_scale;
@@ -57,9 +59,9 @@
 
   scale_part #(.MUTANT(0)) original (
     .clk, .core_reset, .stall, .smp_valid, .smp_fs, .smp_scale, .sample_port, .stage2_returned,
-    .stage2_returned_new_set, .transport_scale, .ring_reset, .start, .shadow_priors, .shadow_d1, .shadow_d2,
+    .stage2_returned_new_set, .transport_scale, .ring_reset, .start, .shadow_priors, .shadow_d1, .shadow_d2, .fs_acknowledge,
     .stall_l1(good.stall_l1), .stall_l2(good.stall_l2), .stall_l3(good.stall_l3), .stall_ctrl(good.stall_ctrl),
-    .fs_close(good.fs_close), .stage2_control(good.stage2_control), .stage2_new_set(good.stage2_new_set),
+    .fs_request(good.fs_request), .fs_clear(good.fs_clear), .stage2_control(good.stage2_control), .stage2_new_set(good.stage2_new_set),
     .stage2_scale(good.stage2_scale), .llr1_valid(good.llr1_valid), .llr1_fs(good.llr1_fs),
     .llr2_valid(good.llr2_valid), .llr2_fs(good.llr2_fs), .llr3_valid(good.llr3_valid), .llr3_fs(good.llr3_fs),
     .phase(good.phase), .word_count(good.word_count), .address2(good.address2), .late2(good.late2),
@@ -70,9 +72,9 @@
 
   scale_part #(.MUTANT(MUTANT)) mutant (
     .clk, .core_reset, .stall, .smp_valid, .smp_fs, .smp_scale, .sample_port, .stage2_returned,
-    .stage2_returned_new_set, .transport_scale, .ring_reset, .start, .shadow_priors, .shadow_d1, .shadow_d2,
+    .stage2_returned_new_set, .transport_scale, .ring_reset, .start, .shadow_priors, .shadow_d1, .shadow_d2, .fs_acknowledge,
     .stall_l1(bad.stall_l1), .stall_l2(bad.stall_l2), .stall_l3(bad.stall_l3), .stall_ctrl(bad.stall_ctrl),
-    .fs_close(bad.fs_close), .stage2_control(bad.stage2_control), .stage2_new_set(bad.stage2_new_set),
+    .fs_request(bad.fs_request), .fs_clear(bad.fs_clear), .stage2_control(bad.stage2_control), .stage2_new_set(bad.stage2_new_set),
     .stage2_scale(bad.stage2_scale), .llr1_valid(bad.llr1_valid), .llr1_fs(bad.llr1_fs),
     .llr2_valid(bad.llr2_valid), .llr2_fs(bad.llr2_fs), .llr3_valid(bad.llr3_valid), .llr3_fs(bad.llr3_fs),
     .phase(bad.phase), .word_count(bad.word_count), .address2(bad.address2), .late2(bad.late2),
@@ -142,7 +144,8 @@
     assert (good.stall_l2 == bad.stall_l2);
     assert (good.stall_l3 == bad.stall_l3);
     assert (good.stall_ctrl == bad.stall_ctrl);
-    assert (good.fs_close == bad.fs_close);
+    assert (good.fs_request == bad.fs_request);
+    assert (good.fs_clear == bad.fs_clear);
     assert (good.stage2_control == bad.stage2_control);
     assert (good.stage2_new_set == bad.stage2_new_set);
     assert (good.llr1_valid == bad.llr1_valid);
diff -ruN fa/tests/formal/scale_part.sv fb/tests/formal/scale_part.sv
--- fa/tests/formal/scale_part.sv
+++ fb/tests/formal/scale_part.sv
@@ -17,11 +17,13 @@
   input  logic [63:0]  shadow_priors,
   input  logic [8:0]   shadow_d1,
   input  logic [8:0]   shadow_d2,
+  input  logic         fs_acknowledge,
   output logic         stall_l1,
   output logic         stall_l2,
   output logic         stall_l3,
   output logic         stall_ctrl,
-  output logic         fs_close,
+  output logic         fs_request,
+  output logic         fs_clear,
   output logic [1:0]   stage2_control,
   output logic         stage2_new_set,
   output logic [7:0]   stage2_scale,      // carry register into the shared field of stage 2
