// Soft demapper lane for the second bit of a PAM-8 sample, on the pairs of its decoded first bit.
module l2_lane (
  input  logic         clk,
  input  logic [2:0]   load,  // gate enables: product, comparisons and LLR
  input  logic         scan_en,
  input  logic [5:0]   sample,
  input  logic [7:0]   scale,
  input  logic [51:0]  threshold,   // pair thresholds, 13 bits each, pairs (k, k+8) for k = -7, -5, -3, -1
  input  logic [119:0] difference,  // half bias differences, 15 bits each, by {b1, bit-0 low, bit-1 low}
  input  logic         decision,
  output logic [5:0]   llr
);

  logic               product_clk;
  logic               compare_clk;
  logic               decide_clk;
  logic signed [13:0] product;
  logic signed [12:0] threshold_zero;
  logic signed [12:0] threshold_one;
  logic               zero_low;
  logic               one_low;
  logic signed [16:0] twice_product;
  logic signed [16:0] six_times_product;
  logic signed [16:0] multiple;
  logic signed [16:0] multiple_q;
  logic               hypothesis;
  logic               zero_low_q;
  logic               one_low_q;
  logic [2:0]         select;
  logic signed [14:0] selected_difference;
  logic signed [16:0] half_difference;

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

  clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (load[1]),
    .scan_en  (scan_en),
    .gated_clk(compare_clk)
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
  end

  // PAIR COMPARISONS
  // The product at or under a pair's threshold means that the pair's lower point has the lesser metric.
  always_comb begin
    threshold_zero = decision ? threshold[13*1 +: 13] : threshold[13*0 +: 13];
    threshold_one = decision ? threshold[13*3 +: 13] : threshold[13*2 +: 13];
    zero_low = (product <= 14'(threshold_zero));
    one_low = (product <= 14'(threshold_one));
  end

  // SELECTED MULTIPLE
  // Half of (kb - ka)*P: 6P when the bit-0 pair takes its lower point and the bit-1 pair its upper one,
  // -2P in the opposite case and 2P otherwise. The sign is applied in the next stage.
  always_comb begin
    twice_product = 17'(product) <<< 1;
    six_times_product = (17'(product) <<< 2) + (17'(product) <<< 1);
    multiple = (zero_low & ~one_low) ? six_times_product : twice_product;
  end

  always_ff @(posedge compare_clk) begin
    hypothesis <= decision;
    zero_low_q <= zero_low;
    one_low_q <= one_low;
    multiple_q <= multiple;
  end

  // LLR
  always_comb begin
    select = {hypothesis, zero_low_q, one_low_q};
    selected_difference = difference[15*select +: 15];
    if (~zero_low_q & one_low_q) begin
      half_difference = 17'(selected_difference) + multiple_q;
    end else begin
      half_difference = 17'(selected_difference) - multiple_q;
    end
  end

  always_ff @(posedge decide_clk) begin
    llr <= saturated_llr(half_difference);
  end

endmodule
