// Soft demapper lane for the first bit of a PAM-8 sample.
module l1_lane (
  input  logic         clk,
  input  logic [2:0]   load,  // gate enables: product, metrics, minima and LLR
  input  logic         scan_en,
  input  logic [5:0]   sample,
  input  logic [7:0]   scale,
  input  logic [119:0] bias,
  output logic [5:0]   llr
);

  logic               product_clk;
  logic               metric_clk;
  logic               decide_clk;
  logic signed [13:0] product;
  logic signed [16:0] times_three;
  logic signed [16:0] times_five;
  logic signed [16:0] times_seven;
  logic signed [16:0] multiple [8];  // k*P for idx 0 to 7
  logic signed [17:0] full_metric [8];
  logic signed [16:0] metric [8];  // sign-extended from the registers
  logic signed [15:0] minimum_one;
  logic signed [15:0] minimum_zero;

  function automatic logic signed [16:0] smaller(input logic signed [16:0] left, input logic signed [16:0] right);
    return (left < right) ? left : right;
  endfunction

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
  end

  // MULTIPLES OF THE PRODUCT
  always_comb begin
    times_three = 17'(product) + (17'(product) <<< 1);
    times_five = 17'(product) + (17'(product) <<< 2);
    times_seven = (17'(product) <<< 3) - 17'(product);
    multiple[0] = -times_seven;
    multiple[1] = -times_five;
    multiple[2] = -times_three;
    multiple[3] = -17'(product);
    multiple[4] = 17'(product);
    multiple[5] = times_three;
    multiple[6] = times_five;
    multiple[7] = times_seven;
  end

  // METRICS
  always_comb begin
    for (int idx = 0; idx < 8; idx++) begin
      full_metric[idx] = signed'({3'b000, bias[15*idx +: 15]}) - 18'(multiple[idx]);
    end
  end

  // Every bias is even and every k is odd, so all eight metrics share their LSB.
  // The registers drop it, which leaves each difference below at half of d.
  // Metrics of |k| = 1 and 3 need one bit fewer than those of |k| = 5 and 7, for any 15-bit bias.
  for (genvar idx = 0; idx < 8; idx++) begin : g_metric
    localparam int Width = (idx >= 2 && idx <= 5) ? 16 : 17;

    logic signed [Width-1:0] metric_q;

    always_ff @(posedge metric_clk) begin
      metric_q <= full_metric[idx][Width:1];
    end

    assign metric[idx] = 17'(metric_q);
  end

  // MINIMA BY BIT VALUE
  // Each set holds a metric of |k| = 1, so its minimum fits 16 bits.
  always_ff @(posedge decide_clk) begin
    minimum_one <= 16'(smaller(smaller(metric[1], metric[3]), smaller(metric[5], metric[7])));
    minimum_zero <= 16'(smaller(smaller(metric[0], metric[2]), smaller(metric[4], metric[6])));
  end

  // LLR
  always_ff @(posedge decide_clk) begin
    llr <= saturated_llr(17'(minimum_one) - 17'(minimum_zero));
  end

endmodule
