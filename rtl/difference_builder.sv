// Level-3 half bias differences of one scale and its eight priors.
module difference_builder (
  input  logic        clk,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        load,
  input  logic [7:0]  scale,
  input  logic [63:0] priors,
  output logic [59:0] difference
);

  logic              table_clk;
  logic [7:0]        prior [8];
  logic signed [9:0] signed_scale;

  // TABLE CLOCK
  clock_gate u_table_gate (
    .clk      (clk),
    .enable   (load & ~stall),
    .scan_en  (scan_en),
    .gated_clk(table_clk)
  );

  always_comb begin
    for (int idx = 0; idx < 8; idx++) begin
      prior[idx] = priors[8*idx +: 8];
    end
    signed_scale = signed'({2'b00, scale});
  end

  // TABLE REGISTER
  // Pair j = b1 + 2*b2 holds idx j+4 (b3 = 1, k = 2j+1) and idx j (k-8): (B(k) - B(k-8))/2 = 16*S*(k-4) + dN.
  always_ff @(posedge table_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      difference[15*pair +: 15] <= 15'((32*pair - 48) * signed_scale
                                       + signed'({2'b00, prior[pair+4]}) - signed'({2'b00, prior[pair]}));
    end
  end

endmodule
