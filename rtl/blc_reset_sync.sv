// ============================================================================
// blc_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module blc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic domain_reset_n
);

  logic released;

  // Asserted at once, released on the second edge
  blc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (1'b1),
    .q       (released)
  );

  // In test mode the port drives the clears, so shifting never clears a register.
  assign domain_reset_n = test_mode ? reset_n : released;

endmodule
