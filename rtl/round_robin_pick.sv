// Round-robin pick

module round_robin_pick #(
  parameter int WIDTH = 8
) (
  input logic [WIDTH-1:0] request,
  input logic [WIDTH-1:0] mask,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] next_mask,
  output logic any
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;
  logic use_masked;

  // Keep the requests at or after the pointer
  assign masked = request & mask;
  assign use_masked = |masked;

  // Mark every position above a request, for both vectors
  assign masked_below[0] = 1'b0;
  assign request_below[0] = 1'b0;

  for (genvar position = 1; position < WIDTH; position++) begin : g_below
    assign masked_below[position] = |masked[position-1:0];
    assign request_below[position] = |request[position-1:0];
  end

  // Take the first request, wrapping past the top when none is at or after the pointer
  assign grant = use_masked ? (masked & ~masked_below) : (request & ~request_below);
  assign next_mask = use_masked ? masked_below : request_below;
  assign any = |request;

endmodule
