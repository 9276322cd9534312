// Control part of the slice with the scale registers of levels 1 and 2.
module scale_part #(
  parameter int MUTANT = 0  // 94 builds the mutated controller into this copy, 0 for none
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         stall,
  input  logic         smp_valid,
  input  logic         smp_fs,
  input  logic [7:0]   smp_scale,
  input  logic [47:0]  sample_port,
  input  logic [1:0]   stage2_returned,
  input  logic         stage2_returned_new_set,
  input  logic [7:0]   transport_scale,
  input  logic         ring_reset,
  input  logic         start,
  input  logic [63:0]  shadow_priors,
  input  logic [8:0]   shadow_d1,
  input  logic [8:0]   shadow_d2,
  input  logic         fs_acknowledge,
  output logic         stall_l1,
  output logic         stall_l2,
  output logic         stall_l3,
  output logic         stall_ctrl,
  output logic         fs_request,
  output logic         fs_clear,
  output logic [1:0]   stage2_control,
  output logic         stage2_new_set,
  output logic [7:0]   stage2_scale,      // carry register into the shared field of stage 2
  output logic         llr1_valid,
  output logic         llr1_fs,
  output logic         llr2_valid,
  output logic         llr2_fs,
  output logic         llr3_valid,
  output logic         llr3_fs,
  output logic         phase,
  output logic [7:0]   word_count,
  output logic [7:0]   address2,
  output logic         late2,
  output logic         mask2,
  output logic         pending_valid,
  output logic         live,
  output logic [119:0] level1_bias,
  output logic [51:0]  level2_threshold,
  output logic [119:0] level2_difference,
  output logic [7:0]   level3_scale,
  output logic [59:0]  level3_difference,
  output logic [58:0]  stage1_returned,
  output logic         idle,
  output logic         want_seen,
  output logic         sample_load,
  output logic [2:0]   level1_lane_load,
  output logic [1:0]   level1_out_load,
  output logic         stage1_out_load,
  output logic         carry_load,
  output logic [2:0]   level2_lane_load,
  output logic         level2_out_load,
  output logic [1:0]   stage2_out_load,
  output logic [2:0]   level3_lane_load,
  output logic [2:0]   level3_out_load
);

  logic       scale_enable;
  logic       frame_start;
  logic       apply;
  logic       drain1;
  logic       apply_tag;
  logic [8:0] active_d1;
  logic [8:0] active_d2;
  logic       drain2;
  logic       pop1_tag;
  logic       pop1;
  logic       pop2;
  logic       clear1;
  logic       clear1_tag;
  logic       clear2;
  logic       clear2_tag;
  logic [2:0] stage1_control;
  logic       level2_copy;
  logic       level2_frame_start;
  logic       level2_stage;
  logic       transport_frame_start;
  logic       transport_new_set;
  logic       level3_frame_start;
  logic [7:0] address1;
  logic       late1;
  logic       mask1;
  logic       copy;
  logic       scale_clk;
  logic       stage1_repeat_clk;
  logic       carry_clk;
  logic [7:0] level1_scale;
  logic [7:0] stage1_scale;
  logic [7:0] carry_scale [3];

  // CONTROLLER
  if (MUTANT == 94) begin : g_ctrl
    pipe_ctrl_mutant u_ctrl (.*, .scan_en(1'b0), .stage1_returned(stage1_returned[2:0]));
  end else begin : g_ctrl
    pipe_ctrl u_ctrl (.*, .scan_en(1'b0), .stage1_returned(stage1_returned[2:0]));
  end

  // PARAMETER SETS
  bias_unit u_bias (.*, .scan_en(1'b0), .level2_scale(carry_scale[2]));

  // HANDSHAKE
  // From release 2.2 no reset takes the request down, and ring_reset drives nothing.
  cdc_handshake u_handshake (.ring_clk(clk), .start(start), .idle(idle), .want_seen(want_seen), .clk(clk),
                             .core_reset(core_reset), .copy(copy));

  // SCALE PORT REGISTER
  // These registers and their gates repeat the slice, which holds them outside the controller.
  clock_gate u_scale_gate (.clk(clk), .enable(scale_enable), .scan_en(1'b0), .gated_clk(scale_clk));

  always_ff @(posedge scale_clk) begin
    level1_scale <= smp_scale;
  end

  // STAGE 1
  delay_stage #(.HALF_WIDTH(59), .CONTROL_WIDTH(3), .SHARED_WIDTH(0)) u_stage1 (
    .clk(clk), .reset(core_reset), .scan_en(1'b0), .write_stall(stall_l1), .read_stall(stall_l2),
    .ram_stall(stall_ctrl), .phase(phase), .word_bit(word_count[0]), .address(address1), .late(late1),
    .mask(mask1), .half_in({level1_scale, sample_port, stage1_control}), .shared_in(1'b0),
    .shared_load(1'b0), .half_out(stage1_returned), .shared_out()
  );

  // LEVEL-2 SCALE AND CARRY
  clock_gate u_stage1_repeat_gate (.clk(clk), .enable(stage1_out_load), .scan_en(1'b0), .gated_clk(stage1_repeat_clk));
  clock_gate u_carry_gate (.clk(clk), .enable(carry_load), .scan_en(1'b0), .gated_clk(carry_clk));

  always_ff @(posedge stage1_repeat_clk) begin
    stage1_scale <= stage1_returned[58:51];
  end

  always_ff @(posedge carry_clk) begin
    carry_scale[0] <= stage1_scale;
    carry_scale[1] <= carry_scale[0];
    carry_scale[2] <= carry_scale[1];
  end

  assign stage2_scale = carry_scale[2];

endmodule
