// Miter of the whole slice against a copy with one sign-off mutant.
module design_miter #(
  parameter int MUTANT = 94
) (
  input logic         clk,
  input logic         rst_n,
  input logic         ring_rst_n,
  input logic         stall,
  input logic [47:0]  smp_data,
  input logic         smp_valid,
  input logic         smp_fs,
  input logic [7:0]   smp_scale,
  input logic [7:0]   dec1_bits,
  input logic [7:0]   dec2_bits,
  input logic [7:0]   ring_in,
  input logic         ring_shift,
  input logic         ring_update,
  input logic         ring_capture,
  input logic         ring_start,
  input logic [63:0]  ring_shadow_priors,
  input logic [8:0]   ring_shadow_d1,
  input logic [8:0]   ring_shadow_d2,
  input logic [63:0]  ram_free [4],
  input logic [7:0]   scale_free [2]
);

  typedef struct packed {
    logic [47:0] llr1_data;
    logic        llr1_valid;
    logic        llr1_fs;
    logic [47:0] llr2_data;
    logic        llr2_valid;
    logic        llr2_fs;
    logic [47:0] llr3_data;
    logic        llr3_valid;
    logic        llr3_fs;
    logic [7:0]  ring_out;
    logic [8:0]  scan_out;
  } outputs_t;

  outputs_t good;
  outputs_t bad;

  // The ring runs on clk here. Its model hands both copies the same free start and shadow.
  mld_slice original (
    .clk, .rst_n, .stall, .smp_data, .smp_valid, .smp_fs, .smp_scale, .dec1_bits, .dec2_bits,
    .ring_clk(clk), .ring_rst_n, .ring_in, .ring_shift, .ring_update, .ring_capture,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0),
    .llr1_data(good.llr1_data), .llr1_valid(good.llr1_valid), .llr1_fs(good.llr1_fs),
    .llr2_data(good.llr2_data), .llr2_valid(good.llr2_valid), .llr2_fs(good.llr2_fs),
    .llr3_data(good.llr3_data), .llr3_valid(good.llr3_valid), .llr3_fs(good.llr3_fs),
    .ring_out(good.ring_out), .scan_out(good.scan_out)
  );

  mld_slice_mutant mutant (
    .clk, .rst_n, .stall, .smp_data, .smp_valid, .smp_fs, .smp_scale, .dec1_bits, .dec2_bits,
    .ring_clk(clk), .ring_rst_n, .ring_in, .ring_shift, .ring_update, .ring_capture,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0),
    .llr1_data(bad.llr1_data), .llr1_valid(bad.llr1_valid), .llr1_fs(bad.llr1_fs),
    .llr2_data(bad.llr2_data), .llr2_valid(bad.llr2_valid), .llr2_fs(bad.llr2_fs),
    .llr3_data(bad.llr3_data), .llr3_valid(bad.llr3_valid), .llr3_fs(bad.llr3_fs),
    .ring_out(bad.ring_out), .scan_out(bad.scan_out)
  );

  // MEMORIES
  // Stage 2 is written alike by both copies, which then read one free word. A stage-1 half may differ in its
  // scale while its valid and frame-start bits are low, so there the mutant reads a free scale of its own.
  logic [63:0]  ram_read [2][4];  // by copy and port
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
  assign ram_read[1][2] = ram_free[2];
  assign ram_read[1][3] = ram_free[3];

  defparam original.u_stage1.u_ram_lo.u_macro.PORT = 0;
  defparam original.u_stage1.u_ram_hi.u_macro.PORT = 1;
  defparam original.u_stage2.u_ram_lo.u_macro.PORT = 2;
  defparam original.u_stage2.u_ram_hi.u_macro.PORT = 3;
  defparam mutant.u_stage1.u_ram_lo.u_macro.SIDE = 1;
  defparam mutant.u_stage1.u_ram_lo.u_macro.PORT = 0;
  defparam mutant.u_stage1.u_ram_hi.u_macro.SIDE = 1;
  defparam mutant.u_stage1.u_ram_hi.u_macro.PORT = 1;
  defparam mutant.u_stage2.u_ram_lo.u_macro.SIDE = 1;
  defparam mutant.u_stage2.u_ram_lo.u_macro.PORT = 2;
  defparam mutant.u_stage2.u_ram_hi.u_macro.SIDE = 1;
  defparam mutant.u_stage2.u_ram_hi.u_macro.PORT = 3;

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
    assert (original.u_stage2.u_ram_lo.u_macro.addr_in == mutant.u_stage2.u_ram_lo.u_macro.addr_in);
    assert (original.u_stage2.u_ram_lo.u_macro.we_in == mutant.u_stage2.u_ram_lo.u_macro.we_in);
    assert (original.u_stage2.u_ram_lo.u_macro.wd_in == mutant.u_stage2.u_ram_lo.u_macro.wd_in);
    assert (original.u_stage2.u_ram_lo.u_macro.ce_in == mutant.u_stage2.u_ram_lo.u_macro.ce_in);
    assert (original.u_stage2.u_ram_hi.u_macro.addr_in == mutant.u_stage2.u_ram_hi.u_macro.addr_in);
    assert (original.u_stage2.u_ram_hi.u_macro.we_in == mutant.u_stage2.u_ram_hi.u_macro.we_in);
    assert (original.u_stage2.u_ram_hi.u_macro.wd_in == mutant.u_stage2.u_ram_hi.u_macro.wd_in);
    assert (original.u_stage2.u_ram_hi.u_macro.ce_in == mutant.u_stage2.u_ram_hi.u_macro.ce_in);
  end

  // RING
  // Both rings get the same commands, so they behave alike while the core drives them alike.
  always @(posedge clk) begin
    assert (original.u_ring.fs_request == mutant.u_ring.fs_request);
    assert (original.u_ring.fs_clear == mutant.u_ring.fs_clear);
    assert (original.u_ring.live == mutant.u_ring.live);
    assert (original.u_ring.pending == mutant.u_ring.pending);
    assert (original.u_ring.handshake_idle == mutant.u_ring.handshake_idle);
    assert (original.u_ring.want_seen == mutant.u_ring.want_seen);
    assert (original.u_ring.core_reset_seen == mutant.u_ring.core_reset_seen);
  end

  // RULES OF THE CONTROL PART
  wire core_reset = original.core_reset;

  `define ORIGINAL_CTRL original.u_ctrl
  `define ORIGINAL_BIAS original.u_bias
  `define ORIGINAL_STAGE1 original.u_stage1
  `define MUTANT_CTRL mutant.u_ctrl
  `define MUTANT_BIAS mutant.u_bias
  `define MUTANT_STAGE1 mutant.u_stage1
  `include "slice_rules.svh"

  // DEFINED OUTPUTS
  always @(posedge clk) begin
    assert (good.llr1_valid == bad.llr1_valid);
    assert (good.llr2_valid == bad.llr2_valid);
    assert (good.llr3_valid == bad.llr3_valid);
    if (good.llr1_valid) assert (good.llr1_fs == bad.llr1_fs && good.llr1_data == bad.llr1_data);
    if (good.llr2_valid) assert (good.llr2_fs == bad.llr2_fs && good.llr2_data == bad.llr2_data);
    if (good.llr3_valid) assert (good.llr3_fs == bad.llr3_fs && good.llr3_data == bad.llr3_data);
  end

  // DATA OF INVALID SYMBOLS
  // The scale port register of the mutant may differ after a core reset until the first taken frame start.
  // It reaches only the level-1 lanes and stage 1, and there only with symbols whose valid and frame-start
  // bits are low, so these registers agree wherever their valid or frame start is high. The copy of stage
  // 1's output loads only with a valid symbol, so level 2 and everything after it is paired at every edge.
  wire [7:2] valid1 = original.u_ctrl.level1_valid;

  always @(posedge clk) begin
`ifdef WITHOUT_SCALE_RULE
    assert (original.level1_scale == mutant.level1_scale);
