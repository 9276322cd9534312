// Controller, stage-2 delay stage and level-3 registers of the slice, with one level-3 lane.
module stage2_part #(
  parameter int MUTANT = 0,  // 109 builds the mutated delay stage into this copy, 0 for none
  parameter int LANE   = 0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         stall,
  input  logic         smp_valid,
  input  logic         smp_fs,
  input  logic         fs_acknowledge,
  input  logic         live,
  input  logic         apply,
  input  logic         drain1,
  input  logic         apply_tag,
  input  logic [8:0]   active_d1,
  input  logic [8:0]   active_d2,
  input  logic         drain2,
  input  logic         pop1_tag,
  input  logic [2:0]   stage1_returned,
  input  logic [7:0]   decision1_port,
  input  logic [47:0]  carry_sample,     // last hop of the carry chain
  input  logic [7:0]   carry_scale,
  input  logic [7:0]   dec2_bits,
  input  logic [7:0]   level3_scale,     // bias unit registers
  input  logic [119:0] level3_bias,
  output logic         stall_l3,
  output logic         llr1_valid,
  output logic         llr1_fs,
  output logic         llr2_valid,
  output logic         llr2_fs,
  output logic         llr3_valid,
  output logic         llr3_fs,
  output logic [5:0]   llr3_data,       // the lane's slice
  output logic         pop2,
  output logic         transport_frame_start,
  output logic         transport_new_set,
  output logic         level3_frame_start,
  output logic [7:0]   transport_scale,
  output logic [57:0]  stage2_returned,
  output logic [8:0]   stage2_shared
);

  logic         stall_ctrl;
  logic [1:0]   stage2_control;
  logic         stage2_new_set;
  logic         phase;
  logic [7:0]   word_count;
  logic [7:0]   address2;
  logic         late2;
  logic         mask2;
  logic [1:0]   stage2_out_load;
  logic [2:0]   level3_lane_load;
  logic [1:0]   level3_out_load;
  logic         transport_clk;
  logic         stage2_repeat_clk;
  logic         decision2_clk;
  logic         level3_repeat_clk;
  logic         level3_output_clk;
  logic [47:0]  transport_sample;
  logic [7:0]   transport_level1_bits;
  logic [47:0]  stage2_sample;
  logic [7:0]   stage2_level1_bits;
  logic [7:0]   decision2_port;
  logic [7:0]   decision2_repeat;
  logic [5:0]   level3_llr;
  logic [5:0]   level3_repeat;

  // CONTROLLER
  pipe_ctrl u_ctrl (
    .clk(clk), .core_reset(core_reset), .scan_en(1'b0), .stall(stall),
    .stall_l1(), .stall_l2(), .stall_l3(stall_l3), .stall_ctrl(stall_ctrl),
    .smp_valid(smp_valid), .smp_fs(smp_fs), .scale_enable(), .frame_start(), .fs_request(), .fs_clear(),
    .fs_acknowledge(fs_acknowledge), .live(live), .apply(apply), .drain1(drain1), .apply_tag(apply_tag),
    .active_d1(active_d1), .active_d2(active_d2), .drain2(drain2), .pop1_tag(pop1_tag), .pop1(), .pop2(pop2),
    .clear1(), .clear1_tag(), .clear2(), .clear2_tag(), .stage1_control(), .stage1_returned(stage1_returned),
    .level2_frame_start(), .stage2_control(stage2_control), .stage2_new_set(stage2_new_set),
    .stage2_returned(stage2_returned[1:0]), .stage2_returned_new_set(stage2_shared[8]),
    .transport_frame_start(transport_frame_start), .transport_new_set(transport_new_set),
    .level3_frame_start(level3_frame_start), .llr1_valid(llr1_valid), .llr1_fs(llr1_fs),
    .llr2_valid(llr2_valid), .llr2_fs(llr2_fs), .llr3_valid(llr3_valid), .llr3_fs(llr3_fs),
    .sample_load(), .level1_lane_load(), .level1_out_load(), .stage1_out_load(), .carry_load(),
    .level2_lane_load(), .level2_out_load(), .stage2_out_load(stage2_out_load),
    .level3_lane_load(level3_lane_load), .level3_out_load(level3_out_load),
    .phase(phase), .word_count(word_count), .address1(), .address2(address2), .late1(), .late2(late2),
    .mask1(), .mask2(mask2)
  );

  // STAGE 2
  if (MUTANT == 109) begin : g_stage2
    delay_stage_mutant #(.HALF_WIDTH(58), .CONTROL_WIDTH(2), .SHARED_WIDTH(9)) u_stage2 (
      .clk(clk), .reset(core_reset), .scan_en(1'b0), .write_stall(stall_l3), .read_stall(stall_l3),
      .ram_stall(stall_ctrl), .phase(phase), .word_bit(word_count[0]), .address(address2), .late(late2),
      .mask(mask2), .half_in({decision1_port, carry_sample, stage2_control}),
      .shared_in({stage2_new_set, carry_scale}), .shared_load(stage2_control[1]), .half_out(stage2_returned),
      .shared_out(stage2_shared)
    );
  end else begin : g_stage2
    delay_stage #(.HALF_WIDTH(58), .CONTROL_WIDTH(2), .SHARED_WIDTH(9)) u_stage2 (
      .clk(clk), .reset(core_reset), .scan_en(1'b0), .write_stall(stall_l3), .read_stall(stall_l3),
      .ram_stall(stall_ctrl), .phase(phase), .word_bit(word_count[0]), .address(address2), .late(late2),
      .mask(mask2), .half_in({decision1_port, carry_sample, stage2_control}),
      .shared_in({stage2_new_set, carry_scale}), .shared_load(stage2_control[1]), .half_out(stage2_returned),
      .shared_out(stage2_shared)
    );
  end

  // LEVEL 3 REGISTERS
  clock_gate u_transport_gate (.clk(clk), .enable(stage2_out_load[0]), .scan_en(1'b0), .gated_clk(transport_clk));
  clock_gate u_stage2_repeat_gate (.clk(clk), .enable(stage2_out_load[1]), .scan_en(1'b0),
                                   .gated_clk(stage2_repeat_clk));
  clock_gate u_decision2_gate (.clk(clk), .enable(~stall_l3), .scan_en(1'b0), .gated_clk(decision2_clk));
  clock_gate u_level3_repeat_gate (.clk(clk), .enable(level3_out_load[0]), .scan_en(1'b0),
                                   .gated_clk(level3_repeat_clk));
  clock_gate u_level3_output_gate (.clk(clk), .enable(level3_out_load[1]), .scan_en(1'b0),
                                   .gated_clk(level3_output_clk));

  always_ff @(posedge transport_clk) begin
    transport_sample <= stage2_returned[49:2];
    transport_level1_bits <= stage2_returned[57:50];
    transport_scale <= stage2_shared[7:0];
  end

  always_ff @(posedge stage2_repeat_clk) begin
    stage2_sample <= transport_sample;
    stage2_level1_bits <= transport_level1_bits;
  end

  always_ff @(posedge decision2_clk) begin
    decision2_port <= dec2_bits;
    decision2_repeat <= decision2_port;
  end

  always_ff @(posedge level3_repeat_clk) begin
    level3_repeat <= level3_llr;
  end

  always_ff @(posedge level3_output_clk) begin
    llr3_data <= level3_repeat;
  end

  // LANE
  l3_lane u_level3 (
    .clk(clk), .load(level3_lane_load), .scan_en(1'b0), .sample(stage2_sample[6*LANE +: 6]),
    .level1_bit(stage2_level1_bits[LANE]), .scale(level3_scale), .bias(level3_bias),
    .decision(decision2_repeat[LANE]), .llr(level3_llr)
  );

endmodule
