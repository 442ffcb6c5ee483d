// Reset synchronizer

module cfa_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stage;

  // Both edges of the reset pass through two flops, so assertion is synchronous too
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n_in};
  end

  // Bypass in test mode so that scan controls the reset directly
  assign reset_n_out = test_mode ? reset_n_in : stage[1];

endmodule
