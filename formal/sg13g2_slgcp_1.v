// Clock gate cell for the proofs
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  // The clock passes and the gate is ignored. This is sound only for an
  // induction in one step whose proved registers are not gated, because the
  // step state leaves every gated register free.
  assign GCLK = CLK;

endmodule
