# Release 2.1's handshake: the ring reset takes the request down and the core reset the acknowledge.
s/^  input  logic ring_clk,$/  input  logic ring_clk,\n  input  logic ring_reset,/
s/^    if (start) begin$/    if (ring_reset) begin\n      request <= 1'b0;\n    end else if (start) begin/
s/^    acknowledge <= request_seen;$/    acknowledge <= request_seen \& ~core_reset;/
