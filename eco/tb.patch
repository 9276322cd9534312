--- a/tb/mld_slice_tb.sv
+++ b/tb/mld_slice_tb.sv
@@ -35,6 +35,18 @@
   logic [8:0]           scan_out;
 
   mld_slice dut (.*);
+`ifdef BENCH_DUMP
+  bit dump_on = 1'b0;
+  always @(posedge clk or posedge ring_clk) begin
+    if (dump_on)
+      $display("DUMP %0.3f %s rst_n %b ring_rst_n %b | core_reset %b req %b clr %b pend %b close %b ack_seen %b err %b | ring_reset %b crs %b req_seen %b ack %b flush %b fs_close %b cap %b",
+               $realtime, clk && ring_clk ? "CR" : clk ? "C " : " R", rst_n, ring_rst_n,
+               dut.u_ctrl.core_reset, dut.u_ctrl.fs_request, dut.u_ctrl.fs_clear, dut.u_ctrl.fs_clear_pending,
+               dut.u_ctrl.fs_close, dut.u_ctrl.fs_acknowledge_seen, dut.u_ctrl.fs_error,
+               dut.u_ring.ring_reset, dut.u_ring.core_reset_seen, dut.u_ring.fs_request_seen,
+               dut.u_ring.fs_acknowledge, dut.u_ring.fs_flush, dut.u_ring.fs_close, ring_capture);
+  end
+`endif
 
   // RUN CONTROL
   string   test_name = "workload500";
@@ -44,6 +56,8 @@
   real     clock_low_ns;
   real     ring_phase_ns = 3.217;
   real     ring_period_ns = 10.0;
+  real     clk_period_ns;              // clk period from its next falling edge on
+  realtime clk_stop_ns = 0.0;          // clk held low that much longer after its next falling edge
   real     watchdog_ns = 60000.0;
   int      errors = 0;
   int      mismatch_limit = 20;
@@ -2167,6 +2181,383 @@
     drain(300);
   endtask
 
