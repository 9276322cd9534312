// Miter of the stage-2 part of the slice against a copy with mutant 109.
module stage2_miter #(
  parameter int MUTANT = 109,
  parameter int LANE   = 0
) (
  input logic         clk,
  input logic         core_reset,
  input logic         stall,
  input logic         smp_valid,
  input logic         smp_fs,
  input logic         fs_acknowledge,
  input logic         live,
  input logic         apply,
  input logic         drain1,
  input logic         apply_tag,
  input logic [8:0]   active_d1,
  input logic [8:0]   active_d2,
  input logic         drain2,
  input logic         pop1_tag,
  input logic [2:0]   stage1_returned,
  input logic [7:0]   decision1_port,
  input logic [47:0]  carry_sample,
  input logic [7:0]   carry_scale,
  input logic [7:0]   dec2_bits,
  input logic [7:0]   level3_scale,
  input logic [119:0] level3_bias,
  input logic [63:0]  ram_free [2]
);

  typedef struct packed {
    logic        stall_l3;
    logic        llr1_valid;
    logic        llr1_fs;
    logic        llr2_valid;
    logic        llr2_fs;
    logic        llr3_valid;
    logic        llr3_fs;
    logic [5:0]  llr3_data;
    logic        pop2;
    logic        transport_frame_start;
    logic        transport_new_set;
    logic        level3_frame_start;
    logic [7:0]  transport_scale;
    logic [57:0] stage2_returned;
    logic [8:0]  stage2_shared;
  } outputs_t;

  outputs_t good;
  outputs_t bad;

  stage2_part #(.MUTANT(0), .LANE(LANE)) original (
    .clk, .core_reset, .stall, .smp_valid, .smp_fs, .fs_acknowledge, .live, .apply, .drain1, .apply_tag,
    .active_d1, .active_d2, .drain2, .pop1_tag, .stage1_returned, .decision1_port, .carry_sample, .carry_scale,
    .dec2_bits, .level3_scale, .level3_bias,
    .stall_l3(good.stall_l3), .llr1_valid(good.llr1_valid), .llr1_fs(good.llr1_fs), .llr2_valid(good.llr2_valid),
    .llr2_fs(good.llr2_fs), .llr3_valid(good.llr3_valid), .llr3_fs(good.llr3_fs), .llr3_data(good.llr3_data),
    .pop2(good.pop2), .transport_frame_start(good.transport_frame_start), .transport_new_set(good.transport_new_set),
    .level3_frame_start(good.level3_frame_start), .transport_scale(good.transport_scale),
    .stage2_returned(good.stage2_returned), .stage2_shared(good.stage2_shared)
  );

  stage2_part #(.MUTANT(MUTANT), .LANE(LANE)) mutant (
    .clk, .core_reset, .stall, .smp_valid, .smp_fs, .fs_acknowledge, .live, .apply, .drain1, .apply_tag,
    .active_d1, .active_d2, .drain2, .pop1_tag, .stage1_returned, .decision1_port, .carry_sample, .carry_scale,
    .dec2_bits, .level3_scale, .level3_bias,
    .stall_l3(bad.stall_l3), .llr1_valid(bad.llr1_valid), .llr1_fs(bad.llr1_fs), .llr2_valid(bad.llr2_valid),
    .llr2_fs(bad.llr2_fs), .llr3_valid(bad.llr3_valid), .llr3_fs(bad.llr3_fs), .llr3_data(bad.llr3_data),
    .pop2(bad.pop2), .transport_frame_start(bad.transport_frame_start), .transport_new_set(bad.transport_new_set),
    .level3_frame_start(bad.level3_frame_start), .transport_scale(bad.transport_scale),
    .stage2_returned(bad.stage2_returned), .stage2_shared(bad.stage2_shared)
  );

  // MEMORY PINS
  // Both copies read one free word, which is sound only while they drive the same pins.
  logic [63:0] ram_read [2][2];  // by copy and port

  assign ram_read[0] = ram_free;
  assign ram_read[1] = ram_free;

  defparam original.g_stage2.u_stage2.u_ram_lo.u_macro.PORT = 0;
  defparam original.g_stage2.u_stage2.u_ram_hi.u_macro.PORT = 1;
  defparam mutant.g_stage2.u_stage2.u_ram_lo.u_macro.SIDE = 1;
  defparam mutant.g_stage2.u_stage2.u_ram_lo.u_macro.PORT = 0;
  defparam mutant.g_stage2.u_stage2.u_ram_hi.u_macro.SIDE = 1;
  defparam mutant.g_stage2.u_stage2.u_ram_hi.u_macro.PORT = 1;

  always @(posedge clk) begin
    assert (original.g_stage2.u_stage2.u_ram_lo.u_macro.addr_in == mutant.g_stage2.u_stage2.u_ram_lo.u_macro.addr_in);
    assert (original.g_stage2.u_stage2.u_ram_lo.u_macro.we_in == mutant.g_stage2.u_stage2.u_ram_lo.u_macro.we_in);
    assert (original.g_stage2.u_stage2.u_ram_lo.u_macro.wd_in == mutant.g_stage2.u_stage2.u_ram_lo.u_macro.wd_in);
    assert (original.g_stage2.u_stage2.u_ram_lo.u_macro.ce_in == mutant.g_stage2.u_stage2.u_ram_lo.u_macro.ce_in);
    assert (original.g_stage2.u_stage2.u_ram_hi.u_macro.addr_in == mutant.g_stage2.u_stage2.u_ram_hi.u_macro.addr_in);
    assert (original.g_stage2.u_stage2.u_ram_hi.u_macro.we_in == mutant.g_stage2.u_stage2.u_ram_hi.u_macro.we_in);
    assert (original.g_stage2.u_stage2.u_ram_hi.u_macro.wd_in == mutant.g_stage2.u_stage2.u_ram_hi.u_macro.wd_in);
    assert (original.g_stage2.u_stage2.u_ram_hi.u_macro.ce_in == mutant.g_stage2.u_stage2.u_ram_hi.u_macro.ce_in);
  end

  // FIRST CYCLE
  (* keep *) logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // STAGE RETURN
  // Specification, Parameter sets and Latency changes and drains: the symbols before the first applied frame
  // start are dropped, and a live set keeps every later frame start valid, so a frame start leaves stage 2
  // with its valid bit. The mask clears both bits. Without this rule the mutant's shared field differs under
  // a frame start whose valid is low, and the controller reads its new-set flag there.
  always @(posedge clk) begin
    assume (!good.stage2_returned[1] || good.stage2_returned[0]);
  end

  // STAGE-2 OUTPUT DATA
  // Every other register pair is asserted equal by miter_prep.py. The output data and the shared field of
  // the mutant load at every transfer, and they agree with the original's wherever the valid beside them
  // is high.
  wire [1:0] returned2 = original.g_stage2.u_stage2.output_control;

  always @(posedge clk) begin
    if (returned2[0]) begin
      assert (original.g_stage2.u_stage2.output_data == mutant.g_stage2.u_stage2.output_data);
      assert (original.g_stage2.u_stage2.shared_out == mutant.g_stage2.u_stage2.shared_out);
    end
  end

  // PART OUTPUTS
  // The bias unit takes the transport scale at a frame start.
  always @(posedge clk) begin
    assert (good.stall_l3 == bad.stall_l3);
    assert (good.llr1_valid == bad.llr1_valid);
    assert (good.llr1_fs == bad.llr1_fs);
    assert (good.llr2_valid == bad.llr2_valid);
    assert (good.llr2_fs == bad.llr2_fs);
    assert (good.llr3_valid == bad.llr3_valid);
    assert (good.llr3_fs == bad.llr3_fs);
    if (good.llr3_valid) assert (good.llr3_data == bad.llr3_data);
    assert (good.pop2 == bad.pop2);
    assert (good.transport_frame_start == bad.transport_frame_start);
    assert (good.transport_new_set == bad.transport_new_set);
    assert (good.level3_frame_start == bad.level3_frame_start);
    if (good.transport_frame_start && !good.stall_l3) assert (good.transport_scale == bad.transport_scale);
    assert (good.stage2_returned[1:0] == bad.stage2_returned[1:0]);
  end

  // STRICTER RULES
  // The self-test compares stage 2's output data and shared field at every edge, which the mutant breaks
  // with the first half whose valid is low. The LLRs while their valid is low do not tell the copies apart,
  // because the transport registers load only a valid half.
`ifdef WITH_STAGE2_DATA
  always @(posedge clk) begin
    assert (good.stage2_returned[57:2] == bad.stage2_returned[57:2]);
    assert (good.stage2_shared == bad.stage2_shared);
  end
`endif

`ifdef WITH_INVALID_LLR
  always @(posedge clk) begin
    assert (good.llr3_data == bad.llr3_data);
  end
`endif

endmodule
