// Ring to core handshake
module ring_handshake (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic start,
  output logic busy,
  output logic done,
  output logic core_ready,
  input logic core_clk,
  input logic core_rst_n,
  input logic core_rst_n_in,
  output logic core_strobe
);

  logic request;
  logic request_core;
  logic [1:0] core_settled;
  logic core_armed;
  logic acknowledge;
  logic acknowledge_ring;

  // See the core reset on the ring clock
  // A reset synchronizer takes the core reset pin, so that writes are refused as soon as the reset asserts. Its release
  // takes two ring edges, by which time the core domain has left reset.
  reset_sync u_core_ready_sync (
    .clk(ring_clk),
    .rst_n_in(core_rst_n_in),
    .rst_n(core_ready)
  );

  // Hold the request until acknowledged, or until a core reset is seen here
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_ring || !core_ready) begin
      request <= 1'b0;
    end
  end

  assign busy = request || acknowledge_ring;
  assign done = request && acknowledge_ring;

  // Take the request into the core domain
  sync_cell u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_core)
  );

  // Take a request only after it has been seen low since the core reset
  // The ring side drops a request at its first edge in a core reset, and a short reset can end before that edge, so
  // a write accepted before the reset would otherwise be strobed after it. The synchronizer is cleared by the
  // reset, so its output shows the request from the second edge after the release.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_settled <= 2'b00;
      core_armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_settled <= {core_settled[0], 1'b1};
      core_armed <= core_armed || (core_settled[1] && !request_core);
      acknowledge <= request_core;
    end
  end

  assign core_strobe = request_core && !acknowledge && core_armed;

  // Return the acknowledge
  sync_cell u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

endmodule
