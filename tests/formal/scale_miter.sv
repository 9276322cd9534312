// Miter of the control part with the scale registers against a copy with mutant 94.
module scale_miter #(
  parameter int MUTANT = 94
) (
  input logic         clk,
  input logic         core_reset,
  input logic         stall,
  input logic         smp_valid,
  input logic         smp_fs,
  input logic [7:0]   smp_scale,
  input logic [47:0]  sample_port,
  input logic [1:0]   stage2_returned,
  input logic         stage2_returned_new_set,
  input logic [7:0]   transport_scale,
  input logic         ring_reset,
  input logic         start,
  input logic [63:0]  shadow_priors,
  input logic [8:0]   shadow_d1,
  input logic [8:0]   shadow_d2,
  input logic         fs_acknowledge,
  input logic [63:0]  ram_free [2],
  input logic [7:0]   scale_free [2]
);

  typedef struct packed {
    logic         stall_l1;
    logic         stall_l2;
    logic         stall_l3;
    logic         stall_ctrl;
    logic         fs_request;
    logic         fs_clear;
    logic [1:0]   stage2_control;
    logic         stage2_new_set;
    logic [7:0]   stage2_scale;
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

  scale_part #(.MUTANT(0)) original (
    .clk, .core_reset, .stall, .smp_valid, .smp_fs, .smp_scale, .sample_port, .stage2_returned,
    .stage2_returned_new_set, .transport_scale, .ring_reset, .start, .shadow_priors, .shadow_d1, .shadow_d2, .fs_acknowledge,
    .stall_l1(good.stall_l1), .stall_l2(good.stall_l2), .stall_l3(good.stall_l3), .stall_ctrl(good.stall_ctrl),
    .fs_request(good.fs_request), .fs_clear(good.fs_clear), .stage2_control(good.stage2_control), .stage2_new_set(good.stage2_new_set),
    .stage2_scale(good.stage2_scale), .llr1_valid(good.llr1_valid), .llr1_fs(good.llr1_fs),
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

  scale_part #(.MUTANT(MUTANT)) mutant (
    .clk, .core_reset, .stall, .smp_valid, .smp_fs, .smp_scale, .sample_port, .stage2_returned,
    .stage2_returned_new_set, .transport_scale, .ring_reset, .start, .shadow_priors, .shadow_d1, .shadow_d2, .fs_acknowledge,
    .stall_l1(bad.stall_l1), .stall_l2(bad.stall_l2), .stall_l3(bad.stall_l3), .stall_ctrl(bad.stall_ctrl),
    .fs_request(bad.fs_request), .fs_clear(bad.fs_clear), .stage2_control(bad.stage2_control), .stage2_new_set(bad.stage2_new_set),
    .stage2_scale(bad.stage2_scale), .llr1_valid(bad.llr1_valid), .llr1_fs(bad.llr1_fs),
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

  // MEMORY
  // A stage-1 half may differ in its scale while its valid and frame-start bits are low, so there the mutant
  // reads a free scale of its own.
  logic [63:0]  ram_read [2][2];  // by copy and port
  logic [127:0] stage1_word;
  logic [127:0] stage1_word_mutant;

  assign stage1_word = {ram_free[1], ram_free[0]};

  always_comb begin
    stage1_word_mutant = stage1_word;
    if (stage1_word[1:0] == 2'b00) stage1_word_mutant[58:51] = scale_free[0];
    if (stage1_word[60:59] == 2'b00) stage1_word_mutant[117:110] = scale_free[1];
  end

  assign ram_read[0] = ram_free;
  assign ram_read[1][0] = stage1_word_mutant[63:0];
  assign ram_read[1][1] = stage1_word_mutant[127:64];

  defparam original.u_stage1.u_ram_lo.u_macro.PORT = 0;
  defparam original.u_stage1.u_ram_hi.u_macro.PORT = 1;
  defparam mutant.u_stage1.u_ram_lo.u_macro.SIDE = 1;
  defparam mutant.u_stage1.u_ram_lo.u_macro.PORT = 0;
  defparam mutant.u_stage1.u_ram_hi.u_macro.SIDE = 1;
  defparam mutant.u_stage1.u_ram_hi.u_macro.PORT = 1;

  // Each memory holds what its copy wrote, so the reads above are sound while the writes keep these rules.
  wire [127:0] stage1_write = {original.u_stage1.u_ram_hi.u_macro.wd_in, original.u_stage1.u_ram_lo.u_macro.wd_in};
  wire [127:0] stage1_write_mutant = {mutant.u_stage1.u_ram_hi.u_macro.wd_in, mutant.u_stage1.u_ram_lo.u_macro.wd_in};

  always @(posedge clk) begin
    assert (original.u_stage1.u_ram_lo.u_macro.addr_in == mutant.u_stage1.u_ram_lo.u_macro.addr_in);
    assert (original.u_stage1.u_ram_lo.u_macro.we_in == mutant.u_stage1.u_ram_lo.u_macro.we_in);
    assert (original.u_stage1.u_ram_lo.u_macro.ce_in == mutant.u_stage1.u_ram_lo.u_macro.ce_in);
    assert (original.u_stage1.u_ram_hi.u_macro.addr_in == mutant.u_stage1.u_ram_hi.u_macro.addr_in);
    assert (original.u_stage1.u_ram_hi.u_macro.we_in == mutant.u_stage1.u_ram_hi.u_macro.we_in);
    assert (original.u_stage1.u_ram_hi.u_macro.ce_in == mutant.u_stage1.u_ram_hi.u_macro.ce_in);
    assert (stage1_write[50:0] == stage1_write_mutant[50:0]);
    assert (stage1_write[109:59] == stage1_write_mutant[109:59]);
    assert (stage1_write[127:118] == stage1_write_mutant[127:118]);
    if (stage1_write[1:0] != 2'b00) assert (stage1_write[58:51] == stage1_write_mutant[58:51]);
    if (stage1_write[60:59] != 2'b00) assert (stage1_write[117:110] == stage1_write_mutant[117:110]);
  end

  // RULES OF THE CONTROL PART
  `define ORIGINAL_CTRL original.g_ctrl.u_ctrl
  `define ORIGINAL_BIAS original.u_bias
  `define ORIGINAL_STAGE1 original.u_stage1
  `define MUTANT_CTRL mutant.g_ctrl.u_ctrl
  `define MUTANT_BIAS mutant.u_bias
  `define MUTANT_STAGE1 mutant.u_stage1
  `include "slice_rules.svh"

  // PART OUTPUTS
  // From release 3.0 stage 1 loads its output data only with a valid half, so the returned scale may differ
  // while the valid bit is low, and stage 2 reads the carried scale only where it loads its shared field.
  always @(posedge clk) begin
    assert (good.stall_l1 == bad.stall_l1);
    assert (good.stall_l2 == bad.stall_l2);
    assert (good.stall_l3 == bad.stall_l3);
    assert (good.stall_ctrl == bad.stall_ctrl);
    assert (good.fs_request == bad.fs_request);
    assert (good.fs_clear == bad.fs_clear);
    assert (good.stage2_control == bad.stage2_control);
    assert (good.stage2_new_set == bad.stage2_new_set);
    assert (good.llr1_valid == bad.llr1_valid);
    assert (good.llr1_fs == bad.llr1_fs);
    assert (good.llr2_valid == bad.llr2_valid);
    assert (good.llr2_fs == bad.llr2_fs);
    assert (good.llr3_valid == bad.llr3_valid);
    assert (good.llr3_fs == bad.llr3_fs);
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
    assert (good.stage1_returned[50:0] == bad.stage1_returned[50:0]);
    if (good.stage1_returned[0]) assert (good.stage1_returned[58:51] == bad.stage1_returned[58:51]);
    if (good.stage2_control[1] && !good.stall_l3) assert (good.stage2_scale == bad.stage2_scale);
    assert (good.idle == bad.idle);
    assert (good.want_seen == bad.want_seen);
    assert (good.sample_load == bad.sample_load);
    assert (good.level1_lane_load == bad.level1_lane_load);
    assert (good.level1_out_load == bad.level1_out_load);
    assert (good.stage1_out_load == bad.stage1_out_load);
    assert (good.carry_load == bad.carry_load);
    assert (good.level2_lane_load == bad.level2_lane_load);
    assert (good.level2_out_load == bad.level2_out_load);
    assert (good.stage2_out_load == bad.stage2_out_load);
    assert (good.level3_lane_load == bad.level3_lane_load);
    assert (good.level3_out_load == bad.level3_out_load);
  end

  // SCALE REGISTERS
  // The mutant may load the scale port register in a core reset, and the first frame start taken after it
  // loads both copies again. The copy of stage 1's output and the carry hops load only with a valid symbol,
  // so miter_prep.py holds them equal at every edge, and with them the level-2 tables.
  wire       sample_valid = original.g_ctrl.u_ctrl.sample_valid;
  wire       frame_start = original.g_ctrl.u_ctrl.frame_start;
  wire       live = original.u_bias.live;
  wire       apply = original.u_bias.apply;

  always @(posedge clk) begin
`ifdef WITHOUT_SCALE_RULE
    assert (original.level1_scale == mutant.level1_scale);
`else
    if (reset_edges == 3'd0 && (live || frame_start)) assert (original.level1_scale == mutant.level1_scale);
`endif
  end

  // LANE CONDITIONS
  // The assumptions of the lane proofs, on the same signals: the level-1 scale where the controller loads
  // the first level-1 valid bit, the level-2 scale at the lane product, and the level-2 tables where the
  // lane's comparison and LLR registers read them.
  wire [3:0] valid2 = original.g_ctrl.u_ctrl.level2_valid;
  wire [7:4] late_valid2 = original.g_ctrl.u_ctrl.level2_late_valid;

  always @(posedge clk) begin
    if (!core_reset && sample_valid && (live || apply)) assert (original.level1_scale == mutant.level1_scale);
    if (valid2[3]) assert (original.carry_scale[2] == mutant.carry_scale[2]);
    if (late_valid2[4]) assert (good.level2_threshold == bad.level2_threshold);
    if (late_valid2[5]) assert (good.level2_difference == bad.level2_difference);
  end

  // STAGE-1 DATA
  always @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      assert (original.u_stage1.capture_a[59*half +: 51] == mutant.u_stage1.capture_a[59*half +: 51]);
      assert (original.u_stage1.capture_b[59*half +: 51] == mutant.u_stage1.capture_b[59*half +: 51]);
      if (original.u_stage1.capture_a[59*half +: 2] != 2'b00)
        assert (original.u_stage1.capture_a[59*half + 51 +: 8] == mutant.u_stage1.capture_a[59*half + 51 +: 8]);
      if (original.u_stage1.capture_b[59*half +: 2] != 2'b00)
        assert (original.u_stage1.capture_b[59*half + 51 +: 8] == mutant.u_stage1.capture_b[59*half + 51 +: 8]);
    end
    assert (original.u_stage1.assembly_low[50:0] == mutant.u_stage1.assembly_low[50:0]);
    assert (original.u_stage1.assembly_high[50:0] == mutant.u_stage1.assembly_high[50:0]);
    if (original.u_stage1.assembly_low[1:0] != 2'b00)
      assert (original.u_stage1.assembly_low[58:51] == mutant.u_stage1.assembly_low[58:51]);
    if (original.u_stage1.assembly_high[1:0] != 2'b00)
      assert (original.u_stage1.assembly_high[58:51] == mutant.u_stage1.assembly_high[58:51]);
    assert (original.u_stage1.output_data[50:3] == mutant.u_stage1.output_data[50:3]);
    if (original.u_stage1.output_control[0])
      assert (original.u_stage1.output_data[58:51] == mutant.u_stage1.output_data[58:51]);
  end

endmodule
