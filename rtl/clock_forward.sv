// Forwarded lane clock
module clock_forward (
  input logic clk,
  output logic clk_out
);

  assign clk_out = ~clk;

endmodule
