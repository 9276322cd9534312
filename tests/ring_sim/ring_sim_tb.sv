// Simulation of the ring crossing's transfer handshake with synchronizers that resolve late at random.
//
// The ring's handshake (cdc_handshake), the ring (reg_ring) and the three reset synchronizers run on two
// free clocks whose ratio changes from case to case (clk to ring_clk of 1/4 to 11) and that may stop. After
// the two-round power-up reset, one domain's reset alone (+resets=core or +resets=ring) or both at random
// (+resets=both) come at random points of transfers, each at least 4 edges of its own clock long, with the
// other domain's clock held still in a quarter of the resets (of the ring resets only with +resets=both),
// while the ring takes updates at random. Two checkers judge the stable copy of the specification (section
// Ring crossing):
// - torn copy: the core copies the shadow less than one clk period after the ring wrote it, or the ring
//   writes it less than one clk period after a copy. In silicon such a copy can take a mix of the two sets,
//   since the clocks are asynchronous and nothing orders the two edges.
// - write in the window: the ring writes the shadow at a ring_clk edge while the core's synchronizer holds
//   a request or the core's acknowledge is up, the proof's form of the rule, which also counts a window in
//   which a core reset keeps the copy masked.
// The run passes only if a number of writes, copies, resets and late resolutions were made and neither
// checker found a case.
//
// Plusargs: +resets=core|ring|both, +seed=N, +cases=N (clock settings), +late=P (percent of changes taken
// late). RELEASE21 connects release 2.1's handshake, which has a ring_reset port.
`timescale 1ns/1ps
module ring_sim_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_update = 1'b0;

  logic core_reset;
  logic ring_reset;
  logic core_reset_seen;
  logic handshake_idle;
  logic want_seen;
  logic start;
  logic copy;

  reset_sync u_core_reset_sync (.clk(clk), .reset_n(rst_n), .test_mode(1'b0), .reset(core_reset));
  reset_sync u_ring_reset_sync (.clk(ring_clk), .reset_n(ring_rst_n), .test_mode(1'b0), .reset(ring_reset));
  reset_sync u_core_reset_ring_sync (.clk(ring_clk), .reset_n(rst_n), .test_mode(1'b0), .reset(core_reset_seen));

  cdc_handshake u_hs (
`ifdef RELEASE21
    .ring_reset(ring_reset),
