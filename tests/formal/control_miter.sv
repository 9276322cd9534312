// Miter of the control part of the slice against a copy with one sign-off mutant.
module control_miter #(
  parameter int MUTANT = 0
) (
  input logic         clk,
  input logic         core_reset,
  input logic         stall,
  input logic         smp_valid,
  input logic         smp_fs,
  input logic [7:0]   level1_scale,
  input logic [47:0]  sample_port,
  input logic [7:0]   level2_scale,
  input logic [1:0]   stage2_returned,
  input logic         stage2_returned_new_set,
  input logic [7:0]   transport_scale,
  input logic         ring_reset,
  input logic         start,
  input logic [63:0]  shadow_priors,
  input logic [8:0]   shadow_d1,
  input logic [8:0]   shadow_d2,
  input logic         fs_acknowledge,
  input logic [63:0]  ram_free [2]
);

  typedef struct packed {
    logic         stall_l1;
    logic         stall_l2;
    logic         stall_l3;
    logic         stall_ctrl;
    logic         scale_enable;
    logic         fs_request;
    logic         fs_clear;
    logic [1:0]   stage2_control;
    logic         stage2_new_set;
    logic         llr1_valid;
    logic         llr1_fs;
    logic         llr2_valid;
    logic         llr2_fs;
    logic         llr3_valid;
    logic         llr3_fs;
    logic         phase;
    logic [7:0]   word_count;
    logic [7:0]   address2;
    logic         late2;
    logic         mask2;
    logic         pending_valid;
    logic         live;
    logic [119:0] level1_bias;
    logic [51:0]  level2_threshold;
    logic [119:0] level2_difference;
    logic [7:0]   level3_scale;
    logic [59:0]  level3_difference;
    logic [58:0]  stage1_returned;
    logic         idle;
    logic         want_seen;
    logic         sample_load;
    logic [2:0]   level1_lane_load;
    logic [1:0]   level1_out_load;
    logic         stage1_out_load;
    logic         carry_load;
    logic [2:0]   level2_lane_load;
    logic         level2_out_load;
    logic [1:0]   stage2_out_load;
    logic [2:0]   level3_lane_load;
    logic [2:0]   level3_out_load;
  } outputs_t;

  outputs_t good;
  outputs_t bad;

  control_part #(.MUTANT(0)) original (
    .clk, .core_reset, .stall, .smp_valid, .smp_fs, .level1_scale, .sample_port, .level2_scale,
    .stage2_returned, .stage2_returned_new_set, .transport_scale, .ring_reset, .start,
    .shadow_priors, .shadow_d1, .shadow_d2, .fs_acknowledge,
    .stall_l1(good.stall_l1), .stall_l2(good.stall_l2), .stall_l3(good.stall_l3), .stall_ctrl(good.stall_ctrl),
    .scale_enable(good.scale_enable), .fs_request(good.fs_request), .fs_clear(good.fs_clear), .stage2_control(good.stage2_control),
    .stage2_new_set(good.stage2_new_set), .llr1_valid(good.llr1_valid), .llr1_fs(good.llr1_fs),
    .llr2_valid(good.llr2_valid), .llr2_fs(good.llr2_fs), .llr3_valid(good.llr3_valid), .llr3_fs(good.llr3_fs),
    .phase(good.phase), .word_count(good.word_count), .address2(good.address2), .late2(good.late2),
    .mask2(good.mask2), .pending_valid(good.pending_valid), .live(good.live), .level1_bias(good.level1_bias),
    .level2_threshold(good.level2_threshold), .level2_difference(good.level2_difference),
    .level3_scale(good.level3_scale), .level3_difference(good.level3_difference),
    .stage1_returned(good.stage1_returned), .idle(good.idle), .want_seen(good.want_seen),
    .sample_load(good.sample_load), .level1_lane_load(good.level1_lane_load), .level1_out_load(good.level1_out_load),
    .stage1_out_load(good.stage1_out_load), .carry_load(good.carry_load), .level2_lane_load(good.level2_lane_load),
    .level2_out_load(good.level2_out_load), .stage2_out_load(good.stage2_out_load),
    .level3_lane_load(good.level3_lane_load), .level3_out_load(good.level3_out_load)
  );

  control_part #(.MUTANT(MUTANT)) mutant (
    .clk, .core_reset, .stall, .smp_valid, .smp_fs, .level1_scale, .sample_port, .level2_scale,
    .stage2_returned, .stage2_returned_new_set, .transport_scale, .ring_reset, .start,
    .shadow_priors, .shadow_d1, .shadow_d2, .fs_acknowledge,
    .stall_l1(bad.stall_l1), .stall_l2(bad.stall_l2), .stall_l3(bad.stall_l3), .stall_ctrl(bad.stall_ctrl),
    .scale_enable(bad.scale_enable), .fs_request(bad.fs_request), .fs_clear(bad.fs_clear), .stage2_control(bad.stage2_control),
    .stage2_new_set(bad.stage2_new_set), .llr1_valid(bad.llr1_valid), .llr1_fs(bad.llr1_fs),
    .llr2_valid(bad.llr2_valid), .llr2_fs(bad.llr2_fs), .llr3_valid(bad.llr3_valid), .llr3_fs(bad.llr3_fs),
    .phase(bad.phase), .word_count(bad.word_count), .address2(bad.address2), .late2(bad.late2),
    .mask2(bad.mask2), .pending_valid(bad.pending_valid), .live(bad.live), .level1_bias(bad.level1_bias),
    .level2_threshold(bad.level2_threshold), .level2_difference(bad.level2_difference),
    .level3_scale(bad.level3_scale), .level3_difference(bad.level3_difference),
    .stage1_returned(bad.stage1_returned), .idle(bad.idle), .want_seen(bad.want_seen),
    .sample_load(bad.sample_load), .level1_lane_load(bad.level1_lane_load), .level1_out_load(bad.level1_out_load),
    .stage1_out_load(bad.stage1_out_load), .carry_load(bad.carry_load), .level2_lane_load(bad.level2_lane_load),
    .level2_out_load(bad.level2_out_load), .stage2_out_load(bad.stage2_out_load),
    .level3_lane_load(bad.level3_lane_load), .level3_out_load(bad.level3_out_load)
  );

  // MEMORY PINS
  // Both copies read one free word, which is sound only while they drive the same pins.
  logic [63:0] ram_read [2][2];  // by copy and port

  assign ram_read[0] = ram_free;
  assign ram_read[1] = ram_free;

  defparam original.g_stage1.u_stage1.u_ram_lo.u_macro.PORT = 0;
  defparam original.g_stage1.u_stage1.u_ram_hi.u_macro.PORT = 1;
  defparam mutant.g_stage1.u_stage1.u_ram_lo.u_macro.SIDE = 1;
  defparam mutant.g_stage1.u_stage1.u_ram_lo.u_macro.PORT = 0;
  defparam mutant.g_stage1.u_stage1.u_ram_hi.u_macro.SIDE = 1;
  defparam mutant.g_stage1.u_stage1.u_ram_hi.u_macro.PORT = 1;

  always @(posedge clk) begin
    assert (original.g_stage1.u_stage1.u_ram_lo.u_macro.addr_in == mutant.g_stage1.u_stage1.u_ram_lo.u_macro.addr_in);
    assert (original.g_stage1.u_stage1.u_ram_lo.u_macro.we_in == mutant.g_stage1.u_stage1.u_ram_lo.u_macro.we_in);
    assert (original.g_stage1.u_stage1.u_ram_lo.u_macro.wd_in == mutant.g_stage1.u_stage1.u_ram_lo.u_macro.wd_in);
    assert (original.g_stage1.u_stage1.u_ram_lo.u_macro.ce_in == mutant.g_stage1.u_stage1.u_ram_lo.u_macro.ce_in);
    assert (original.g_stage1.u_stage1.u_ram_hi.u_macro.addr_in == mutant.g_stage1.u_stage1.u_ram_hi.u_macro.addr_in);
    assert (original.g_stage1.u_stage1.u_ram_hi.u_macro.we_in == mutant.g_stage1.u_stage1.u_ram_hi.u_macro.we_in);
    assert (original.g_stage1.u_stage1.u_ram_hi.u_macro.wd_in == mutant.g_stage1.u_stage1.u_ram_hi.u_macro.wd_in);
    assert (original.g_stage1.u_stage1.u_ram_hi.u_macro.ce_in == mutant.g_stage1.u_stage1.u_ram_hi.u_macro.ce_in);
  end

  `define ORIGINAL_CTRL original.u_ctrl
  `define ORIGINAL_BIAS original.g_bias.u_bias
  `define ORIGINAL_STAGE1 original.g_stage1.u_stage1
  `define MUTANT_CTRL mutant.u_ctrl
  `define MUTANT_BIAS mutant.g_bias.u_bias
  `define MUTANT_STAGE1 mutant.g_stage1.u_stage1
  `include "slice_rules.svh"

  // PART OUTPUTS
  always @(posedge clk) begin
    assert (good.stall_l1 == bad.stall_l1);
    assert (good.stall_l2 == bad.stall_l2);
    assert (good.stall_l3 == bad.stall_l3);
    assert (good.stall_ctrl == bad.stall_ctrl);
    assert (good.scale_enable == bad.scale_enable);
    assert (good.fs_request == bad.fs_request);
    assert (good.fs_clear == bad.fs_clear);
    assert (good.stage2_control == bad.stage2_control);
    assert (good.stage2_new_set == bad.stage2_new_set);
    assert (good.llr1_valid == bad.llr1_valid);
    assert (!good.llr1_valid || good.llr1_fs == bad.llr1_fs);
    assert (good.llr2_valid == bad.llr2_valid);
    assert (!good.llr2_valid || good.llr2_fs == bad.llr2_fs);
    assert (good.llr3_valid == bad.llr3_valid);
    assert (!good.llr3_valid || good.llr3_fs == bad.llr3_fs);
    assert (good.phase == bad.phase);
    assert (good.word_count == bad.word_count);
    assert (good.address2 == bad.address2);
    assert (good.late2 == bad.late2);
    assert (good.mask2 == bad.mask2);
    assert (good.pending_valid == bad.pending_valid);
    assert (good.live == bad.live);
    assert (good.level1_bias == bad.level1_bias);
    assert (good.level2_threshold == bad.level2_threshold);
    assert (good.level2_difference == bad.level2_difference);
    assert (good.level3_scale == bad.level3_scale);
    assert (good.level3_difference == bad.level3_difference);
    assert (good.stage1_returned[58:3] == bad.stage1_returned[58:3]);
    assert (good.idle == bad.idle);
    assert (good.want_seen == bad.want_seen);
  end

  // DATA GATE ENABLES
  // Mutant 7 may open the gate of the copy of stage 1's output at a reset edge. That extra load is never
  // read, because the level-2 valid bits are cleared at every reset edge and the next valid one loads both
  // copies again.
  always @(posedge clk) begin
    assert (good.sample_load == bad.sample_load);
    assert (good.level1_lane_load == bad.level1_lane_load);
    assert (good.level1_out_load == bad.level1_out_load);
    if (MUTANT != 7 || !core_reset) assert (good.stage1_out_load == bad.stage1_out_load);
    assert (good.carry_load == bad.carry_load);
    assert (good.level2_lane_load == bad.level2_lane_load);
    assert (good.level2_out_load == bad.level2_out_load);
    assert (good.stage2_out_load == bad.stage2_out_load);
    assert (good.level3_lane_load == bad.level3_lane_load);
    assert (good.level3_out_load == bad.level3_out_load);
  end

endmodule
