--- a/tests/formal/status_crossing.sby
+++ b/tests/formal/status_crossing.sby
@@ -1,36 +1,53 @@
-# The status crossing on two free clocks: an error that comes at the edge that raises a request is not lost.
-# task prove: the chosen error is marked until a later request carries it, and that request sets the ring's bit
-# task cover: the chosen error at an edge that raises a request for errors
-# task selftest: the proof's property in a bounded check of a copy that loses such an error
-# The bounded tasks run on yices, which reaches their depth of about 65 steps in about a minute.
+# The status crossing on two free clocks: an error taken out of the core reset is never lost, and nothing of
+# the power-up state shows.
+# task prove: the chosen error is marked until a later request carries it, that request sets the ring's bit,
+# and after the power-up reset the bit reads 1 only after an error
+# task cover: the chosen error at an edge that raises a request, and carried after a slow clk, a clk stopped
+# in the power-up reset and a short overlap of the resets
+# task selftest: the property in a bounded check of a controller that loses an error at a sending edge
+# task release20: the property in a bounded check of release 2.0's ring, which holds the acknowledge up
+# task powerup: the property in a bounded check without the power-up rule, which must fail too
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
+powerup: depth 40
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
 prove: read_slang --top status_crossing clock_gate.sv sync_2ff.sv reset_sync.sv pipe_ctrl.sv reg_ring.sv status_crossing.sv
 cover: read_slang --top status_crossing clock_gate.sv sync_2ff.sv reset_sync.sv pipe_ctrl.sv reg_ring.sv status_crossing.sv
 selftest: read_slang --top status_crossing clock_gate.sv sync_2ff.sv reset_sync.sv pipe_ctrl_mutant.sv reg_ring.sv status_crossing.sv
+release20: read_slang --top status_crossing clock_gate.sv sync_2ff.sv reset_sync.sv pipe_ctrl.sv reg_ring_release20.sv status_crossing.sv
+powerup: read_slang -D ANY_POWER_UP --top status_crossing clock_gate.sv sync_2ff.sv reset_sync.sv pipe_ctrl.sv reg_ring.sv status_crossing.sv
 hierarchy -top status_crossing
 proc
 flatten
@@ -49,6 +66,7 @@
 ../../rtl/reg_ring.sv
 icg_box.v
 status_lost_error.sed
+status_release20.sed
 status_ungate.py
 miter_prep.py
 status_crossing.sv
--- a/tests/formal/status_crossing.sv
+++ b/tests/formal/status_crossing.sv
@@ -51,11 +51,12 @@
 
   // RESET LENGTHS
   // A flag with an asynchronous set marks a reset input that went low and has not been followed by a clk
-  // (or ring_clk) edge since it rose, so that a pulse between two edges can be ruled out.
+  // (or ring_clk) edge since it rose, so that a pulse between two edges can be ruled out. Either clock may
+  // stop or run at any rate.
   logic [2:0] core_low = 3'd0;   // clk edges that saw rst_n low, up to 4
   logic [2:0] ring_low = 3'd0;   // ring_clk edges that saw ring_rst_n low, up to 4
-  logic [2:0] both_low = 3'd0;   // ring_clk edges that saw both low, up to 4
-  logic [2:0] both_since = 3'd0; // ring_clk edges since the last that saw both low, up to 4
+  logic [2:0] both_after = 3'd0; // ring_clk edges that saw both low after the core's fourth, up to 4
+  logic       clk_ready = 1'b0;  // clk has made four edges in the power-up reset
   logic       core_down;
   logic       ring_down;
   logic       started = 1'b0;    // the power-up reset is over
@@ -72,52 +73,28 @@
 
   always_ff @(posedge clk) begin
     core_low <= rst_n ? 3'd0 : (core_low == 3'd4) ? 3'd4 : core_low + 3'd1;
+    if (core_low == 3'd3 && !rst_n) clk_ready <= 1'b1;
   end
 
   always_ff @(posedge ring_clk) begin
     ring_low <= ring_rst_n ? 3'd0 : (ring_low == 3'd4) ? 3'd4 : ring_low + 3'd1;
