// Level-2 pair thresholds and half bias differences of one scale and its eight priors.
module pair_builder (
  input  logic         clk,
  input  logic         stall,
  input  logic         scan_en,
  input  logic         load,   // thresholds, with the lane product
  input  logic         stage,  // half differences, one transfer later
  input  logic [7:0]   scale,
  input  logic [63:0]  priors,
  output logic [51:0]  threshold,
  output logic [119:0] difference
);

  logic              threshold_clk;
  logic              difference_clk;
  logic [7:0]        prior [8];
  logic [7:0]        held_prior [8];
  logic signed [9:0] signed_scale;

  // TABLE CLOCKS
  clock_gate u_threshold_gate (
    .clk      (clk),
    .enable   (load & ~stall),
    .scan_en  (scan_en),
    .gated_clk(threshold_clk)
  );

  clock_gate u_difference_gate (
    .clk      (clk),
    .enable   (stage & ~stall),
    .scan_en  (scan_en),
    .gated_clk(difference_clk)
  );

  always_comb begin
    for (int idx = 0; idx < 8; idx++) begin
      prior[idx] = priors[8*idx +: 8];
    end
    signed_scale = signed'({2'b00, scale});
  end

  // THRESHOLDS
  // Pair i holds idx i and i+4, k = 2i-7 and k+8: M(k) <= M(k+8) exactly when S*y <= 4*S*(k+4) + floor(dN/4).
  // The priors are kept with the thresholds, because the level's set can change before the next stage.
  always_ff @(posedge threshold_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      threshold[13*pair +: 13] <= 13'((8*pair - 12) * signed_scale
                                      + ((signed'({2'b00, prior[pair+4]}) - signed'({2'b00, prior[pair]})) >>> 2));
    end
    held_prior <= prior;
  end

  // HALF DIFFERENCES
  // Entry {b1, bit-0 low, bit-1 low} is (B(kb) - B(ka))/2 for the points that the comparisons choose: the
  // bit-0 pair is idx b1 and b1+4, the bit-1 pair idx b1+2 and b1+6.
  always_ff @(posedge difference_clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      automatic int zero_idx = (entry >> 2) + (((entry >> 1) & 1) != 0 ? 0 : 4);
      automatic int one_idx = (entry >> 2) + 2 + ((entry & 1) != 0 ? 0 : 4);
      automatic int zero_k = 2*zero_idx - 7;
      automatic int one_k = 2*one_idx - 7;
      difference[15*entry +: 15] <= 15'((one_k*one_k - zero_k*zero_k) * signed_scale
                                        + signed'({2'b00, held_prior[one_idx]}) - signed'({2'b00, held_prior[zero_idx]}));
    end
  end

endmodule
