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

  logic             started;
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
  assign transfer = started & ~core_clear & (acknowledge_seen == request);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      started <= 1'b0;
      request <= 1'b0;
    end else if (core_clear) begin
      started <= 1'b1;
      request <= 1'b0;
    end else begin
      started <= 1'b1;
      if (transfer)
        request <= ~request;
    end
  end

  // Held status, clocked at transfers only. It has no reset, since the ring
  // side may be taking it when rst_n falls. No transfer starts during a core
  // reset, and the ring side takes the copy only after a request.
  blc_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= core_status;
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