-    both_low <= (rst_n || ring_rst_n) ? 3'd0 : (both_low == 3'd4) ? 3'd4 : both_low + 3'd1;
-    both_since <= !(rst_n || ring_rst_n) ? 3'd0 : (both_since == 3'd4) ? 3'd4 : both_since + 3'd1;
-    if (both_low == 3'd3 && !rst_n && !ring_rst_n) started <= 1'b1;
+`ifdef ANY_POWER_UP
+    if (!rst_n && !ring_rst_n && both_after != 3'd4) both_after <= both_after + 3'd1;
+`else
+    if (clk_ready && !rst_n && !ring_rst_n && both_after != 3'd4) both_after <= both_after + 3'd1;
+`endif
+    if (both_after == 3'd3 && !rst_n && !ring_rst_n) started <= 1'b1;
   end
 
-  // Both resets start low together, and every later overlap that the ring samples also lasts 4 ring_clk
-  // cycles. With a shorter overlap and only two clk edges to a ring_clk cycle, the ring can hold the
-  // acknowledge after the core has left its reset, and the core then takes it for the acknowledge of a later
-  // request, which can lose an error. SHORT_OVERLAP drops the rule to show that case.
+  // At power-up both resets are low together until clk has made four edges and ring_clk four more. Later
+  // resets come in any order and overlap, each at least four edges of its own clock long. ANY_POWER_UP lets
+  // the power-up reset end before clk has run, to show that the rule is needed.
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
@@ -161,81 +138,58 @@
     if (witness == CARRIED && !arrived) arrived_before_idle: assert (fs_request || u_ctrl.fs_acknowledge_seen);
   end
 
-  // REACH
-  // The chosen error at an edge that raises a request for the errors before it.
-  logic coincident = 1'b0;
+  // POWER-UP STATE
+  // Once the power-up reset is over the ring's bit reads 1 only after the core has taken an error out of its
+  // reset, so that nothing of the random power-up state shows.
+  logic core_was_reset = 1'b0;
+  logic error_taken = 1'b0;
 
   always_ff @(posedge clk) begin
-    if (witness == IDLE) coincident <= u_ctrl.fs_send && !u_ctrl.fs_clear_pending;
+    if (core_reset && core_low >= 3'd2) core_was_reset <= 1'b1;
+    if (core_was_reset && !core_reset && u_ctrl.fs_error) error_taken <= 1'b1;
   end
 
   always_comb begin
-    if (coincident) error_at_send: cover (witness == PENDING);
+    if (started && u_ring.fs_close) no_power_up_event: assert (error_taken);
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
 
-  always_comb begin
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
+  always_ff @(posedge clk) begin
+    if (witness == IDLE) coincident <= u_ctrl.fs_send && !u_ctrl.fs_clear_pending;
+    parity_seen <= ring_parity;
+  end
 
-    // Chain during and after the hold
-    if (both_low == 3'd3) begin
-      hold_request: assert (!fs_request || u_ring.u_fs_close_sync.stage1);
-      if (clk_since_ring) hold_seen1: assert (u_ctrl.u_fs_acknowledge_sync.stage1);
-      if (clk_since_ring && clk_edges == 2'd2) hold_seen2: assert (u_ctrl.u_fs_acknowledge_sync.stage2);
-    end
-    if (both_low == 3'd4 || both_since inside {3'd1, 3'd2, 3'd3}) chain_held: assert (held);
-    if (started && both_since == 3'd4) chain_monotone: assert (monotone);
+  assign clk_seen = parity_seen == ring_parity;
 
-    // Chosen error
-    if (witness == CARRIED) begin
-      carried_normal: assert (started && (both_since == 3'd4 || (both_low == 3'd1 && !clk_since_ring)));
-      if (!arrived) carried_on_way: assert (chain inside {6'b100000, 6'b110000, 6'b111000} && !fs_clear);
-      else carried_back: assert (chain inside {6'b111100, 6'b111110, 6'b111111, 6'b011111, 6'b001111, 6'b000111,
-                                                6'b000011, 6'b000001, 6'b000000});
-    end
-    if (witness != IDLE && both_low != 3'd0) witness_dropped: assert (both_low == 3'd4 || (both_low == 3'd1 && !clk_since_ring));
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
