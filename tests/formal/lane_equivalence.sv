// Levels 2 and 3 of this release against release 4.0's lanes and tables, for one symbol.
module lane_equivalence (
  input  logic [7:0]  scale,
  input  logic [63:0] priors,
  input  logic [5:0]  sample,
  input  logic        level1_bit,
  input  logic        decision,
  output logic        level2_mismatch,
  output logic        level3_mismatch
);

  logic [119:0] release4_bias;
  logic [5:0]   release4_level2;
  logic [5:0]   release4_level3;
  logic [51:0]  threshold;
  logic [119:0] pair_difference;
  logic [59:0]  level3_difference;
  logic [5:0]   level2;
  logic [5:0]   level3;

  // RELEASE 4.0
  bias_builder_release4 u_release4_table (
    .clk    (1'b0),
    .stall  (1'b0),
    .scan_en(1'b0),
    .load   (1'b1),
    .scale  (scale),
    .priors (priors),
    .bias   (release4_bias)
  );

  l2_lane_release4 u_release4_level2 (
    .clk     (1'b0),
    .load    (4'hf),
    .scan_en (1'b0),
    .sample  (sample),
    .scale   (scale),
    .bias    (release4_bias),
    .decision(level1_bit),
    .llr     (release4_level2)
  );

  l3_lane_release4 u_release4_level3 (
    .clk       (1'b0),
    .load      (3'h7),
    .scan_en   (1'b0),
    .sample    (sample),
    .level1_bit(level1_bit),
    .scale     (scale),
    .bias      (release4_bias),
    .decision  (decision),
    .llr       (release4_level3)
  );

  // THIS RELEASE
  pair_builder u_pair_table (
    .clk        (1'b0),
    .stall      (1'b0),
    .scan_en    (1'b0),
    .load       (1'b1),
    .stage      (1'b1),
    .scale      (scale),
    .priors     (priors),
    .threshold  (threshold),
    .difference (pair_difference)
  );

  l2_lane u_level2 (
    .clk       (1'b0),
    .load      (3'h7),
    .scan_en   (1'b0),
    .sample    (sample),
    .scale     (scale),
    .threshold (threshold),
    .difference(pair_difference),
    .decision  (level1_bit),
    .llr       (level2)
  );

  difference_builder u_difference_table (
    .clk       (1'b0),
    .stall     (1'b0),
    .scan_en   (1'b0),
    .load      (1'b1),
    .scale     (scale),
    .priors    (priors),
    .difference(level3_difference)
  );

  l3_lane u_level3 (
    .clk       (1'b0),
    .load      (3'h7),
    .scan_en   (1'b0),
    .sample    (sample),
    .level1_bit(level1_bit),
    .scale     (scale),
    .difference(level3_difference),
    .decision  (decision),
    .llr       (level3)
  );

  // COMPARISON
  assign level2_mismatch = (level2 != release4_level2);
  assign level3_mismatch = (level3 != release4_level3);

`ifdef LEVEL2
  always_comb assert (!level2_mismatch);
`endif
`ifdef LEVEL3
  always_comb assert (!level3_mismatch);
`endif

endmodule
