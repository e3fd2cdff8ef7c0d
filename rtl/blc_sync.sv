// ============================================================================
// blc_sync.sv  Multi-stage synchronizer with asynchronous clear
// ============================================================================

module blc_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The scan flow keeps stage_first out of every chain.
  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_later [STAGES-1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first <= '0;
      for (int k = 0; k < STAGES - 1; k++)
        stage_later[k] <= '0;
    end else begin
      stage_first    <= d;
      stage_later[0] <= stage_first;
      for (int k = 1; k < STAGES - 1; k++)
        stage_later[k] <= stage_later[k-1];
    end
  end

  assign q = stage_later[STAGES-2];

endmodule
