// ============================================================================
// sg13g2_cells.v  Behavioral models of the kit cells in the RTL
// ============================================================================

// ----------------------------------------------------------------------------
// Clock gate, latch open while CLK is low
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

// ----------------------------------------------------------------------------
// Clock gate without test enable, latch open while CLK is low
// ----------------------------------------------------------------------------
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable_latched;

  always_latch
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule

// ----------------------------------------------------------------------------
// Two-input multiplexer, X = S ? A1 : A0
// ----------------------------------------------------------------------------
module sg13g2_mux2_2 (X, A0, A1, S);
  output X;
  input  A0;
  input  A1;
  input  S;

  assign X = S ? A1 : A0;
endmodule

// ----------------------------------------------------------------------------
// Two-input OR
// ----------------------------------------------------------------------------
module sg13g2_or2_2 (X, A, B);
  output X;
  input  A;
  input  B;

  assign X = A | B;
endmodule
