// Memory of a miter, which hands every read the word that the miter chose for that copy and port.
module fakeram_256x64 #(
  parameter int SIDE = 0,  // 0 for the original, 1 for the mutant
  parameter int PORT = 0
) (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = `MITER.ram_read[SIDE][PORT];

endmodule
