--- a/tb/mld_slice_tb.sv
+++ b/tb/mld_slice_tb.sv
@@ -44,6 +44,8 @@
   real     clock_low_ns;
   real     ring_phase_ns = 3.217;
   real     ring_period_ns = 10.0;
+  real     clk_period_ns;              // from the next falling edge of clk
+  realtime clk_stop_ns = 0.0;          // clk held low that much longer after its next falling edge
   real     watchdog_ns = 60000.0;
   int      errors = 0;
   int      mismatch_limit = 20;
@@ -2167,6 +2169,317 @@
     drain(300);
   endtask
 
+  // CLOCK HOLDS
+  // clk held low up to restart, then at period
+  task automatic clk_hold_until(realtime restart, real period);
+    realtime fall;
+    real low;
+    @(posedge clk);
+    fall = $realtime + clock_high_ns;
+    low = period - real'($rtoi(period * 500.0 + 0.5)) / 1000.0;
+    if (restart < fall + low)
+      fail($sformatf("test=%s bench sequence: clk cannot rise again at %0.3f ns", test_name, restart));
+    clk_period_ns = period;
+    clk_stop_ns = (restart > fall + low) ? restart - fall - low : 0.0;
+    @(negedge clk);
+  endtask
+
+  // ERRORS AFTER A CORE RESET
+  // errors spacing transfers apart, a capture after each
+  task automatic errors_after_core_reset(realtime core_free, int post_clk, int count, int spacing,
+                                         realtime ring_free, output realtime first_taken);
+    realtime taken;
+    first_taken = -1.0;
+    fork
+      for (int i = 0; i < count; i++) begin
+        error_at(core_free + (post_clk + i * spacing) * clk_period_ns, taken);
+        if (i == 0) first_taken = taken;
+      end
+      begin
+        realtime at = ring_free;
+        repeat (count) begin
+          capture_after(at);
+          at = $realtime + $urandom_range(0, 6) * ring_period_ns;
+        end
+      end
+    join
+  endtask
+
+  // a set and traffic for the LLR checks
+  task automatic llr_traffic();
+    program_set(random_set(64, 64));
+    wait_transit();
+    traffic(0, 10, 40);
+    wait_live();
+    wait_transfers(300);
+  endtask
+
+  // Both resets clear the shadow's flag, so that no transfer of a set holds
+  // back the frame starts after a later core reset.
+  task automatic no_set_start();
+    stalls(0, 0);
+    both_resets_shortest();
+    frames_on = 1'b0;
+  endtask
+
+  // SHORT OVERLAPS AT TWO CLK EDGES A RING_CLK CYCLE
+  // ring_rst_n low at ring_edges edges
+  task automatic ring_low_for(realtime first_low, int ring_edges);
+    wait_until(first_low - ring_period_ns / 2.0);
+    ring_rst_n = 1'b0;
+    wait_until(first_low + (ring_edges - 0.5) * ring_period_ns);
+    ring_rst_n = 1'b1;
+  endtask
+
+  // rst_n low at core_edges clk edges
+  task automatic core_low_for(realtime first_low, int core_edges);
+    @(posedge clk);
+    while ($realtime + 1.5 * clk_period_ns < first_low) @(posedge clk);
+    core_rst_pulse = core_edges;
+  endtask
+
+  // ring_clk edges that sample both low
+  function automatic int two_edge_overlap(int shift, int core_edges, int ring_edges);
+    int overlap = 0;
+    for (int m = 0; m < ring_edges; m++)
+      if (2 * m > shift - 0.75 && 2 * m < shift + core_edges - 0.75) overlap++;
+    return overlap;
+  endfunction
+
+  // rst_n starts at clk edge shift, counted from the first ring_clk edge of
+  // ring_rst_n low (clk edge 2m comes a quarter clk period before ring_clk
+  // edge m, and a negative shift puts rst_n first).
+  task automatic two_edge_case(int shift, int core_edges, int ring_edges, int post_clk, bit error_before);
+    realtime r0;
+    realtime core_from;
+    realtime pre_taken = -1.0;
+    realtime post_taken = -1.0;
+    status_settle();
+    @(posedge ring_clk);
+    r0 = ring_rise_at + (8 + ((shift < 0) ? (1 - shift) / 2 : 0)) * ring_period_ns;
+    core_from = r0 + (shift - 0.25) * period_ns;
+    fork
+      ring_low_for(r0, ring_edges);
+      core_low_for(core_from, core_edges);
+      if (error_before) error_at(((r0 < core_from) ? r0 : core_from) - 8 * period_ns, pre_taken);
+      errors_after_core_reset(core_from + (core_edges + 2) * period_ns, post_clk, 3, 2 + 2 * (post_clk % 3),
+                              r0 + (ring_edges + 2) * ring_period_ns, post_taken);
+    join
+    @(posedge ring_clk);
+    $display("NOTE rst_n from clk edge %0d at %0d edges, ring_rst_n at %0d edges, both low at %0d: errors at %0.3f and %0.3f ns",
+             shift, core_edges, ring_edges, two_edge_overlap(shift, core_edges, ring_edges), pre_taken, post_taken);
+    if (post_taken < 0.0)
+      fail($sformatf("test=%s bench sequence: no error after the core reset of %0.3f ns", test_name, core_from));
+  endtask
+
+  // runs of low and high, low first
+  task automatic reset_waveform(int core_runs [$], int ring_runs [$], int ring_offset);
+    fork
+      begin
+        foreach (core_runs[i]) begin
+          core_rst_request = (i % 2 == 0);
+          repeat (core_runs[i]) @(posedge clk);
+        end
+        core_rst_request = 1'b0;
+      end
+      begin
+        repeat (ring_offset) @(posedge clk);
+        foreach (ring_runs[i]) begin
+          @(negedge ring_clk);
+          ring_rst_n = (i % 2 == 1);
+          repeat (ring_runs[i] - 1) @(negedge ring_clk);
+        end
+        @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+      end
+    join
+  endtask
+
+  // At two clk edges a ring_clk cycle a request that the core drops before
+  // its arrival is still sampled and sets fs_close late. ring_clk is held for
+  // two cycles after its edge hold_edge, so that such a request goes unseen.
+  task automatic back_to_back_case(int core_runs [$], int ring_runs [$], int ring_offset, int error_edge, int hold_edge);
+    realtime start;
+    realtime taken = -1.0;
+    status_settle();
+    @(posedge ring_clk);
+    start = $realtime;
+    fork
+      reset_waveform(core_runs, ring_runs, ring_offset);
+      error_at(start + error_edge * period_ns, taken);
+      begin
+        repeat (hold_edge) @(posedge ring_clk);
+        ring_stop_ns = 2.0 * ring_period_ns;
+      end
+    join
+    repeat (3) @(negedge ring_clk);
+    ring_read(1'b0);
+    $display("NOTE back-to-back core resets from %0.3f ns: error at %0.3f ns, ring_clk held after its edge %0d", start,
+             taken, hold_edge);
+    if (taken < 0.0)
+      fail($sformatf("test=%s bench sequence: no error after the core resets from %0.3f ns", test_name, start));
+  endtask
+
+  task automatic test_short_overlap();
+    int lengths [2] = '{4, 7};
+    power_up(10);
+    llr_traffic();
+    no_set_start();
+
+    // one short overlap from each side
+    foreach (lengths[c])
+      for (int ring_edges = 4; ring_edges <= 5; ring_edges++)
+        for (int shift = -8; shift <= 9; shift++) begin
+          int overlap = two_edge_overlap(shift, lengths[c], ring_edges);
+          if (overlap > 0 && overlap < BOTH_RESETS_LEAST)
+            two_edge_case(shift, lengths[c], ring_edges, (shift + 8) % 5, (shift + 8) % 2);
+        end
+
+    // back-to-back core resets, ring_clk held at each edge of a window
+    for (int hold = 10; hold <= 17; hold++) begin
+      back_to_back_case('{9, 5, 5}, '{6}, 4, 18, hold);
+      back_to_back_case('{7, 5, 4}, '{7, 1, 5}, 0, 16, hold);
+      back_to_back_case('{5, 2, 9}, '{5, 2, 4}, 1, 11, hold);
+      back_to_back_case('{6, 5, 7}, '{4, 2, 6}, 5, 15, hold);
+    end
+    frames_on = 1'b1;
+    drain(100);
+  endtask
+
+  // CLK HELD AND SLOW IN RESETS OF BOTH DOMAINS
+  localparam real SLOW_RATIO = 3.4;   // ring_clk cycles a clk cycle while clk is slow
+  localparam int POWER_UP_HOLD = 6;   // ring_clk cycles clk is held low from the start
+
+  // a quarter cycle after a ring_clk edge
+  function automatic realtime ring_slot(real cycles);
+    return ring_rise_at + (cycles + 0.25) * ring_period_ns;
+  endfunction
+
+  // two rounds of four clk edges and four ring_clk cycles
+  task automatic slow_edges_in_reset();
+    repeat (2) begin
+      repeat (4) @(posedge clk);
+      repeat (4) @(negedge ring_clk);
+    end
+  endtask
+
+  // Both resets with clk held, then slow. With seen_edges 0 rst_n falls
+  // while clk is held, so the core's synchronizer still shows it out of reset
+  // at the first two edges.
+  task automatic hold_in_both_resets(int seen_edges, int hold_cycles);
+    status_settle();
+    @(posedge ring_clk);
+    if (seen_edges > 0) begin
+      @(posedge clk);
+      core_rst_request = 1'b1;
+      repeat (seen_edges - 1) @(posedge clk);
+      clk_hold_until(ring_slot(hold_cycles + 1), SLOW_RATIO * ring_period_ns);
+    end else begin
+      clk_hold_until(ring_slot(hold_cycles + 1), SLOW_RATIO * ring_period_ns);
+      rst_n = 1'b0;
+      core_rst_request = 1'b1;
+    end
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    slow_edges_in_reset();
+  endtask
+
+  // releases gap ring_clk cycles apart, clk back at the run's period
+  task automatic release_both(bit ring_first, int gap, int post_clk);
+    realtime core_free;
+    realtime ring_free;
+    realtime taken;
+    if (ring_first) begin
+      @(negedge ring_clk);
+      ring_rst_n = 1'b1;
+      ring_free = $realtime + 2.5 * ring_period_ns;
+      repeat (gap) @(negedge ring_clk);
+    end
+    @(posedge clk);
+    clk_period_ns = period_ns;
+    core_rst_request = 1'b0;
+    @(negedge clk);
+    core_free = $realtime + 2.0 * period_ns;
+    if (!ring_first) ring_free = ring_rise_at + ((ring_clk ? 0.5 : 1.5) + gap + 2.5) * ring_period_ns;
+    fork
+      if (!ring_first) begin
+        repeat (gap + 1) @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+      end
+      errors_after_core_reset(core_free, post_clk, 3, 2 + 2 * (post_clk % 3), ring_free, taken);
+    join
+    @(posedge ring_clk);
+    $display("NOTE both resets released %s first, %0d ring_clk cycles apart: first error after the core reset at %0.3f ns",
+             ring_first ? "ring_rst_n" : "rst_n", gap, taken);
+    if (taken < 0.0) fail($sformatf("test=%s bench sequence: no error after the core reset", test_name));
+  endtask
+
+  // Slots count ring_clk cycles from r0. With clk held, ring_rst_n is high
+  // from slot 3.5 for ring_high cycles and low again up to ring_end. clk runs
+  // at the ring_clk period from slot restart, rst_n rises after its first
+  // edge, and clk is back at the run's period from slot fast.
+  task automatic ring_reset_again(int ring_high, real restart, real fast, real error_slot, int ring_end);
+    realtime r0;
+    realtime taken = -1.0;
+    @(posedge ring_clk);
+    r0 = ring_rise_at + 6 * ring_period_ns;
+    clk_hold_until(r0 + restart * ring_period_ns, ring_period_ns);
+    wait_until(r0 + 3.5 * ring_period_ns);
+    ring_rst_n = 1'b1;
+    wait_until(r0 + (3.5 + ring_high) * ring_period_ns);
+    ring_rst_n = 1'b0;
+    @(posedge clk);
+    core_rst_request = 1'b0;
+    fork
+      begin
+        wait_until(r0 + fast * ring_period_ns);
+        clk_period_ns = period_ns;
+      end
+      begin
+        wait_until(r0 + error_slot * ring_period_ns);
+        error_at($realtime, taken);
+      end
+      begin
+        wait_until(r0 + (ring_end - 0.5) * ring_period_ns);
+        ring_rst_n = 1'b1;
+      end
+    join
+    wait_until(r0 + (ring_end + 3) * ring_period_ns);
+    ring_read(1'b0);
+    ring_idle($urandom_range(0, 5));
+    ring_read(1'b0);
+    $display("NOTE ring_rst_n again after %0d cycles, clk at the ring_clk period from slot %0.2f and at the run's from %0.2f: error at slot %0.2f",
+             ring_high, restart, fast, (taken - r0) / ring_period_ns);
+    if (taken < 0.0) fail($sformatf("test=%s bench sequence: no error after the core reset", test_name));
+  endtask
+
+  task automatic test_slow_start();
+    real fast_slots [6] = '{10.0, 10.5, 11.0, 11.5, 12.0, 12.5};
+    real error_slots [3] = '{9.5, 11.5, 11.9};
+
+    // power-up
+    slow_edges_in_reset();
+    release_both(1'(seed % 2), seed % 3, 0);
+    llr_traffic();
+    no_set_start();
+
+    // later resets, clk held and slow
+    for (int i = 0; i < 8; i++) begin
+      hold_in_both_resets(i % 3, 3 + i % 4);
+      release_both(1'(i % 2), (i / 2) % 3, i % 4);
+    end
+
+    // ring reset applied again while clk is held
+    for (int ring_high = 2; ring_high <= 3; ring_high++)
+      foreach (fast_slots[f])
+        foreach (error_slots[e]) begin
+          hold_in_both_resets(2, 4);
+          ring_reset_again(ring_high, 6.25, fast_slots[f], error_slots[e], 22);
+        end
+    frames_on = 1'b1;
+    drain(100);
+  endtask
+
   // RESULT
   task automatic finish_run();
     flush_notes();
@@ -2236,6 +2549,12 @@
       self.srandom(seed);
     end
     ring_m = new();
+
+    // two clk edges a ring_clk cycle, each ring_clk edge a quarter clk period after one of clk
+    if (test_name == "short_overlap") begin
+      ring_period_ns = 2.0 * period_ns;
+      ring_phase_ns = 3.75 * period_ns;
+    end
     fs_check = new(ring_period_ns, period_ns);
     begin
       core_model first = new();
@@ -2256,16 +2575,33 @@
     case (test_name)
       "frames", "ring", "resets": watchdog_ns = 200000.0;
       "reset_sweep": watchdog_ns = 400000.0;
+      "short_overlap": watchdog_ns = 30000.0;
+      "slow_start": watchdog_ns = 120000.0;
       default: watchdog_ns = 60000.0;
     endcase
 
     // split into whole picoseconds so that the period is exact
-    clock_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
-    clock_low_ns = period_ns - clock_high_ns;
+    clk_period_ns = period_ns;
+
+    // slow_start holds clk low from the start
+    if (test_name == "slow_start") begin
+      clk_period_ns = SLOW_RATIO * ring_period_ns;
+      clk_stop_ns = ring_phase_ns + (POWER_UP_HOLD + 0.25) * ring_period_ns - clk_period_ns
+                    + real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
+    end
+    clock_high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
+    clock_low_ns = clk_period_ns - clock_high_ns + clk_stop_ns;
+    clk_stop_ns = 0.0;
     fork
+      // A new period or a hold is taken at the falling edge, before the core
+      // side reads clock_low_ns there as the time to the next rising edge.
       forever begin
         #(clock_low_ns) clk = 1'b1;
-        #(clock_high_ns) clk = 1'b0;
+        #(clock_high_ns);
+        clock_high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
+        clock_low_ns = clk_period_ns - clock_high_ns + clk_stop_ns;
+        clk_stop_ns = 0.0;
+        clk = 1'b0;
       end
       // ring_stop_ns holds ring_clk low for that long after the current cycle
       begin
@@ -2316,6 +2652,8 @@
       "latency": test_latency();
       "restore": test_restore();
       "mixed": test_mixed();
+      "short_overlap": test_short_overlap();
+      "slow_start": test_slow_start();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $error("unknown test");