`endif
    .ring_clk(ring_clk), .start(start), .idle(handshake_idle), .want_seen(want_seen), .clk(clk),
    .core_reset(core_reset), .copy(copy)
  );

  reg_ring u_ring (
    .ring_clk(ring_clk), .ring_reset(ring_reset), .core_reset_seen(core_reset_seen), .ring_in(8'h00),
    .ring_out(), .ring_shift(1'b0), .ring_update(ring_update), .ring_capture(1'b0),
    .fs_request(1'b0), .fs_clear(1'b0), .fs_acknowledge(), .live(1'b0),
    .pending(1'b0), .handshake_idle(handshake_idle), .want_seen(want_seen), .start(start),
    .shadow_priors(), .shadow_d1(), .shadow_d2()
  );

  // SETTINGS
  string       resets = "core";
  int unsigned seed = 1;
  int unsigned cases = 400;
  real         ring_half = 0.5;    // ring_clk at 1 GHz
  real         clk_half = 0.5;
  bit          clk_run = 1'b1;
  bit          ring_run = 1'b1;
  bit          started = 1'b0;
  bit          done = 1'b0;

  // CLOCKS
  // Each clock keeps its own half period and may be held low for a while.
  always begin
    #(clk_half);
    if (clk_run) clk = ~clk;
    else clk = 1'b0;
  end

  always begin
    #(ring_half);
    if (ring_run) ring_clk = ~ring_clk;
    else ring_clk = 1'b0;
  end

  // RESETS
  // A reset stays low for 4 to 8 edges of its own clock, counted only while the clock runs.
  task automatic core_reset_pulse();
    int unsigned edges = 4 + $urandom_range(4);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    int unsigned edges = 4 + $urandom_range(4);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(0.1);
    ring_rst_n = 1'b1;
  endtask

  // CHECKERS
  // The stable copy, at every ring_clk and clk edge after the power-up reset.
  int unsigned torn = 0;
  realtime     last_write = -1.0e9;
  realtime     last_copy = -1.0e9;
  int unsigned writes = 0;
  int unsigned writes_seen = 0;
  int unsigned copies = 0;
  int unsigned core_resets = 0;
  int unsigned ring_resets = 0;
  int unsigned failures = 0;
  logic        seeing;

  assign seeing = u_hs.u_request_sync.stage1 | u_hs.request_seen | u_hs.acknowledge;

  always @(posedge ring_clk) begin
    if (started && u_ring.accept) begin
      writes++;
      if (seeing) begin
        failures++;
        if (failures <= 5)
          $display("RING SIM MISMATCH at %0.3f ns: write in the window, the ring writes the shadow while the core %s (ratio %0.3f, resets %s)",
                   $realtime, u_hs.acknowledge ? "acknowledges a request" : "holds a request in its synchronizer",
                   ring_half / clk_half, resets);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (started && u_ring.accept) begin
      if ($realtime - last_copy < 2.0 * clk_half) begin
        torn++;
        if (torn <= 5)
          $display("RING SIM MISMATCH at %0.3f ns: torn copy, the ring writes the shadow %0.3f ns after a copy (clk period %0.3f ns, ratio %0.3f, resets %s)",
                   $realtime, $realtime - last_copy, 2.0 * clk_half, ring_half / clk_half, resets);
      end
      last_write = $realtime;
    end
  end

  always @(posedge clk) begin
    if (started && copy) begin
      copies++;
      if ($realtime - last_write < 2.0 * clk_half) begin
        torn++;
        if (torn <= 5)
          $display("RING SIM MISMATCH at %0.3f ns: torn copy, the core copies the shadow %0.3f ns after a write (clk period %0.3f ns, ratio %0.3f, resets %s)",
                   $realtime, $realtime - last_write, 2.0 * clk_half, ring_half / clk_half, resets);
      end
      last_copy = $realtime;
    end
  end

  // STIMULUS
  real ratios[8] = '{0.25, 0.45, 0.5, 1.0, 2.0, 2.5, 3.0, 11.0};

  initial begin
    real ratio;
    real fixed_ratio = 0.0;  // +ratio: every case at this ratio
    if (!$value$plusargs("resets=%s", resets)) resets = "core";
    void'($value$plusargs("ratio=%f", fixed_ratio));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("cases=%d", cases));
    void'($value$plusargs("late=%d", ring_sim_pkg::late_percent));
    if (resets != "core" && resets != "ring" && resets != "both") begin
      $display("RING SIM FAIL: +resets must be core, ring or both, not %s", resets);
      $fatal(1);
    end

    // Power-up: both resets low for two rounds of 4 clk edges followed by 4 ring_clk edges.
    repeat (2) begin
      repeat (5) @(posedge clk);
      repeat (5) @(posedge ring_clk);
    end
    #(0.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge clk);
    started = 1'b1;

    for (int c = 0; c < cases; c++) begin
      // A ratio of the list at random, or the one given, with a random detuning so that the clocks drift
      // through every phase.
      ratio = (fixed_ratio > 0.0 ? fixed_ratio : ratios[$urandom_range(7)]) * (1.0 + $urandom_range(1000) / 20000.0);
      clk_half = ring_half / ratio;
      fork
        // The ring takes updates at random ring_clk edges.
        begin
          repeat (60) begin
            @(negedge ring_clk);
            ring_update = $urandom_range(3) == 0;
            @(negedge ring_clk);
            ring_update = 1'b0;
            repeat ($urandom_range(6)) @(negedge ring_clk);
          end
        end
        // Resets at random points, and now and then a clock held still for a while inside a reset.
        begin
          repeat (6) begin
            #($urandom_range(4000, 500) / 100.0);
            if (resets == "core" || (resets == "both" && $urandom_range(1) == 0)) begin
              core_resets++;
              if ($urandom_range(3) == 0) begin
                fork
                  core_reset_pulse();
                  begin
                    #($urandom_range(300) / 100.0);
                    ring_run = 1'b0;
                    #($urandom_range(3000, 500) / 100.0);
                    ring_run = 1'b1;
                  end
                join
              end else begin
                core_reset_pulse();
              end
            end else begin
              ring_resets++;
              if (resets == "both" && $urandom_range(3) == 0) begin
                fork
                  ring_reset_pulse();
                  begin
                    #($urandom_range(300) / 100.0);
                    clk_run = 1'b0;
                    #($urandom_range(3000, 500) / 100.0);
                    clk_run = 1'b1;
                  end
                join
              end else begin
                ring_reset_pulse();
              end
            end
          end
        end
      join
      @(negedge ring_clk);
      ring_update = 1'b0;
      // Let the handshake settle at the next ratio's start.
      repeat (20) @(posedge ring_clk);
      repeat (20) @(posedge clk);
    end

    $display("ring sim: resets %s, %0d cases, %0d writes of the shadow, %0d copies, %0d core resets, %0d ring resets, %0d late resolutions",
             resets, cases, writes, copies, core_resets, ring_resets, ring_sim_pkg::late_count);
    $display("ring sim: %0d torn copies, %0d writes in the window", torn, failures);
    if (torn != 0 || failures != 0) begin
      $display("RING SIM FAIL: %0d torn copies and %0d writes of the shadow while the core may copy it", torn, failures);
      $fatal(1);
    end
    if (writes < cases || copies < cases || (core_resets + ring_resets) < cases || ring_sim_pkg::late_count == 0) begin
      $display("RING SIM FAIL: too few writes, copies, resets or late resolutions to judge");
      $fatal(1);
    end
    $display("RING SIM PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(cases * 2000.0 + 10000.0);
    $display("RING SIM FAIL: watchdog");
    $fatal(1);
  end

endmodule
