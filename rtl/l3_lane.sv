// Soft demapper lane for the third bit of a PAM-8 sample, given its first bit.
module l3_lane (
  input  logic         clk,
  input  logic [2:0]   load,  // gate enables: product, candidates and LLR
  input  logic         scan_en,
  input  logic [5:0]   sample,
  input  logic         level1_bit,
  input  logic [7:0]   scale,
  input  logic [59:0]  difference,  // half bias differences of the four point pairs, 15 bits each, by {b2, b1}
  input  logic         decision,
  output logic [5:0]   llr
);

  logic               product_clk;
  logic               candidate_clk;
  logic               decide_clk;
  logic signed [13:0] product;
  logic               first_bit;
  logic signed [14:0] pair_difference [2];
  logic signed [16:0] half_difference [2];
  logic [5:0]         candidate [2];

  function automatic logic [5:0] saturated_llr(input logic signed [16:0] sum);
    logic signed [16:0] rounded;
    rounded = (sum + 17'sd4) >>> 3;
    if (rounded > 17'sd31) begin
      return 6'd31;
    end
    if (rounded < -17'sd31) begin
      return 6'(-31);
    end
    return rounded[5:0];
  endfunction

  // CLOCK GATES
  clock_gate u_product_gate (
    .clk      (clk),
    .enable   (load[0]),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  clock_gate u_candidate_gate (
    .clk      (clk),
    .enable   (load[1]),
    .scan_en  (scan_en),
    .gated_clk(candidate_clk)
  );

  clock_gate u_decide_gate (
    .clk      (clk),
    .enable   (load[2]),
    .scan_en  (scan_en),
    .gated_clk(decide_clk)
  );

  // PRODUCT
  always_ff @(posedge product_clk) begin
    product <= signed'({1'b0, scale}) * signed'(sample);
    first_bit <= level1_bit;
  end

  // CANDIDATES
  // The two points of a pair lie eight apart, so their metric difference is the bias difference less 8P.
  always_comb begin
    for (int level2 = 0; level2 < 2; level2++) begin
      pair_difference[level2] = difference[15*(2*level2 + int'(first_bit)) +: 15];
      half_difference[level2] = 17'(pair_difference[level2]) - (17'(product) <<< 2);
    end
  end

  always_ff @(posedge candidate_clk) begin
    for (int level2 = 0; level2 < 2; level2++) begin
      candidate[level2] <= saturated_llr(half_difference[level2]);
    end
  end

  // SELECTED LLR
  always_ff @(posedge decide_clk) begin
    llr <= candidate[decision];
  end

endmodule
