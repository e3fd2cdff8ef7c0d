// ============================================================================
// blc_pulse_sync.sv  Toggle to one-cycle pulse across clocks
// ============================================================================

module blc_pulse_sync #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic reset_n,
  input  logic clear,
  input  logic toggle,
  output logic pulse
);

  logic toggle_seen;
  logic toggle_previous;

  blc_sync #(
    .STAGES (STAGES),
    .WIDTH  (1)
  ) u_toggle_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (toggle),
    .q       (toggle_seen)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      toggle_previous <= 1'b0;
    else
      toggle_previous <= toggle_seen;
  end

  // The source's reset returns the toggle to zero, which is not an event.
  assign pulse = (toggle_seen ^ toggle_previous) & ~clear;

endmodule