`else
    if (!core_reset && (original.live || original.frame_start)) assert (original.level1_scale == mutant.level1_scale);
`endif
    if (valid1[6]) assert (original.level1_repeat == mutant.level1_repeat);
    if (valid1[7]) assert (original.llr1_data == mutant.llr1_data);
    for (int half = 0; half < 2; half++) begin
      if (original.u_stage1.capture_a[59*half +: 2] != 2'b00)
        assert (original.u_stage1.capture_a[59*half +: 59] == mutant.u_stage1.capture_a[59*half +: 59]);
      if (original.u_stage1.capture_b[59*half +: 2] != 2'b00)
        assert (original.u_stage1.capture_b[59*half +: 59] == mutant.u_stage1.capture_b[59*half +: 59]);
    end
    if (original.u_stage1.assembly_low[1:0] != 2'b00)
      assert (original.u_stage1.assembly_low == mutant.u_stage1.assembly_low);
    if (original.u_stage1.assembly_high[1:0] != 2'b00)
      assert (original.u_stage1.assembly_high == mutant.u_stage1.assembly_high);
    if (original.u_stage1.output_control[0])
      assert (original.u_stage1.output_data == mutant.u_stage1.output_data);
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always @(posedge clk) begin
      if (valid1[2]) assert (original.g_lane[lane].u_level1.product == mutant.g_lane[lane].u_level1.product);
      if (valid1[4]) begin
        assert (original.g_lane[lane].u_level1.minimum_one == mutant.g_lane[lane].u_level1.minimum_one);
        assert (original.g_lane[lane].u_level1.minimum_zero == mutant.g_lane[lane].u_level1.minimum_zero);
      end
      if (valid1[5]) assert (original.g_lane[lane].u_level1.llr == mutant.g_lane[lane].u_level1.llr);
    end

    for (genvar idx = 0; idx < 8; idx++) begin : g_metric
      always @(posedge clk) begin
        if (valid1[3])
          assert (original.g_lane[lane].u_level1.g_metric[idx].metric_q == mutant.g_lane[lane].u_level1.g_metric[idx].metric_q);
      end
    end
  end

endmodule
