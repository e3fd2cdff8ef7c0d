// ============================================================================
// blc_tb_corr_checker.sv  Correction output timing, values and figures
// ============================================================================
`timescale 1ns/1ps
`include "blc_tb_pkg.sv"

module blc_tb_corr_checker
  import blc_tb_pkg::*;
(
  input  logic        bin_clk,
  input  logic        ref_a,
  input  logic        ref_b,
  input  logic        rst_n,
  input  logic        bin_rst_n,
  input  logic        enable,
  input  logic        err_valid,
  input  logic        err_turn,
  input  int          bin_step,
  input  int          bin_index,
  input  logic [15:0] corr_i,
  input  logic [15:0] corr_q,
  input  logic        corr_valid,
  input  logic        choice_refused,
  input  logic        report,
  output int          errors,
  output int          turns_done
);

  // ==========================================================================
  // Vectors
  // ==========================================================================
  step_t       script [0:STEPS_MAX+OPS_MAX-1];
  logic [31:0] tables [0:CLOSES_BASE+TABLES_MAX-1];
  string       test_name;

  initial begin
    for (int i = 0; i < STEPS_MAX + OPS_MAX; i++)
      script[i] = '0;
    for (int i = 0; i < CLOSES_BASE + TABLES_MAX; i++)
      tables[i] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    $readmemh({CASES_DIR, test_name, "_script.hex"}, script);
    $readmemh({CASES_DIR, test_name, "_tables.hex"}, tables);
  end

  // ==========================================================================
  // What the block sampled on the last three edges
  // ==========================================================================
  // A bin sampled while rst_n has been low for three cycles or more, while
  // bin_rst_n is low, or after a bin-side reset before the next marker, must
  // be answered with corr_valid low.
  typedef struct packed {
    logic valid;
    logic marker;
    logic silent;
    int   step;
    int   index;
  } sample_t;

  sample_t sample [0:2];
  int      core_reset_cycles;
  logic    wait_marker;
  int      ref_a_count;
  int      ref_b_count;
  int      marker_ref_a [0:STEPS_MAX-1];
  int      marker_ref_b [0:STEPS_MAX-1];
  logic    marker_seen  [0:STEPS_MAX-1];

  initial begin
    for (int i = 0; i < 3; i++)
      sample[i] = '0;
    for (int i = 0; i < STEPS_MAX; i++) begin
      marker_ref_a[i] = 0;
      marker_ref_b[i] = 0;
      marker_seen[i]  = 1'b0;
    end
    core_reset_cycles = 0;
    wait_marker       = 1'b0;
    ref_a_count       = 0;
    ref_b_count       = 0;
  end

  always @(posedge ref_a) ref_a_count++;
  always @(posedge ref_b) ref_b_count++;

  always @(posedge bin_clk) begin
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (!bin_rst_n)
      wait_marker = 1'b1;
    else if (err_valid && err_turn)
      wait_marker = 1'b0;

    sample[2] = sample[1];
    sample[1] = sample[0];
    sample[0].valid  = err_valid;
    sample[0].marker = err_valid && err_turn;
    sample[0].silent = !bin_rst_n || core_reset_cycles >= 3 || wait_marker;
    sample[0].step   = bin_step;
    sample[0].index  = bin_index;

    if (err_valid && err_turn && bin_step >= 0 && bin_step < STEPS_MAX) begin
      marker_ref_a[bin_step] = ref_a_count;
      marker_ref_b[bin_step] = ref_b_count;
      marker_seen[bin_step]  = 1'b1;
    end
  end

  // ==========================================================================
  // Turn bookkeeping
  // ==========================================================================
  int                    turn_step;
  int                    turn_valid;
  int                    turn_muted;
  int                    turn_correct;
  logic [TABLES_MAX-1:0] turn_match;
  int                    played     [0:STEPS_MAX-1];
  int                    first_turn [0:TABLES_MAX-1];
  int                    last_table;
  int                    tables_known;
  int                    value_errors;
  int                    measured_cycles;
  int                    measured_bins;
  int                    measured_turns;

  initial begin
    for (int i = 0; i < STEPS_MAX; i++)
      played[i] = -4;
    for (int i = 0; i < TABLES_MAX; i++)
      first_turn[i] = -1;
    turn_step       = -1;
    turn_valid      = 0;
    turn_muted      = 0;
    turn_correct    = 0;
    turn_match      = '0;
    last_table      = -1;
    tables_known    = 0;
    value_errors    = 0;
    measured_cycles = 0;
    measured_bins   = 0;
    measured_turns  = 0;
    errors          = 0;
    turns_done      = 0;
  end

  function automatic int field(input step_t step, input int low, input int width);
    return int'((step >> low) & ((160'd1 << width) - 1));
  endfunction

  // A turn after an open write plays STEP_TABLE when that write was
  // accepted, and the table in STEP_SPAN when it was refused.
  function automatic int expected_table(input step_t step);
    if (step[STEP_CHOICE] && choice_refused)
      return field(step, STEP_SPAN, 8);
    return field(step, STEP_TABLE, 16);
  endfunction

  function automatic bit table_in_range(input int table_id, input int low, input int span);
    return table_id >= low && table_id <= low + span;
  endfunction

  // Which table a whole turn played, -1 muted, -2 partly muted, -3 no known table
  function automatic int identify(input int expected, input int bin_count);
    if (turn_muted == bin_count)
      return -1;
    if (turn_valid != bin_count)
      return -2;
    if (expected >= 0 && expected < TABLES_MAX && turn_match[expected])
      return expected;
    for (int k = 0; k < TABLES_MAX; k++)
      if (turn_match[k])
        return k;
    return -3;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns  %s", $realtime, message);
  endtask

  task automatic finish_turn();
    step_t step;
    int    bin_count;
    int    kind;
    int    table_id;
    int    span;
    int    answered;
    int    result;
    bit    in_order;

    step     = script[turn_step];
    bin_count     = field(step, STEP_BINS, 10);
    kind     = field(step, STEP_EXPECT, 4);
    table_id    = expected_table(step);
    span     = step[STEP_CHOICE] ? 0 : field(step, STEP_SPAN, 8);
    answered = field(step, STEP_ANSWERED, 10);
    result   = identify(kind == EXPECT_FREE || kind == EXPECT_MUTED ? -1 : table_id, bin_count);
    played[turn_step] = result;
    if ($test$plusargs("trace"))
      $display("%0.3f ns  turn %0d: %0d valid, %0d muted, table %0d, expected kind %0d table %0d",
               $realtime, turn_step, turn_valid, turn_muted, result, kind, table_id);
    in_order = result < 0 || result >= last_table;

    // Expectation of the turn
    case (kind)
      EXPECT_MUTED:
        if (result != -1)
          fail($sformatf("turn %0d: expected a muted turn, %0d of %0d bins answered (table %0d)",
                         turn_step, turn_valid, bin_count, result));
      EXPECT_EXACT:
        if (turn_valid != answered)
          fail($sformatf("turn %0d: %0d of %0d bins answered, expected %0d from table %0d",
                         turn_step, turn_valid, bin_count, answered, table_id));
      EXPECT_SEQUENCE, EXPECT_PLAYED: begin
        if (result == -1 && kind == EXPECT_PLAYED)
          fail($sformatf("turn %0d: muted, expected a table among %0d to %0d",
                         turn_step, table_id, table_id + span));
        else if (result == -2 || result == -3)
          fail($sformatf("turn %0d: %0d of %0d bins answered, none of tables %0d to %0d (%s)",
                         turn_step, turn_valid, bin_count, table_id, table_id + span,
                         result == -2 ? "partly muted" : "unknown values"));
        else if (result >= 0 && !table_in_range(result, table_id, span))
          fail($sformatf("turn %0d: played table %0d, expected one of %0d to %0d",
                         turn_step, result, table_id, table_id + span));
        else if (!in_order)
          fail($sformatf("turn %0d: played table %0d after table %0d", turn_step, result,
                         last_table));
      end
      default: ;
    endcase

    // Order of the tables played
    if (result >= 0) begin
      last_table = result > last_table ? result : last_table;
      if (first_turn[result] < 0)
        first_turn[result] = turn_step;
    end

    // Throughput over whole turns
    if (step[STEP_MEASURE] && turn_step + 1 < STEPS_MAX && marker_seen[turn_step]) begin
      measured_turns++;
      measured_bins += turn_correct;
    end
    turns_done++;
  endtask

  // Core cycles of a measured turn, taken at the marker that ends it
  always @(posedge bin_clk) begin
    int previous;
    previous = bin_step - 1;
    if (err_valid && err_turn && previous >= 0 && previous < STEPS_MAX
        && script[previous][STEP_MEASURE] && marker_seen[previous])
      measured_cycles += script[previous][STEP_MEASURE_B]
                         ? ref_b_count - marker_ref_b[previous]
                         : ref_a_count - marker_ref_a[previous];
  end

  // ==========================================================================
  // Answer on the second edge after each sample
  // ==========================================================================
  always @(negedge bin_clk) begin
    sample_t     bin;
    step_t       step;
    logic [31:0] value;
    int          kind;
    int          table_id;
    int          answered;

    bin   = sample[2];
    value = {corr_i, corr_q};

    if (enable) begin

      // Cycles that answer no bin
      if (!bin.valid && (corr_valid || value != '0))
        fail($sformatf("corr: valid %0b data %08h in a cycle that answers no bin", corr_valid,
                       value));
      if (!corr_valid && value != '0)
        fail($sformatf("corr: data %08h with corr_valid low", value));

      if (bin.valid && bin.step >= 0 && bin.step < STEPS_MAX) begin
        step     = script[bin.step];
        kind     = field(step, STEP_EXPECT, 4);
        table_id    = expected_table(step);
        answered = field(step, STEP_ANSWERED, 10);

        // New turn
        if (bin.index == 0 || bin.step != turn_step) begin
          turn_step    = bin.step;
          turn_valid   = 0;
          turn_muted   = 0;
          turn_correct = 0;
          turn_match   = '1;
        end

        if (bin.silent && corr_valid)
          fail($sformatf("corr: turn %0d bin %0d answered although sampled in or just after a reset",
                         bin.step, bin.index));

        // Value against the tables
        if (corr_valid) begin
          turn_valid++;
          for (int k = 0; k < TABLES_MAX; k++)
            if (tables[k * BINS_MAX + bin.index] != value)
              turn_match[k] = 1'b0;
        end else begin
          turn_muted++;
        end

        if (kind == EXPECT_EXACT) begin
          if (bin.index < answered) begin
            if (!corr_valid || value != tables[table_id * BINS_MAX + bin.index]) begin
              value_errors++;
              if (value_errors <= 12)
                fail($sformatf("corr: turn %0d bin %0d gave valid %0b %08h, expected %08h of table %0d",
                               bin.step, bin.index, corr_valid, value,
                               tables[table_id * BINS_MAX + bin.index], table_id));
              else
                errors++;
            end else begin
              turn_correct++;
            end
          end else if (corr_valid) begin
            value_errors++;
            if (value_errors <= 12)
              fail($sformatf("corr: turn %0d bin %0d answered %08h, expected muted from bin %0d",
                             bin.step, bin.index, value, answered));
            else
              errors++;
          end
        end

        if (bin.index == field(step, STEP_BINS, 10) - 1)
          finish_turn();
      end
    end
  end

  // ==========================================================================
  // Figures at the end of the run
  // ==========================================================================
  always @(posedge report) begin
    int live_turns;
    int small_turns;
    int close;

    if (measured_turns > 0)
      $display("FIGURE core_cycles_per_bin_%s %0.3f", test_name == "workload_b" ? "b" : "a",
               real'(measured_cycles) / real'(measured_bins > 0 ? measured_bins : 1));

    // Markers from a window's close to the first turn of its table
    live_turns  = -1;
    small_turns = -1;
    for (int k = 0; k < TABLES_MAX; k++) begin
      close = int'(tables[CLOSES_BASE + k][15:0]);
      if (tables[CLOSES_BASE + k][15:0] != 16'hffff && first_turn[k] >= 0) begin
        if (tables[CLOSES_BASE + k][27:20] != 0
            && first_turn[k] - close > int'(tables[CLOSES_BASE + k][27:20]))
          fail($sformatf("table %0d: closed at turn %0d, live %0d markers after its close (turn %0d), stated at most %0d",
                         k, close, first_turn[k] - close, first_turn[k],
                         tables[CLOSES_BASE + k][27:20]));
        if (tables[CLOSES_BASE + k][16]) begin
          small_turns = first_turn[k] - close;
          $display("table %0d of a short turn live %0d markers after its close", k, small_turns);
        end else if (first_turn[k] - close > live_turns) begin
          live_turns = first_turn[k] - close;
        end
      end else if (tables[CLOSES_BASE + k][15:0] != 16'hffff && tables[CLOSES_BASE + k][17]) begin
        fail($sformatf("table %0d never played", k));
      end
    end
    if (live_turns >= 0 && (test_name == "workload_a" || test_name == "min_n"))
      $display("FIGURE table_live_turns %0d", live_turns);
    else if (live_turns >= 0)
      $display("tables live at most %0d markers after their close", live_turns);
  end

endmodule
