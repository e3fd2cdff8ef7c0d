// ============================================================================
// blc_ingress.sv  West error input into the ingress queue
// ============================================================================

module blc_ingress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_running,

  input  logic [15:0] err_i,
  input  logic [15:0] err_q,
  input  logic        err_turn,
  input  logic        err_valid,

  output logic        bin_valid,
  output logic        bin_turn,

  input  logic        queue_ready,
  output logic        queue_push,
  output logic [32:0] queue_data,
  output logic        overflow_toggle
);

  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_turn;
  logic        sample_valid;
  logic        accepting;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_i     <= '0;
      sample_q     <= '0;
      sample_turn  <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      sample_i     <= err_i;
      sample_q     <= err_q;
      sample_turn  <= err_turn & err_valid;
      sample_valid <= err_valid;
    end
  end

  assign bin_valid = sample_valid;
  assign bin_turn  = sample_turn;

  // --------------------------------------------------------------------------
  // Push, or drop and report
  // --------------------------------------------------------------------------

  assign accepting  = sample_valid & core_running;
  assign queue_push = accepting & queue_ready;
  assign queue_data = {sample_turn, sample_i, sample_q};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      overflow_toggle <= 1'b0;
    else if (accepting & ~queue_ready)
      overflow_toggle <= ~overflow_toggle;
  end

endmodule
