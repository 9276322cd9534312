// Two-entry queue of parameter sets between a frame start's push and its pop.
module prior_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             stall,
  input  logic             scan_en,
  input  logic             push,
  input  logic             push_tag,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  input  logic             clear,      // drop the head if it is older than the keeper
  input  logic             keep_tag,
  output logic             head_tag,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] second,
  output logic [1:0]       count,
  output logic [1:0]       next_count
);

  logic             count_clk;
  logic             first_clk;
  logic             second_clk;
  logic             second_tag;
  logic             first_tag;
  logic             drop;
  logic [1:0]       removed;
  logic [1:0]       remaining;
  logic             land_first;
  logic             write_first;
  logic             write_second;

  // ORDER OF OPERATIONS
  // A pop leaves first, then a clear drops what is still older than the keeper, then a push lands.
  // Sets carry alternating tags, and with at most two in flight the keeper and an older set never share one.
  always_comb begin
    first_tag = pop ? second_tag : head_tag;
    drop = clear & (pop ? (count == 2'd2) : (count != 2'd0)) & (first_tag != keep_tag);
    removed = 2'(pop) + 2'(drop);
    remaining = count - removed;
    land_first = (remaining == 2'd0);
    write_first = (push & land_first) | (removed == 2'd1);
    write_second = push & (remaining == 2'd1);
    next_count = remaining + 2'(push);
  end

  // CLOCK GATES
  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (~stall | reset),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  clock_gate u_first_gate (
    .clk      (clk),
    .enable   (~stall & write_first),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk      (clk),
    .enable   (~stall & write_second),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  // ENTRIES
  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= next_count;
    end
  end

  always_ff @(posedge first_clk) begin
    head <= land_first ? push_entry : second;
    head_tag <= land_first ? push_tag : second_tag;
  end

  always_ff @(posedge second_clk) begin
    second <= push_entry;
    second_tag <= push_tag;
  end

endmodule
