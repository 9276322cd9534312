// One lane of level 1 or 2 with its slice of the repeat and output registers, as the slice connects them.
module lane_slice #(
  parameter int LEVEL = 1
) (
  input  logic         clk,
  input  logic [2:0]   lane_load,    // the lane's gate enables
  input  logic [1:0]   output_load,  // repeat and output registers, the output alone at level 2
  input  logic [5:0]   sample,
  input  logic [7:0]   scale,
  input  logic [119:0] bias,         // level 1
  input  logic [51:0]  threshold,    // level 2
  input  logic [119:0] difference,   // level 2
  input  logic         decision,
  output logic [5:0]   llr_data
);

  logic       output_clk;
  logic [5:0] lane_llr;
  logic [5:0] llr_repeat;  // level 1 only

  if (LEVEL == 1) begin : g_lane
    l1_lane u_lane (.clk(clk), .load(lane_load), .scan_en(1'b0), .sample(sample), .scale(scale), .bias(bias),
                    .llr(lane_llr));
  end else begin : g_lane
    l2_lane u_lane (.clk(clk), .load(lane_load), .scan_en(1'b0), .sample(sample), .scale(scale),
                    .threshold(threshold), .difference(difference), .decision(decision), .llr(lane_llr));
  end

  // REPEAT AND OUTPUT
  // From release 5.0 the level-2 lane drives its output register directly.
  if (LEVEL == 1) begin : g_repeat
    logic repeat_clk;

    clock_gate u_repeat_gate (.clk(clk), .enable(output_load[0]), .scan_en(1'b0), .gated_clk(repeat_clk));

    always_ff @(posedge repeat_clk) begin
      llr_repeat <= lane_llr;
    end
  end else begin : g_repeat
    assign llr_repeat = '0;
  end

  clock_gate u_output_gate (.clk(clk), .enable(output_load[1]), .scan_en(1'b0), .gated_clk(output_clk));

  always_ff @(posedge output_clk) begin
    llr_data <= (LEVEL == 1) ? llr_repeat : lane_llr;
  end

endmodule
