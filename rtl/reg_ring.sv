// Register ring with the byte chain, shadow set and status byte.
module reg_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_seen,  // rst_n synchronized into ring_clk
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        fs_request,       // core status request and levels, asynchronous here
  input  logic        fs_clear,         // held with the request
  output logic        fs_acknowledge,
  input  logic        live,
  input  logic        pending,
  input  logic        handshake_idle,
  input  logic        want_seen,
  output logic        start,
  output logic [63:0] shadow_priors,
  output logic [8:0]  shadow_d1,
  output logic [8:0]  shadow_d2
);

  localparam int BYTES = 13;

  logic [7:0] chain [BYTES];
  logic       shadow_valid;
  logic       clamped;
  logic       refused;
  logic       fs_close;
  logic       fs_request_seen;
  logic       fs_arrival;
  logic       both_reset;
  logic       status_clear;
  logic       live_seen;
  logic       pending_seen;
  logic [7:0] status;
  logic [8:0] written_d1;
  logic [8:0] written_d2;
  logic [8:0] clamped_d1;
  logic [8:0] clamped_d2;
  logic       out_of_range;
  logic       accept;
  logic       refuse;

  function automatic logic [8:0] clamp_latency(input logic [8:0] latency);
    if (latency < 9'd64) begin
      return 9'd64;
    end
    if (latency > 9'd500) begin
      return 9'd500;
    end
    return latency;
  endfunction

  // CORE STATUS
  sync_2ff u_fs_close_sync (
    .clk     (ring_clk),
    .async_in(fs_request),
    .sync_out(fs_request_seen)
  );

  sync_2ff u_live_sync (
    .clk     (ring_clk),
    .async_in(live),
    .sync_out(live_seen)
  );

  sync_2ff u_pending_sync (
    .clk     (ring_clk),
    .async_in(pending),
    .sync_out(pending_seen)
  );

  assign status = {2'b00, shadow_valid, pending_seen, live_seen, refused, clamped, fs_close};

  // COMMANDS
  assign written_d1 = {chain[9][0], chain[8]};
  assign written_d2 = {chain[11][0], chain[10]};
  assign clamped_d1 = clamp_latency(written_d1);
  assign clamped_d2 = clamp_latency(written_d2);
  assign out_of_range = (clamped_d1 != written_d1) | (clamped_d2 != written_d2);

  assign accept = ring_update & handshake_idle & ~ring_reset;
  assign refuse = ring_update & ~handshake_idle & ~ring_reset;
  assign start = accept | (~ring_update & ~ring_reset & want_seen & shadow_valid & handshake_idle);

  // CHAIN
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      for (int index = 0; index < BYTES; index++) begin
        chain[index] <= 8'h00;
      end
    end else if (ring_capture) begin
      for (int index = 0; index < 8; index++) begin
        chain[index] <= shadow_priors[8*index +: 8];
      end
      chain[8] <= shadow_d1[7:0];
      chain[9] <= {7'b0000000, shadow_d1[8]};
      chain[10] <= shadow_d2[7:0];
      chain[11] <= {7'b0000000, shadow_d2[8]};
      chain[12] <= status;
    end else if (ring_shift) begin
      for (int index = 0; index < BYTES - 1; index++) begin
        chain[index] <= chain[index + 1];
      end
      chain[BYTES - 1] <= ring_in;
    end
  end

  assign ring_out = chain[0];

  // SHADOW
  // Neither reset touches the shadow, and no reset cuts the handshake that holds it still for the core.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      for (int index = 0; index < 8; index++) begin
        shadow_priors[8*index +: 8] <= chain[index];
      end
      shadow_d1 <= clamped_d1;
      shadow_d2 <= clamped_d2;
    end
  end

  // The valid flag clears only while both resets are asserted, as at power-up.
  always_ff @(posedge ring_clk) begin
    if (ring_reset & core_reset_seen) begin
      shadow_valid <= 1'b0;
    end else if (accept) begin
      shadow_valid <= 1'b1;
    end
  end

  // STICKY STATUS
  // A capture clears what it read; an event at the same edge sets the bit again for the next capture.
  assign status_clear = ring_capture & ~ring_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      clamped <= 1'b0;
      refused <= 1'b0;
    end else begin
      clamped <= (clamped & ~status_clear) | (accept & out_of_range);
      refused <= (refused & ~status_clear) | refuse;
    end
  end

  // The acknowledge follows the synchronized request and nothing else, so the core never sees an
  // acknowledge for a request that the ring did not take. While the ring sees both resets asserted an arrival
  // is acknowledged but leaves fs_close cleared. Neither reset alone touches the crossing.
  assign both_reset = ring_reset & core_reset_seen;
  assign fs_arrival = fs_request_seen & ~fs_acknowledge;

  always_ff @(posedge ring_clk) begin
    fs_acknowledge <= fs_request_seen;
  end

  always_ff @(posedge ring_clk) begin
    if (both_reset) begin
      fs_close <= 1'b0;
    end else if (fs_arrival) begin
      fs_close <= ~fs_clear;
    end else begin
      fs_close <= fs_close & ~status_clear;
    end
  end

endmodule
