// Four-phase handshake that carries the shadow set from the ring to the core.
module cdc_handshake (
  input  logic ring_clk,
  input  logic start,       // ring: begin a transfer of the shadow
  output logic idle,        // ring: no transfer under way
  output logic want_seen,   // ring: the core asks for the shadow
  input  logic clk,
  input  logic core_reset,
  output logic copy         // core: take the shadow at this edge
);

  logic request;
  logic acknowledge;
  logic want;
  logic request_seen;
  logic acknowledge_seen;

  // RING SIDE
  sync_2ff u_acknowledge_sync (
    .clk     (ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  sync_2ff u_want_sync (
    .clk     (ring_clk),
    .async_in(want),
    .sync_out(want_seen)
  );

  // Neither reset touches the request or the acknowledge. Only the acknowledge takes the request down and
  // the acknowledge follows the synchronized request, so a reset of either domain, alone or with the other,
  // never cuts a transfer.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  assign idle = ~request & ~acknowledge_seen;

  // CORE SIDE
  sync_2ff u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign copy = request_seen & ~acknowledge & ~core_reset;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  // The core asks for the shadow after every reset until a transfer has landed.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      want <= 1'b1;
    end else if (copy) begin
      want <= 1'b0;
    end
  end

endmodule
