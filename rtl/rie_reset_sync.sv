// Reset synchronizer: asynchronous assertion, release after two edges
module rie_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // Scan drives every reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
