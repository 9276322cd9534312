// One lane of level 1 or 2 with its slice of the repeat and output registers, as the slice connects them.
module lane_slice #(
  parameter int LEVEL = 1
) (
  input  logic         clk,
  input  logic [3:0]   lane_load,    // the lane's gate enables, bit 3 at level 2 only
  input  logic [1:0]   output_load,  // repeat and output registers
  input  logic [5:0]   sample,
  input  logic [7:0]   scale,
  input  logic [119:0] bias,
  input  logic         decision,
  output logic [5:0]   llr_data
);

  logic       repeat_clk;
  logic       output_clk;
  logic [5:0] lane_llr;
  logic [5:0] llr_repeat;

  if (LEVEL == 1) begin : g_lane
    l1_lane u_lane (.clk(clk), .load(lane_load[2:0]), .scan_en(1'b0), .sample(sample), .scale(scale), .bias(bias),
                    .llr(lane_llr));
  end else begin : g_lane
    l2_lane u_lane (.clk(clk), .load(lane_load), .scan_en(1'b0), .sample(sample), .scale(scale), .bias(bias),
                    .decision(decision), .llr(lane_llr));
  end

  // REPEAT AND OUTPUT
  clock_gate u_repeat_gate (.clk(clk), .enable(output_load[0]), .scan_en(1'b0), .gated_clk(repeat_clk));
  clock_gate u_output_gate (.clk(clk), .enable(output_load[1]), .scan_en(1'b0), .gated_clk(output_clk));

  always_ff @(posedge repeat_clk) begin
    llr_repeat <= lane_llr;
  end

  always_ff @(posedge output_clk) begin
    llr_data <= llr_repeat;
  end

endmodule
