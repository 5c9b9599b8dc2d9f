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

  // Hold the request until acknowledged
  // A core reset cancels the request, so that an accepted write never lands after the reset.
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

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign core_strobe = request_core && !acknowledge;

  // Return the acknowledge
  sync_cell u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

endmodule
