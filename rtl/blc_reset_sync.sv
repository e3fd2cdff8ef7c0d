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

  // In test mode the port drives the clears, so shifting never clears a
  // register. The select is a kit multiplexer, not inferred logic: an
  // AND-OR form glitches low when test_mode changes with both inputs high,
  // and that pulse would clear the domain.
  sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (reset_n),
    .S  (test_mode),
    .X  (domain_reset_n)
  );

endmodule
