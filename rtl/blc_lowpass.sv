// ============================================================================
// blc_lowpass.sv  First-order low-pass recursion closing in one slot
// ============================================================================

module blc_lowpass (
  input  logic               clk,
  input  logic        [15:0] coefficient,
  input  logic signed [19:0] sample,
  input  logic               multiply_valid,
  input  logic               add_valid,
  output logic signed [19:0] state
);

  // The step s + ((c * (x - s)) >>> 16) is computed as
  // (c * x + (65536 - c) * s) >>> 16, which is exact because 65536 * s has no
  // fraction. The loop then holds one multiply and one add, and I and Q
  // alternate in it, each closing over the two cycles of a slot.
  logic        [16:0] complement;
  logic signed [36:0] drive;
  logic signed [37:0] feedback;

  always_ff @(posedge clk) begin
    complement <= 17'h1_0000 - {1'b0, coefficient};
    drive      <= $signed({1'b0, coefficient}) * sample;
  end

  always_ff @(posedge clk) begin
    feedback <= multiply_valid ? $signed({1'b0, complement}) * state : 38'sd0;
    state    <= add_valid ? 20'((39'(drive) + 39'(feedback)) >>> 16) : 20'sd0;
  end

endmodule
