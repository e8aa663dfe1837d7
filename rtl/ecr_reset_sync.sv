// Reset synchroniser: asynchronous assertion, release after two clock edges

module ecr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic released;

  ecr_sync #(
    .RESET_VALUE(1'b0)
  ) u_release_sync (
    .clk(clk),
    .rst_n(reset_n_in),
    .d(1'b1),
    .q(released)
  );

  // Test mode takes the reset straight from the pin
  assign reset_n_out = test_mode ? reset_n_in : released;

endmodule
