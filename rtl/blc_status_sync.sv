// ============================================================================
// blc_status_sync.sv  Core to ring status transfer by handshake
// ============================================================================

module blc_status_sync #(
  parameter int WIDTH              = 48,
  parameter int ACKNOWLEDGE_STAGES = 4
) (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             core_clear,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] core_status,

  input  logic             ring_clk,
  input  logic             ring_reset_n,
  input  logic             ring_clear,
  output logic [WIDTH-1:0] ring_status
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             transfer;
  logic             held_clock;
  logic [WIDTH-1:0] held;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  blc_sync #(
    .STAGES (ACKNOWLEDGE_STAGES),
    .WIDTH  (1)
  ) u_acknowledge_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_seen)
  );

  // Next transfer once the last one is acknowledged
  assign transfer = ~core_clear & (acknowledge_seen == request);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request <= 1'b0;
    end else if (core_clear) begin
      request <= 1'b0;
    end else if (transfer) begin
      request <= ~request;
    end
  end

  // Held status, clocked at transfers only. The gate stays open during
  // reset, since simulation starts the clear on an edge.
  blc_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (transfer | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held <= '0;
    end else begin
      held <= core_status;
    end
  end

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  blc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_request_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .d       (request),
    .q       (request_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      acknowledge <= 1'b0;
      ring_status <= '0;
    end else if (ring_clear) begin
      acknowledge <= 1'b0;
      ring_status <= '0;
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      ring_status <= held;
    end
  end

endmodule
