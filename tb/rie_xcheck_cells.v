// Kit flop with a clock-to-output delay for the four-state netlist check
`timescale 1ns/1ps

// The netlist's clock gates and buffers have no delay, so a flop behind one
// more delta step than its driver would sample the new value. A Q delay of
// 100 ps keeps every flop on the old value at the edge.
module rie_xcheck_dfrbpq_1 (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B
);

  wire q_cell;

  sg13g2_dfrbpq_1 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = q_cell;

endmodule
