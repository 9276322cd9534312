// Core and ring sides of the status crossing on two free clocks, with one frame-start error chosen and followed.
module status_crossing (
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic stall,
  input logic smp_valid,
  input logic smp_fs,
  input logic ring_capture,
  input logic pick,         // take the error at this clk edge as the chosen one
  input logic [4:0] resolve  // a synchronizer takes a change one edge late
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] CARRIED = 2'd2;

  logic core_reset;
  logic ring_reset;
  logic core_reset_seen;

  // RESETS
  reset_sync u_core_reset_sync (.clk(clk), .reset_n(rst_n), .test_mode(1'b0), .reset(core_reset));
  reset_sync u_ring_reset_sync (.clk(ring_clk), .reset_n(ring_rst_n), .test_mode(1'b0), .reset(ring_reset));
  reset_sync u_core_reset_ring_sync (.clk(ring_clk), .reset_n(rst_n), .test_mode(1'b0), .reset(core_reset_seen));

  // CORE AND RING
  logic fs_request;
  logic fs_clear;
  logic fs_acknowledge;

  pipe_ctrl u_ctrl (
    .clk(clk), .core_reset(core_reset), .scan_en(1'b0), .stall(stall), .stall_l1(), .stall_l2(), .stall_l3(),
    .stall_ctrl(), .smp_valid(smp_valid), .smp_fs(smp_fs), .scale_enable(), .frame_start(),
    .fs_request(fs_request), .fs_clear(fs_clear), .fs_acknowledge(fs_acknowledge),
    .live(1'b0), .apply(1'b0), .drain1(1'b0), .apply_tag(1'b0), .active_d1(9'd0), .active_d2(9'd0),
    .drain2(1'b0), .pop1_tag(1'b0), .pop1(), .pop2(), .clear1(), .clear1_tag(), .clear2(), .clear2_tag(),
    .stage1_control(), .stage1_returned(3'd0), .level2_frame_start(), .stage2_control(), .stage2_new_set(),
    .stage2_returned(2'd0), .stage2_returned_new_set(1'b0), .transport_frame_start(), .transport_new_set(),
    .level3_frame_start(), .llr1_valid(), .llr1_fs(), .llr2_valid(), .llr2_fs(), .llr3_valid(), .llr3_fs(),
    .phase(), .word_count(), .address1(), .address2(), .late1(), .late2(), .mask1(), .mask2()
  );

  reg_ring u_ring (
    .ring_clk(ring_clk), .ring_reset(ring_reset), .core_reset_seen(core_reset_seen), .ring_in(8'h00),
    .ring_out(), .ring_shift(1'b0), .ring_update(1'b0), .ring_capture(ring_capture),
    .fs_request(fs_request), .fs_clear(fs_clear), .fs_acknowledge(fs_acknowledge), .live(1'b0),
    .pending(1'b0), .handshake_idle(1'b0), .want_seen(1'b0), .start(), .shadow_priors(), .shadow_d1(),
    .shadow_d2()
  );

  // RESET LENGTHS
  // At power-up both resets stay low for two rounds, each of 4 clk edges followed by 4 ring_clk edges, while
  // either clock may stop or run at any rate. Later resets come in any order and overlap, each at least 4
  // edges of its own clock long. A flag with an asynchronous set marks a reset input that went low and has
  // not been followed by an edge of its clock since it rose. ROUNDS=1 shortens the power-up reset to show
  // that one round is not enough.
`ifndef ROUNDS
`define ROUNDS 2
`endif
  logic [2:0] core_low = 3'd0;
  logic [2:0] ring_low = 3'd0;
  logic [2:0] clk_phases = 3'd0;   // clk phases of the power-up reset completed
  logic [2:0] clk_edges = 3'd0;
  logic [2:0] ring_phases = 3'd0;  // ring_clk phases completed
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

  always_comb begin
    if (!started) assume (!rst_n && !ring_rst_n);
    if (core_down && core_low != 3'd4) assume (!rst_n);
    if (ring_down && ring_low != 3'd4) assume (!ring_rst_n);
  end

  // CHOSEN ERROR
  // The error is followed from the clk edge that takes it up to the edge at which the handshake that carried
  // it is idle again. A low rst_n drops it, because a core reset may drop a waiting error. The carrying
  // request is known to the ring by a token that the core flips when it raises the request and the ring copies
  // at the arrival, so that an arrival of an earlier request never counts for it.
  logic [1:0] witness = IDLE;
  logic       orphan = 1'b0;     // the carrying request was retired before it arrived
  logic       carried_token = 1'b0;
  logic       arrived_token = 1'b0;
  logic       arrival = 1'b0;    // the carrying request arrived at the last ring_clk edge
  logic       arrived;
  logic       ring_arrival;

  always_ff @(posedge clk) begin
    if (!rst_n || core_reset) begin
      witness <= IDLE;
    end else begin
      case (witness)
        IDLE:    if (pick && u_ctrl.fs_error) witness <= PENDING;
        PENDING: if (u_ctrl.fs_send && !u_ctrl.fs_clear_pending) witness <= CARRIED;
        CARRIED: if (!fs_request && !u_ctrl.fs_acknowledge_seen) witness <= IDLE;
        default: witness <= IDLE;
      endcase
    end
    if (rst_n && !core_reset && witness == PENDING && u_ctrl.fs_send && !u_ctrl.fs_clear_pending) begin
      carried_token <= !arrived_token;
    end
  end

  assign arrived = arrived_token == carried_token;
  assign ring_arrival = u_ring.fs_arrival && !u_ring.both_reset;

  always_ff @(posedge ring_clk) begin
    arrival <= witness == CARRIED && !arrived && ring_arrival;
    if ((witness == CARRIED || orphan) && ring_arrival) arrived_token <= carried_token;
  end

  // PROPERTY
  always_comb begin
    if (witness == PENDING) accounted: assert (u_ctrl.fs_close);
    if (arrival) set_at_arrival: assert (u_ring.fs_close);
    if (witness == CARRIED && !arrived) arrived_before_idle: assert (fs_request || u_ctrl.fs_acknowledge_seen);
  end

  // LATE RESOLUTION
  // Each synchronizer of the crossing and of the resets may take a change one edge late, as after
  // metastability; the level synchronizers that the crossing does not use never do.
  assign u_core_reset_sync.u_sync.late = resolve[0];
  assign u_ring_reset_sync.u_sync.late = resolve[1];
  assign u_core_reset_ring_sync.u_sync.late = resolve[2];
  assign u_ctrl.u_fs_acknowledge_sync.late = resolve[3];
  assign u_ring.u_fs_close_sync.late = resolve[4];
  assign u_ring.u_live_sync.late = 1'b0;
  assign u_ring.u_pending_sync.late = 1'b0;

  // LOSS
  // The carrying request was retired by the core and has left no trace in the ring: no synchronizer stage
  // holds it and no arrival counted for it, so the chosen error can no longer reach fs_close.
  always_ff @(posedge clk) begin
    if (rst_n && !core_reset && witness == CARRIED && !fs_request && !u_ctrl.fs_acknowledge_seen && !arrived)
      orphan <= 1'b1;
  end

  always_comb begin
    if (orphan && !arrived && !fs_request && !u_ring.u_fs_close_sync.stage1 && !u_ring.fs_request_seen)
      never_arrives: assert (0);
  end

  // POWER-UP STATE
  // Once the power-up reset is over the ring's bit reads 1 only after the core has taken an error out of its
  // reset, so that nothing of the random power-up state shows.
  logic core_was_reset = 1'b0;
  logic error_taken = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset && core_low >= 3'd2) core_was_reset <= 1'b1;
    if (core_was_reset && !core_reset && u_ctrl.fs_error) error_taken <= 1'b1;
  end

  always_comb begin
    if (started && u_ring.fs_close) no_power_up_event: assert (error_taken);
  end

  // REACH
  // The chosen error at an edge that raises a request for the errors before it, and the chosen error carried
  // to the ring after each case that release 2.0 could lose it in: clk slower than ring_clk, clk stopped in
  // the power-up reset, and a short overlap of the two resets.
  logic coincident = 1'b0;
  logic [1:0] ring_edges = 2'd0;  // ring_clk edges since the last clk edge, up to 2
  logic       ring_parity = 1'b0; // toggles at every ring_clk edge
  logic       parity_seen = 1'b0; // ring_parity at the last clk edge
  logic       clk_seen;           // a clk edge came since the last ring_clk edge
  logic       slow_clk = 1'b0;    // two ring_clk edges without a clk edge, after the power-up reset
  logic       stopped_clk = 1'b0; // four ring_clk edges without a clk edge in the power-up reset
  logic [2:0] idle_edges = 3'd0;
  logic [2:0] both_low = 3'd0;    // ring_clk edges that saw both resets low, up to 4
  logic       short_overlap = 1'b0;

  always_ff @(posedge clk) begin
    if (witness == IDLE) coincident <= u_ctrl.fs_send && !u_ctrl.fs_clear_pending;
    parity_seen <= ring_parity;
  end

  assign clk_seen = parity_seen == ring_parity;

  always_ff @(posedge ring_clk) begin
    ring_parity <= !ring_parity;
    ring_edges <= clk_seen ? 2'd1 : (ring_edges == 2'd2) ? 2'd2 : ring_edges + 2'd1;
    if (started && !clk_seen && ring_edges != 2'd0) slow_clk <= 1'b1;
    idle_edges <= clk_seen ? 3'd0 : (idle_edges == 3'd4) ? 3'd4 : idle_edges + 3'd1;
    if (!started && idle_edges == 3'd4) stopped_clk <= 1'b1;
    both_low <= (rst_n || ring_rst_n) ? 3'd0 : (both_low == 3'd4) ? 3'd4 : both_low + 3'd1;
    if (started && (rst_n || ring_rst_n) && both_low != 3'd0 && both_low != 3'd4) short_overlap <= 1'b1;
  end

  always_comb begin
    if (coincident) error_at_send: cover (witness == PENDING);
    if (slow_clk) slow_clk_arrival: cover (arrival);
    if (stopped_clk) stopped_clk_arrival: cover (arrival);
    if (short_overlap) short_overlap_arrival: cover (arrival);
  end

endmodule
