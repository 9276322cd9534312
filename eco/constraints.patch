diff -ruN a/constraints/mld_slice.sdc b/constraints/mld_slice.sdc
--- a/constraints/mld_slice.sdc
+++ b/constraints/mld_slice.sdc
@@ -121,15 +121,16 @@
 
 # CROSSINGS
 # Every path between clk and ring_clk enters a sync_2ff first stage or leaves the ring's shadow set,
-# but for the reset port's. Each is bounded without clock latency, the levels and the shadow set to one
+# but for the reset ports'. Each is bounded without clock latency, the levels and the shadow set to one
 # core period, and its hold check is dropped, because the two clocks have no phase relation.
 set crossing_bound 909
-set core_levels [get_cells {u_handshake.u_request_sync.stage1*}]
+set core_levels [get_cells {u_handshake.u_request_sync.stage1* u_ctrl.u_fs_acknowledge_sync.stage1*}]
 set ring_levels [get_cells {u_handshake.u_acknowledge_sync.stage1* u_handshake.u_want_sync.stage1*
     u_ring.u_fs_close_sync.stage1* u_ring.u_live_sync.stage1* u_ring.u_pending_sync.stage1*}]
 set shadow [get_cells {u_ring.shadow_priors* u_ring.shadow_d1* u_ring.shadow_d2*}]
+set status_data [get_cells {u_ctrl.fs_clear*}]
 
-# Request level into the core's synchronizer.
+# Request and status acknowledge levels into the core's synchronizers.
 set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_levels
 # No hold check on the request level, the clocks being unrelated.
 set_false_path -hold -from [get_clocks ring_clk] -to $core_levels
@@ -145,6 +146,12 @@
 # No hold check on the shadow set, which holds still while the core copies it.
 set_false_path -hold -from $shadow -to [get_clocks clk]
 
+# Status request's data bit into the ring's sticky bit: it is loaded with the request and holds until the
+# acknowledge is seen, and the ring reads it two edges after the synchronizer first sees the request.
+set_max_delay $crossing_bound -ignore_clock_latency -from $status_data -to [get_clocks ring_clk]
+# No hold check on the data bit, which holds still while the ring reads it.
+set_false_path -hold -from $status_data -to [get_clocks ring_clk]
+
 # The core reset port also resets the ring side: through its synchronizer, and in shift mode through
 # the test-mode bypass. The port is timed against clk, so its ring_clk paths are crossings. Their bound
 # is one ring_clk period, since the port's own budget takes up to 4 ns of it in shift mode.
