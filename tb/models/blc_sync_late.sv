// ============================================================================
// blc_sync_late.sv  Synchronizer model with random late resolution
// ============================================================================

// Replaces rtl/blc_sync.sv in the clock-switch run. A bit whose input differs
// from the first stage at a clock edge takes the new value at once or one
// edge later, drawn per bit from a stream seeded by +seed and the instance
// name, so a seed repeats exactly. +sync_late_percent sets the odds (50), and
// +sync_late_scope=TEXT keeps them only in instances whose path holds TEXT.
//
// Only the latest change of a word is uncertain. A bit that changed earlier
// in the same cycle and was overtaken by a change of another bit was settled
// before the edge, as in silicon, so a Gray pointer that moves twice between
// edges resolves to one of its last two values and never to a mixture.

module blc_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_later [STAGES-1];
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] d_previous;
  realtime          changed_at [WIDTH];
  int unsigned      random_state;
  int unsigned      late_percent;

  // --------------------------------------------------------------------------
  // Seed from the run's seed and the instance name
  // --------------------------------------------------------------------------

  initial begin
    string       path;
    string       scope;
    int unsigned seed;
    logic        selected;

    seed         = 1;
    late_percent = 50;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_late_percent=%d", late_percent));

    // Late resolution confined to one part of the design
    path = $sformatf("%m");
    if ($value$plusargs("sync_late_scope=%s", scope)) begin
      selected = 1'b0;
      for (int k = 0; k + scope.len() <= path.len(); k++)
        if (path.substr(k, k + scope.len() - 1) == scope)
          selected = 1'b1;
      if (!selected)
        late_percent = 0;
    end

    // FNV-1a over the path
    random_state = 32'h811c9dc5 ^ (seed * 32'h9e3779b9);
    for (int k = 0; k < path.len(); k++)
      random_state = (random_state ^ path[k]) * 32'h01000193;
    if (random_state == 0)
      random_state = 32'h2545f491;

    d_previous = '0;
    for (int k = 0; k < WIDTH; k++)
      changed_at[k] = 0.0;
  end

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % 100;
  endfunction

  // --------------------------------------------------------------------------
  // Time of each bit's last change
  // --------------------------------------------------------------------------

  always @(d) begin
    for (int k = 0; k < WIDTH; k++)
      if (d[k] !== d_previous[k])
        changed_at[k] = $realtime;
    d_previous = d;
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge reset_n) begin
    realtime latest;

    if (!reset_n) begin
      stage_first <= '0;
      late        <= '0;
      for (int k = 0; k < STAGES - 1; k++)
        stage_later[k] <= '0;
    end else begin
      latest = 0.0;
      for (int k = 0; k < WIDTH; k++)
        if (d[k] !== stage_first[k] && changed_at[k] > latest)
          latest = changed_at[k];

      for (int k = 0; k < WIDTH; k++) begin
        if (d[k] !== stage_first[k] && !late[k] && changed_at[k] == latest
            && draw() < late_percent) begin
          stage_first[k] <= stage_first[k];
          late[k]        <= 1'b1;
        end else begin
          stage_first[k] <= d[k];
          late[k]        <= 1'b0;
        end
      end

      stage_later[0] <= stage_first;
      for (int k = 1; k < STAGES - 1; k++)
        stage_later[k] <= stage_later[k-1];
    end
  end

  assign q = stage_later[STAGES-2];

endmodule
