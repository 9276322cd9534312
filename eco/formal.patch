--- /dev/null
+++ b/tests/formal/ring_crossing.sby
@@ -0,0 +1,36 @@
+# The shadow handshake from a random power-up state, with synchronizers that may take a change one edge late.
+# task prove: after the power-up reset the core copies only a set that the ring took
+# task cover: a copy of a set that the ring took, after the power-up reset
+# task powerup: the property in a bounded check with one round of the power-up reset, which must fail
+
+[tasks]
+prove
+cover
+powerup
+
+[options]
+prove: mode prove
+cover: mode cover
+cover: depth 60
+powerup: mode bmc
+powerup: depth 40
+multiclock on
+timeout 600
+
+[engines]
+prove: abc pdr
+cover: smtbmc yices
+powerup: smtbmc yices
+
+[script]
+prove: read_slang --top ring_crossing sync_2ff_late.sv reset_sync.sv cdc_handshake.sv reg_ring.sv ring_crossing.sv
+cover: read_slang --top ring_crossing sync_2ff_late.sv reset_sync.sv cdc_handshake.sv reg_ring.sv ring_crossing.sv
+powerup: read_slang -D ROUNDS=1 --top ring_crossing sync_2ff_late.sv reset_sync.sv cdc_handshake.sv reg_ring.sv ring_crossing.sv
+prep -top ring_crossing
+
+[files]
+sync_2ff_late.sv
+../../rtl/reset_sync.sv
+../../rtl/cdc_handshake.sv
+../../rtl/reg_ring.sv
+ring_crossing.sv
--- /dev/null
+++ b/tests/formal/ring_crossing.sv
@@ -0,0 +1,123 @@
+// Shadow handshake between the ring and the core on two free clocks, from a random power-up state.
+module ring_crossing (
+  input logic clk,
+  input logic ring_clk,
+  input logic rst_n,
+  input logic ring_rst_n,
+  input logic ring_update,
+  input logic [5:0] resolve
+);
+
+  logic core_reset;
+  logic ring_reset;
+  logic core_reset_seen;
+  logic handshake_idle;
+  logic want_seen;
+  logic start;
+  logic copy;
+
+  // RESETS
+  reset_sync u_core_reset_sync (.clk(clk), .reset_n(rst_n), .test_mode(1'b0), .reset(core_reset));
+  reset_sync u_ring_reset_sync (.clk(ring_clk), .reset_n(ring_rst_n), .test_mode(1'b0), .reset(ring_reset));
+  reset_sync u_core_reset_ring_sync (.clk(ring_clk), .reset_n(rst_n), .test_mode(1'b0), .reset(core_reset_seen));
+
+  // RING AND HANDSHAKE
+  cdc_handshake u_hs (
+    .ring_clk(ring_clk), .ring_reset(ring_reset),
+.start(start), .idle(handshake_idle), .want_seen(want_seen),
+    .clk(clk), .core_reset(core_reset), .copy(copy)
+  );
+
+  reg_ring u_ring (
+    .ring_clk(ring_clk), .ring_reset(ring_reset), .core_reset_seen(core_reset_seen), .ring_in(8'h00),
+    .ring_out(), .ring_shift(1'b0), .ring_update(ring_update), .ring_capture(1'b0),
+    .fs_request(1'b0), .fs_clear(1'b0), .fs_acknowledge(), .live(1'b0),
+    .pending(1'b0), .handshake_idle(handshake_idle), .want_seen(want_seen), .start(start), .shadow_priors(),
+    .shadow_d1(), .shadow_d2()
+  );
+
+  // RESET LENGTHS
+  // At power-up both resets stay low for two rounds of 4 clk edges followed by 4 ring_clk edges. Later
+  // resets come in any order and overlap, each at least 4 edges of its own clock long. ROUNDS=1 shortens the
+  // power-up reset to show that one round is not enough.
+`ifndef ROUNDS
+`define ROUNDS 2
+`endif
+  logic [2:0] core_low = 3'd0;
+  logic [2:0] ring_low = 3'd0;
+  logic [2:0] clk_phases = 3'd0;
+  logic [2:0] clk_edges = 3'd0;
+  logic [2:0] ring_phases = 3'd0;
+  logic [2:0] ring_edges_in = 3'd0;
+  logic       core_down;
+  logic       ring_down;
+  logic       started;
+
+  assign started = ring_phases == `ROUNDS;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) core_down <= 1'b1;
+    else core_down <= 1'b0;
+  end
+
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) ring_down <= 1'b1;
+    else ring_down <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    core_low <= rst_n ? 3'd0 : (core_low == 3'd4) ? 3'd4 : core_low + 3'd1;
+    if (clk_phases == ring_phases && clk_phases != `ROUNDS) begin
+      clk_edges <= (clk_edges == 3'd3) ? 3'd0 : clk_edges + 3'd1;
+      if (clk_edges == 3'd3) clk_phases <= clk_phases + 3'd1;
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    ring_low <= ring_rst_n ? 3'd0 : (ring_low == 3'd4) ? 3'd4 : ring_low + 3'd1;
+    if (ring_phases + 3'd1 == clk_phases) begin
+      ring_edges_in <= (ring_edges_in == 3'd3) ? 3'd0 : ring_edges_in + 3'd1;
+      if (ring_edges_in == 3'd3) ring_phases <= ring_phases + 3'd1;
+    end
+  end
+
+  always_comb begin
+    if (!started) assume (!rst_n && !ring_rst_n);
+    if (core_down && core_low != 3'd4) assume (!rst_n);
+    if (ring_down && ring_low != 3'd4) assume (!ring_rst_n);
+  end
+
+  // GARBAGE COPY
+  // After the core has been through its power-up reset it copies only a set that the ring took.
+  logic ever_accepted = 1'b0;
+  logic core_was_reset = 1'b0;
+  logic garbage = 1'b0;
+
+  always_ff @(posedge ring_clk) begin
+    if (u_ring.accept) ever_accepted <= 1'b1;
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_reset && core_low >= 3'd2) core_was_reset <= 1'b1;
+    garbage <= core_was_reset && copy && !ever_accepted;
+  end
+
+  // LATE RESOLUTION
+  // Each synchronizer of the handshake and of the resets may take a change one edge late.
+  assign u_core_reset_sync.u_sync.late = resolve[0];
+  assign u_ring_reset_sync.u_sync.late = resolve[1];
+  assign u_core_reset_ring_sync.u_sync.late = resolve[2];
+  assign u_hs.u_request_sync.late = resolve[3];
+  assign u_hs.u_acknowledge_sync.late = resolve[4];
+  assign u_hs.u_want_sync.late = resolve[5];
+  assign u_ring.u_fs_close_sync.late = 1'b0;
+  assign u_ring.u_live_sync.late = 1'b0;
+  assign u_ring.u_pending_sync.late = 1'b0;
+
+  // PROPERTY
+  always_comb begin
+    no_garbage_copy: assert (!garbage);
+    copied_set: cover (core_was_reset && copy && ever_accepted);
+  end
+
+endmodule
--- a/tests/formal/status_crossing.sby
+++ b/tests/formal/status_crossing.sby
@@ -1,36 +1,53 @@
-# The status crossing on two free clocks: an error that comes at the edge that raises a request is not lost.
-# task prove: the chosen error is marked until a later request carries it, and that request sets the ring's bit
-# task cover: the chosen error at an edge that raises a request for errors
-# task selftest: the proof's property in a bounded check of a copy that loses such an error
-# The bounded tasks run on yices, which reaches their depth of about 65 steps in about a minute.
+# The status crossing on two free clocks, with synchronizers that may take a change one edge late: an error
+# taken out of the core reset is never lost, and nothing of the power-up state shows.
+# task prove: the chosen error is marked until a later request carries it, that request sets the ring's bit,
+# and after the power-up reset the bit reads 1 only after an error
+# task cover: the chosen error at an edge that raises a request, and carried after a slow clk, a clk stopped
+# in the power-up reset and a short overlap of the resets
+# task selftest: the property in a bounded check of a controller that loses an error at a sending edge
+# task release20: the property in a bounded check of release 2.0's ring, which holds the acknowledge up
+# task powerup: the property in a bounded check with one round of the power-up reset, which must fail
+# Property-directed reachability proves it without hand-written invariants, and the bounded tasks run on
+# yices.
 
 [tasks]
 prove
 cover
 selftest
+release20
+powerup
 
 [options]
 prove: mode prove
-prove: depth 4
 cover: mode cover
 cover: depth 70
 selftest: mode bmc
 selftest: depth 70
+release20: mode bmc
+release20: depth 70
+powerup: mode bmc
+powerup: depth 60
 multiclock on
-timeout 300
+timeout 600
 
 [engines]
-prove: smtbmc z3
+prove: abc pdr
 cover: smtbmc yices
 selftest: smtbmc yices
+release20: smtbmc yices
+powerup: smtbmc yices
 
 [script]
 selftest: exec -expect-return 0 -- sed -f status_lost_error.sed pipe_ctrl.sv > pipe_ctrl_mutant.sv
 selftest: exec -expect-return 0 -expect-stdout ^1$ -- diff pipe_ctrl.sv pipe_ctrl_mutant.sv | grep -c "^<"
+release20: exec -expect-return 0 -- sed -f status_release20.sed reg_ring.sv > reg_ring_release20.sv
+release20: exec -expect-return 0 -expect-stdout ^3$ -- diff reg_ring.sv reg_ring_release20.sv | grep -c "^>"
 read_verilog -lib icg_box.v
-prove: read_slang --top status_crossing clock_gate.sv sync_2ff.sv reset_sync.sv pipe_ctrl.sv reg_ring.sv status_crossing.sv
-cover: read_slang --top status_crossing clock_gate.sv sync_2ff.sv reset_sync.sv pipe_ctrl.sv reg_ring.sv status_crossing.sv
-selftest: read_slang --top status_crossing clock_gate.sv sync_2ff.sv reset_sync.sv pipe_ctrl_mutant.sv reg_ring.sv status_crossing.sv
+prove: read_slang --top status_crossing clock_gate.sv sync_2ff_late.sv reset_sync.sv pipe_ctrl.sv reg_ring.sv status_crossing.sv
+cover: read_slang --top status_crossing clock_gate.sv sync_2ff_late.sv reset_sync.sv pipe_ctrl.sv reg_ring.sv status_crossing.sv
+selftest: read_slang --top status_crossing clock_gate.sv sync_2ff_late.sv reset_sync.sv pipe_ctrl_mutant.sv reg_ring.sv status_crossing.sv
+release20: read_slang --top status_crossing clock_gate.sv sync_2ff_late.sv reset_sync.sv pipe_ctrl.sv reg_ring_release20.sv status_crossing.sv
+powerup: read_slang -D ROUNDS=1 --top status_crossing clock_gate.sv sync_2ff_late.sv reset_sync.sv pipe_ctrl.sv reg_ring.sv status_crossing.sv
 hierarchy -top status_crossing
 proc
 flatten
@@ -43,12 +60,13 @@
 
 [files]
 ../../rtl/clock_gate.sv
-../../rtl/sync_2ff.sv
+sync_2ff_late.sv
 ../../rtl/reset_sync.sv
 ../../rtl/pipe_ctrl.sv
 ../../rtl/reg_ring.sv
 icg_box.v
 status_lost_error.sed
+status_release20.sed
 status_ungate.py
 miter_prep.py
 status_crossing.sv
--- a/tests/formal/status_crossing.sv
+++ b/tests/formal/status_crossing.sv
@@ -8,7 +8,8 @@
   input logic smp_valid,
   input logic smp_fs,
   input logic ring_capture,
-  input logic pick          // take the error at this clk edge as the chosen one
+  input logic pick,         // take the error at this clk edge as the chosen one
+  input logic [4:0] resolve  // a synchronizer takes a change one edge late
 );
 
   localparam logic [1:0] IDLE = 2'd0;
@@ -50,15 +51,25 @@
   );
 
   // RESET LENGTHS
-  // A flag with an asynchronous set marks a reset input that went low and has not been followed by a clk
-  // (or ring_clk) edge since it rose, so that a pulse between two edges can be ruled out.
-  logic [2:0] core_low = 3'd0;   // clk edges that saw rst_n low, up to 4
-  logic [2:0] ring_low = 3'd0;   // ring_clk edges that saw ring_rst_n low, up to 4
-  logic [2:0] both_low = 3'd0;   // ring_clk edges that saw both low, up to 4
-  logic [2:0] both_since = 3'd0; // ring_clk edges since the last that saw both low, up to 4
+  // At power-up both resets stay low for two rounds, each of 4 clk edges followed by 4 ring_clk edges, while
+  // either clock may stop or run at any rate. Later resets come in any order and overlap, each at least 4
+  // edges of its own clock long. A flag with an asynchronous set marks a reset input that went low and has
+  // not been followed by an edge of its clock since it rose. ROUNDS=1 shortens the power-up reset to show
+  // that one round is not enough.
+`ifndef ROUNDS
+`define ROUNDS 2
+`endif
+  logic [2:0] core_low = 3'd0;
+  logic [2:0] ring_low = 3'd0;
+  logic [2:0] clk_phases = 3'd0;   // clk phases of the power-up reset completed
+  logic [2:0] clk_edges = 3'd0;
+  logic [2:0] ring_phases = 3'd0;  // ring_clk phases completed
+  logic [2:0] ring_edges_in = 3'd0;
   logic       core_down;
   logic       ring_down;
-  logic       started = 1'b0;    // the power-up reset is over
+  logic       started;
+
+  assign started = ring_phases == `ROUNDS;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) core_down <= 1'b1;
@@ -72,58 +83,33 @@
 
   always_ff @(posedge clk) begin
     core_low <= rst_n ? 3'd0 : (core_low == 3'd4) ? 3'd4 : core_low + 3'd1;
+    if (clk_phases == ring_phases && clk_phases != `ROUNDS) begin
+      clk_edges <= (clk_edges == 3'd3) ? 3'd0 : clk_edges + 3'd1;
+      if (clk_edges == 3'd3) clk_phases <= clk_phases + 3'd1;
+    end
   end
 
   always_ff @(posedge ring_clk) begin
     ring_low <= ring_rst_n ? 3'd0 : (ring_low == 3'd4) ? 3'd4 : ring_low + 3'd1;
-    both_low <= (rst_n || ring_rst_n) ? 3'd0 : (both_low == 3'd4) ? 3'd4 : both_low + 3'd1;
-    both_since <= !(rst_n || ring_rst_n) ? 3'd0 : (both_since == 3'd4) ? 3'd4 : both_since + 3'd1;
-    if (both_low == 3'd3 && !rst_n && !ring_rst_n) started <= 1'b1;
+    if (ring_phases + 3'd1 == clk_phases) begin
+      ring_edges_in <= (ring_edges_in == 3'd3) ? 3'd0 : ring_edges_in + 3'd1;
+      if (ring_edges_in == 3'd3) ring_phases <= ring_phases + 3'd1;
+    end
   end
 
-  // Both resets start low together, and every later overlap that the ring samples also lasts 4 ring_clk
-  // cycles. With a shorter overlap and only two clk edges to a ring_clk cycle, the ring can hold the
-  // acknowledge after the core has left its reset, and the core then takes it for the acknowledge of a later
-  // request, which can lose an error. SHORT_OVERLAP drops the rule to show that case.
   always_comb begin
     if (!started) assume (!rst_n && !ring_rst_n);
-`ifndef SHORT_OVERLAP
-    if (both_low != 3'd0 && both_low != 3'd4) assume (!rst_n && !ring_rst_n);
-`endif
     if (core_down && core_low != 3'd4) assume (!rst_n);
     if (ring_down && ring_low != 3'd4) assume (!ring_rst_n);
   end
 
-  // CLOCK RATIO
-  // At least two clk edges come between two ring_clk edges (the clocks are 1.1 GHz and 100 MHz). A clk edge at
-  // the same step as a ring_clk edge counts for the interval before it. With a slower clk the ring's hold of the
-  // acknowledge at power-up can end before the core has seen it, and ANY_CLOCK_RATIO drops the rule to show that
-  // case.
-  logic       ring_parity = 1'b0;  // toggles at every ring_clk edge
-  logic       parity_seen = 1'b0;  // ring_parity at the last clk edge
-  logic [1:0] clk_edges = 2'd0;    // clk edges since the last ring_clk edge, up to 2
-
-  always_ff @(posedge ring_clk) begin
-    ring_parity <= !ring_parity;
-  end
-
-  always_ff @(posedge clk) begin
-    parity_seen <= ring_parity;
-    clk_edges <= (ring_parity != parity_seen) ? 2'd1 : (clk_edges == 2'd2) ? 2'd2 : clk_edges + 2'd1;
-  end
-
-`ifndef ANY_CLOCK_RATIO
-  always_ff @(posedge ring_clk) begin
-    assume (ring_parity == parity_seen && clk_edges == 2'd2);
-  end
-`endif
-
   // CHOSEN ERROR
   // The error is followed from the clk edge that takes it up to the edge at which the handshake that carried
   // it is idle again. A low rst_n drops it, because a core reset may drop a waiting error. The carrying
   // request is known to the ring by a token that the core flips when it raises the request and the ring copies
   // at the arrival, so that an arrival of an earlier request never counts for it.
   logic [1:0] witness = IDLE;
+  logic       orphan = 1'b0;     // the carrying request was retired before it arrived
   logic       carried_token = 1'b0;
   logic       arrived_token = 1'b0;
   logic       arrival = 1'b0;    // the carrying request arrived at the last ring_clk edge
@@ -151,7 +137,7 @@
 
   always_ff @(posedge ring_clk) begin
     arrival <= witness == CARRIED && !arrived && ring_arrival;
-    if (witness == CARRIED && ring_arrival) arrived_token <= carried_token;
+    if ((witness == CARRIED || orphan) && ring_arrival) arrived_token <= carried_token;
   end
 
   // PROPERTY
@@ -161,81 +147,82 @@
     if (witness == CARRIED && !arrived) arrived_before_idle: assert (fs_request || u_ctrl.fs_acknowledge_seen);
   end
 
-  // REACH
-  // The chosen error at an edge that raises a request for the errors before it.
-  logic coincident = 1'b0;
-
+  // LATE RESOLUTION
+  // Each synchronizer of the crossing and of the resets may take a change one edge late, as after
+  // metastability; the level synchronizers that the crossing does not use never do.
+  assign u_core_reset_sync.u_sync.late = resolve[0];
+  assign u_ring_reset_sync.u_sync.late = resolve[1];
+  assign u_core_reset_ring_sync.u_sync.late = resolve[2];
+  assign u_ctrl.u_fs_acknowledge_sync.late = resolve[3];
+  assign u_ring.u_fs_close_sync.late = resolve[4];
+  assign u_ring.u_live_sync.late = 1'b0;
+  assign u_ring.u_pending_sync.late = 1'b0;
+
+  // LOSS
+  // The carrying request was retired by the core and has left no trace in the ring: no synchronizer stage
+  // holds it and no arrival counted for it, so the chosen error can no longer reach fs_close.
   always_ff @(posedge clk) begin
-    if (witness == IDLE) coincident <= u_ctrl.fs_send && !u_ctrl.fs_clear_pending;
+    if (rst_n && !core_reset && witness == CARRIED && !fs_request && !u_ctrl.fs_acknowledge_seen && !arrived)
+      orphan <= 1'b1;
   end
 
   always_comb begin
-    if (coincident) error_at_send: cover (witness == PENDING);
+    if (orphan && !arrived && !fs_request && !u_ring.u_fs_close_sync.stage1 && !u_ring.fs_request_seen)
+      never_arrives: assert (0);
   end
 
-  // INVARIANTS
-  // The ring sees both resets from the second edge of an overlap on, holds the acknowledge from the third edge
-  // to the third edge after the overlap, and the core is in reset from the second edge on. The chain of the
-  // request, its synchronizer, the acknowledge and its synchronizer changes at most once along its length
-  // outside that time.
-  logic [5:0] chain;
-  logic       monotone;
-  logic       held;              // acknowledge, its synchronizer and the request as the ring's hold leaves them
-  logic       ring_started;      // the ring has sampled the resets at least once
-  logic       clk_since_ring;    // a clk edge has come since the last ring_clk edge
-  logic       core_reset_ring1;  // rst_n as the ring's synchronizer took it at the last edge, inverted
-  logic       core_reset_ring2;
-  logic       ring_reset_ring1;
-  logic       core_reset_core1;  // rst_n as the core's synchronizer took it at the last edge, inverted
-
-  assign chain = {fs_request, u_ring.u_fs_close_sync.stage1, u_ring.u_fs_close_sync.stage2, fs_acknowledge,
-                  u_ctrl.u_fs_acknowledge_sync.stage1, u_ctrl.u_fs_acknowledge_sync.stage2};
-  assign monotone = chain inside {6'b000000, 6'b100000, 6'b110000, 6'b111000, 6'b111100, 6'b111110,
-                                  6'b111111, 6'b011111, 6'b001111, 6'b000111, 6'b000011, 6'b000001};
-  assign held = chain inside {6'b000111, 6'b001111, 6'b011111, 6'b111111};
-  assign ring_started = both_low != 3'd0 || both_since != 3'd0;
-  assign clk_since_ring = ring_parity == parity_seen && clk_edges != 2'd0;
-  assign core_reset_ring1 = !u_core_reset_ring_sync.u_sync.stage1;
-  assign core_reset_ring2 = !u_core_reset_ring_sync.u_sync.stage2;
-  assign ring_reset_ring1 = !u_ring_reset_sync.u_sync.stage1;
-  assign core_reset_core1 = !u_core_reset_sync.u_sync.stage1;
+  // POWER-UP STATE
+  // Once the power-up reset is over the ring's bit reads 1 only after the core has taken an error out of its
+  // reset, so that nothing of the random power-up state shows.
+  logic core_was_reset = 1'b0;
+  logic error_taken = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (core_reset && core_low >= 3'd2) core_was_reset <= 1'b1;
+    if (core_was_reset && !core_reset && u_ctrl.fs_error) error_taken <= 1'b1;
+  end
 
   always_comb begin
-    // Counters against the synchronizers
-    count_range: assert (core_low <= 3'd4 && ring_low <= 3'd4 && both_low <= 3'd4 && both_since <= 3'd4
-                         && clk_edges != 2'd3 && witness != 2'd3);
-    if (both_low == 3'd4 || both_since != 3'd0) count_start: assert (started);
-    if (started) count_started: assert (ring_started);
-    else count_power_up: assert (both_since == 3'd0 && witness == IDLE);
-    if (ring_started) count_both: assert ((both_low != 3'd0) == (core_reset_ring1 && ring_reset_ring1) && (both_low != 3'd0) == (both_since == 3'd0));
-    if (both_low >= 3'd2 || both_since == 3'd1) count_seen: assert (core_reset_seen && ring_reset);
-    if (both_since >= 3'd2) count_gone: assert (!(core_reset_seen && ring_reset));
-    if (both_low >= 3'd3 || both_since inside {3'd1, 3'd2}) count_flush: assert (u_ring.fs_flush && fs_acknowledge);
-    if (both_since >= 3'd3) count_flushed: assert (!u_ring.fs_flush);
-
-    // Core reset during an overlap
-    if (both_low inside {3'd1, 3'd2, 3'd3} || !ring_started) begin
-      if (both_low >= 3'd2 || clk_since_ring) core_sampled: assert (core_reset_core1);
-      if (both_low >= 3'd2 || (clk_since_ring && clk_edges == 2'd2)) core_in_reset: assert (core_reset);
-    end
+    if (started && u_ring.fs_close) no_power_up_event: assert (error_taken);
+  end
 
-    // Chain during and after the hold
-    if (both_low == 3'd3) begin
-      hold_request: assert (!fs_request || u_ring.u_fs_close_sync.stage1);
-      if (clk_since_ring) hold_seen1: assert (u_ctrl.u_fs_acknowledge_sync.stage1);
-      if (clk_since_ring && clk_edges == 2'd2) hold_seen2: assert (u_ctrl.u_fs_acknowledge_sync.stage2);
-    end
-    if (both_low == 3'd4 || both_since inside {3'd1, 3'd2, 3'd3}) chain_held: assert (held);
-    if (started && both_since == 3'd4) chain_monotone: assert (monotone);
+  // REACH
+  // The chosen error at an edge that raises a request for the errors before it, and the chosen error carried
+  // to the ring after each case that release 2.0 could lose it in: clk slower than ring_clk, clk stopped in
+  // the power-up reset, and a short overlap of the two resets.
+  logic coincident = 1'b0;
+  logic [1:0] ring_edges = 2'd0;  // ring_clk edges since the last clk edge, up to 2
+  logic       ring_parity = 1'b0; // toggles at every ring_clk edge
+  logic       parity_seen = 1'b0; // ring_parity at the last clk edge
+  logic       clk_seen;           // a clk edge came since the last ring_clk edge
+  logic       slow_clk = 1'b0;    // two ring_clk edges without a clk edge, after the power-up reset
+  logic       stopped_clk = 1'b0; // four ring_clk edges without a clk edge in the power-up reset
+  logic [2:0] idle_edges = 3'd0;
+  logic [2:0] both_low = 3'd0;    // ring_clk edges that saw both resets low, up to 4
+  logic       short_overlap = 1'b0;
 
-    // Chosen error
-    if (witness == CARRIED) begin
-      carried_normal: assert (started && (both_since == 3'd4 || (both_low == 3'd1 && !clk_since_ring)));
-      if (!arrived) carried_on_way: assert (chain inside {6'b100000, 6'b110000, 6'b111000} && !fs_clear);
-      else carried_back: assert (chain inside {6'b111100, 6'b111110, 6'b111111, 6'b011111, 6'b001111, 6'b000111,
-                                                6'b000011, 6'b000001, 6'b000000});
-    end
-    if (witness != IDLE && both_low != 3'd0) witness_dropped: assert (both_low == 3'd4 || (both_low == 3'd1 && !clk_since_ring));
+  always_ff @(posedge clk) begin
+    if (witness == IDLE) coincident <= u_ctrl.fs_send && !u_ctrl.fs_clear_pending;
+    parity_seen <= ring_parity;
+  end
+
+  assign clk_seen = parity_seen == ring_parity;
+
+  always_ff @(posedge ring_clk) begin
+    ring_parity <= !ring_parity;
+    ring_edges <= clk_seen ? 2'd1 : (ring_edges == 2'd2) ? 2'd2 : ring_edges + 2'd1;
+    if (started && !clk_seen && ring_edges != 2'd0) slow_clk <= 1'b1;
+    idle_edges <= clk_seen ? 3'd0 : (idle_edges == 3'd4) ? 3'd4 : idle_edges + 3'd1;
+    if (!started && idle_edges == 3'd4) stopped_clk <= 1'b1;
+    both_low <= (rst_n || ring_rst_n) ? 3'd0 : (both_low == 3'd4) ? 3'd4 : both_low + 3'd1;
+    if (started && (rst_n || ring_rst_n) && both_low != 3'd0 && both_low != 3'd4) short_overlap <= 1'b1;
+  end
+
+  always_comb begin
+    if (coincident) error_at_send: cover (witness == PENDING);
+    if (slow_clk) slow_clk_arrival: cover (arrival);
+    if (stopped_clk) stopped_clk_arrival: cover (arrival);
+    if (short_overlap) short_overlap_arrival: cover (arrival);
   end
 
 endmodule
--- /dev/null
+++ b/tests/formal/status_release20.sed
@@ -0,0 +1,3 @@
+# Release 2.0's ring: the acknowledge is held up while the ring sees both resets and for one edge more.
+s/^  logic       both_reset;$/  logic       both_reset;\n  logic       fs_flush;/
+s/^    fs_acknowledge <= fs_request_seen;$/    fs_flush <= both_reset;\n    fs_acknowledge <= fs_request_seen | both_reset | fs_flush;/
--- /dev/null
+++ b/tests/formal/sync_2ff_late.sv
@@ -0,0 +1,30 @@
+// Two-stage synchronizer of the proofs whose first stage may take a change one edge late.
+module sync_2ff (
+  input  logic clk,
+  input  logic async_in,
+  output logic sync_out
+);
+
+  logic stage1;
+  logic stage2;
+  logic held;           // the first stage kept its old value at the last edge
+  logic last_in;
+  logic armed = 1'b0;   // an edge has passed since power-up
+  wire  late;           // from the harness: resolve late at this edge if allowed
+  logic may_hold;
+
+  // Only an input that changed since the last edge can be taken late, and never twice in a row, so the
+  // output follows a change at the second or third edge.
+  assign may_hold = late && armed && !held && async_in != last_in && async_in != stage1;
+
+  always_ff @(posedge clk) begin
+    armed <= 1'b1;
+    last_in <= async_in;
+    held <= may_hold;
+    stage1 <= may_hold ? stage1 : async_in;
+    stage2 <= stage1;
+  end
+
+  assign sync_out = stage2;
+
+endmodule
