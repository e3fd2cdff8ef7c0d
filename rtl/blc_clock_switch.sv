// ============================================================================
// blc_clock_switch.sv  Glitch-free reference switch and core scan mux
// ============================================================================

module blc_clock_switch (
  input  logic ref_a,
  input  logic ref_b,
  input  logic rst_n,
  input  logic test_mode,
  input  logic select_b,
  output logic core_clk,
  output logic running_a,
  output logic running_b
);

  logic sync_clock_b;
  logic reset_a_n;
  logic reset_b_n;
  logic request_a;
  logic request_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;
  logic combined;

  // --------------------------------------------------------------------------
  // Clocks and resets of the two enable paths
  // --------------------------------------------------------------------------

  // This multiplexer clocks only the ref_b-side registers, never the ref_b gate.
  blc_clock_mux u_sync_b_clock_mux (
    .clock_0   (ref_b),
    .clock_1   (ref_a),
    .select    (test_mode),
    .clock_out (sync_clock_b)
  );

  blc_reset_sync u_reset_a (
    .clk            (ref_a),
    .reset_n        (rst_n),
    .test_mode      (test_mode),
    .domain_reset_n (reset_a_n)
  );

  blc_reset_sync u_reset_b (
    .clk            (sync_clock_b),
    .reset_n        (rst_n),
    .test_mode      (test_mode),
    .domain_reset_n (reset_b_n)
  );

  // --------------------------------------------------------------------------
  // Cross-coupled enables
  // --------------------------------------------------------------------------

  // Each side turns on only after the other side's enable has been seen low.
  blc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_request_a_sync (
    .clk     (ref_a),
    .reset_n (reset_a_n),
    .d       (~select_b & ~enable_b),
    .q       (request_a)
  );

  blc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_request_b_sync (
    .clk     (sync_clock_b),
    .reset_n (reset_b_n),
    .d       (select_b & ~enable_a),
    .q       (request_b)
  );

  always_ff @(posedge ref_a or negedge reset_a_n) begin
    if (!reset_a_n)
      enable_a <= 1'b0;
    else
      enable_a <= request_a;
  end

  always_ff @(posedge sync_clock_b or negedge reset_b_n) begin
    if (!reset_b_n)
      enable_b <= 1'b0;
    else
      enable_b <= request_b;
  end

  assign running_a = enable_a;
  assign running_b = enable_b;

  // --------------------------------------------------------------------------
  // Clock path: gate, OR, scan multiplexer
  // --------------------------------------------------------------------------

  blc_clock_gate u_gate_a (
    .clk         (ref_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gated_clock (gated_a)
  );

  blc_clock_gate u_gate_b (
    .clk         (ref_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gated_clock (gated_b)
  );

  blc_clock_or u_clock_or (
    .clock_0   (gated_a),
    .clock_1   (gated_b),
    .clock_out (combined)
  );

  // core_clk is created at this cell's output.
  blc_clock_mux u_core_mux (
    .clock_0   (combined),
    .clock_1   (ref_a),
    .select    (test_mode),
    .clock_out (core_clk)
  );

endmodule