+  // SHORT OVERLAPS AT TWO CLK EDGES A RING_CLK CYCLE
+  // ring_rst_n low at ring_edges ring_clk edges from first_low
+  task automatic ring_low_for(realtime first_low, int ring_edges);
+    wait_until(first_low - ring_period_ns / 2.0);
+    ring_rst_n = 1'b0;
+    wait_until(first_low + (ring_edges - 0.5) * ring_period_ns);
+    ring_rst_n = 1'b1;
+  endtask
+
+  // rst_n low at core_edges clk edges from the first one at or after first_low
+  task automatic core_low_for(realtime first_low, int core_edges);
+    @(posedge clk);
+    while ($realtime + 1.5 * clk_period_ns < first_low) @(posedge clk);
+    core_rst_pulse = core_edges;
+  endtask
+
+  // Errors after a core reset: the first post_clk clk cycles after the
+  // earliest edge that can take one, the others spacing transfers apart.
+  // Captures come at random until the last error, and the caller settles.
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
+  // ring_rst_n low at ring_edges ring_clk edges from r0, rst_n low at
+  // core_edges clk edges from the shift-th clk edge after r0, or before it
+  // if shift is negative. The clk edge shift lies a quarter clk period
+  // before the ring_clk edge shift / 2 for even shift.
+  task automatic two_edge_case(int shift, int core_edges, int ring_edges, int post_clk, int count, bit error_before);
+    realtime r0;
+    realtime core_from;
+    realtime ring_free;
+    realtime core_free;
+    realtime pre_taken = -1.0;
+    realtime post_taken = -1.0;
+    int overlap = 0;
+    status_settle();
+    @(posedge ring_clk);
+    r0 = ring_rise_at + (8 + ((shift < 0) ? (1 - shift) / 2 : 0)) * ring_period_ns;
+    core_from = r0 + (shift - 0.25) * period_ns;
+    ring_free = r0 + (ring_edges + 2) * ring_period_ns;
+    core_free = core_from + (core_edges + 2) * period_ns;
+    for (int m = 0; m < ring_edges; m++)
+      if (2 * m > shift - 0.75 && 2 * m < shift + core_edges - 0.75) overlap++;
+    fork
+      ring_low_for(r0, ring_edges);
+      core_low_for(core_from, core_edges);
+      if (error_before) error_at(((r0 < core_from) ? r0 : core_from) - 8 * period_ns, pre_taken);
+      errors_after_core_reset(core_free, post_clk, count, 2 + 2 * (post_clk % 3), ring_free, post_taken);
+    join
+    @(posedge ring_clk);
+    $display("NOTE two clk edges a ring_clk cycle: rst_n from clk edge %0d at %0d edges, ring_rst_n at %0d edges, together at %0d, errors at %0.3f and %0.3f ns",
+             shift, core_edges, ring_edges, overlap, pre_taken, post_taken);
+    if (post_taken < 0.0)
+      fail($sformatf("test=%s bench sequence: no error after the core reset of %0.3f ns", test_name, core_from));
+  endtask
+
+  // CLK STOPPED AND SLOW IN A RESET OF BOTH DOMAINS
+  real slow_ratio = 3.4;       // ring_clk cycles a clk cycle while clk is slow
+  int  power_up_stop = 6;      // ring_clk cycles clk is held low from the start
+
+  // clk held low from its next falling edge up to restart, then at period
+  task automatic clk_hold_until(realtime restart, real period);
+    realtime fall;
+    real low;
+    @(posedge clk);
+    fall = $realtime + clock_high_ns;
+    low = period - real'($rtoi(period * 500.0 + 0.5)) / 1000.0;
+    if (restart - low < fall + 0.01)
+      fail($sformatf("test=%s bench sequence: clk restart at %0.3f ns is too soon", test_name, restart));
+    clk_period_ns = period;
+    clk_stop_ns = restart - fall - low;
+    @(negedge clk);
+  endtask
+
+  // a quarter ring_clk cycle after the ring_clk edge cycles from the last one
+  function automatic realtime ring_slot(int cycles);
+    return ring_rise_at + (cycles + 0.25) * ring_period_ns;
+  endfunction
+
+  // Both resets low and clk held low for stop_cycles ring_clk cycles, from
+  // the seen_edges-th clk edge that samples rst_n low (at power-up clk is
+  // held from the start). Then clk runs slow for 4 edges and the resets stay
+  // low 4 ring_clk cycles more. With bounce > 0 clk stops again, and rst_n
+  // is high for bounce ring_clk cycles, unseen by the core, and low again
+  // relow cycles before clk restarts. The resets are released ring_first or
+  // not, gap ring_clk cycles apart, rst_n after after_edges clk edges at the
+  // run's period. Errors follow the core reset.
+  task automatic slow_reset(bit power_up, int seen_edges, int stop_cycles, int bounce, int relow, int after_edges,
+                            bit ring_first, int gap, int post_clk, int count);
+    realtime core_free;
+    realtime ring_free;
+    realtime post_taken;
+    int slow_edges = 0;
+    if (!power_up) begin
+      status_settle();
+      if (seen_edges > 0) begin
+        @(posedge clk);
+        core_rst_request = 1'b1;
+        repeat (seen_edges - 1) @(posedge clk);
+        @(posedge ring_clk);
+        clk_hold_until(ring_slot(stop_cycles), slow_ratio * ring_period_ns);
+      end else begin
+        @(posedge ring_clk);
+        clk_hold_until(ring_slot(stop_cycles), slow_ratio * ring_period_ns);
+        rst_n = 1'b0;
+        core_rst_request = 1'b1;
+      end
+      @(negedge ring_clk);
+      ring_rst_n = 1'b0;
+    end
+
+    // slow clk, then four ring_clk cycles
+    while (slow_edges < 4) begin
+      @(posedge clk);
+      slow_edges++;
+    end
+    repeat (4) @(negedge ring_clk);
+
+    if (bounce > 0) begin
+      @(posedge ring_clk);
+      clk_hold_until(ring_slot(bounce + relow + 3), period_ns);
+      @(negedge ring_clk);
+      rst_n = 1'b1;
+      repeat (bounce) @(negedge ring_clk);
+      rst_n = 1'b0;
+    end
+
+    if (ring_first) begin
+      @(negedge ring_clk);
+      ring_rst_n = 1'b1;
+      repeat (gap) @(negedge ring_clk);
+    end
+    @(posedge clk);
+    repeat (after_edges) @(posedge clk);
+    clk_period_ns = period_ns;
+    core_rst_request = 1'b0;
+    @(negedge clk);
+    core_free = $realtime + 2.0 * period_ns;
+    ring_free = ring_rise_at + (ring_clk ? 0.5 : 1.5) * ring_period_ns;
+    ring_free = ring_first ? $realtime : ring_free + (gap + 2.5) * ring_period_ns;
+    fork
+      if (!ring_first) begin
+        repeat (gap) @(negedge ring_clk);
+        @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+      end
+      errors_after_core_reset(core_free, post_clk, count, 2 + 2 * (post_clk % 3), ring_free, post_taken);
+    join
+    @(posedge ring_clk);
+    $display("NOTE clk stopped and slow in both resets%s: seen %0d, stop %0d, bounce %0d relow %0d, after %0d edges, %s first, gap %0d, first error at %0.3f ns",
+             power_up ? " at power-up" : "", seen_edges, stop_cycles, bounce, relow, after_edges,
+             ring_first ? "ring_rst_n" : "rst_n", gap, post_taken);
+    if (post_taken < 0.0) fail($sformatf("test=%s bench sequence: no error after the core reset", test_name));
+  endtask
+
+  // FUZZ (exploration)
+  task automatic fuzz_burst(int n);
+    for (int c = 0; c < n; c++) begin
+      int core_runs [$];
+      int ring_runs [$];
+      int ring_offset;
+      int core_total = 0;
+      int ring_total = 0;
+      int lows = $urandom_range(1, 3);
+      realtime last_exit;
+      string text = "";
+      status_settle();
+      for (int i = 0; i < lows; i++) begin
+        core_runs.push_back($urandom_range(4, 9));
+        if (i < lows - 1) core_runs.push_back($urandom_range(1, 6));
+      end
+      lows = $urandom_range(1, 2);
+      for (int i = 0; i < lows; i++) begin
+        ring_runs.push_back($urandom_range(4, 7));
+        if (i < lows - 1) ring_runs.push_back($urandom_range(1, 3));
+      end
+      ring_offset = $urandom_range(0, 14);
+      foreach (core_runs[i]) text = {text, $sformatf(" %0d", core_runs[i])};
+      text = {text, " /"};
+      foreach (ring_runs[i]) text = {text, $sformatf(" %0d", ring_runs[i])};
+      $display("NOTE fuzz case %0d: core runs%s, ring offset %0d clk edges", c, text, ring_offset);
+      @(posedge ring_clk);
+      fork
+        begin
+          foreach (core_runs[i]) begin
+            core_rst_request = (i % 2 == 0);
+            repeat (core_runs[i]) @(posedge clk);
+          end
+          core_rst_request = 1'b0;
+        end
+        begin
+          repeat (ring_offset) @(posedge clk);
+          foreach (ring_runs[i]) begin
+            @(negedge ring_clk);
+            ring_rst_n = (i % 2 == 1);
+            repeat (ring_runs[i] - 1) @(negedge ring_clk);
+          end
+          @(negedge ring_clk);
+          ring_rst_n = 1'b1;
+        end
+        begin
+          // errors after each core exit
+          realtime t;
+          repeat (70) begin
+            @(posedge clk);
+            if ($urandom_range(0, 5) == 0 && !models[0].last_fs) begin
+              fs_force_left = 2;
+              while (fs_force_left > 0 && !in_reset_now) @(posedge clk);
+            end
+          end
+        end
+      join
+      repeat (3) @(negedge ring_clk);
+      repeat ($urandom_range(1, 5)) begin
+        ring_read(1'b0);
+        ring_idle($urandom_range(0, 4));
+      end
+    end
+  endtask
+
+  // rst_n high around ring_clk edge at, between two clk edges, seen by the ring alone
+  task automatic ring_only_release(realtime at);
+    wait_until(at - period_ns / 8.0);
+    rst_n = 1'b1;
+    wait_until(at + period_ns / 8.0);
+    rst_n = 1'b0;
+  endtask
+
+  // Both resets low from r0 - lead ring cycles; rst_n high for the ring alone
+  // at ring_clk edges r0 .. r0 + glitches - 1; ring_rst_n high at edge
+  // ring_high alone (none if negative) and low up to edge ring_end; rst_n
+  // released before edge release.
+  task automatic glitch_case(int lead, int glitches, int ring_high, int ring_end, int release_edge, int post_clk, int count,
+                             int spacing, int capture_gap);
+    realtime r0;
+    realtime core_free;
+    realtime ring_free;
+    realtime taken;
+    status_settle();
+`ifdef BENCH_DUMP
+    dump_on = $test$plusargs("dump");
+`endif
+    @(posedge ring_clk);
+    r0 = ring_rise_at + (lead + 2) * ring_period_ns;
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    core_rst_request = 1'b1;
+    ring_free = r0 + (ring_end + 2) * ring_period_ns;
+    core_free = r0 + release_edge * ring_period_ns + 1.75 * period_ns;
+    fork
+      for (int g = 0; g < glitches; g++) ring_only_release(r0 + g * ring_period_ns);
+      if (ring_high >= 0) begin
+        wait_until(r0 + (ring_high - 0.5) * ring_period_ns);
+        ring_rst_n = 1'b1;
+        wait_until(r0 + (ring_high + 0.5) * ring_period_ns);
+        ring_rst_n = 1'b0;
+      end
+      begin
+        wait_until(r0 + (ring_end - 0.5) * ring_period_ns);
+        ring_rst_n = 1'b1;
+      end
+      begin
+        wait_until(r0 + (release_edge - 1) * ring_period_ns + 0.5 * period_ns);
+        core_rst_request = 1'b0;
+      end
+      errors_after_core_reset(core_free, post_clk, count, spacing, ring_free, taken);
+    join
+    $display("NOTE glitch case lead %0d glitches %0d ring high %0d end %0d release %0d post %0d count %0d spacing %0d: first error %0.3f",
+             lead, glitches, ring_high, ring_end, release_edge, post_clk, count, spacing, taken);
+  endtask
+
+  task automatic glitch_one();
+    int g;
+    int h;
+    int e;
+    int r;
+    int post;
+    int count;
+    int spacing;
+    g = 2; h = 3; e = 10; r = 4; post = 2; count = 3; spacing = 2;
+    void'($value$plusargs("g_g=%d", g));
+    void'($value$plusargs("g_h=%d", h));
+    void'($value$plusargs("g_e=%d", e));
+    void'($value$plusargs("g_r=%d", r));
+    void'($value$plusargs("g_post=%d", post));
+    void'($value$plusargs("g_count=%d", count));
+    void'($value$plusargs("g_spacing=%d", spacing));
+    glitch_case(6, g, h, e, r, post, count, spacing, 0);
+  endtask
+
+  task automatic no_set_start();
+    stalls(0, 0);
+    traffic(0, 10, 40);
+    both_resets_shortest();
+    frames_on = 1'b0;
+  endtask
+
+  task automatic llr_traffic();
+    program_set(random_set(64, 64));
+    wait_transit();
+    traffic(0, 10, 40);
+    wait_live();
+    wait_transfers(300);
+  endtask
+
+  task automatic test_short_overlap();
+    power_up(6);
+    llr_traffic();
+    no_set_start();
+    begin
+      int fuzz_cases = 0;
+      void'($value$plusargs("fuzz=%d", fuzz_cases));
+      if (fuzz_cases > 0) fuzz_burst(fuzz_cases);
+    end
+    if ($test$plusargs("glitch_one")) glitch_one();
+    if ($test$plusargs("glitch")) begin
+      for (int glitches = 0; glitches <= 2; glitches++)
+        for (int ring_high = -1; ring_high <= 5; ring_high++)
+          for (int release_edge = 2; release_edge <= 6; release_edge++)
+            for (int post = 0; post <= 4; post++)
+              for (int count = 1; count <= 3; count += 2)
+                if (ring_high != 0) glitch_case(6, glitches, ring_high, 10, release_edge, post, count, 2 + 2 * (post % 2), 0);
+    end
+    if ($test$plusargs("explore")) begin
+      int lengths [3] = '{4, 5, 7};
+      for (int shift = -16; shift <= 10; shift++)
+        foreach (lengths[c])
+          for (int ring_edges = 4; ring_edges <= 5; ring_edges++)
+            for (int post = 0; post < 4; post++) begin
+              int overlap = 0;
+              for (int m = 0; m < ring_edges; m++)
+                if (2 * m > shift - 0.75 && 2 * m < shift + lengths[c] - 0.75) overlap++;
+              if (overlap >= 1 && overlap <= 3) two_edge_case(shift, lengths[c], ring_edges, post, 3, post % 2);
+            end
+    end
+    frames_on = 1'b1;
+    drain(100);
+  endtask
+
+  task automatic test_slow_start();
+    int bounce = 0;
+    int relow = 0;
+    int after = 0;
+    void'($value$plusargs("pu_bounce=%d", bounce));
+    void'($value$plusargs("pu_relow=%d", relow));
+    void'($value$plusargs("pu_after=%d", after));
+    slow_reset(1'b1, 0, 0, bounce, relow, after, 1'b0, 0, 0, 3);
+    llr_traffic();
+    no_set_start();
+    if ($test$plusargs("explore")) begin
+      for (int seen = 0; seen <= 2; seen += 2)
+        for (int b = 0; b <= 4; b++)
+          for (int r = 0; r <= 3; r++)
+            for (int a = 0; a <= 4; a += 2)
+              for (int order = 0; order < 2; order++)
+                for (int post = 0; post < 3; post++)
+                  if (b > 0 || r == 0) slow_reset(1'b0, seen, 5, b, r, a, order, post % 2, post, 3);
+    end
+    frames_on = 1'b1;
+    drain(100);
+  endtask
+
   // RESULT
   task automatic finish_run();
     flush_notes();
@@ -2236,6 +2627,13 @@
       self.srandom(seed);
     end
     ring_m = new();
+    if (test_name == "short_overlap") begin
+      ring_period_ns = 2.0 * period_ns;
+      ring_phase_ns = 3.75 * period_ns;
+    end
+    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
+    void'($value$plusargs("slow_ratio=%f", slow_ratio));
+    void'($value$plusargs("power_up_stop=%d", power_up_stop));
     fs_check = new(ring_period_ns, period_ns);
     begin
       core_model first = new();
@@ -2258,14 +2656,28 @@
       "reset_sweep": watchdog_ns = 400000.0;
       default: watchdog_ns = 60000.0;
     endcase
+    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
 
     // split into whole picoseconds so that the period is exact
-    clock_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
-    clock_low_ns = period_ns - clock_high_ns;
+    clk_period_ns = period_ns;
+    if (test_name == "slow_start") begin
+      clk_period_ns = slow_ratio * ring_period_ns;
+      clk_stop_ns = ring_phase_ns + (power_up_stop + 0.25) * ring_period_ns - clk_period_ns
+                    + real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
+    end
+    clock_high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
+    clock_low_ns = clk_period_ns - clock_high_ns + clk_stop_ns;
+    clk_stop_ns = 0.0;
     fork
+      // A new period or a stop takes effect at the falling edge, before the
+      // core side reads clock_low_ns there for the time of the next rising edge.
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
@@ -2316,6 +2728,8 @@
       "latency": test_latency();
       "restore": test_restore();
       "mixed": test_mixed();
+      "short_overlap": test_short_overlap();
+      "slow_start": test_slow_start();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $error("unknown test");
