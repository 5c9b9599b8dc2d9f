// Clock root multiplexer
module clock_mux (
  input logic clk_func,
  input logic clk_test,
  input logic select_test,
  output logic clk
);

  logic select_func;

  // Select with one AND-OR gate, so that each clock reaches the output through one input pin
  // A synthesized multiplexer takes each clock in on two pins, and a timing view of the partition
  // then carries both arcs into every transmit lane window at the top.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select_test),
    .Y(select_func)
  );

  AO22x1_ASAP7_75t_R u_select_gate (
    .A1(select_test),
    .A2(clk_test),
    .B1(select_func),
    .B2(clk_func),
    .Y(clk)
  );

endmodule
