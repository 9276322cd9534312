// Multilevel soft demapper slice with two SRAM delay stages.
module mld_slice #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic [6*LANES-1:0] smp_data,
  input  logic               smp_valid,
  input  logic               smp_fs,
  input  logic [7:0]         smp_scale,
  output logic [6*LANES-1:0] llr1_data,
  output logic               llr1_valid,
  output logic               llr1_fs,
  input  logic [LANES-1:0]   dec1_bits,
  output logic [6*LANES-1:0] llr2_data,
  output logic               llr2_valid,
  output logic               llr2_fs,
  output logic [6*LANES-1:0] llr3_data,
  output logic               llr3_valid,
  output logic               llr3_fs,
  input  logic [LANES-1:0]   dec2_bits,
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic [7:0]         ring_in,
  output logic [7:0]         ring_out,
  input  logic               ring_shift,
  input  logic               ring_update,
  input  logic               ring_capture,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [8:0]         scan_in,
  output logic [8:0]         scan_out
);

  localparam int SAMPLES = 6 * LANES;
  localparam int HALF1 = SAMPLES + 11;        // scale, samples, new set, frame start, valid
  localparam int HALF2 = SAMPLES + LANES + 2;  // level-1 bits, samples, frame start, valid

  logic               core_reset;
  logic               ring_reset;
  logic               core_reset_seen;
  logic               stall_l1;
  logic               stall_l2;
  logic               stall_l3;
  logic               stall_ctrl;
  logic               sample_load;
  logic [2:0]         level1_lane_load;
  logic [1:0]         level1_out_load;
  logic               stage1_out_load;
  logic               carry_load;
  logic [2:0]         level2_lane_load;
  logic               level2_out_load;
  logic [1:0]         stage2_out_load;
  logic [2:0]         level3_lane_load;
  logic [2:0]         level3_out_load;

  logic               sample_clk;
  logic               scale_clk;
  logic               level1_repeat_clk;
  logic               level1_output_clk;
  logic               stage1_repeat_clk;
  logic               carry_clk;
  logic               decision1_clk;
  logic               level2_output_clk;
  logic               transport_clk;
  logic               stage2_repeat_clk;
  logic               decision2_clk;
  logic               level3_repeat_clk;
  logic               level3_east_clk;
  logic               level3_output_clk;

  logic               scale_enable;
  logic               frame_start;
  logic               fs_request;
  logic               fs_clear;
  logic               fs_acknowledge;
  logic [SAMPLES-1:0] sample_port;
  logic [7:0]         level1_scale;
  logic [SAMPLES-1:0] level1_llr;
  logic [SAMPLES-1:0] level1_repeat;

  logic               live;
  logic               pending_valid;
  logic               apply;
  logic               drain1;
  logic               apply_tag;
  logic [8:0]         active_d1;
  logic [8:0]         active_d2;
  logic               drain2;
  logic               pop1_tag;
  logic               pop1;
  logic               pop2;
  logic               clear1;
  logic               clear1_tag;
  logic               clear2;
  logic               clear2_tag;
  logic [119:0]       level1_bias;
  logic [51:0]        level2_threshold;
  logic [119:0]       level2_difference;
  logic [59:0]        level3_difference;

  logic               phase;
  logic [7:0]         word_count;
  logic [7:0]         address1;
  logic [7:0]         address2;
  logic               late1;
  logic               late2;
  logic               mask1;
  logic               mask2;

  logic [2:0]         stage1_control;
  logic [HALF1-1:0]   stage1_returned;
  logic [SAMPLES-1:0] stage1_sample;
  logic [7:0]         stage1_scale;
  logic [SAMPLES-1:0] carry_sample [3];
  logic [7:0]         carry_scale [3];
  logic [LANES-1:0]   decision1_port;
  logic [LANES-1:0]   decision1_repeat;
  logic               level2_copy;
  logic               level2_frame_start;
  logic               level2_stage;
  logic [SAMPLES-1:0] level2_llr;

  logic [1:0]         stage2_control;
  logic               stage2_new_set;
  logic [HALF2-1:0]   stage2_returned;
  logic [8:0]         stage2_shared;
  logic [SAMPLES-1:0] transport_sample;
  logic [LANES-1:0]   transport_level1_bits;
  logic [7:0]         transport_scale;
  logic               transport_frame_start;
  logic               transport_new_set;
  logic [SAMPLES-1:0] stage2_sample;
  logic [LANES-1:0]   stage2_level1_bits;
  logic [LANES-1:0]   decision2_port;
  logic               level3_frame_start;
  logic [7:0]         level3_scale;
  logic [SAMPLES-1:0] level3_llr;
  logic [SAMPLES-1:0] level3_repeat;
  logic [SAMPLES-1:0] level3_east;

  logic               handshake_idle;
  logic               want_seen;
  logic               start;
  logic               copy;
  logic [63:0]        shadow_priors;
  logic [8:0]         shadow_d1;
  logic [8:0]         shadow_d2;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .reset_n  (ring_rst_n),
    .test_mode(test_mode),
    .reset    (ring_reset)
  );

  reset_sync u_core_reset_ring_sync (
    .clk      (ring_clk),
    .reset_n  (rst_n),
    .test_mode(test_mode),
    .reset    (core_reset_seen)
  );

  // CONTROLLER
  pipe_ctrl u_ctrl (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .stall                  (stall),
    .stall_l1               (stall_l1),
    .stall_l2               (stall_l2),
    .stall_l3               (stall_l3),
    .stall_ctrl             (stall_ctrl),
    .smp_valid              (smp_valid),
    .smp_fs                 (smp_fs),
    .scale_enable           (scale_enable),
    .frame_start            (frame_start),
    .fs_request             (fs_request),
    .fs_clear               (fs_clear),
    .fs_acknowledge         (fs_acknowledge),
    .live                   (live),
    .apply                  (apply),
    .drain1                 (drain1),
    .apply_tag              (apply_tag),
    .active_d1              (active_d1),
    .active_d2              (active_d2),
    .drain2                 (drain2),
    .pop1_tag               (pop1_tag),
    .pop1                   (pop1),
    .pop2                   (pop2),
    .clear1                 (clear1),
    .clear1_tag             (clear1_tag),
    .clear2                 (clear2),
    .clear2_tag             (clear2_tag),
    .stage1_control         (stage1_control),
    .stage1_returned        (stage1_returned[2:0]),
    .level2_copy            (level2_copy),
    .level2_frame_start     (level2_frame_start),
    .level2_stage           (level2_stage),
    .stage2_control         (stage2_control),
    .stage2_new_set         (stage2_new_set),
    .stage2_returned        (stage2_returned[1:0]),
    .stage2_returned_new_set(stage2_shared[8]),
    .transport_frame_start  (transport_frame_start),
    .transport_new_set      (transport_new_set),
    .level3_frame_start     (level3_frame_start),
    .llr1_valid             (llr1_valid),
    .llr1_fs                (llr1_fs),
    .llr2_valid             (llr2_valid),
    .llr2_fs                (llr2_fs),
    .llr3_valid             (llr3_valid),
    .llr3_fs                (llr3_fs),
    .sample_load            (sample_load),
    .level1_lane_load       (level1_lane_load),
    .level1_out_load        (level1_out_load),
    .stage1_out_load        (stage1_out_load),
    .carry_load             (carry_load),
    .level2_lane_load       (level2_lane_load),
    .level2_out_load        (level2_out_load),
    .stage2_out_load        (stage2_out_load),
    .level3_lane_load       (level3_lane_load),
    .level3_out_load        (level3_out_load),
    .phase                  (phase),
    .word_count             (word_count),
    .address1               (address1),
    .address2               (address2),
    .late1                  (late1),
    .late2                  (late2),
    .mask1                  (mask1),
    .mask2                  (mask2)
  );

  // PARAMETER SETS
  bias_unit u_bias (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .stall_l1             (stall_l1),
    .stall_l2             (stall_l2),
    .stall_l3             (stall_l3),
    .stall_ctrl           (stall_ctrl),
    .copy                 (copy),
    .shadow_priors        (shadow_priors),
    .shadow_d1            (shadow_d1),
    .shadow_d2            (shadow_d2),
    .pending_valid        (pending_valid),
    .live                 (live),
    .frame_start          (frame_start),
    .level1_scale         (level1_scale),
    .apply                (apply),
    .drain1               (drain1),
    .apply_tag            (apply_tag),
    .active_d1            (active_d1),
    .level1_bias          (level1_bias),
    .level2_copy          (level2_copy),
    .level2_frame_start   (level2_frame_start),
    .level2_stage         (level2_stage),
    .level2_scale         (carry_scale[2]),
    .pop1                 (pop1),
    .drain2               (drain2),
    .pop1_tag             (pop1_tag),
    .active_d2            (active_d2),
    .level2_threshold     (level2_threshold),
    .level2_difference    (level2_difference),
    .transport_frame_start(transport_frame_start),
    .transport_scale      (transport_scale),
    .transport_new_set    (transport_new_set),
    .level3_frame_start   (level3_frame_start),
    .pop2                 (pop2),
    .level3_scale         (level3_scale),
    .level3_difference    (level3_difference),
    .clear1               (clear1),
    .clear1_tag           (clear1_tag),
    .clear2               (clear2),
    .clear2_tag           (clear2_tag)
  );

  // LEVEL 1 REGISTERS
  clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (sample_load),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  clock_gate u_scale_gate (
    .clk      (clk),
    .enable   (scale_enable),
    .scan_en  (scan_en),
    .gated_clk(scale_clk)
  );

  clock_gate u_level1_repeat_gate (
    .clk      (clk),
    .enable   (level1_out_load[0]),
    .scan_en  (scan_en),
    .gated_clk(level1_repeat_clk)
  );

  clock_gate u_level1_output_gate (
    .clk      (clk),
    .enable   (level1_out_load[1]),
    .scan_en  (scan_en),
    .gated_clk(level1_output_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_port <= smp_data;
  end

  // The scale port register loads only at a taken frame start, so it holds the frame's scale.
  always_ff @(posedge scale_clk) begin
    level1_scale <= smp_scale;
  end

  always_ff @(posedge level1_repeat_clk) begin
    level1_repeat <= level1_llr;
  end

  always_ff @(posedge level1_output_clk) begin
    llr1_data <= level1_repeat;
  end

  // STAGE 1
  delay_stage #(
    .HALF_WIDTH   (HALF1),
    .CONTROL_WIDTH(3),
    .SHARED_WIDTH (0)
  ) u_stage1 (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_stall(stall_l1),
    .read_stall (stall_l2),
    .ram_stall  (stall_ctrl),
    .phase      (phase),
    .word_bit   (word_count[0]),
    .address    (address1),
    .late       (late1),
    .mask       (mask1),
    .half_in    ({level1_scale, sample_port, stage1_control}),
    .shared_in  (1'b0),
    .shared_load(1'b0),
    .half_out   (stage1_returned),
    .shared_out ()
  );

  // LEVEL 2 REGISTERS
  clock_gate u_stage1_repeat_gate (
    .clk      (clk),
    .enable   (stage1_out_load),
    .scan_en  (scan_en),
    .gated_clk(stage1_repeat_clk)
  );

  clock_gate u_carry_gate (
    .clk      (clk),
    .enable   (carry_load),
    .scan_en  (scan_en),
    .gated_clk(carry_clk)
  );

  clock_gate u_decision1_gate (
    .clk      (clk),
    .enable   (~stall_l2),
    .scan_en  (scan_en),
    .gated_clk(decision1_clk)
  );

  clock_gate u_level2_output_gate (
    .clk      (clk),
    .enable   (level2_out_load),
    .scan_en  (scan_en),
    .gated_clk(level2_output_clk)
  );

  always_ff @(posedge stage1_repeat_clk) begin
    stage1_sample <= stage1_returned[SAMPLES+2:3];
    stage1_scale <= stage1_returned[HALF1-1:SAMPLES+3];
  end

  // The sample waits three transfers for its level-1 decision before it goes into stage 2. The chain moves
  // while any of its hops holds valid data, so every valid sample takes each hop.
  always_ff @(posedge carry_clk) begin
    carry_sample[0] <= stage1_sample;
    carry_scale[0] <= stage1_scale;
    carry_sample[1] <= carry_sample[0];
    carry_scale[1] <= carry_scale[0];
    carry_sample[2] <= carry_sample[1];
    carry_scale[2] <= carry_scale[1];
  end

  always_ff @(posedge decision1_clk) begin
    decision1_port <= dec1_bits;
    decision1_repeat <= decision1_port;
  end

  // The lane's LLR goes straight to the east edge.
  always_ff @(posedge level2_output_clk) begin
    llr2_data <= level2_llr;
  end

  // STAGE 2
  delay_stage #(
    .HALF_WIDTH   (HALF2),
    .CONTROL_WIDTH(2),
    .SHARED_WIDTH (9)
  ) u_stage2 (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .write_stall(stall_l3),
    .read_stall (stall_l3),
    .ram_stall  (stall_ctrl),
    .phase      (phase),
    .word_bit   (word_count[0]),
    .address    (address2),
    .late       (late2),
    .mask       (mask2),
    .half_in    ({decision1_port, carry_sample[2], stage2_control}),
    .shared_in  ({stage2_new_set, carry_scale[2]}),
    .shared_load(stage2_control[1]),
    .half_out   (stage2_returned),
    .shared_out (stage2_shared)
  );

  // LEVEL 3 REGISTERS
  clock_gate u_transport_gate (
    .clk      (clk),
    .enable   (stage2_out_load[0]),
    .scan_en  (scan_en),
    .gated_clk(transport_clk)
  );

  clock_gate u_stage2_repeat_gate (
    .clk      (clk),
    .enable   (stage2_out_load[1]),
    .scan_en  (scan_en),
    .gated_clk(stage2_repeat_clk)
  );

  clock_gate u_decision2_gate (
    .clk      (clk),
    .enable   (~stall_l3),
    .scan_en  (scan_en),
    .gated_clk(decision2_clk)
  );

  clock_gate u_level3_repeat_gate (
    .clk      (clk),
    .enable   (level3_out_load[0]),
    .scan_en  (scan_en),
    .gated_clk(level3_repeat_clk)
  );

  clock_gate u_level3_east_gate (
    .clk      (clk),
    .enable   (level3_out_load[1]),
    .scan_en  (scan_en),
    .gated_clk(level3_east_clk)
  );

  clock_gate u_level3_output_gate (
    .clk      (clk),
    .enable   (level3_out_load[2]),
    .scan_en  (scan_en),
    .gated_clk(level3_output_clk)
  );

  // Two registers carry the stage output to the lanes, so stage 2 is read six or more transfers before
  // the decision, as stage 1 is.
  always_ff @(posedge transport_clk) begin
    transport_sample <= stage2_returned[SAMPLES+1:2];
    transport_level1_bits <= stage2_returned[HALF2-1:SAMPLES+2];
    transport_scale <= stage2_shared[7:0];
  end

  always_ff @(posedge stage2_repeat_clk) begin
    stage2_sample <= transport_sample;
    stage2_level1_bits <= transport_level1_bits;
  end

  always_ff @(posedge decision2_clk) begin
    decision2_port <= dec2_bits;
  end

  always_ff @(posedge level3_repeat_clk) begin
    level3_repeat <= level3_llr;
  end

  // The lane gives its LLR two transfers earlier than before, so it takes two repeaters to the east edge.
  always_ff @(posedge level3_east_clk) begin
    level3_east <= level3_repeat;
  end

  always_ff @(posedge level3_output_clk) begin
    llr3_data <= level3_east;
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    l1_lane u_level1 (
      .clk    (clk),
      .load   (level1_lane_load),
      .scan_en(scan_en),
      .sample (sample_port[6*lane +: 6]),
      .scale  (level1_scale),
      .bias   (level1_bias),
      .llr    (level1_llr[6*lane +: 6])
    );

    l2_lane u_level2 (
      .clk       (clk),
      .load      (level2_lane_load),
      .scan_en   (scan_en),
      .sample    (carry_sample[2][6*lane +: 6]),
      .scale     (carry_scale[2]),
      .threshold (level2_threshold),
      .difference(level2_difference),
      .decision  (decision1_repeat[lane]),
      .llr       (level2_llr[6*lane +: 6])
    );

    l3_lane u_level3 (
      .clk       (clk),
      .load      (level3_lane_load),
      .scan_en   (scan_en),
      .sample    (stage2_sample[6*lane +: 6]),
      .level1_bit(stage2_level1_bits[lane]),
      .scale     (level3_scale),
      .difference(level3_difference),
      .decision  (decision2_port[lane]),
      .llr       (level3_llr[6*lane +: 6])
    );
  end

  // RING
  cdc_handshake u_handshake (
    .ring_clk  (ring_clk),
    .start     (start),
    .idle      (handshake_idle),
    .want_seen (want_seen),
    .clk       (clk),
    .core_reset(core_reset),
    .copy      (copy)
  );

  reg_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_reset_seen(core_reset_seen),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_capture   (ring_capture),
    .fs_request     (fs_request),
    .fs_clear       (fs_clear),
    .fs_acknowledge (fs_acknowledge),
    .live           (live),
    .pending        (pending_valid),
    .handshake_idle (handshake_idle),
    .want_seen      (want_seen),
    .start          (start),
    .shadow_priors  (shadow_priors),
    .shadow_d1      (shadow_d1),
    .shadow_d2      (shadow_d2)
  );

  // SCAN
  // Scan flip-flops are swapped in after the floorplan and stitched by placement.
  assign scan_out = 9'd0;

endmodule
