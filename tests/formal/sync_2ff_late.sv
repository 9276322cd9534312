// Two-stage synchronizer of the proofs whose first stage may take a change one edge late.
module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;
  logic stage2;
  logic held;           // the first stage kept its old value at the last edge
  logic last_in;
  logic armed = 1'b0;   // an edge has passed since power-up
  wire  late;           // from the harness: resolve late at this edge if allowed
  logic may_hold;

  // Only an input that changed since the last edge can be taken late, and never twice in a row, so the
  // output follows a change at the second or third edge.
  assign may_hold = late && armed && !held && async_in != last_in && async_in != stage1;

  always_ff @(posedge clk) begin
    armed <= 1'b1;
    last_in <= async_in;
    held <= may_hold;
    stage1 <= may_hold ? stage1 : async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
