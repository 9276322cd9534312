// Shadow handshake between the ring and the core on two free clocks that may stop, from a random power-up state.
module ring_crossing (
  input logic clk,
  input logic ring_clk,
  (* gclk *) input logic global_clock,
  input logic rst_n,
  input logic ring_rst_n,
  input logic ring_update,
  input logic [5:0] resolve
);

  logic core_reset;
  logic ring_reset;
  logic core_reset_seen;
  logic handshake_idle;
  logic want_seen;
  logic start;
  logic copy;
  logic both_reset;

  // RESETS
  reset_sync u_core_reset_sync (.clk(clk), .reset_n(rst_n), .test_mode(1'b0), .reset(core_reset));
  reset_sync u_ring_reset_sync (.clk(ring_clk), .reset_n(ring_rst_n), .test_mode(1'b0), .reset(ring_reset));
  reset_sync u_core_reset_ring_sync (.clk(ring_clk), .reset_n(rst_n), .test_mode(1'b0), .reset(core_reset_seen));

  assign both_reset = ring_reset & core_reset_seen;

  // RING AND HANDSHAKE
  // RELEASE21 takes release 2.1's handshake, which resets each side with its own domain, for the self-test,
  // and BOTH_RESET one whose request the ring clears while it sees both resets.
  cdc_handshake u_hs (
`ifdef RELEASE21
    .ring_reset(ring_reset),
`endif
`ifdef BOTH_RESET
    .both_reset(both_reset),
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

  // RESET LENGTHS
  // At power-up both resets stay low for two rounds of 4 clk edges followed by 4 ring_clk edges. Later
  // resets come in any order and overlap, each at least 4 edges of its own clock long, and either clock may
  // stop at any time.
`ifndef ROUNDS
`define ROUNDS 2
`endif
  logic [2:0] core_low = 3'd0;
  logic [2:0] ring_low = 3'd0;
  logic [2:0] clk_phases = 3'd0;
  logic [2:0] clk_edges = 3'd0;
  logic [2:0] ring_phases = 3'd0;
  logic [2:0] ring_edges_in = 3'd0;
  logic       core_down;
  logic       ring_down;
  logic       started;

  assign started = ring_phases == `ROUNDS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_down <= 1'b1;
    else core_down <= 1'b0;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_down <= 1'b1;
    else ring_down <= 1'b0;
  end

  always_ff @(posedge clk) begin
    core_low <= rst_n ? 3'd0 : (core_low == 3'd4) ? 3'd4 : core_low + 3'd1;
    if (clk_phases == ring_phases && clk_phases != `ROUNDS) begin
      clk_edges <= (clk_edges == 3'd3) ? 3'd0 : clk_edges + 3'd1;
      if (clk_edges == 3'd3) clk_phases <= clk_phases + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_low <= ring_rst_n ? 3'd0 : (ring_low == 3'd4) ? 3'd4 : ring_low + 3'd1;
    if (ring_phases + 3'd1 == clk_phases) begin
      ring_edges_in <= (ring_edges_in == 3'd3) ? 3'd0 : ring_edges_in + 3'd1;
      if (ring_edges_in == 3'd3) ring_phases <= ring_phases + 3'd1;
    end
  end

  // Every low period of a reset pin lasts 4 edges of its own clock: the count starts again as soon as the pin
  // is high, so a pin that rises and falls between two edges starts a reset of full length.
  logic [2:0] core_low_now;
  logic [2:0] ring_low_now;
  logic       core_low_before = 1'b0;
  logic       ring_low_before = 1'b0;
  logic       core_full_before = 1'b0;
  logic       ring_full_before = 1'b0;

  always_ff @(posedge clk or posedge rst_n) begin
    if (rst_n) core_low_now <= 3'd0;
    else core_low_now <= (core_low_now == 3'd4) ? 3'd4 : core_low_now + 3'd1;
  end

  always_ff @(posedge ring_clk or posedge ring_rst_n) begin
    if (ring_rst_n) ring_low_now <= 3'd0;
    else ring_low_now <= (ring_low_now == 3'd4) ? 3'd4 : ring_low_now + 3'd1;
  end

  always_ff @(posedge global_clock) begin
    core_low_before <= !rst_n;
    ring_low_before <= !ring_rst_n;
    core_full_before <= core_low_now == 3'd4;
    ring_full_before <= ring_low_now == 3'd4;
  end

  always_comb begin
    if (!started) assume (!rst_n && !ring_rst_n);
    if (core_down && core_low != 3'd4) assume (!rst_n);
    if (ring_down && ring_low != 3'd4) assume (!ring_rst_n);
    if (core_low_before && !core_full_before) assume (!rst_n);
    if (ring_low_before && !ring_full_before) assume (!ring_rst_n);
`ifdef CORE_RESET_ONLY
    // The core reset alone after the power-up reset, for the self-test of release 2.1's finding H4.
    if (started) assume (ring_rst_n);
`endif
  end

  // LATE RESOLUTION
  // Each synchronizer of the handshake and of the resets may take a change one edge late.
  assign u_core_reset_sync.u_sync.late = resolve[0];
  assign u_ring_reset_sync.u_sync.late = resolve[1];
  assign u_core_reset_ring_sync.u_sync.late = resolve[2];
  assign u_hs.u_request_sync.late = resolve[3];
  assign u_hs.u_acknowledge_sync.late = resolve[4];
  assign u_hs.u_want_sync.late = resolve[5];
  assign u_ring.u_fs_close_sync.late = 1'b0;
  assign u_ring.u_live_sync.late = 1'b0;
  assign u_ring.u_pending_sync.late = 1'b0;

  // STABLE COPY
  // From the edge at which the core's synchronizer first holds a request until the acknowledge has fallen
  // again, the core may copy the shadow or has just copied it, so the ring must not write it. The check is
  // made at every ring_clk edge.
  logic seeing;
  logic torn = 1'b0;

  assign seeing = u_hs.u_request_sync.stage1 | u_hs.request_seen | u_hs.acknowledge;

  always_ff @(posedge ring_clk) begin
    torn <= u_ring.accept & seeing;
  end

  // GARBAGE COPY
  // After the core has been through its power-up reset it copies only a set that the ring took.
  logic ever_accepted = 1'b0;
  logic core_was_reset = 1'b0;
  logic garbage = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (u_ring.accept) ever_accepted <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_reset && core_low >= 3'd2) core_was_reset <= 1'b1;
    garbage <= core_was_reset && copy && !ever_accepted;
  end

  // APPLIED OR REFUSED
  // Every accepted set reaches the core before the ring takes the next one or goes idle after it, unless a
  // core reset came after it or is under way or coming (the core then asks for the shadow again) or the ring saw both
  // resets (which clear the shadow's valid flag). An update that is not accepted outside the ring reset sets refused.
  logic [2:0] version = 3'd0;
  logic [2:0] copied = 3'd0;
  logic [2:0] reset_version = 3'd0;
  logic       reset_any = 1'b0;
  logic [2:0] both_version = 3'd0;
  logic       both_any = 1'b0;
  logic       open_transfer = 1'b0;
  logic       delivered;
  logic       lost = 1'b0;
  logic       unrefused = 1'b0;

  always_ff @(posedge clk) begin
    if (copy) copied <= version;
    if (core_reset) begin
      reset_version <= version;
      reset_any <= 1'b1;
    end
  end

  assign delivered = !ever_accepted || copied == version || (reset_any && reset_version == version)
                     || (both_any && both_version == version) || core_reset || !rst_n;

  always_ff @(posedge ring_clk) begin
    if (u_ring.accept) version <= version + 3'd1;
    if (both_reset) begin
      both_version <= version;
      both_any <= 1'b1;
    end
    if (start) open_transfer <= 1'b1;
    else if (handshake_idle) open_transfer <= 1'b0;
    lost <= (u_ring.accept || (open_transfer && handshake_idle)) && !delivered;
    unrefused <= ring_update && !ring_reset && !u_ring.accept && !u_ring.refuse;
  end

  // RETURN TO IDLE
  // In every phase other than idle the side that must move next does so within 4 of its own edges once the
  // other side has had its turn, since no reset touches the request or the acknowledge. The core's turn is
  // 4 clk edges in the phase (its synchronizer and the acknowledge); after it the ring must leave the phase
  // within 4 ring_clk edges.
  logic [1:0] phase;
  logic [1:0] phase_clk = 2'd0;    // the phase at the last clk edge
  logic [2:0] clk_edges_in = 3'd0; // clk edges in the phase, up to 4
  logic [1:0] phase_ring = 2'd0;   // the phase at the last ring_clk edge
  logic [2:0] ring_after = 3'd0;   // ring_clk edges in the phase after the core's turn, up to 4
  logic       stuck = 1'b0;

  assign phase = {u_hs.request, u_hs.acknowledge_seen};

  always_ff @(posedge clk) begin
    phase_clk <= phase;
    clk_edges_in <= (phase != phase_clk) ? 3'd0 : (clk_edges_in == 3'd4) ? 3'd4 : clk_edges_in + 3'd1;
  end

  always_ff @(posedge ring_clk) begin
    phase_ring <= phase;
    if (phase != phase_ring) ring_after <= 3'd0;
    else if (clk_edges_in == 3'd4 && phase_clk == phase && ring_after != 3'd4) ring_after <= ring_after + 3'd1;
    stuck <= started && phase != 2'b00 && phase == phase_ring && ring_after == 3'd4;
  end

  // REACH
  // A copy after a ring reset that came while a request was up, with clk stopped through four ring_clk edges
  // of it, and a copy after a core reset that came while the core held a request.
  logic       ring_cut = 1'b0;
  logic       clk_still_cut = 1'b0;
  logic       core_cut = 1'b0;
  logic       ring_parity = 1'b0;
  logic       parity_seen = 1'b0;
  logic [2:0] still_edges = 3'd0;

  always_ff @(posedge clk) begin
    parity_seen <= ring_parity;
    if (started && core_reset && u_hs.request_seen) core_cut <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    ring_parity <= !ring_parity;
    still_edges <= (parity_seen != ring_parity) ? 3'd0 : (still_edges == 3'd4) ? 3'd4 : still_edges + 3'd1;
    if (started && ring_reset && u_hs.request) ring_cut <= 1'b1;
    if (started && ring_reset && u_hs.request && still_edges == 3'd4) clk_still_cut <= 1'b1;
  end

  always_comb begin
    copy_after_ring_cut: cover (ring_cut && !ring_reset && copy);
    copy_after_clk_still: cover (clk_still_cut && copy);
    copy_after_core_cut: cover (core_cut && !core_reset && copy);
  end

  // PROPERTY
  // SAFETY leaves out the return to idle and IDLE_ONLY keeps it alone, so that each has a run of its own.
  // STABLE_ONLY keeps the stable copy alone, for the self-test that shows release 2.1 breaking it.
  always_comb begin
`ifndef IDLE_ONLY
    if (started) stable_copy: assert (!torn);
`ifndef STABLE_ONLY
    if (started) begin
      applied: assert (!lost);
      refused_set: assert (!unrefused);
    end
    no_garbage_copy: assert (!garbage);
`endif
`endif
`ifndef SAFETY
`ifndef STABLE_ONLY
    if (started) returns_idle: assert (!stuck);
`endif
`endif
  end

endmodule
