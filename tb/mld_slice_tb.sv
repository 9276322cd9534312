// Self-checking testbench of the soft demapper slice against the reference model.
`timescale 1ns/1ps
module mld_slice_tb;
  import mld_model_pkg::*;

  // PORTS
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 stall = 1'b0;
  logic [6*LANES-1:0]   smp_data = '0;
  logic                 smp_valid = 1'b0;
  logic                 smp_fs = 1'b0;
  logic [7:0]           smp_scale = '0;
  logic [6*LANES-1:0]   llr1_data;
  logic                 llr1_valid;
  logic                 llr1_fs;
  logic [LANES-1:0]     dec1_bits = '0;
  logic [6*LANES-1:0]   llr2_data;
  logic                 llr2_valid;
  logic                 llr2_fs;
  logic [6*LANES-1:0]   llr3_data;
  logic                 llr3_valid;
  logic                 llr3_fs;
  logic [LANES-1:0]     dec2_bits = '0;
  logic                 ring_clk = 1'b0;
  logic                 ring_rst_n = 1'b0;
  logic [7:0]           ring_in = '0;
  logic [7:0]           ring_out;
  logic                 ring_shift = 1'b0;
  logic                 ring_update = 1'b0;
  logic                 ring_capture = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [8:0]           scan_in = '0;
  logic [8:0]           scan_out;

  mld_slice dut (.*);

  // RUN CONTROL
  string   test_name = "workload500";
  int      seed = 1;
  real     period_ns = 0.909;
  real     clock_high_ns;
  real     clock_low_ns;
  real     ring_phase_ns = 3.217;
  real     ring_period_ns = 10.0;
  real     watchdog_ns = 60000.0;
  int      errors = 0;
  int      mismatch_limit = 20;
  string   inject = "";
  int      d1_arg = 77;
  int      d2_arg = 64;
  bit      figures_allowed = 1'b0;
  int      trace_from = -1;
  int      trace_to = -1;

  typedef struct packed {
    logic               v1;
    logic               f1;
    logic [6*LANES-1:0] d1;
    logic               v2;
    logic               f2;
    logic [6*LANES-1:0] d2;
    logic               v3;
    logic               f3;
    logic [6*LANES-1:0] d3;
  } seen_t;

  core_model models [$];
  ring_model ring_m;
  status_checker fs_check;

  // CHECK COUNTS
  longint checked [1:3];
  longint hold_checks = 0;
  longint ring_bytes_checked = 0;
  int     status_reads = 0;
  int     new_set_checked3 = 0;
  int     ignored_fs = 0;
  int     candidate_forks = 0;
  int     outcome_new = 0;
  int     outcome_old = 0;
  int     stall_bins [2][4];
  bit     injected = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH %s", message);
    if (errors >= mismatch_limit) begin
      $display("BENCH FAIL: %0d mismatches in test=%s, first ones above", errors, test_name);
      $error("bench failed");
      $finish;
    end
  endfunction

  // STIMULUS KNOBS
  bit        traffic_on = 1'b0;
  int        gap_pct = 0;
  bit        frames_on = 1'b1;
  int        frame_min = 20;
  int        frame_max = 200;
  int        frame_left = 0;
  int        burst_request = 0;
  int        burst_left = 0;
  bit        fs_block = 1'b0;
  int        after_reset_fs = 0;
  int        after_reset_left = 0;
  int        after_reset_offset = 0;
  int        after_reset_wait = 0;
  int        noise = 3;
  int        stall_pct = 0;
  int        stall_long_pct = 0;
  int        stall_left = 0;
  bit        stall_force = 1'b0;
  bit        stall_was = 1'b0;
  int        stall_run = 0;
  int        stall_start_parity = 0;
  bit        core_rst_request = 1'b1;
  int        core_rst_pulse = 0;
  int        stall_after_apply = -1;
  int        stall_after_set = 0;
  bit        stall_after_fs = 1'b0;
  bit        reset_fs_junk = 1'b0;
  bit        fs_once = 1'b0;
  real       transit_ns = 40.0;
  int        burst_pos = 0;
  bit        even_scales = 1'b0;
  bit        sweep_on = 1'b0;
  int        sweep_step = 0;
  int        fs_force_left = 0;  // a frame start offered at each of the next transfers

  // FRAME-START ERRORS AND RING CLOCK STOPS
  int        errors_taken = 0;
  realtime   last_error_at = 0.0;
  realtime   error_times [$];
  realtime   ring_stop_ns = 0.0;
  realtime   ring_rise_at = 0.0;
  bit        ring_stopped = 1'b0;

  // SET TRANSFER TO THE CORE
  bit         transit_active = 1'b0;
  bit         transit_maybe = 1'b0;
  realtime    transit_end = 0.0;
  param_set_t transit_set;
  realtime    hs_busy_from = -1.0;
  realtime    hs_busy_to = -1.0;
  realtime    hs_unsure_until = 0.0;
  bit         ring_cut = 1'b0;
  bit         ring_programming = 1'b0;
  bit         request_held = 1'b0;  // update taken while the core is in reset
  bit         want_waiting = 1'b0;  // core out of reset while the ring is in reset
  bit         ring_in_reset = 1'b1;
  int         programming_left = 0;

  // CORE STATUS AS THE RING SEES IT
  bit [7:0]   core_bits = 8'h00;
  realtime    core_change [8];
  bit         core_bits_defined = 1'b0;

  function automatic bit [7:0] model_core_bits();
    core_model m = models[0];
    return {3'b000, m.pending_valid, m.live, 3'b000};
  endfunction

  function automatic bit [7:0] core_known_mask();
    bit [7:0] known = 8'h00;
    if (!core_bits_defined || models.size() != 1) return 8'h00;
    foreach (core_change[b]) if ($realtime - core_change[b] >= 45.0) known[b] = 1'b1;
    if (transit_active) known[4] = 1'b0;
    return known & 8'b0001_1000;
  endfunction

  function automatic void track_core_bits();
    bit [7:0] now_bits = model_core_bits();
    for (int b = 0; b < 8; b++) if (now_bits[b] != core_bits[b]) core_change[b] = $realtime;
    core_bits = now_bits;
  endfunction

  // STIMULUS
  function automatic bit [6*LANES-1:0] random_samples();
    bit [6*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      int idx = $urandom_range(0, 7);
      int spread = ($urandom_range(0, 99) < 3) ? 14 : noise;
      int y = 4 * amplitude(idx) + $urandom_range(0, 2 * spread) - spread;
      if (y > 31) y = 31;
      if (y < -32) y = -32;
      data[6*lane +: 6] = 6'(y);
    end
    return data;
  endfunction

  // Every lane steps through all 64 sample codes, each lane offset from the next.
  function automatic bit [6*LANES-1:0] sweep_samples();
    bit [6*LANES-1:0] data;
    for (int lane = 0; lane < LANES; lane++) data[6*lane +: 6] = 6'(sweep_step + 9 * lane);
    sweep_step++;
    return data;
  endfunction

  function automatic bit [7:0] random_scale();
    int pick = $urandom_range(0, 19);
    if (pick == 0) return 8'd0;
    if (pick == 1) return 8'd255;
    if (pick < 8) return 8'($urandom_range(1, 40));
    return 8'($urandom);
  endfunction

  function automatic param_set_t random_set(int d1, int d2);
    param_set_t p;
    for (int idx = 0; idx < 8; idx++) begin
      case ($urandom_range(0, 3))
        0: p.prior[idx] = 8'($urandom_range(0, 16));
        1: p.prior[idx] = 8'($urandom_range(200, 255));
        default: p.prior[idx] = 8'($urandom);
      endcase
    end
    p.d1 = 9'(d1);
    p.d2 = 9'(d2);
    return p;
  endfunction

  function automatic bit frame_start_allowed_ignoring_block();
    if (transit_active) return 1'b0;
    foreach (models[i]) if (!models[i].frame_start_defined()) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit frame_start_allowed();
    return !fs_block && frame_start_allowed_ignoring_block();
  endfunction

  function automatic void make_sample(output bit v, output bit fs, output bit [7:0] scale,
                                      output bit [6*LANES-1:0] data);
    v = traffic_on && ($urandom_range(0, 99) >= gap_pct);
    fs = 1'b0;
    if (after_reset_left > 0 && after_reset_wait > 0) begin
      v = 1'b0;
      after_reset_wait--;
    end else if (after_reset_left > 0) begin
      v = 1'b1;
      fs = 1'b1;
      after_reset_left--;
    end else if (fs_force_left > 0) begin
      v = 1'b1;
      fs = models[0].last_fs || frame_start_allowed_ignoring_block();
      fs_force_left--;
      frame_left = $urandom_range(frame_min, frame_max);
    end else if (fs_once && frame_start_allowed_ignoring_block()) begin
      v = 1'b1;
      fs = 1'b1;
      fs_once = 1'b0;
    end else if (burst_left > 0) begin
      v = 1'b1;
      burst_pos++;
      fs = (burst_pos == 1) ? 1'b1 : frame_start_allowed();
      burst_left--;
    end else if (v && frames_on && frame_left <= 0 && frame_start_allowed()) begin
      fs = 1'b1;
      frame_left = $urandom_range(frame_min, frame_max);
      if (burst_request > 0) begin
        burst_left = burst_request - 1;
        burst_pos = 0;
        frame_left += burst_request;
        burst_request = 0;
      end
    end
    frame_left--;
    scale = even_scales ? 8'(2 * $urandom_range(1, 60)) : random_scale();
    data = sweep_on ? sweep_samples() : random_samples();
    if (!v) fs = 1'($urandom);
  endfunction

  function automatic bit next_stall();
    if (stall_force) return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b1;
    end
    if (stall_pct > 0 && $urandom_range(0, 999) < stall_pct) begin
      int length;
      if ($urandom_range(0, 99) < stall_long_pct) length = $urandom_range(9, 60);
      else length = $urandom_range(1, 8);
      stall_left = length - 1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void record_stall(bit now_stall);
    if (now_stall && !stall_was) begin
      stall_run = 1;
      stall_start_parity = models[0].t_now & 1;
    end else if (now_stall) begin
      stall_run++;
    end else if (stall_was && !stall_force) begin
      int length_class = (stall_run == 1) ? 0 : (stall_run == 2) ? 1 : (stall_run <= 8) ? 2 : 3;
      stall_bins[stall_start_parity][length_class]++;
    end
    stall_was = now_stall;
  endfunction

  // FIGURES
  bit      measure_on = 1'b0;
  longint  steady_inputs = 0;
  longint  first_valid [1:3] = '{-1, -1, -1};
  longint  valid_in_window [1:3] = '{0, 0, 0};
  longint  fs_in_cycles [$];
  longint  dec1_cycles [$];
  longint  dec2_cycles [$];
  int      latency_max [1:3] = '{-1, -1, -1};
  int      latency_min [1:3] = '{1000, 1000, 1000};
  int      figure_d1 = 0;
  int      figure_d2 = 0;

  function automatic void note_latency(int level, longint value);
    if (value > latency_max[level]) latency_max[level] = int'(value);
    if (value < latency_min[level]) latency_min[level] = int'(value);
  endfunction

  function automatic void measure(longint edge_cycle, seen_t seen, bit v, bit fs);
    if (!measure_on) return;
    if (v && models[0].live) steady_inputs++;
    if (v && fs) fs_in_cycles.push_back(edge_cycle);
    if (seen.v1 === 1'b1 && seen.f1 === 1'b1 && fs_in_cycles.size() > 0) begin
      note_latency(1, edge_cycle - fs_in_cycles.pop_front());
      dec1_cycles.push_back(edge_cycle + figure_d1);
    end
    if (seen.v2 === 1'b1 && seen.f2 === 1'b1 && dec1_cycles.size() > 0) begin
      note_latency(2, edge_cycle - dec1_cycles.pop_front());
      dec2_cycles.push_back(edge_cycle + figure_d2);
    end
    if (seen.v3 === 1'b1 && seen.f3 === 1'b1 && dec2_cycles.size() > 0)
      note_latency(3, edge_cycle - dec2_cycles.pop_front());
    for (int level = 1; level <= 3; level++) begin
      logic valid = (level == 1) ? seen.v1 : (level == 2) ? seen.v2 : seen.v3;
      if (valid === 1'b1) begin
        if (first_valid[level] < 0) first_valid[level] = edge_cycle;
        valid_in_window[level]++;
      end
    end
  endfunction

  // COMPARE
  function automatic bit agrees(llr_out_t expected, logic valid, logic fs, logic [6*LANES-1:0] data);
    if (valid !== expected.valid) return 1'b0;
    if (!expected.valid) return 1'b1;
    if (fs !== expected.fs) return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (data[6*lane +: 6] !== expected.llr[lane]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report(int level, longint edge_cycle, int transfer, llr_out_t expected,
                                 logic valid, logic fs, logic [6*LANES-1:0] data);
    if (valid !== expected.valid) begin
      fail($sformatf("test=%s cycle=%0d transfer=%0d level=%0d valid expected %0d seen %b (symbol %0d)",
                     test_name, edge_cycle, transfer, level, expected.valid, valid, expected.symbol));
      return;
    end
    if (!expected.valid) return;
    if (fs !== expected.fs)
      fail($sformatf("test=%s cycle=%0d transfer=%0d level=%0d symbol=%0d fs expected %0d seen %b",
                     test_name, edge_cycle, transfer, level, expected.symbol, expected.fs, fs));
    for (int lane = 0; lane < LANES; lane++)
      if (data[6*lane +: 6] !== expected.llr[lane])
        fail($sformatf("test=%s cycle=%0d transfer=%0d level=%0d symbol=%0d lane=%0d LLR expected %0d seen %0d (%b)",
                       test_name, edge_cycle, transfer, level, expected.symbol, lane,
                       signed'(expected.llr[lane]), signed'(data[6*lane +: 6]), data[6*lane +: 6]));
  endfunction

  function automatic void flush_notes();
    foreach (models[i]) begin
      while (models[i].notes.size() > 0) begin
        string text = models[i].notes.pop_front();
        if (i == 0) $display("NOTE %s", text);
        if (text.substr(0, 4) == "MODEL") fail($sformatf("test=%s %s", test_name, text));
      end
    end
  endfunction

  // CORE SIDE
  // Inputs are driven and outputs read at the falling edge, for the rising
  // edge that follows. An edge is a transfer when the core is out of reset
  // and stall was low at the edge before, the first edge after a reset too.
  // The synchronizers are unknown until rst_n has passed them, so nothing is
  // judged before the first edge in reset.
  longint cycle = 0;
  longint transfers = 0;
  bit     rst_edge1 = 1'b1;
  bit     rst_edge2 = 1'b1;
  bit     rst_edge3 = 1'b1;
  bit     in_reset_now = 1'b1;
  bit     xfer_now = 1'b0;
  bit     reset_acted = 1'b0;
  bit     seen_before = 1'b0;
  seen_t  last_seen;
  bit     core_side_seeded = 1'b0;

  function automatic void core_reset_begins();
    core_model keep = models[0];
    $display("NOTE core reset acts from cycle %0d (transfer %0d)", cycle + 1, models[0].t_now);
    fs_check.core_reset_begins($realtime + clock_low_ns);
    want_waiting = 1'b0;
    models.delete();
    models.push_back(keep);
    keep.reset();
    transit_active = 1'b0;
    transit_maybe = 1'b0;
    after_reset_left = 0;
    burst_left = 0;
    fs_force_left = 0;
    if ($realtime < hs_unsure_until) hs_unsure_until = 1.0e12;
  endfunction

  function automatic void core_reset_ends();
    after_reset_left = stall_force ? 0 : after_reset_fs;
    after_reset_wait = after_reset_offset;
    frame_left = 0;
    fs_check.core_reset_ends($realtime + clock_low_ns);

    // A ring in reset answers want only after its reset, and both resets
    // seen by then clear the shadow's flag.
    if (ring_in_reset) begin
      want_waiting = 1'b1;
      hs_unsure_until = 1.0e12;
    end else begin
      core_wants_set();
    end
  endfunction

  function automatic void core_wants_set();
    if (ring_m.shadow_valid && ring_m.shadow_valid_known) begin
      transit_active = 1'b1;
      transit_maybe = 1'b0;
      transit_set = ring_m.shadow_set();
      transit_end = $realtime + 120.0;
      // The reset held the acknowledge low, so the request is still up and
      // the core copies it at the first edge out of reset.
      if (request_held) transit_end = $realtime + 5.0;
      hs_unsure_until = $realtime + 170.0;
    end else if (hs_unsure_until > 1.0e11 || hs_unsure_until < $realtime + 60.0) begin
      hs_unsure_until = $realtime + 60.0;
    end
    request_held = 1'b0;
  endfunction

  function automatic void deliver_transit();
    transit_active = 1'b0;
    $display("NOTE set reaches the core's pending register at %0t (transfer %0d, D1 %0d, D2 %0d)%s", $realtime,
             models[0].t_now, transit_set.d1, transit_set.d2, transit_maybe ? ", outcome open" : "");
    if (transit_maybe) begin
      core_model with_new = models[0].copy();
      with_new.set_arrives(transit_set);
      models.push_back(with_new);
      candidate_forks++;
      transit_maybe = 1'b0;
    end else begin
      foreach (models[i]) models[i].set_arrives(transit_set);
    end
  endfunction

  always @(negedge clk) begin : core_side
    seen_t      seen;
    bit         in_reset_next;
    bit         xfer_next;
    bit         v;
    bit         fs;
    bit [7:0]   scale;
    bit [6*LANES-1:0] data;
    bit [LANES-1:0] dec1;
    bit [LANES-1:0] dec2;
    bit [LANES-1:0] dec1_driven;
    bit         now_stall;
    bit         rst_drive;

    // Seeded twice: $urandom(seed) in the main process reseeds the single
    // generator of the two-state simulator, srandom the per-process ones of
    // the four-state simulator.
    if (!core_side_seeded) begin
      process self;
      self = process::self();
      self.srandom(seed + 1);
      core_side_seeded = 1'b1;
    end

    cycle++;
    rst_edge3 = rst_edge2;
    rst_edge2 = rst_edge1;
    rst_edge1 = rst_n;
    if (core_rst_pulse > 0) begin
      rst_drive = 1'b0;
      core_rst_pulse--;
    end else begin
      rst_drive = !core_rst_request;
    end

    // test_mode bypasses the reset synchronizers
    in_reset_now = test_mode ? !rst_edge1 : !rst_edge3;
    in_reset_next = test_mode ? !rst_drive : !rst_edge2;
    xfer_next = !in_reset_next && !stall && (reset_acted || in_reset_now);

    seen = {llr1_valid, llr1_fs, llr1_data, llr2_valid, llr2_fs, llr2_data, llr3_valid, llr3_fs, llr3_data};
    if (in_reset_now) reset_acted = 1'b1;
    if (reset_acted) begin
      if (in_reset_now) begin
        if (seen.v1 !== 1'b0 || seen.v2 !== 1'b0 || seen.v3 !== 1'b0)
          fail($sformatf("test=%s cycle=%0d valid in reset: %b %b %b", test_name, cycle, seen.v1, seen.v2, seen.v3));
      end else if (!xfer_now && seen_before) begin
        hold_checks++;
        if (seen !== last_seen)
          fail($sformatf("test=%s cycle=%0d outputs changed at an edge without transfer", test_name, cycle));
      end
      if (scan_out !== 9'h000) fail($sformatf("test=%s cycle=%0d scan_out %b", test_name, cycle, scan_out));
    end
    last_seen = seen;
    seen_before = reset_acted;

    if (in_reset_next && !in_reset_now) core_reset_begins();
    if (!in_reset_next && in_reset_now) begin
      core_reset_ends();
      core_bits_defined = 1'b1;
    end
    if (transit_active && $realtime >= transit_end) deliver_transit();

    dec1 = $urandom;
    dec2 = $urandom;
    dec1_driven = dec1;
    if (xfer_next) begin
      llr_out_t e1 [$];
      llr_out_t e2 [$];
      llr_out_t e3 [$];
      bit keep [$];
      int kept;
      int transfer;
      e1.delete();
      e2.delete();
      e3.delete();
      keep.delete();
      kept = 0;
      transfer = models[0].t_now;

      make_sample(v, fs, scale, data);
      if (inject == "decision" && !injected && models[0].decision1_due() && models[0].live
          && transfers > 3000) begin
        int lane;
        lane = $urandom_range(0, LANES - 1);
        dec1_driven[lane] = !dec1_driven[lane];
        injected = 1'b1;
        $display("NOTE injected a flipped level-1 decision at cycle %0d transfer %0d", cycle + 1, transfer);
      end
      foreach (models[i]) begin
        llr_out_t o1;
        llr_out_t o2;
        llr_out_t o3;
        models[i].step(v, fs, scale, data, dec1, dec2, o1, o2, o3);
        e1.push_back(o1);
        e2.push_back(o2);
        e3.push_back(o3);
        keep.push_back(agrees(o1, seen.v1, seen.f1, seen.d1) && agrees(o2, seen.v2, seen.f2, seen.d2)
                       && agrees(o3, seen.v3, seen.f3, seen.d3));
        if (keep[i]) kept++;
      end

      // the error is taken at the rising edge that follows
      if (models[0].error_taken) begin
        ignored_fs++;
        errors_taken++;
        last_error_at = $realtime + clock_low_ns;
        error_times.push_back(last_error_at);
        fs_check.error(last_error_at);
      end

      if (models.size() > 1 && kept == 1) begin
        for (int i = models.size() - 1; i >= 0; i--) begin
          if (!keep[i]) begin
            models.delete(i);
            e1.delete(i);
            e2.delete(i);
            e3.delete(i);
          end
        end
        if (e1[0].valid && e1[0].fs) begin
          if (models[0].level1_set == transit_set) outcome_new++;
          else outcome_old++;
        end
      end else if (kept == 0 || models.size() == 1) begin
        if (models.size() > 1) begin
          while (models.size() > 1) void'(models.pop_back());
        end
        report(1, cycle + 1, transfer, e1[0], seen.v1, seen.f1, seen.d1);
        report(2, cycle + 1, transfer, e2[0], seen.v2, seen.f2, seen.d2);
        report(3, cycle + 1, transfer, e3[0], seen.v3, seen.f3, seen.d3);
      end
      if (e1[0].valid) checked[1]++;
      if (e2[0].valid) checked[2]++;
      if (e3[0].valid) begin
        checked[3]++;
        if (models[0].symbols[e3[0].symbol % DEPTH].new_set) new_set_checked3++;
      end
      if (transfer >= trace_from && transfer <= trace_to)
        $display("TRACE transfer %0d cycle %0d: valid %0d fs %0d scale %0d, pending %0d live %0d, llr1 %0d/%0d, llr2 %0d/%0d, llr3 %0d/%0d",
                 transfer, cycle + 1, v, fs, scale, models[0].pending_valid, models[0].live,
                 e1[0].valid, seen.v1, e2[0].valid, seen.v2, e3[0].valid, seen.v3);
      if (stall_after_apply >= 0 && models[0].live && !models[0].pending_valid && models[0].flights.size() > 0
          && models[0].flights[$].id >= stall_after_set
          && models[0].flights[$].t_fs + stall_after_apply <= transfer && (stall_after_fs || !(v && fs))) begin
        stall_force = 1'b1;
        stall_after_apply = -1;
      end
      measure(cycle + 1, seen, v, fs);
      flush_notes();
      transfers++;
    end else begin
      v = 1'($urandom);
      fs = 1'($urandom);
      scale = 8'($urandom);
      data = {$urandom, $urandom};
      if (reset_fs_junk && (in_reset_next || in_reset_now)) begin
        v = 1'b1;
        fs = 1'b1;
      end
    end

    smp_valid = v;
    smp_fs = fs;
    smp_scale = scale;
    smp_data = data;
    dec1_bits = dec1_driven;
    dec2_bits = dec2;
    now_stall = next_stall();

    // The pending set may be sampled at the transfer after a frame start, so
    // that transfer follows at once while a set can reach the core.
    if (xfer_next && v && fs && (ring_programming || transit_active)) now_stall = 1'b0;
    record_stall(now_stall);
    stall = now_stall;
    rst_n = rst_drive;
    xfer_now = xfer_next;
    if (core_bits_defined) track_core_bits();
  end

  // RING SIDE
  bit       ring_edge1 = 1'b1;
  bit       ring_edge2 = 1'b1;
  bit       ring_edge3 = 1'b1;
  bit       core_in_ring1 = 1'b1;
  bit       core_in_ring2 = 1'b1;
  bit       core_in_ring3 = 1'b1;
  bit       ring_reset_acted = 1'b0;
  int       both_sampled = 0;
  int       both_sampled_most = 0;
  int       both_edges = 0;
  bit [7:0] captured_status;
  bit [7:0] captured_known;
  int       updates_accepted = 0;
  int       updates_refused = 0;

  // Every captured status byte must be shifted out to be judged.
  function automatic void status_unseen(string cause);
    fail($sformatf("test=%s bench sequence: the status byte of the capture at %0.3f ns was lost to %s before it was shifted out",
                   test_name, fs_check.capture_real, cause));
    fs_check.resolve_unseen();
  endfunction

  typedef enum int {IDLE, BUSY, UNSURE} handshake_t;

  function automatic handshake_t handshake_state();
    realtime now = $realtime;
    if (now > hs_busy_from && now <= hs_busy_to) return BUSY;
    if (now < hs_unsure_until) return UNSURE;
    return IDLE;
  endfunction

  always @(posedge ring_clk) begin : ring_side
    bit in_reset;
    bit core_in_reset;
    ring_edge3 = ring_edge2;
    ring_edge2 = ring_edge1;
    ring_edge1 = ring_rst_n;
    core_in_ring3 = core_in_ring2;
    core_in_ring2 = core_in_ring1;
    core_in_ring1 = rst_n;
    in_reset = test_mode ? !ring_edge1 : !ring_edge3;
    core_in_reset = test_mode ? !core_in_ring1 : !core_in_ring3;

    // BOTH RESETS
    // The overlap is counted in edges that sample both ports low. Fewer
    // than four may or may not clear fs_close, and both outcomes pass.
    if (!ring_edge1 && !core_in_ring1) both_sampled++;
    else both_sampled = 0;
    if (both_sampled > both_sampled_most) both_sampled_most = both_sampled;
    if (in_reset && core_in_reset) begin
      both_edges++;
      fs_check.both_seen($realtime);
    end else if (both_edges > 0) begin
      fs_check.both_end(both_sampled_most >= BOTH_RESETS_LEAST);
      $display("NOTE ring saw both resets at %0d edges, %0d sampled low together%s", both_edges, both_sampled_most,
               both_sampled_most >= BOTH_RESETS_LEAST ? "" : ", fs_close may keep its value");
      both_edges = 0;
      both_sampled_most = both_sampled;
    end
    if (ring_update) begin
      programming_left = 1;
    end else if (programming_left > 0) begin
      programming_left--;
      if (programming_left == 0) ring_programming = 1'b0;
    end

    if (in_reset) begin
      if (!ring_in_reset) begin
        ring_cut = ($realtime < hs_unsure_until) || handshake_state() == BUSY;
        if (transit_active) transit_maybe = 1'b1;
      end
      hs_busy_from = -1.0;
      hs_busy_to = -1.0;
      if (fs_check.capture_open) status_unseen("a ring reset");
      ring_m.ring_reset();
      request_held = 1'b0;
      if (core_in_reset) ring_m.clear_shadow_valid();
      ring_reset_acted = 1'b1;
    end else begin
      bit accept;
      accept = 1'b0;
      if (ring_in_reset && ring_cut) begin
        if (hs_unsure_until < $realtime + 100.0) hs_unsure_until = $realtime + 100.0;
        ring_cut = 1'b0;
      end
      if (ring_in_reset && want_waiting) begin
        want_waiting = 1'b0;
        core_wants_set();
      end
      if (ring_update) begin
        handshake_t state;
        state = handshake_state();
        if (state == UNSURE)
          fail($sformatf("test=%s bench sequence: ring_update at %0t while the handshake state is not predictable",
                         test_name, $realtime));
        accept = (state == IDLE);
        if (accept) updates_accepted++;
        else updates_refused++;
        $display("NOTE ring_update at %0t %s", $realtime, accept ? "taken" : "refused");
      end
      if (ring_capture) begin
        bit [7:0] known;
        bit fs_known;
        bit fs_value;
        known = core_known_mask();
        if (fs_check.capture_open) status_unseen("a later capture");
        fs_check.capture($realtime, fs_known, fs_value);
        captured_status = {2'b00, ring_m.shadow_valid, core_bits[4], core_bits[3], ring_m.refused,
                           ring_m.clamped, fs_value};
        captured_known = {2'b11, ring_m.shadow_valid_known, known[4], known[3], 2'b11, fs_known};
      end
      ring_m.clock_edge(ring_shift, ring_update, ring_capture, ring_in, accept, core_bits, core_known_mask());
      // A core in reset takes the set after its reset, through want.
      if (ring_update && accept) begin
        hs_busy_from = $realtime;
        hs_busy_to = $realtime + 30.5;
        hs_unsure_until = $realtime + 90.5;
        if (in_reset_now || core_rst_request || core_rst_pulse > 0) begin
          hs_unsure_until = 1.0e12;
          request_held = in_reset_now;
        end else begin
          transit_active = 1'b1;
          transit_maybe = 1'b0;
          transit_set = ring_m.shadow_set();
          transit_end = $realtime + transit_ns;
        end
      end
    end
    ring_in_reset = in_reset;
  end

  always @(negedge ring_clk) begin : ring_check
    if (ring_reset_acted) begin
      logic [7:0] seen;
      bit [7:0] mask;
      seen = ring_out;
      mask = ring_m.chain_known[0];
      if ((((seen ^ ring_m.chain[0]) & mask) != 0) || $isunknown(seen & mask))
        fail($sformatf("test=%s ring_out at %0t expected %h (known %h) seen %h", test_name, $realtime,
                       ring_m.chain[0], mask, seen));
      if (mask != 8'h00) ring_bytes_checked++;

      // fs_close of the last capture, once its byte reaches address 0
      if (ring_m.status_at == 0 && fs_check.capture_open) begin
        if ($isunknown(seen[0])) begin
          fail($sformatf("test=%s fs_close of the capture at %0.3f ns is unknown (%b)", test_name,
                         fs_check.capture_real, seen[0]));
          fs_check.resolve_unseen();
        end else begin
          string why;
          why = fs_check.observe(seen[0]);
          if (why != "") fail($sformatf("test=%s status checker: %s", test_name, why));
        end
      end
    end
  end

  // RING COMMANDS
  task automatic ring_cycle(bit shift, bit update, bit capture, bit [7:0] data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_update = update;
    ring_capture = capture;
    ring_in = data;
  endtask

  task automatic ring_idle(int count);
    repeat (count) ring_cycle(1'b0, 1'b0, 1'b0, 8'($urandom));
  endtask

  function automatic bit [7:0] set_byte(param_set_t p, int address, bit [6:0] junk9, bit [6:0] junk11);
    case (address)
      8: return p.d1[7:0];
      9: return {junk9, p.d1[8]};
      10: return p.d2[7:0];
      11: return {junk11, p.d2[8]};
      12: return 8'($urandom);
      default: return p.prior[address];
    endcase
  endfunction

  task automatic ring_write(param_set_t p, bit [6:0] junk9 = 7'h00, bit [6:0] junk11 = 7'h00);
    ring_programming = 1'b1;
    for (int address = 0; address < 13; address++) ring_cycle(1'b1, 1'b0, 1'b0, set_byte(p, address, junk9, junk11));
  endtask

  task automatic wait_ring_idle();
    while (handshake_state() != IDLE || ring_in_reset) @(negedge ring_clk);
  endtask

  task automatic program_set(param_set_t p, bit [6:0] junk9 = 7'h00, bit [6:0] junk11 = 7'h00);
    wait_ring_idle();
    ring_write(p, junk9, junk11);
    ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
    ring_idle(1);
  endtask

  // Captures and shifts the chain out; the ring monitor compares every byte.
  task automatic ring_read(bit status_known = 1'b1);
    ring_cycle(1'b0, 1'b0, 1'b1, 8'($urandom));
    read_out(status_known);
  endtask

  // Shifts out the chain of a capture at the edge just set up.
  task automatic read_out(bit status_known = 1'b1);
    ring_cycle(1'b1, 1'b0, 1'b0, 8'($urandom));
    status_reads++;
    if (status_known && captured_known[7:1] != 7'h7f)
      fail($sformatf("test=%s bench sequence: status captured at %0t with unsettled bits %b",
                     test_name, $realtime, ~captured_known));
    repeat (11) ring_cycle(1'b1, 1'b0, 1'b0, 8'($urandom));
    ring_idle(1);
  endtask

  // fs_close enters an expectation only where the crossing bounds fix it.
  task automatic expect_status(bit [7:0] expected, string what);
    if (!captured_known[0])
      fail($sformatf("test=%s bench sequence: fs_close not settled for %s", test_name, what));
    else if (captured_status != expected)
      fail($sformatf("test=%s bench expectation %s: status %h, model %h", test_name, what, expected, captured_status));
    else
      $display("NOTE status %h (%s) at %0t", captured_status, what, $realtime);
  endtask

  // the sticky bits alone: refused, clamped, fs_close
  task automatic expect_sticky(bit [2:0] expected, string what);
    if (!captured_known[0])
      fail($sformatf("test=%s bench sequence: fs_close not settled for %s", test_name, what));
    else if (captured_status[2:0] != expected)
      fail($sformatf("test=%s bench expectation %s: sticky bits %b, model %b", test_name, what, expected,
                     captured_status[2:0]));
    else
      $display("NOTE sticky bits %b (%s) at %0t", captured_status[2:0], what, $realtime);
  endtask

  // RESETS
  // rst_n low at exactly length rising edges of clk
  task automatic core_reset(int length);
    @(negedge clk);
    core_rst_pulse = length;
    while (core_rst_pulse > 0) @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  // ring_rst_n low at exactly length rising edges of ring_clk. The next
  // ring command acts at the first edge out of reset.
  task automatic ring_reset(int length);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  task automatic power_up(int ring_cycles);
    core_rst_request = 1'b1;
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    core_rst_request = 1'b0;
    repeat (4) @(negedge ring_clk);
  endtask

  // WAITS
  task automatic wait_transfers(int count);
    longint target = transfers + count;
    while (transfers < target) @(negedge clk);
  endtask

  task automatic wait_transit();
    @(negedge clk);
    while (transit_active) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_applied(int limit = 20000);
    longint start = transfers;
    wait_transit();
    while (models.size() != 1 || models[0].pending_valid) begin
      @(negedge clk);
      if (transfers - start > limit) begin
        fail($sformatf("test=%s bench sequence: pending set not applied after %0d transfers", test_name, limit));
        return;
      end
    end
  endtask

  task automatic wait_live();
    while (models.size() != 1 || !models[0].live) @(negedge clk);
  endtask

  task automatic traffic(int gap, int min_length, int max_length);
    gap_pct = gap;
    frame_min = min_length;
    frame_max = max_length;
    frames_on = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic stalls(int start_per_mille, int long_pct);
    stall_pct = start_per_mille;
    stall_long_pct = long_pct;
  endtask

  task automatic drain(int count);
    traffic_on = 1'b0;
    stalls(0, 0);
    wait_transfers(count);
  endtask

  // TESTS
  task automatic test_workload(int latency, int steady);
    param_set_t p = random_set(latency, latency);
    figures_allowed = 1'b1;
    figure_d1 = latency;
    figure_d2 = latency;
    power_up(8);
    program_set(p);
    wait_transit();
    measure_on = 1'b1;
    traffic(0, 200, 600);
    wait_live();
    wait_transfers(steady);
    traffic_on = 1'b0;
    wait_transfers(2 * latency + 60);
    measure_on = 1'b0;
    $display("FIGURE workload_end_ns %0.3f", $realtime);
  endtask

  task automatic test_stalls(int d1, int d2);
    power_up(6);
    program_set(random_set(d1, d2));
    wait_transit();
    traffic(8, 3, 80);
    stalls(40, 25);
    wait_live();
    wait_transfers(3000);
    program_set(random_set(d1, d2));
    wait_applied();
    traffic(0, 2, 40);
    wait_transfers(2500);
    drain(d1 + d2 + 40);
    for (int parity = 0; parity < 2; parity++)
      for (int bin = 0; bin < 4; bin++)
        if (stall_bins[parity][bin] < 3)
          fail($sformatf("test=%s stall coverage: parity %0d length class %0d reached %0d times",
                         test_name, parity, bin, stall_bins[parity][bin]));
    $display("NOTE stall starts by transfer parity and length 1/2/3-8/9+: even %0d %0d %0d %0d, odd %0d %0d %0d %0d",
             stall_bins[0][0], stall_bins[0][1], stall_bins[0][2], stall_bins[0][3],
             stall_bins[1][0], stall_bins[1][1], stall_bins[1][2], stall_bins[1][3]);
  endtask

  task automatic test_frames();
    power_up(6);
    program_set(random_set(64, 80));
    wait_transit();
    traffic(0, 2, 2);
    wait_live();
    wait_transfers(300);
    for (int round = 0; round < 8; round++) begin
      int d2 = (round == 5) ? 64 : 80;
      int d1 = (round == 6) ? 70 : 64;
      case (round % 3)
        0: traffic(0, 2, 2);
        1: traffic(0, 2, 6);
        default: traffic(3, 3, 30);
      endcase
      program_set(random_set(d1, d2));
      wait_applied();
      wait_transfers(40);
      burst_request = (round % 2 == 0) ? 2 : 3;
      wait_transfers(140);
    end
    // sets in consecutive frames of two transfers: the core is stalled
    // while the second set is shifted in, from a transfer that carries no
    // frame start
    for (int round = 0; round < 4; round++) begin
      traffic(0, 2, 2);
      stall_after_set = models[0].next_set_id;
      stall_after_apply = 1 + 2 * (round % 2);
      program_set(random_set(64, 80));
      wait_applied();
      while (!stall_force) @(negedge clk);
      program_set(random_set(64, 80));
      wait_transit();
      stall_force = 1'b0;
      wait_applied();
      wait_transfers(200);
    end
    // second set 56 to 86 transfers after the first, around the transfers
    // where the queues push and pop at once, then with a longer D2 so that
    // the two queues turn around at different spacings
    for (int round = 0; round < 62; round++) begin
      int spacing = (round < 31) ? 56 + round : 72 + round;
      int d2 = (round < 31) ? 64 : 100;
      traffic(0, 400, 400);
      stall_after_set = models[0].next_set_id;
      stall_after_apply = spacing - 1;
      program_set(random_set(64, d2));
      wait_applied();
      while (!stall_force) @(negedge clk);
      program_set(random_set(64, d2));
      wait_transit();
      frame_left = 0;
      stall_force = 1'b0;
      wait_applied();
      if (models[0].flights.size() < 2 || models[0].flights[$].t_fs - models[0].flights[$ - 1].t_fs != spacing)
        fail($sformatf("test=%s bench sequence: second set not at spacing %0d", test_name, spacing));
      wait_transfers(210);
    end
    drain(200);
    if (new_set_checked3 < 16)
      fail($sformatf("test=%s only %0d set changes checked at level 3", test_name, new_set_checked3));
    if (ignored_fs < 6) fail($sformatf("test=%s only %0d ignored frame starts", test_name, ignored_fs));
  endtask

  // A set arrives while the core is stalled, the stall starting 0 to 3
  // transfers after the frame start that applied the set before it. With
  // frames of two transfers, offsets 0 and 2 stall right after a frame start.
  task automatic test_set_in_stall(int d1_second);
    power_up(6);
    program_set(random_set(64, 80));
    wait_transit();
    traffic(0, 2, 2);
    wait_live();
    wait_transfers(300);
    stall_after_fs = 1'b1;
    for (int round = 0; round < 8; round++) begin
      stall_after_set = models[0].next_set_id;
      stall_after_apply = round % 4;
      program_set(random_set(64, 80));
      wait_applied();
      while (!stall_force) @(negedge clk);
      program_set(random_set(round < 4 ? 64 : d1_second, 80));
      wait_transit();
      stall_force = 1'b0;
      wait_applied();
      wait_transfers(400);
    end
    drain(300);
  endtask

  task automatic test_ring();
    param_set_t a = random_set(10, 511);
    param_set_t b = random_set(64, 500);
    param_set_t c = random_set(200, 100);
    power_up(6);
    ring_idle(6);
    ring_read();
    expect_status(8'h00, "after power-up");

    // clamping, junk above the latency MSBs, refused update
    wait_ring_idle();
    ring_write(a, 7'h55, 7'h2a);
    ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
    ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
    ring_idle(12);
    wait_transit();
    ring_idle(6);
    ring_read();
    expect_status(8'h36, "clamped, refused, pending, shadow valid");
    if (ring_m.shadow_set().d1 != 64 || ring_m.shadow_set().d2 != 500)
      fail($sformatf("test=%s model shadow latencies %0d %0d", test_name, ring_m.shadow_set().d1, ring_m.shadow_set().d2));

    // traffic at the clamped latencies
    traffic(4, 10, 90);
    wait_live();
    wait_transfers(1400);
    ring_read();
    expect_status(8'h28, "live, clamped and refused cleared by the last capture");
    burst_request = 2;
    wait_transfers(300);
    ring_read();
    expect_status(8'h29, "fs_close");

    // update and capture at one edge swap shadow and chain
    wait_ring_idle();
    ring_write(b);
    ring_cycle(1'b0, 1'b1, 1'b1, 8'($urandom));
    ring_cycle(1'b1, 1'b0, 1'b0, 8'($urandom));
    repeat (11) ring_cycle(1'b1, 1'b0, 1'b0, 8'($urandom));
    ring_idle(1);
    wait_applied();
    wait_transfers(700);

    // shift and capture at one edge: the capture wins
    ring_cycle(1'b1, 1'b0, 1'b1, 8'($urandom));
    repeat (12) ring_cycle(1'b1, 1'b0, 1'b0, 8'($urandom));
    ring_idle(6);

    // a ring reset clears the ring's sticky bits only
    ring_reset(4);
    ring_idle(1);
    ring_read();
    expect_status(8'h28, "after ring reset");

    program_set(c);
    wait_applied();
    wait_transfers(900);
    ring_read();
    expect_status(8'h28, "new set live");

    // A frame start applies the set while the request is still high. The
    // copy is taken 17 ns after the update edge, two ring_clk edges before
    // the ring can see the acknowledge, and must not be repeated.
    fs_block = 1'b1;
    transit_ns = 17.0;
    program_set(random_set(200, 100));
    wait_transit();
    fs_once = 1'b1;
    while (fs_once) @(negedge clk);
    transit_ns = 40.0;
    ring_idle(30);
    ring_read();
    expect_status(8'h28, "set applied while the handshake was under way");
    fs_block = 1'b0;
    wait_transfers(600);
    drain(400);
    if (updates_refused != 1) fail($sformatf("test=%s %0d refused updates, expected 1", test_name, updates_refused));
  endtask

  task automatic test_resets();
    power_up(6);
    program_set(random_set(64, 80));
    wait_transit();
    traffic(5, 10, 60);
    stalls(10, 10);
    wait_live();
    wait_transfers(600);

    // core reset alone, two frame starts right after it
    stalls(0, 0);
    after_reset_fs = 2;
    core_reset(4);
    after_reset_fs = 0;
    wait_live();
    wait_transfers(400);
    ring_idle(6);
    ring_read();
    expect_status(8'h29, "double frame start after a core reset");

    // ring reset alone in traffic, capture in its first cycle
    stalls(10, 10);
    wait_ring_idle();
    ring_reset(4);
    ring_cycle(1'b0, 1'b0, 1'b1, 8'($urandom));
    ring_cycle(1'b1, 1'b0, 1'b0, 8'($urandom));
    repeat (11) ring_cycle(1'b1, 1'b0, 1'b0, 8'($urandom));
    ring_idle(1);
    if (captured_known != 8'hff) fail($sformatf("test=%s status after the ring reset not settled", test_name));
    expect_status(8'h28, "capture in the first cycle after a ring reset");
    wait_transfers(300);

    // frame starts offered during a core reset and one right after it set
    // no fs_close
    reset_fs_junk = 1'b1;
    after_reset_fs = 1;
    core_reset(6);
    reset_fs_junk = 1'b0;
    after_reset_fs = 0;
    wait_live();
    wait_transfers(300);
    ring_idle(6);
    ring_read();
    expect_status(8'h28, "no frame-start error from a core reset");

    // stall held high across a core reset
    stalls(0, 0);
    @(negedge clk);
    stall_force = 1'b1;
    repeat (7) @(negedge clk);
    core_reset(5);
    repeat (20) @(negedge clk);
    stall_force = 1'b0;
    stalls(10, 10);
    wait_live();
    wait_transfers(400);

    // stall held high across a core reset until the ring has sent the set
    // again, with a frame start on the port at the first edge after the
    // reset: that edge is no transfer, so nothing is taken before the stall
    // ends
    stalls(0, 0);
    @(negedge clk);
    stall_force = 1'b1;
    repeat (7) @(negedge clk);
    reset_fs_junk = 1'b1;
    core_reset(5);
    repeat (400) @(negedge clk);
    reset_fs_junk = 1'b0;
    stall_force = 1'b0;
    stalls(10, 10);
    wait_live();
    wait_transfers(400);

    // ring reset alone, a new set shifted in from its first cycle
    wait_ring_idle();
    ring_reset(4);
    ring_write(random_set(90, 64));
    ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
    ring_idle(1);
    wait_applied();
    wait_transfers(500);

    // test mode: the resets act at the first edge that samples them low
    stalls(0, 0);
    wait_ring_idle();
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    core_reset(4);
    wait_live();
    wait_transfers(200);

    // both resets at one ring_clk edge clear the shadow flag in test mode
    wait_ring_idle();
    @(negedge ring_clk);
    core_rst_request = 1'b1;
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_request = 1'b0;
    ring_idle(8);
    ring_read();
    expect_status(8'h00, "both resets for one edge in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    program_set(random_set(64, 80));
    wait_applied();
    wait_transfers(300);
    drain(300);
  endtask

  // Both resets for exactly four ring_clk edges, the core's held a little
  // longer so that the two overlap for all four.
  task automatic both_resets_with_update(param_set_t p, int offset);
    int update_at = 13;
    int start = update_at + offset;
    wait_ring_idle();
    ring_programming = 1'b1;
    for (int i = 0; i < 32; i++) begin
      @(negedge ring_clk);
      ring_shift = (i < 13);
      ring_update = (i == update_at);
      ring_capture = 1'b0;
      ring_in = (i < 13) ? set_byte(p, i, 7'h00, 7'h00) : 8'($urandom);
      if (i == start) begin
        ring_rst_n = 1'b0;
        core_rst_request = 1'b1;
      end
      if (i == start + 4) ring_rst_n = 1'b1;
      if (i == start + 5) core_rst_request = 1'b0;
    end
    ring_shift = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_reset_with_update(param_set_t p, int offset);
    int update_at = 13;
    int start = update_at + offset;
    wait_ring_idle();
    ring_programming = 1'b1;
    for (int i = 0; i < 32; i++) begin
      @(negedge ring_clk);
      ring_shift = (i < 13);
      ring_update = (i == update_at);
      ring_capture = 1'b0;
      ring_in = (i < 13) ? set_byte(p, i, 7'h00, 7'h00) : 8'($urandom);
      if (i == start) ring_rst_n = 1'b0;
      if (i == start + 4) ring_rst_n = 1'b1;
    end
    ring_shift = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic test_reset_sweep();
    power_up(4);
    program_set(random_set(64, 64));
    wait_transit();
    traffic(0, 10, 40);
    wait_live();
    wait_transfers(300);
    for (int offset = -2; offset <= 8; offset++) begin
      both_resets_with_update(random_set(64, 64), offset);
      ring_idle(12);
      wait_ring_idle();
      ring_read();
      expect_status(8'h00, $sformatf("both resets at update offset %0d", offset));
      wait_transfers(100);
      if (models[0].live) fail($sformatf("test=%s live after both resets", test_name));
      program_set(random_set(64, 64));
      wait_applied();
      wait_transfers(200);
    end
    for (int offset = 0; offset <= 8; offset++) begin
      ring_reset_with_update(random_set(64, 64), offset);
      ring_idle(12);
      wait_transit();
      frame_left = 0;
      wait_transfers(120);
      if (models.size() != 1)
        fail($sformatf("test=%s could not tell the old set from the new one after ring reset offset %0d",
                       test_name, offset));
      wait_applied();
      wait_transfers(100);
    end
    // core reset alone across a transfer: the shadow comes back through want
    for (int offset = 0; offset < 32; offset += 2) begin
      param_set_t p = random_set(64, 64);
      wait_ring_idle();
      ring_write(p);
      ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
      ring_cycle(1'b0, 1'b0, 1'b0, 8'($urandom));
      repeat (offset) @(negedge clk);
      core_reset(4);
      wait_applied();
      if (models[0].level1_set != p)
        fail($sformatf("test=%s core reset %0d cycles into a transfer: the shadow did not come back", test_name, offset));
      wait_transfers(150);
    end
    drain(200);
    $display("NOTE ring reset across a transfer: %0d forks, core ended with the new set %0d times, old %0d",
             candidate_forks, outcome_new, outcome_old);
  endtask

  task automatic test_latency();
    power_up(6);
    program_set(random_set(500, 500));
    wait_transit();
    traffic(0, 40, 120);
    wait_live();
    wait_transfers(1200);

    // 500 to 64, then a prior change while the first is in flight. The core
    // is stalled while the ring shifts so that both stay in flight.
    program_set(random_set(64, 500));
    traffic(0, 4, 12);
    wait_applied();
    stall_force = 1'b1;
    program_set(random_set(64, 500));
    wait_transit();
    stall_force = 1'b0;
    wait_applied();
    stall_force = 1'b1;

    // a third set waits at frame starts while two are in flight
    program_set(random_set(500, 500));
    wait_transit();
    stall_force = 1'b0;
    wait_transfers(60);
    ring_idle(2);
    ring_read();
    expect_status(8'h38, "set pending while two are in flight");
    if (!models[0].pending_valid) fail($sformatf("test=%s third set applied with two in flight", test_name));
    traffic(0, 40, 120);
    wait_applied();
    wait_transfers(1200);

    // D2 alone changes
    program_set(random_set(500, 64));
    wait_applied();
    wait_transfers(700);

    // a set whose frames are all dropped at level 2
    program_set(random_set(64, 64));
    wait_transit();
    traffic(0, 4, 8);
    wait_applied();
    stall_force = 1'b1;
    program_set(random_set(500, 64));
    wait_transit();
    stall_force = 1'b0;
    wait_applied();
    traffic(0, 40, 120);
    wait_transfers(1300);
    drain(1100);
    if (models[0].drop_count2 < 100 || models[0].drop_count3 < 100)
      fail($sformatf("test=%s drains too small: %0d at level 2, %0d at level 3", test_name,
                     models[0].drop_count2, models[0].drop_count3));
  endtask

  task automatic test_restore();
    param_set_t late;
    power_up(6);
    program_set(random_set(64, 64));
    wait_transit();
    program_set(random_set(120, 90));
    wait_transit();
    traffic(3, 10, 80);
    wait_live();
    wait_transfers(600);

    // core reset, then a new set before the first frame start
    fs_block = 1'b1;
    core_reset(4);
    wait_transit();
    repeat (30) @(negedge ring_clk);
    late = random_set(200, 64);
    program_set(late);
    wait_transit();
    fs_block = 1'b0;
    wait_applied();
    if (models[0].level1_set != late) fail($sformatf("test=%s newest set did not apply", test_name));
    wait_transfers(800);

    // ring reset, later a core reset alone: the set comes back
    ring_reset(5);
    ring_idle(4);
    ring_read();
    expect_status(8'h28, "ring reset keeps the shadow flag");
    wait_transfers(300);
    core_reset(6);
    wait_live();
    if (models[0].level1_set != late) fail($sformatf("test=%s set did not come back after the core reset", test_name));
    wait_transfers(800);

    // both resets clear the shadow flag, then a set is written while the
    // core is still in reset and must apply at the first frame start after it
    wait_ring_idle();
    @(negedge ring_clk);
    core_rst_request = 1'b1;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_idle(4);
    late = random_set(90, 70);
    ring_write(late);
    ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
    ring_idle(1);
    repeat (12) @(negedge clk);
    core_rst_request = 1'b0;
    repeat (4) @(negedge clk);
    wait_applied();
    if (models[0].level1_set != late) fail($sformatf("test=%s set written in a core reset did not apply", test_name));
    wait_transfers(600);
    drain(400);
  endtask

  task automatic test_mixed();
    int latencies [6] = '{64, 77, 128, 255, 500, 10};
    power_up(6);
    program_set(random_set(latencies[$urandom_range(0, 4)], latencies[$urandom_range(0, 4)]));
    wait_transit();
    traffic(5, 2, 60);
    stalls(20, 20);
    wait_live();
    for (int round = 0; round < 24; round++) begin
      case ($urandom_range(0, 4))
        0: traffic(0, 2, 4);
        1: traffic(10, 5, 100);
        2: traffic(30, 20, 200);
        default: traffic(2, 2, 30);
      endcase
      stalls($urandom_range(0, 60), $urandom_range(0, 50));
      if ($urandom_range(0, 2) == 0) burst_request = $urandom_range(2, 3);
      program_set(random_set(latencies[$urandom_range(0, 5)], latencies[$urandom_range(0, 5)]));
      wait_transfers($urandom_range(100, 700));
    end

    // Near-tie priors: with N(3) = N(1) + 1, M(-1) is M(-5) + 2 at y = -12
    // for every scale, the closest two metrics of one bit value can come
    // without being equal. With these priors every even scale up to 120
    // puts that difference where the rounding of the LLR turns on it.
    begin
      param_set_t tie = random_set(64, 64);
      int priors [8] = '{199, 18, 255, 19, 71, 209, 164, 237};
      for (int idx = 0; idx < 8; idx++) tie.prior[idx] = 8'(priors[idx]);
      traffic(0, 20, 60);
      program_set(tie);
      even_scales = 1'b1;
      sweep_on = 1'b1;
      wait_applied();
      wait_transfers(800);
      even_scales = 1'b0;
      sweep_on = 1'b0;
    end
    drain(1100);
  endtask

  // STATUS CROSSING SEQUENCES
  bit storm_reading = 1'b0;
  bit storm_reader_done = 1'b0;

  // Frame starts at 2 * count transfers in a row give count errors, one at
  // every second transfer.
  task automatic make_errors(int count, output realtime first, output realtime last);
    int errors_start;
    while (transit_active) @(negedge clk);
    errors_start = errors_taken;
    fs_force_left = 2 * count;
    while (errors_taken == errors_start) @(negedge clk);
    first = last_error_at;
    while (fs_force_left > 0) @(negedge clk);
    @(negedge clk);
    last = last_error_at;
  endtask

  // The first error lands clk_edges + 2 clk edges after a ring_clk edge.
  task automatic errors_after_ring_edge(int clk_edges, int count, output realtime first, output realtime last);
    while (transit_active) @(negedge clk);
    @(posedge ring_clk);
    repeat (clk_edges) @(posedge clk);
    make_errors(count, first, last);
  endtask

  // Capture at the first ring_clk edge at or after the time given, then
  // shift the chain out. The command may be set up between a falling edge
  // and the rising edge it acts at.
  task automatic capture_after(realtime at, bit status_known = 1'b0);
    while (ring_clk || ring_rise_at + ring_period_ns - $realtime < 0.1
           || ring_rise_at + ring_period_ns < at - TIME_SLACK_NS)
      @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b1;
    ring_in = 8'($urandom);
    read_out(status_known);
  endtask

  // A capture late enough to account for every error so far.
  task automatic status_settle();
    @(negedge ring_clk);
    while (ring_in_reset || fs_check.ring_time($realtime + ring_period_ns / 2.0) < fs_check.settle_time())
      @(negedge ring_clk);
    ring_read(1'b0);
    @(posedge ring_clk);
    if (!fs_check.settled())
      fail($sformatf("test=%s status checker: %0d crossing events not accounted for after the capture at %0.3f ns",
                     test_name, fs_check.unsettled(), fs_check.capture_real));
  endtask

  // clamped and refused set or not at random, fs_close too if allowed, else
  // cleared. The crossing is idle at the end.
  bit start_clamped = 1'b0;
  bit start_refused = 1'b0;

  task automatic random_sticky_state(bit fs_close_allowed);
    bit clamp = 1'($urandom);
    bit refuse = 1'($urandom);
    realtime first;
    realtime last;
    start_clamped = clamp;
    start_refused = refuse;
    if (!fs_close_allowed) status_settle();
    if (clamp || refuse) begin
      program_set(random_set(clamp ? 10 : 64, 64));
      if (refuse) begin
        ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
        ring_idle(1);
      end
      wait_applied();
    end
    if (fs_close_allowed && 1'($urandom)) make_errors(1, first, last);
    ring_idle(30);
  endtask

  // STATUS CROSSING, RING
  task automatic test_ring_status();
    int first_reads [17];
    string line = "";
    realtime first;
    realtime second;
    realtime last;
    traffic(0, 60, 200);
    wait_live();
    status_settle();

    // each sticky bit is cleared by the capture that reads it
    program_set(random_set(10, 64));
    wait_applied();
    ring_idle(6);
    ring_read();
    expect_sticky(3'b010, "clamped");
    ring_read();
    expect_sticky(3'b000, "clamped cleared by the capture that read it");
    program_set(random_set(64, 64));
    ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
    ring_idle(1);
    wait_applied();
    ring_idle(6);
    ring_read();
    expect_sticky(3'b100, "refused");
    ring_read();
    expect_sticky(3'b000, "refused cleared by the capture that read it");
    make_errors(1, first, last);
    capture_after(last + 14 * ring_period_ns, 1'b1);
    expect_sticky(3'b001, "fs_close");
    ring_read();
    expect_sticky(3'b000, "fs_close cleared by the capture that read it");

    // clamped at the edge of a capture, the old value 0 and then 1
    for (int old = 0; old < 2; old++) begin
      if (old == 1) begin
        program_set(random_set(511, 64));
        wait_applied();
      end
      wait_ring_idle();
      ring_write(random_set(64, 20));
      ring_cycle(1'b0, 1'b1, 1'b1, 8'($urandom));
      read_out(1'b0);
      expect_sticky(3'(2 * old), "clamped at the edge of a capture, old value");
      wait_applied();
      ring_idle(6);
      ring_read();
      expect_sticky(3'b010, "clamped at the edge of a capture, next capture");
      ring_read();
      expect_sticky(3'b000, "clamped at the edge of a capture, cleared");
    end

    // refused at the edge of a capture, the old value 0 and then 1
    for (int old = 0; old < 2; old++) begin
      if (old == 1) begin
        program_set(random_set(64, 64));
        ring_cycle(1'b0, 1'b1, 1'b0, 8'($urandom));
        ring_idle(1);
        wait_applied();
      end
      program_set(random_set(64, 64));
      ring_cycle(1'b0, 1'b1, 1'b1, 8'($urandom));
      read_out(1'b0);
      expect_sticky(3'(4 * old), "refused at the edge of a capture, old value");
      wait_applied();
      ring_idle(6);
      ring_read();
      expect_sticky(3'b100, "refused at the edge of a capture, next capture");
      ring_read();
      expect_sticky(3'b000, "refused at the edge of a capture, cleared");
    end

    // One error, a capture 0 to 16 ring_clk cycles after it and another
    // after the longest crossing. The error falls 2 to 11 clk edges after
    // a ring_clk edge.
    foreach (first_reads[i]) first_reads[i] = 0;
    for (int phase = 0; phase < 10; phase++) begin
      for (int offset = 0; offset <= 16; offset++) begin
        errors_after_ring_edge(phase, 1, first, last);
        capture_after(first + offset * ring_period_ns);
        @(posedge ring_clk);
        first_reads[offset] += fs_check.last_read;
        capture_after(first + 14 * ring_period_ns);
        ring_idle(4);
      end
    end
    foreach (first_reads[i]) line = {line, $sformatf(" %0d:%0d", i, first_reads[i])};
    $display("NOTE first captures reading fs_close 1 out of 10, by ring_clk cycles after the error:%s", line);

    // a second error 2 transfers, 3 or 6 ring_clk cycles after the first,
    // while the first one's request is under way
    for (int gap = 0; gap < 3; gap++) begin
      for (int offset = 0; offset <= 16; offset += 2) begin
        if (gap == 0) begin
          errors_after_ring_edge(offset % 10, 2, first, second);
        end else begin
          errors_after_ring_edge(offset % 10, 1, first, last);
          repeat (3 * gap) @(posedge ring_clk);
          make_errors(1, second, last);
        end
        capture_after(second + offset * ring_period_ns);
        capture_after(second + 14 * ring_period_ns);
        ring_idle(4);
      end
    end
    drain(200);
  endtask

  // STATUS CROSSING, FRAME STARTS
  // Frame starts at every transfer, the most errors the port allows, in
  // runs of 1 to 400 errors with quiet spells between them, read by
  // captures at random spacing.
  task automatic test_error_storms();
    int errors_before = errors_taken;
    int reads_before = status_reads;
    traffic(0, 40, 160);
    wait_live();
    status_settle();
    storm_reading = 1'b1;
    storm_reader_done = 1'b0;
    fork
      begin
        while (storm_reading) begin
          ring_idle(($urandom_range(0, 3) == 0) ? $urandom_range(10, 90) : $urandom_range(0, 12));
          ring_read(1'b0);
        end
        storm_reader_done = 1'b1;
      end
    join_none
    for (int round = 0; round < 80; round++) begin
      fs_force_left = 2 * ((round % 5 == 0) ? $urandom_range(40, 400) : $urandom_range(1, 6));
      while (fs_force_left > 0) @(negedge clk);
      wait_transfers($urandom_range(0, 400));
    end
    storm_reading = 1'b0;
    while (!storm_reader_done) @(negedge ring_clk);
    status_settle();
    $display("NOTE error storms: %0d frame-start errors, %0d captures", errors_taken - errors_before,
             status_reads - reads_before);
    drain(200);
  endtask

  // STATUS CROSSING, RESETS
  task automatic wait_until(realtime at);
    if (at > $realtime) #(at - $realtime);
  endtask

  // clamped and refused alone, for captures whose fs_close only the
  // status checker can judge
  task automatic expect_ring_sticky(bit clamped, bit refused, string what);
    if (captured_status[2:1] != {refused, clamped})
      fail($sformatf("test=%s bench expectation %s: refused and clamped %b, model %b", test_name, what,
                     {refused, clamped}, captured_status[2:1]));
    else
      $display("NOTE refused and clamped %b (%s) at %0t", captured_status[2:1], what, $realtime);
  endtask

  // A frame start and then an error, the error at the first clk rising
  // edge at or after the time given. Random frame starts and stalls must be
  // off. taken is -1 when no error came.
  task automatic error_at(realtime at, output realtime taken);
    realtime armed;
    @(posedge clk);
    while ($realtime + 2.0 * period_ns < at - TIME_SLACK_NS || models[0].last_fs) @(posedge clk);
    armed = $realtime;
    fs_force_left = 2;
    while (fs_force_left > 0) @(posedge clk);
    taken = (last_error_at > armed) ? last_error_at : -1.0;
  endtask

  // rst_n low at four clk rising edges, with the ring_clk rising edge at
  // the time given in clk cycle position (0 to 3) of the pulse, so the
  // ring samples rst_n low at that edge alone.
  task automatic core_pulse_over(realtime ring_edge, int position);
    realtime low_from;
    forever begin
      @(posedge clk);
      low_from = $realtime + clock_high_ns;
      if (ring_edge - low_from <= (position + 1) * period_ns + TIME_SLACK_NS) break;
    end

    // rst_n must not rise at the ring_clk edge itself
    if (ring_edge - low_from > 4.0 * period_ns - 0.0005) begin
      @(posedge clk);
      low_from = $realtime + clock_high_ns;
    end
    if (ring_edge - low_from < 0.0005 || ring_edge - low_from > 4.0 * period_ns - 0.0005)
      fail($sformatf("test=%s bench sequence: rst_n pulse from %0.3f ns misses the ring_clk edge at %0.3f ns",
                     test_name, low_from, ring_edge));
    core_rst_pulse = 4;
  endtask

  // ring_rst_n sampled low at four ring_clk edges from the one given
  task automatic ring_reset_from(realtime first_low);
    wait_until(first_low - ring_period_ns / 2.0);
    ring_rst_n = 1'b0;
    wait_until(first_low + 3.5 * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  // RST_N ALONE
  // rst_n low for four clk edges, delay_cycles after an error. The capture
  // comes at the first ring_clk edge after the reset, or inside it.
  task automatic core_reset_in_crossing(int delay_cycles, int clk_edges, bit capture_inside);
    realtime first;
    realtime last;
    random_sticky_state(1'b1);
    errors_after_ring_edge(clk_edges, 1, first, last);
    repeat (delay_cycles) @(posedge ring_clk);
    @(posedge ring_clk);
    fork
      begin
        repeat (capture_inside ? 7 : 1) @(posedge clk);
        core_rst_pulse = 4;
      end
      ring_cycle(1'b0, 1'b0, 1'b1, 8'($urandom));
    join
    read_out(1'b0);
    expect_ring_sticky(start_clamped, start_refused,
                       capture_inside ? "capture during rst_n alone" : "capture in the first cycle after rst_n alone");
    wait_live();
    status_settle();
  endtask

  // fs_close set or clear and settled, clamped and refused at random, then
  // rst_n alone. The first capture after the reset reads the old value, and
  // one after the clear must have arrived reads 0.
  task automatic core_reset_clears_fs_close(int read_after, bit old);
    realtime first;
    realtime last;
    random_sticky_state(1'b0);
    if (old) make_errors(1, first, last);
    ring_idle(16);
    @(posedge ring_clk);
    @(posedge clk);
    core_rst_pulse = 4;
    ring_idle(read_after);
    ring_read(1'b0);
    if (read_after == 0)
      expect_sticky({start_refused, start_clamped, old}, "old fs_close in the first cycle after rst_n alone");
    else if (read_after >= 14)
      expect_sticky({start_refused, start_clamped, 1'b0},
                    $sformatf("fs_close cleared by rst_n alone, read %0d cycles after it", read_after));
    else
      expect_ring_sticky(start_clamped, start_refused, $sformatf("read %0d cycles after rst_n alone", read_after));
    wait_live();
  endtask

  // rst_n alone, with an error lead clk cycles before it (none if lead is
  // negative) and the first error after it post_clk cycles after its end.
  // The second capture comes at the bound for an error after a core reset.
  task automatic error_after_core_reset(int lead, int post_clk);
    realtime reset_edge;
    realtime pre_taken = -1.0;
    realtime post_taken = -1.0;
    status_settle();
    @(posedge ring_clk);
    reset_edge = ring_rise_at + 8 * ring_period_ns;
    fork
      if (lead >= 0) error_at(reset_edge - lead * period_ns, pre_taken);
      begin
        wait_until(reset_edge);
        @(posedge clk);
        core_rst_pulse = 4;
      end
      error_at(reset_edge + (8 + post_clk) * period_ns, post_taken);
    join
    if (post_taken < 0.0)
      fail($sformatf("test=%s bench sequence: no error after the core reset at %0.3f ns", test_name, reset_edge));
    capture_after(post_taken + $urandom_range(0, 8) * ring_period_ns);
    capture_after(post_taken + fs_check.read_after_reset);
    @(posedge ring_clk);
    $display("NOTE rst_n alone at %0.3f ns, error before it at %0.3f ns, first error after it at %0.3f ns, read at %0.3f ns: %0d",
             reset_edge, pre_taken, post_taken, fs_check.capture_real, fs_check.last_read);
  endtask

  // RING_RST_N ALONE
  // ring_rst_n low at four edges. capture_inside raises ring_capture at
  // the four edges in reset, which must capture and clear nothing. A
  // capture is set up for the first edge out of reset.
  task automatic ring_reset_shortest(bit capture_inside);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_capture = capture_inside;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_capture = 1'b1;
  endtask

  task automatic ring_reset_in_crossing(int delay_cycles, int clk_edges, bit capture_inside);
    realtime first;
    realtime last;
    random_sticky_state(1'b1);
    errors_after_ring_edge(clk_edges, 1, first, last);
    repeat (delay_cycles) @(posedge ring_clk);
    ring_reset_shortest(capture_inside);
    read_out(1'b0);
    expect_ring_sticky(1'b0, 1'b0, "capture in the first cycle after ring_rst_n alone");
    status_settle();
  endtask

  // BOTH RESETS
  // Both low together at four ring_clk edges. With tail > 0 one of them
  // stays low tail edges more: ring_rst_n if ring_last, and the core then
  // takes an error post_clk cycles after it leaves its reset, else rst_n.
  // A capture comes at the first edge after each reset.
  task automatic both_resets_in_crossing(int delay_cycles, int clk_edges, int tail, bit ring_last, int post_clk);
    realtime first;
    realtime last;
    realtime post_taken = -1.0;
    random_sticky_state(1'b1);
    errors_after_ring_edge(clk_edges, 1, first, last);
    repeat (delay_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_request = 1'b1;
    repeat (4) @(negedge ring_clk);
    if (tail == 0 || ring_last) core_rst_request = 1'b0;
    if (tail == 0 || !ring_last) ring_rst_n = 1'b1;

    if (tail > 0 && ring_last) begin
      // the error comes while the ring is still in its reset
      fork
        begin
          repeat (tail) @(negedge ring_clk);
          ring_rst_n = 1'b1;
          repeat (2) @(negedge ring_clk);
          ring_capture = 1'b1;
        end
        error_at($realtime + (4 + post_clk) * period_ns, post_taken);
      join
      read_out(1'b0);
      expect_ring_sticky(1'b0, 1'b0, "capture in the first cycle after both resets, core first");
      @(posedge ring_clk);
      $display("NOTE both resets, the ring's %0d cycles longer: error after the core reset at %0.3f ns, first capture reads fs_close %0d",
               tail, post_taken, fs_check.last_read);
      if (post_taken < 0.0 || post_taken > fs_check.capture_real - ring_period_ns)
        fail($sformatf("test=%s bench sequence: no error while the ring was in reset", test_name));
    end else begin
      repeat (2) @(negedge ring_clk);
      ring_capture = 1'b1;
      read_out(1'b0);
      expect_sticky(3'b000, tail > 0 ? "capture in the first cycle after both resets, core still in reset"
                                     : "capture in the first cycle after both resets");
      if (tail > 0) begin
        if (!in_reset_now) fail($sformatf("test=%s bench sequence: the core left its reset too soon", test_name));
        repeat (tail) @(negedge ring_clk);
        core_rst_request = 1'b0;
        ring_capture = 1'b1;
        read_out(1'b0);
        expect_sticky(3'b000, "capture in the first cycle after the core reset that ended both");
      end
    end
    program_set(random_set(64, 64));
    wait_applied();
    status_settle();
  endtask

  // Both resets at the minimum, to clear the shadow's flag
  task automatic both_resets_shortest();
    wait_ring_idle();
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_rst_n = 1'b0;
    core_rst_request = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_request = 1'b0;
    ring_idle(4);
  endtask

  // ONE EDGE OF BOTH RESETS
  // ring_rst_n low at four ring_clk edges, and rst_n low for four clk cycles
  // around the slot-th of them (0 to 3), so that the ring sees both resets at
  // one edge B, two edges later. Before it comes an error (kind 1) or a core
  // reset (kind 2) at B + lead, whose handshake sets which request the
  // ring's synchronizer takes at B. The first error after the core reset
  // comes post_clk clk cycles after its end, and the first capture
  // capture_delay edges after the ring's reset.
  task automatic one_edge_case(int kind, realtime lead, int slot, int position, int post_clk, int capture_delay);
    realtime both_edge;
    realtime sampled;
    realtime first_low;
    realtime pre_taken = -1.0;
    realtime post_taken = -1.0;
    string ahead = (kind == 1) ? "error" : "core reset";
    status_settle();
    @(posedge ring_clk);
    both_edge = ring_rise_at + 11 * ring_period_ns;
    sampled = both_edge - 2 * ring_period_ns;
    first_low = sampled - slot * ring_period_ns;
    fork
      if (kind == 1) error_at(both_edge + lead, pre_taken);
      if (kind == 2) begin
        wait_until(both_edge + lead);
        @(posedge clk);
        core_rst_pulse = 4;
      end
      core_pulse_over(sampled, position);
      ring_reset_from(first_low);
      error_at(sampled + (7 + post_clk) * period_ns, post_taken);
      capture_after(first_low + (6 + capture_delay) * ring_period_ns);
    join
    @(posedge ring_clk);
    $display("NOTE one edge of both resets at %0.3f ns: %s at %0.3f ns, first error after it at %0.3f ns, capture at %0.3f ns reads fs_close %0d",
             both_edge, ahead, (kind == 1) ? pre_taken : both_edge + lead, post_taken, fs_check.capture_real,
             fs_check.last_read);
    if (post_taken < 0.0 || (kind == 1 && pre_taken < 0.0))
      fail($sformatf("test=%s bench sequence: an error of the case at %0.3f ns did not come", test_name, both_edge));
    capture_after($realtime + $urandom_range(0, 6) * ring_period_ns);
  endtask

  // SHORT OVERLAPS
  // ring_rst_n and rst_n each sampled low at four ring_clk edges, overlap
  // of them together, rst_n first or last. An error comes before the core
  // reset and one after it, and fs_close may be set before.
  task automatic short_overlap_case(int overlap, bit core_first, int pre_clk, int post_clk, bit set_before);
    realtime first_low;
    realtime core_low;
    realtime pre_taken = -1.0;
    realtime post_taken = -1.0;
    realtime first;
    realtime last;
    status_settle();
    if (set_before) begin
      make_errors(1, first, last);
      ring_idle(8);
    end
    @(posedge ring_clk);
    first_low = ring_rise_at + 8 * ring_period_ns;
    core_low = core_first ? first_low - (4 - overlap) * ring_period_ns : first_low + (4 - overlap) * ring_period_ns;
    fork
      error_at(core_low - 2 * ring_period_ns + pre_clk * period_ns, pre_taken);
      begin
        wait_until(core_low - ring_period_ns / 2.0);
        core_rst_request = 1'b1;
        wait_until(core_low + 3.5 * ring_period_ns);
        core_rst_request = 1'b0;
      end
      ring_reset_from(first_low);
      error_at(core_low + 4 * ring_period_ns + post_clk * period_ns, post_taken);
      begin
        realtime ring_exit = first_low + 6 * ring_period_ns;
        realtime core_exit = core_low + 4 * ring_period_ns;
        capture_after(ring_exit > core_exit ? ring_exit : core_exit);
      end
    join
    @(posedge ring_clk);
    $display("NOTE both resets together at %0d edges, %s first: errors at %0.3f and %0.3f ns, capture at %0.3f ns reads fs_close %0d",
             overlap, core_first ? "rst_n" : "ring_rst_n", pre_taken, post_taken, fs_check.capture_real,
             fs_check.last_read);
    if (pre_taken < 0.0 || post_taken < 0.0)
      fail($sformatf("test=%s bench sequence: an error of the overlap case at %0.3f ns did not come", test_name,
                     first_low));
  endtask

  // The crossing without a set in the ring, so that no transfer to the core
  // holds back frame starts after a core reset.
  task automatic resets_without_set();
    both_resets_shortest();
    frames_on = 1'b0;

    for (int i = 0; i < 33; i++) error_after_core_reset((i % 3 == 0) ? -1 : (7 * i) % 55 + 1, i);

    // An error's request rising 6 edges before B is acknowledged one
    // cycle before B, so the clear follows it into the synchronizer at B.
    // It rises in each clk cycle of its ring_clk cycle, and the first
    // error after the core reset comes in each clk cycle from B - R to
    // B + 3R, with the ring's reset around B or ending at it.
    for (int i = 0; i < 88; i++) begin
      realtime lead = -7 * ring_period_ns - period_ns + (i % 11) * period_ns + TIME_SLACK_NS;
      one_edge_case(1, lead, (i < 44) ? 1 : 3, i % 4, 4 + i % 44, (i / 11) % 4);
    end

    // the request rising 2 to 5, 7 and 8 edges before B instead
    for (int i = 0; i < 66; i++) begin
      int cycles_before = (i < 44) ? 2 + i / 11 : 7 + (i - 44) / 11;
      realtime lead = -(cycles_before + 1) * ring_period_ns - period_ns + (i % 11) * period_ns + TIME_SLACK_NS;
      one_edge_case(1, lead, i % 4, (cycles_before == 2) ? 0 : (i / 11) % 4, (5 * i) % 49, i % 4);
    end

    // the clear of an earlier core reset under way instead of an error
    for (int i = 0; i < 44; i++)
      one_edge_case(2, -8 * ring_period_ns + (i % 22) * period_ns, (i < 22) ? 1 : 3, i % 4, 4 + i, (i / 3) % 4);

    for (int i = 0; i < 24; i++)
      short_overlap_case(1 + i % 3, (i / 3) % 2, (5 * i) % 19, (7 * i) % 22, i >= 12);

    frames_on = 1'b1;
    program_set(random_set(64, 64));
    wait_applied();
    status_settle();
  endtask

  // Two errors two transfers apart and rst_n alone clk_offset edges after
  // the frame starts begin. The second error waits behind the first one's
  // request, so a reset that comes soon enough drops it. The first capture
  // comes after the first error must have been read and before the second
  // could be, had it been kept.
  task automatic core_reset_on_waiting_error(int clk_offset);
    int errors_start;
    random_sticky_state(1'b0);
    while (transit_active) @(negedge clk);
    @(posedge clk);
    errors_start = errors_taken;
    fs_force_left = 4;
    repeat (clk_offset) @(posedge clk);
    core_rst_pulse = 4;
    repeat (12) @(negedge clk);
    if (errors_taken > errors_start) begin
      capture_after(error_times[errors_start] + 6 * ring_period_ns);
      capture_after(error_times[errors_start] + 15 * ring_period_ns);
    end
    wait_live();
    status_settle();
  endtask

  // ring_clk held low for stop_cycles with errors coming before and during
  // the stop, then a capture idle_after cycles after it runs again
  task automatic ring_clock_stop(int stop_cycles, int idle_after);
    realtime first;
    realtime last;
    int errors_start;
    int errors_stopped;
    status_settle();
    errors_start = errors_taken;
    ring_stop_ns = stop_cycles * ring_period_ns;
    make_errors(1, first, last);
    while (!ring_stopped) @(negedge clk);
    errors_stopped = errors_taken;
    repeat (3) begin
      repeat ($urandom_range(20, 100)) @(negedge clk);
      make_errors($urandom_range(1, 3), first, last);
    end
    if (!ring_stopped)
      fail($sformatf("test=%s bench sequence: ring_clk ran again before the last error", test_name));
    @(posedge ring_clk);
    ring_idle(idle_after);
    ring_read(1'b0);
    @(posedge ring_clk);
    $display("NOTE ring_clk stopped for %0d cycles: %0d errors before the stop and %0d during it, capture %0d cycles after the restart reads fs_close %0d",
             stop_cycles, errors_stopped - errors_start, errors_taken - errors_stopped, idle_after + 1,
             fs_check.last_read);
    status_settle();
  endtask

  task automatic test_resets_status();
    int reads_after [7] = '{0, 3, 6, 9, 13, 14, 24};
    traffic(0, 30, 120);
    stalls(0, 0);
    wait_live();
    for (int delay = 0; delay <= 12; delay++) core_reset_in_crossing(delay, (3 * delay) % 10, delay % 3 == 2);
    for (int delay = 0; delay <= 12; delay++) ring_reset_in_crossing(delay, (7 * delay) % 10, delay % 2);
    foreach (reads_after[i]) for (int old = 0; old < 2; old++) core_reset_clears_fs_close(reads_after[i], old);
    for (int round = 0; round < 4; round++) ring_clock_stop(50 + 10 * round, 4 * round);
    drain(300);
  endtask

  task automatic test_reset_sweep_status();
    int offsets [20] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 13, 17, 22, 28, 35, 42, 50, 60, 75, 95, 120};
    traffic(0, 30, 120);
    stalls(0, 0);
    wait_live();
    for (int delay = 0; delay <= 12; delay++) both_resets_in_crossing(delay, (3 * delay) % 10, 0, 1'b0, 0);
    for (int i = 0; i < 12; i++) both_resets_in_crossing(i % 5, (7 * i) % 10, 1 + i % 4, 1'b1, (5 * i) % (11 * (1 + i % 4)));
    for (int i = 0; i < 4; i++) both_resets_in_crossing(i, (3 * i) % 10, 1 + i, 1'b0, 0);
    foreach (offsets[i]) core_reset_on_waiting_error(offsets[i]);
    resets_without_set();
    drain(300);
  endtask

  // RESULT
  task automatic finish_run();
    flush_notes();
    if (fs_check.capture_open) status_unseen("the end of the run");
    $display("NOTE test=%s status checker: %0d captures judged (fs_close 1: %0d, 0: %0d), %0d frame-start errors, %0d dropped and %0d left open by resets, %0d clears, both resets %0d full and %0d short",
             test_name, fs_check.reads_one + fs_check.reads_zero, fs_check.reads_one, fs_check.reads_zero,
             fs_check.errors_total, fs_check.errors_dropped, fs_check.errors_optional, fs_check.clears_total,
             fs_check.both_full, fs_check.both_short);
    if (fs_check.reads_one + fs_check.reads_zero == 0)
      fail($sformatf("test=%s the status checker judged no capture", test_name));
    $display("NOTE test=%s seed=%0d: %0d transfers, valid LLRs compared %0d/%0d/%0d, hold checks %0d, ring bytes %0d, status reads %0d, updates taken %0d refused %0d",
             test_name, seed, transfers, checked[1], checked[2], checked[3], hold_checks, ring_bytes_checked, status_reads,
             updates_accepted, updates_refused);
    for (int level = 1; level <= 3; level++)
      if (checked[level] == 0) fail($sformatf("test=%s no valid level-%0d LLR was compared", test_name, level));
    if (inject != "" && !injected && inject != "selftest")
      fail($sformatf("test=%s injection %s found no place", test_name, inject));

    if (figures_allowed && errors == 0) begin
      real least = 100.0;
      for (int level = 1; level <= 3; level++) begin
        real pct;
        if (first_valid[level] < 0 || steady_inputs == 0 || latency_max[level] < 0) begin
          fail($sformatf("test=%s figures: level %0d not measured", test_name, level));
          continue;
        end
        if (latency_max[level] != latency_min[level])
          fail($sformatf("test=%s level-%0d latency varies from %0d to %0d", test_name, level,
                         latency_min[level], latency_max[level]));
        pct = 100.0 * real'(valid_in_window[level]) / real'(steady_inputs);
        $display("NOTE level %0d: %0d valid outputs for %0d steady inputs", level, valid_in_window[level], steady_inputs);
        if (pct < least) least = pct;
      end
      if (errors == 0) begin
        $display("FIGURE throughput_pct %0.1f", least);
        $display("FIGURE latency_l1_cycles %0d", latency_max[1]);
        $display("FIGURE latency_l2_cycles %0d", latency_max[2]);
        $display("FIGURE latency_l3_cycles %0d", latency_max[3]);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test=%s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  initial begin : main
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("d1=%d", d1_arg));
    void'($value$plusargs("d2=%d", d2_arg));
    void'($value$plusargs("after_reset_offset=%d", after_reset_offset));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    void'($urandom(seed));
    begin
      process self;
      self = process::self();
      self.srandom(seed);
    end
    ring_m = new();
    fs_check = new(ring_period_ns, period_ns);
    begin
      core_model first = new();
      models.push_back(first);
    end
    if ($test$plusargs("boundary_inclusive")) models[0].boundary_inclusive = 1'b1;
    foreach (checked[level]) checked[level] = 0;
    foreach (core_change[b]) core_change[b] = 0.0;

    failures = self_test(inject == "selftest");
    if (failures != 0) begin
      $display("BENCH FAIL: model self-test, %0d items", failures);
      $error("model self-test failed");
      $finish;
    end

    // reset_sweep ends near 225 us, the others by 91 us
    case (test_name)
      "frames", "ring", "resets": watchdog_ns = 200000.0;
      "reset_sweep": watchdog_ns = 400000.0;
      default: watchdog_ns = 60000.0;
    endcase

    // split into whole picoseconds so that the period is exact
    clock_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    fork
      forever begin
        #(clock_low_ns) clk = 1'b1;
        #(clock_high_ns) clk = 1'b0;
      end
      // ring_stop_ns holds ring_clk low for that long after the current cycle
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          ring_rise_at = $realtime;
          #(ring_period_ns / 2.0) ring_clk = 1'b0;
          #(ring_period_ns / 2.0);
          if (ring_stop_ns > 0.0) begin
            fs_check.ring_stopped(ring_rise_at, ring_stop_ns);
            ring_stopped = 1'b1;
            #(ring_stop_ns);
            ring_stop_ns = 0.0;
            ring_stopped = 1'b0;
          end
        end
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog at %0t in test=%s after %0d transfers", $realtime, test_name, transfers);
        $error("watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload500": test_workload(500, 4000);
      "workload64": test_workload(64, 3000);
      "stalls": test_stalls(d1_arg, d2_arg);
      "frames": begin
        test_frames();
        test_error_storms();
      end
      "set_in_stall": test_set_in_stall(d1_arg);
      "ring": begin
        test_ring();
        test_ring_status();
      end
      "resets": begin
        test_resets();
        test_resets_status();
      end
      "reset_sweep": begin
        test_reset_sweep();
        test_reset_sweep_status();
      end
      "latency": test_latency();
      "restore": test_restore();
      "mixed": test_mixed();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    status_settle();
    finish_run();
  end

endmodule
