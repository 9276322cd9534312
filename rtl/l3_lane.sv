// Soft demapper lane for the third bit of a PAM-8 sample, given its first bit.
module l3_lane (
  input  logic         clk,
  input  logic [2:0]   load,  // gate enables: product, metrics, candidates and LLR
  input  logic         scan_en,
  input  logic [5:0]   sample,
  input  logic         level1_bit,
  input  logic [7:0]   scale,
  input  logic [119:0] bias,
  input  logic         decision,
  output logic [5:0]   llr
);

  logic               product_clk;
  logic               metric_clk;
  logic               decide_clk;
  logic signed [13:0] product;
  logic               first_bit;
  logic signed [16:0] times_three;
  logic signed [16:0] times_five;
  logic signed [16:0] times_seven;
  logic signed [16:0] multiple_one [2];   // k*P of the b3 = 1 point, by b2
  logic signed [16:0] multiple_zero [2];  // k*P of the b3 = 0 point, by b2
  logic [14:0]        bias_one [2];
  logic [14:0]        bias_zero [2];
  logic signed [17:0] full_metric_one [2];
  logic signed [17:0] full_metric_zero [2];
  logic signed [16:0] metric_one [2];   // sign-extended from the registers
  logic signed [16:0] metric_zero [2];
  logic [5:0]         candidate [2];

  function automatic logic [5:0] saturated_llr(input logic signed [16:0] half_difference);
    logic signed [16:0] rounded;
    rounded = (half_difference + 17'sd4) >>> 3;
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

  clock_gate u_metric_gate (
    .clk      (clk),
    .enable   (load[1]),
    .scan_en  (scan_en),
    .gated_clk(metric_clk)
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

  // POINTS OF THE KNOWN FIRST BIT
  // The b3 = 1 and b3 = 0 points are idx 4 and 0 for b2 = 0, and idx 6 and 2 for b2 = 1, plus b1.
  always_comb begin
    times_three = 17'(product) + (17'(product) <<< 1);
    times_five = 17'(product) + (17'(product) <<< 2);
    times_seven = (17'(product) <<< 3) - 17'(product);
    multiple_one[0] = first_bit ? times_three : 17'(product);
    multiple_zero[0] = first_bit ? -times_five : -times_seven;
    multiple_one[1] = first_bit ? times_seven : times_five;
    multiple_zero[1] = first_bit ? -17'(product) : -times_three;
    bias_one[0] = first_bit ? bias[15*5 +: 15] : bias[15*4 +: 15];
    bias_zero[0] = first_bit ? bias[15*1 +: 15] : bias[15*0 +: 15];
    bias_one[1] = first_bit ? bias[15*7 +: 15] : bias[15*6 +: 15];
    bias_zero[1] = first_bit ? bias[15*3 +: 15] : bias[15*2 +: 15];
  end

  // METRICS
  always_comb begin
    for (int level2 = 0; level2 < 2; level2++) begin
      full_metric_one[level2] = signed'({3'b000, bias_one[level2]}) - 18'(multiple_one[level2]);
      full_metric_zero[level2] = signed'({3'b000, bias_zero[level2]}) - 18'(multiple_zero[level2]);
    end
  end

  // Every bias is even and every k is odd, so the four metrics share their LSB.
  // The registers drop it, which leaves each difference below at half of d.
  // Points of |k| = 1 and 3 need one bit fewer than those of |k| = 5 and 7, for any 15-bit bias.
  for (genvar level2 = 0; level2 < 2; level2++) begin : g_metric
    localparam int OneWidth = 16 + level2;
    localparam int ZeroWidth = 17 - level2;

    logic signed [OneWidth-1:0]  one_q;
    logic signed [ZeroWidth-1:0] zero_q;

    always_ff @(posedge metric_clk) begin
      one_q <= full_metric_one[level2][OneWidth:1];
      zero_q <= full_metric_zero[level2][ZeroWidth:1];
    end

    assign metric_one[level2] = 17'(one_q);
    assign metric_zero[level2] = 17'(zero_q);
  end

  // CANDIDATES
  always_ff @(posedge decide_clk) begin
    for (int level2 = 0; level2 < 2; level2++) begin
      candidate[level2] <= saturated_llr(metric_one[level2] - metric_zero[level2]);
    end
  end

  // SELECTED LLR
  always_ff @(posedge decide_clk) begin
    llr <= candidate[decision];
  end

endmodule
