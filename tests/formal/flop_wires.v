// Flip-flops as wires, so that a pipeline with its inputs held reads as its combinational function.
(* techmap_celltype = "$dff" *)
module flop_as_wire #(
  parameter WIDTH = 1,
  parameter CLK_POLARITY = 1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  assign Q = D;

endmodule
