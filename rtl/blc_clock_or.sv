// ============================================================================
// blc_clock_or.sv  Two-input clock OR, kit cell wrapper
// ============================================================================

module blc_clock_or (
  input  logic clock_0,
  input  logic clock_1,
  output logic clock_out
);

  sg13g2_or2_2 u_cell (
    .A (clock_0),
    .B (clock_1),
    .X (clock_out)
  );

endmodule
