// ============================================================================
// blc_reset_sync_unit_tb.sv  Event-by-event test of the reset synchronizer
// ============================================================================
`timescale 1ns/1ps

module blc_reset_sync_unit_tb;

  localparam real PERIOD   = 10.0;
  localparam int  MESSAGES = 8;

  // ==========================================================================
  // Synchronizer under test
  // ==========================================================================
  logic clk;
  logic reset_n;
  logic test_mode;
  logic domain_reset_n;

  blc_reset_sync dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .domain_reset_n (domain_reset_n)
  );

  // ==========================================================================
  // Clock that can be stopped
  // ==========================================================================
  // Edges stay on a 5 ns grid, rising at phase 5 of each 10 ns cycle. A
  // stopped clock stops low.
  bit  running;
  int  edges;
  real last_edge;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      if (running || clk)
        clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edges++;
    last_edge = $realtime;
  end

  task automatic stop_clock();
    running = 1'b0;
    wait (!clk);
  endtask

  task automatic start_clock();
    running = 1'b1;
  endtask

  // Wait for the next time at this phase of the cycle
  task automatic to_phase(input real phase);
    real offset;
    offset = phase - ($realtime - PERIOD * $floor($realtime / PERIOD));
    if (offset <= 0.0)
      offset += PERIOD;
    #(offset);
  endtask

  // ==========================================================================
  // Reference and edges of the domain reset
  // ==========================================================================
  logic [1:0] model_stages;
  logic       expected;
  int         falls;
  real        cleared_at;
  real        released_at;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) model_stages <= 2'b00;
    else          model_stages <= {model_stages[0], 1'b1};

  assign expected = test_mode ? reset_n : model_stages[1];

  // Every edge counts, including a pulse of zero width
  always @(negedge domain_reset_n) begin
    falls++;
    cleared_at = $realtime;
  end

  always @(posedge domain_reset_n)
    released_at = $realtime;

  // ==========================================================================
  // Checks and their counts
  // ==========================================================================
  localparam int OPERATION_ASSERT  = 0;
  localparam int OPERATION_RELEASE = 1;
  localparam int TEST_ASSERT       = 2;
  localparam int TEST_RELEASE      = 3;
  localparam int SHIFT_LOAD        = 4;
  localparam int MODE_CHANGE       = 5;
  localparam int CHECKS            = 6;

  int checked [CHECKS];
  int errors  [CHECKS];
  int passed;
  int failed;
  int current;
  int messages;
  bit watching;

  function automatic string check_name(input int index);
    case (index)
      OPERATION_ASSERT:  return "operation_assert";
      OPERATION_RELEASE: return "operation_release";
      TEST_ASSERT:       return "test_mode_assert";
      TEST_RELEASE:      return "test_mode_release";
      SHIFT_LOAD:        return "test_mode_shift_load";
      default:           return "test_mode_change";
    endcase
  endfunction

  task automatic note(input int index, input bit good, input string detail);
    checked[index]++;
    if (!good) begin
      errors[index]++;
      if (messages < MESSAGES)
        $display("ERROR %s at %0.1f ns: %s", check_name(index), $realtime, detail);
      messages++;
    end
  endtask

  // Sample 0.5 ns after every whole nanosecond, where stimulus and edges fall
  initial begin
    #0.5;
    forever begin
      if (watching)
        note(current, domain_reset_n === expected,
             $sformatf("domain_reset_n %b, %b expected (reset_n %b, test_mode %b)",
                       domain_reset_n, expected, reset_n, test_mode));
      #1;
    end
  end

  // ==========================================================================
  // Operation: assert at once, release on the second edge
  // ==========================================================================
  task automatic assert_in_operation(input real phase);
    int  first;
    real fell_at;
    current = OPERATION_ASSERT;
    to_phase(phase);
    note(OPERATION_ASSERT, domain_reset_n === 1'b1, "domain reset not released before the fall");
    first   = edges;
    fell_at = $realtime;
    reset_n = 1'b0;
    #0.5;
    note(OPERATION_ASSERT, domain_reset_n === 1'b0 && cleared_at == fell_at && edges == first,
         $sformatf("domain_reset_n %b, cleared at %0.1f ns for a fall at %0.1f ns",
                   domain_reset_n, cleared_at, fell_at));
  endtask

  task automatic release_in_operation(input real phase, input bit stopped);
    int  first;
    real rose_at;
    current = OPERATION_RELEASE;
    to_phase(phase);
    first   = edges;
    rose_at = $realtime;
    reset_n = 1'b1;
    #0.5;
    note(OPERATION_RELEASE, domain_reset_n === 1'b0,
         $sformatf("released at %0.1f ns with no clock edge", released_at));
    if (stopped) begin
      #(5 * PERIOD - 0.5);
      note(OPERATION_RELEASE, domain_reset_n === 1'b0 && edges == first,
           $sformatf("released at %0.1f ns with the clock stopped", released_at));
      start_clock();
    end
    wait (edges == first + 1);
    #0.5;
    note(OPERATION_RELEASE, domain_reset_n === 1'b0, "released on the first edge");
    wait (edges == first + 2);
    #0.5;
    note(OPERATION_RELEASE, domain_reset_n === 1'b1 && released_at == last_edge,
         $sformatf("domain_reset_n %b, released at %0.1f ns, second edge at %0.1f ns (rise %0.1f ns)",
                   domain_reset_n, released_at, last_edge, rose_at));
  endtask

  task automatic cycle_in_operation(input real assert_phase, input real release_phase);
    assert_in_operation(assert_phase);
    #(3 * PERIOD);
    release_in_operation(release_phase, 1'b0);
    #(3 * PERIOD);
  endtask

  // ==========================================================================
  // Test mode: the port drives the domain reset
  // ==========================================================================
  task automatic pulse_in_test_mode(input real phase, input real length);
    int  first;
    real moved_at;
    current  = TEST_ASSERT;
    to_phase(phase);
    first    = edges;
    moved_at = $realtime;
    reset_n  = 1'b0;
    #0.5;
    note(TEST_ASSERT, domain_reset_n === 1'b0 && cleared_at == moved_at && edges == first,
         $sformatf("domain_reset_n %b, cleared at %0.1f ns for a fall at %0.1f ns",
                   domain_reset_n, cleared_at, moved_at));
    #(length - 0.5);
    current  = TEST_RELEASE;
    moved_at = $realtime;
    reset_n  = 1'b1;
    #0.5;
    note(TEST_RELEASE, domain_reset_n === 1'b1 && released_at == moved_at && edges == first,
         $sformatf("domain_reset_n %b, released at %0.1f ns for a rise at %0.1f ns",
                   domain_reset_n, released_at, moved_at));
  endtask

  // A scan shift loads the second stage on an edge and the next edge reloads
  // it. Icarus cannot force a word of an unpacked array, so the bench writes
  // 0 into the stage 1 ns after an edge, where it stays until the next edge.
  task automatic load_second_stage(input int cycles);
    int earlier_falls;
    earlier_falls = falls;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      dut.u_sync.stage_later[0] = 1'b0;
      #0.5;
      note(SHIFT_LOAD, dut.released === 1'b0, "the second stage did not take the load");
    end
    @(posedge clk);
    #0.5;
    note(SHIFT_LOAD, falls == earlier_falls && domain_reset_n === 1'b1,
         $sformatf("domain_reset_n %b, %0d falls while the second stage held 0",
                   domain_reset_n, falls - earlier_falls));
  endtask

  // In zero-delay simulation this shows only the function of the select. The
  // kit cell's hold of its output while the select moves is a property of its
  // timing, which the model does not carry.
  task automatic change_mode(input real phase, input logic value);
    int earlier_falls;
    current = MODE_CHANGE;
    to_phase(phase);
    note(MODE_CHANGE, reset_n === 1'b1 && dut.released === 1'b1,
         "the synchronizer is not released before the change");
    earlier_falls = falls;
    test_mode = value;
    #0.5;
    note(MODE_CHANGE, falls == earlier_falls && domain_reset_n === 1'b1,
         $sformatf("domain_reset_n %b, %0d falls when test_mode went to %b",
                   domain_reset_n, falls - earlier_falls, value));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    passed      = 0;
    failed      = 0;
    messages    = 0;
    falls       = 0;
    edges       = 0;
    last_edge   = 0.0;
    cleared_at  = -1.0;
    released_at = -1.0;
    watching    = 1'b0;
    current     = OPERATION_ASSERT;
    running     = 1'b1;
    test_mode   = 1'b0;
    reset_n     = 1'b0;
    for (int i = 0; i < CHECKS; i++) begin
      checked[i] = 0;
      errors[i]  = 0;
    end

    // Clear the synchronizer and the reference
    wait (edges == 2);
    watching = 1'b1;

    // Operation, clock running, at phases before and after the rising edge
    release_in_operation(2.0, 1'b0);
    #(3 * PERIOD);
    cycle_in_operation(1.0, 6.0);
    cycle_in_operation(3.0, 8.0);
    cycle_in_operation(6.0, 1.0);
    cycle_in_operation(8.0, 3.0);
    cycle_in_operation(9.0, 9.0);

    // Operation, clock stopped: no edge, so no release until it restarts
    stop_clock();
    assert_in_operation(2.0);
    #(3 * PERIOD);
    release_in_operation(3.0, 1'b1);
    #(3 * PERIOD);

    // Test mode, clock stopped
    stop_clock();
    change_mode(2.0, 1'b1);
    #(2 * PERIOD);
    pulse_in_test_mode(3.0, 4.0);
    #(3 * PERIOD);
    pulse_in_test_mode(7.0, 25.0);
    #(3 * PERIOD);
    pulse_in_test_mode(1.0, 60.0);
    #(3 * PERIOD);

    // Test mode, clock running, second stage loaded as by a shift
    current = SHIFT_LOAD;
    start_clock();
    #(4 * PERIOD);
    repeat (4) begin
      load_second_stage(1);
      #(PERIOD);
    end
    load_second_stage(2);
    load_second_stage(3);
    #(3 * PERIOD);

    // Mode changes with the synchronizer released, clock running
    change_mode(2.0, 1'b0);
    #(3 * PERIOD);
    change_mode(7.0, 1'b1);
    #(3 * PERIOD);
    change_mode(9.0, 1'b0);
    #(3 * PERIOD);
    change_mode(3.0, 1'b1);
    #(3 * PERIOD);

    // Mode changes with the clock stopped
    stop_clock();
    change_mode(2.0, 1'b0);
    #(3 * PERIOD);
    change_mode(4.0, 1'b1);
    #(3 * PERIOD);
    change_mode(6.0, 1'b0);
    #(3 * PERIOD);

    // Report
    watching = 1'b0;
    $display("COUNT %0d rising edges, %0d falls of domain_reset_n", edges, falls);
    for (int i = 0; i < CHECKS; i++) begin
      if (errors[i] == 0 && checked[i] > 0) begin
        passed++;
        $display("CHECK %s PASS (%0d samples)", check_name(i), checked[i]);
      end else begin
        failed++;
        $display("CHECK %s FAIL (%0d of %0d samples)", check_name(i), errors[i], checked[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100us;
    $display("timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
