// Clock gate cell for the proofs
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @(*) if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
