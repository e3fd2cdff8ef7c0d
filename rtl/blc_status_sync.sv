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
  input  logic [WIDTH-1:0] core_status,

  input  logic             ring_clk,
  input  logic             ring_reset_n,
  output logic [WIDTH-1:0] ring_status
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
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
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request <= 1'b0;
      held    <= '0;
    end else if (core_clear) begin
      request <= 1'b0;
    end else if (acknowledge_seen == request) begin
      request <= ~request;
      held    <= core_status;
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
    end else if (request_seen != acknowledge) begin
      acknowledge <= request_seen;
      ring_status <= held;
    end
  end

endmodule
