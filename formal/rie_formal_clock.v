// Clock of the formal proofs: every formal step is half a clock period.
// read_slang drops the gclk attribute and has no $global_clock, so this module
// is read by read_verilog -formal. A register on the global clock holds clk of
// the step before, and clk differs from it on every step.
module rie_formal_clock (input clk);
  reg clock_before = 1'b0;
  always @($global_clock) clock_before <= clk;
  always @(*) assume (clk != clock_before);
endmodule
