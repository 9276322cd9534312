// Miter of one lane of level 1 or 2 under the controller, with a scale and level-2 tables of its own for each copy.
module lane_miter #(
  parameter int LEVEL = 1
) (
  input logic         clk,
  input logic         core_reset,
  input logic         stall,
  input logic         smp_valid,
  input logic         smp_fs,
  input logic         live,
  input logic         apply,
  input logic         drain1,
  input logic         apply_tag,
  input logic [8:0]   active_d1,
  input logic [8:0]   active_d2,
  input logic         drain2,
  input logic         pop1_tag,
  input logic [2:0]   stage1_returned,
  input logic [1:0]   stage2_returned,
  input logic         stage2_returned_new_set,
  input logic [5:0]   sample,
  input logic [7:0]   scale_original,
  input logic [7:0]   scale_mutant,
  input logic [119:0] bias,
  input logic [51:0]  threshold_original,
  input logic [51:0]  threshold_mutant,
  input logic [119:0] difference_original,
  input logic [119:0] difference_mutant,
  input logic         decision
);

  logic       stall_l1;
  logic       stall_l2;
  logic       stall_l3;
  logic       llr1_valid;
  logic       llr2_valid;
  logic [2:0] level1_lane_load;
  logic [1:0] level1_out_load;
  logic [2:0] level2_lane_load;
  logic       level2_out_load;
  logic [5:0] good;
  logic [5:0] bad;

  // CONTROLLER
  // Both copies of the slice run the same controller, which the control part proves.
  pipe_ctrl u_ctrl (
    .clk(clk), .core_reset(core_reset), .scan_en(1'b0), .stall(stall),
    .stall_l1(stall_l1), .stall_l2(stall_l2), .stall_l3(stall_l3), .stall_ctrl(),
    .smp_valid(smp_valid), .smp_fs(smp_fs), .scale_enable(), .frame_start(), .fs_request(), .fs_clear(), .fs_acknowledge(1'b0),
    .live(live), .apply(apply), .drain1(drain1), .apply_tag(apply_tag), .active_d1(active_d1),
    .active_d2(active_d2), .drain2(drain2), .pop1_tag(pop1_tag), .pop1(), .pop2(), .clear1(), .clear1_tag(),
    .clear2(), .clear2_tag(), .stage1_control(), .stage1_returned(stage1_returned), .level2_copy(),
    .level2_frame_start(), .level2_stage(), .stage2_control(), .stage2_new_set(), .stage2_returned(stage2_returned),
    .stage2_returned_new_set(stage2_returned_new_set), .transport_frame_start(), .transport_new_set(),
    .level3_frame_start(), .llr1_valid(llr1_valid), .llr1_fs(), .llr2_valid(llr2_valid), .llr2_fs(),
    .llr3_valid(), .llr3_fs(), .phase(), .word_count(), .address1(), .address2(), .late1(), .late2(),
    .mask1(), .mask2(), .sample_load(), .level1_lane_load(level1_lane_load), .level1_out_load(level1_out_load),
    .stage1_out_load(), .carry_load(), .level2_lane_load(level2_lane_load), .level2_out_load(level2_out_load),
    .stage2_out_load(), .level3_lane_load(), .level3_out_load()
  );

  // LANES
  wire [2:0] lane_load = (LEVEL == 1) ? level1_lane_load : level2_lane_load;
  wire [1:0] output_load = (LEVEL == 1) ? level1_out_load : {level2_out_load, 1'b0};

  lane_slice #(.LEVEL(LEVEL)) original (
    .clk, .lane_load, .output_load, .sample, .scale(scale_original), .bias, .threshold(threshold_original),
    .difference(difference_original), .decision, .llr_data(good)
  );

  lane_slice #(.LEVEL(LEVEL)) mutant (
    .clk, .lane_load, .output_load, .sample, .scale(scale_mutant), .bias, .threshold(threshold_mutant),
    .difference(difference_mutant), .decision, .llr_data(bad)
  );

  // FIRST CYCLE
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Every stall copy loads the same value at every edge.
  always @(posedge clk) begin
    if (!first_cycle) assert (stall_l1 == stall_l2 && stall_l2 == stall_l3);
  end

  // DEFINED OUTPUT
  always @(posedge clk) begin
    if (LEVEL == 1 && llr1_valid) assert (good == bad);
    if (LEVEL == 2 && llr2_valid) assert (good == bad);
  end

  // LEVEL-2 TABLES
  // The control part proves both tables equal where the lane reads them: the thresholds at the comparisons
  // and the half differences at the LLR.
  wire [3:0] valid2 = u_ctrl.level2_valid;
  wire [7:4] late_valid2 = u_ctrl.level2_late_valid;

  always @(posedge clk) begin
    if (LEVEL == 2 && late_valid2[4]) assume (threshold_original == threshold_mutant);
    if (LEVEL == 2 && late_valid2[5]) assume (difference_original == difference_mutant);
  end

  // SCALE AT THE LANE INPUT
  // The control part proves both conditions as assertions. A level-1 lane takes a valid sample's scale where
  // the controller loads its first valid bit, and a level-2 lane at its product, from the last carry hop.
  // The self-test drops them together with the lane relations below, so that it fails at the output.
`ifndef WITHOUT_SCALE_ASSUMPTION
  always @(posedge clk) begin
    if (LEVEL == 1 && !core_reset && u_ctrl.sample_valid && (live || apply)) assume (scale_original == scale_mutant);
    if (LEVEL == 2 && valid2[3]) assume (scale_original == scale_mutant);
  end

  // LANE REGISTERS BY THEIR VALID BIT
  wire [7:2] valid1 = u_ctrl.level1_valid;

  if (LEVEL == 1) begin : g_level1
    always @(posedge clk) begin
      if (valid1[2]) assert (original.g_lane.u_lane.product == mutant.g_lane.u_lane.product);
      if (valid1[4]) begin
        assert (original.g_lane.u_lane.minimum_one == mutant.g_lane.u_lane.minimum_one);
        assert (original.g_lane.u_lane.minimum_zero == mutant.g_lane.u_lane.minimum_zero);
      end
      if (valid1[5]) assert (original.g_lane.u_lane.llr == mutant.g_lane.u_lane.llr);
      if (valid1[6]) assert (original.llr_repeat == mutant.llr_repeat);
    end

    for (genvar idx = 0; idx < 8; idx++) begin : g_metric
      always @(posedge clk) begin
        if (valid1[3])
          assert (original.g_lane.u_lane.g_metric[idx].metric_q == mutant.g_lane.u_lane.g_metric[idx].metric_q);
      end
    end
  end else begin : g_level2
    always @(posedge clk) begin
      if (late_valid2[4]) assert (original.g_lane.u_lane.product == mutant.g_lane.u_lane.product);
      if (late_valid2[5]) begin
        assert (original.g_lane.u_lane.hypothesis == mutant.g_lane.u_lane.hypothesis);
        assert (original.g_lane.u_lane.zero_low_q == mutant.g_lane.u_lane.zero_low_q);
        assert (original.g_lane.u_lane.one_low_q == mutant.g_lane.u_lane.one_low_q);
        assert (original.g_lane.u_lane.multiple_q == mutant.g_lane.u_lane.multiple_q);
      end
      if (late_valid2[6]) assert (original.g_lane.u_lane.llr == mutant.g_lane.u_lane.llr);
    end
  end
`endif

endmodule
