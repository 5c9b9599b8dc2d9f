// Forwarded lane clock
module clock_forward (
  input logic clk,
  input logic rst_n,
  output logic clk_out
);

  logic clk_n;
  logic toggle_n;
  logic toggle_next;
  logic rise_a_n;
  logic rise_b_n;
  logic fall_a_n;
  logic fall_b_n;

  // The output falls at every rising edge of clk, launched by the rising output of a flop of the lane
  // flops' kind through one gate, as the data is. The reset holds the toggle, so the forwarded clock
  // stays high while the core is in reset and every flop below settles to a known value.

  // Toggle on every rising edge out of reset
  AND2x2_ASAP7_75t_R u_toggle_reset (
    .A(toggle_n),
    .B(rst_n),
    .Y(toggle_next)
  );

  DFFHQNx1_ASAP7_75t_R u_toggle (
    .CLK(clk),
    .D(toggle_next),
    .QN(toggle_n)
  );

  // Launch from two flops of opposite phase, so that one of them rises at every rising edge
  DFFHQNx1_ASAP7_75t_R u_rise_a (
    .CLK(clk),
    .D(toggle_n),
    .QN(rise_a_n)
  );

  DFFHQNx1_ASAP7_75t_R u_rise_b (
    .CLK(clk),
    .D(fall_a_n),
    .QN(rise_b_n)
  );

  // Copy each launching flop half a cycle later
  INVx1_ASAP7_75t_R u_clock_invert (
    .A(clk),
    .Y(clk_n)
  );

  DFFHQNx1_ASAP7_75t_R u_fall_a (
    .CLK(clk_n),
    .D(rise_a_n),
    .QN(fall_a_n)
  );

  DFFHQNx1_ASAP7_75t_R u_fall_b (
    .CLK(clk_n),
    .D(rise_b_n),
    .QN(fall_b_n)
  );

  // Pull the output low from each rising edge to the next falling edge
  AOI22xp33_ASAP7_75t_R u_combine (
    .A1(fall_b_n),
    .A2(rise_b_n),
    .B1(fall_a_n),
    .B2(rise_a_n),
    .Y(clk_out)
  );

endmodule
