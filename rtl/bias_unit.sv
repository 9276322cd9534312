// Parameter sets and bias tables of the three levels.
module bias_unit (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         stall_l1,
  input  logic         stall_l2,
  input  logic         stall_l3,
  input  logic         stall_ctrl,

  // SET FROM THE RING
  input  logic         copy,
  input  logic [63:0]  shadow_priors,
  input  logic [8:0]   shadow_d1,
  input  logic [8:0]   shadow_d2,
  output logic         pending_valid,
  output logic         live,

  // LEVEL 1
  input  logic         frame_start,
  input  logic [7:0]   level1_scale,
  output logic         apply,
  output logic         drain1,
  output logic         apply_tag,
  output logic [8:0]   active_d1,
  output logic [119:0] level1_bias,

  // LEVEL 2
  input  logic         level2_copy,
  input  logic         level2_frame_start,
  input  logic         level2_stage,
  input  logic [7:0]   level2_scale,
  input  logic         pop1,
  output logic         drain2,
  output logic         pop1_tag,
  output logic [8:0]   active_d2,
  output logic [51:0]  level2_threshold,
  output logic [119:0] level2_difference,

  // LEVEL 3
  input  logic         transport_frame_start,
  input  logic [7:0]   transport_scale,
  input  logic         transport_new_set,
  input  logic         level3_frame_start,
  input  logic         pop2,
  output logic [7:0]   level3_scale,
  output logic [59:0]  level3_difference,

  // DRAINS
  input  logic         clear1,
  input  logic         clear1_tag,
  input  logic         clear2,
  input  logic         clear2_tag
);

  logic        pending_clk;
  logic        control_clk;
  logic        active1_clk;
  logic        active2_clk;
  logic        level2_copy_clk;
  logic        active3_clk;
  logic        level3_scale_clk;
  logic [63:0] pending_priors;
  logic [8:0]  pending_d1;
  logic [8:0]  pending_d2;
  logic        set_tag;
  logic [63:0] active1_priors;
  logic [63:0] active2_priors;
  logic [63:0] level2_priors;
  logic        active2_valid;
  logic [63:0] active3_priors;
  logic [1:0]  queue1_count;
  logic [1:0]  queue2_count;
  logic [1:0]  queue1_next_count;
  logic [1:0]  queue2_next_count;
  logic        room;
  logic        ready;
  logic [72:0] queue1_head;
  logic [63:0] queue2_head;
  logic [63:0] queue2_second;
  logic [63:0] level1_priors;

  // CLOCK GATES
  clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (copy),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (~stall_ctrl | core_reset),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_active1_gate (
    .clk      (clk),
    .enable   (~stall_ctrl & apply),
    .scan_en  (scan_en),
    .gated_clk(active1_clk)
  );

  clock_gate u_active2_gate (
    .clk      (clk),
    .enable   (~stall_ctrl & pop1),
    .scan_en  (scan_en),
    .gated_clk(active2_clk)
  );

  clock_gate u_level2_copy_gate (
    .clk      (clk),
    .enable   (~stall_l2 & level2_copy),
    .scan_en  (scan_en),
    .gated_clk(level2_copy_clk)
  );

  clock_gate u_active3_gate (
    .clk      (clk),
    .enable   (~stall_l3 & transport_frame_start & transport_new_set),
    .scan_en  (scan_en),
    .gated_clk(active3_clk)
  );

  clock_gate u_level3_scale_gate (
    .clk      (clk),
    .enable   (~stall_l3 & transport_frame_start),
    .scan_en  (scan_en),
    .gated_clk(level3_scale_clk)
  );

  // PENDING SET
  // The copy runs during a stall, as the handshake does, and an apply consumes the set only at a transfer.
  always_ff @(posedge pending_clk) begin
    pending_priors <= shadow_priors;
    pending_d1 <= shadow_d1;
    pending_d2 <= shadow_d2;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else if (copy) begin
      pending_valid <= 1'b1;
    end else if (apply & ~stall_ctrl) begin
      pending_valid <= 1'b0;
    end
  end

  // APPLY AT A FRAME START
  // A set is in flight from its push into the stage-1 queue to its pop from the stage-2 queue. The room
  // flag follows the queue counts at the same edges, so the table select below starts at two registers.
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      room <= 1'b1;
    end else begin
      room <= (3'(queue1_next_count) + 3'(queue2_next_count) < 3'd2);
    end
  end

  assign ready = pending_valid & room;
  assign apply = frame_start & ready;
  assign drain1 = ~live | (pending_d1 != active_d1);
  assign apply_tag = set_tag;

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      live <= 1'b0;
      set_tag <= 1'b0;
    end else if (apply) begin
      live <= 1'b1;
      set_tag <= ~set_tag;
    end
  end

  always_ff @(posedge active1_clk) begin
    active1_priors <= pending_priors;
    active_d1 <= pending_d1;
  end

  // LEVEL 1
  // The builder loads only at a frame start, where ready decides the apply.
  assign level1_priors = ready ? pending_priors : active1_priors;

  bias_builder u_level1_builder (
    .clk    (clk),
    .stall  (stall_l1),
    .scan_en(scan_en),
    .load   (frame_start),
    .scale  (level1_scale),
    .priors (level1_priors),
    .bias   (level1_bias)
  );

  prior_queue #(
    .WIDTH(73)
  ) u_queue1 (
    .clk       (clk),
    .reset     (core_reset),
    .stall     (stall_ctrl),
    .scan_en   (scan_en),
    .push      (apply),
    .push_tag  (set_tag),
    .push_entry({pending_d2, pending_priors}),
    .pop       (pop1),
    .clear     (clear1),
    .keep_tag  (clear1_tag),
    .head_tag  (pop1_tag),
    .head      (queue1_head),
    .second    (),
    .count     (queue1_count),
    .next_count(queue1_next_count)
  );

  // LEVEL 2
  // A frame start pops when stage 1 returns it, four transfers before its lane product. The next pop can
  // come two transfers later, so the builder reads a copy of the active set taken in between.
  assign drain2 = ~active2_valid | (queue1_head[72:64] != active_d2);

  always_ff @(posedge active2_clk) begin
    active2_priors <= queue1_head[63:0];
    active_d2 <= queue1_head[72:64];
  end

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      active2_valid <= 1'b0;
    end else if (pop1) begin
      active2_valid <= 1'b1;
    end
  end

  always_ff @(posedge level2_copy_clk) begin
    level2_priors <= active2_priors;
  end

  pair_builder u_level2_builder (
    .clk       (clk),
    .stall     (stall_l2),
    .scan_en   (scan_en),
    .load      (level2_frame_start),
    .stage     (level2_stage),
    .scale     (level2_scale),
    .priors    (level2_priors),
    .threshold (level2_threshold),
    .difference(level2_difference)
  );

  prior_queue #(
    .WIDTH(64)
  ) u_queue2 (
    .clk       (clk),
    .reset     (core_reset),
    .stall     (stall_ctrl),
    .scan_en   (scan_en),
    .push      (pop1),
    .push_tag  (pop1_tag),
    .push_entry(queue1_head[63:0]),
    .pop       (pop2),
    .clear     (clear2),
    .keep_tag  (clear2_tag),
    .head_tag  (),
    .head      (queue2_head),
    .second    (queue2_second),
    .count     (queue2_count),
    .next_count(queue2_next_count)
  );

  // LEVEL 3
  // Stage 2 stores the scale once a word, so level 3 holds it from the frame start on.
  always_ff @(posedge level3_scale_clk) begin
    level3_scale <= transport_scale;
  end

  // The set of a frame start is taken a transfer before its lane product and two before its pop. If the
  // frame before pops at that edge, the entry is still the second one.
  always_ff @(posedge active3_clk) begin
    active3_priors <= pop2 ? queue2_second : queue2_head;
  end

  difference_builder u_level3_builder (
    .clk       (clk),
    .stall     (stall_l3),
    .scan_en   (scan_en),
    .load      (level3_frame_start),
    .scale     (level3_scale),
    .priors    (active3_priors),
    .difference(level3_difference)
  );

endmodule
