# A known value from the resets: the ring's request cleared while the ring sees both resets.
s/^  input  logic ring_clk,$/  input  logic ring_clk,\n  input  logic both_reset,/
s/^    if (start) begin$/    if (both_reset) begin\n      request <= 1'b0;\n    end else if (start) begin/
