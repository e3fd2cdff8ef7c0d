// ============================================================================
// blc_egress_unit_tb.sv  Cycle-by-cycle test of the egress reader epochs
// ============================================================================
`timescale 1ns/1ps

module blc_egress_unit_tb;

  localparam int BINS     = 6;
  localparam int DEPTH    = 8;
  localparam int RATE     = 2;
  localparam int DELAY    = 2;
  localparam int CYCLES   = 4096;
  localparam int TURNS    = 1024;
  localparam int MESSAGES = 12;

  // ==========================================================================
  // Egress under test
  // ==========================================================================
  logic        clk;
  logic        reset_n;
  logic        test_mode;
  logic        bin_valid;
  logic        bin_turn;
  logic        mute;
  logic [1:0]  reader_epoch;
  logic        queue_valid;
  logic        queue_more;
  logic [34:0] queue_data;
  logic        queue_pop;
  logic        restart_toggle;
  logic [1:0]  lost_epoch;
  logic [15:0] corr_i;
  logic [15:0] corr_q;
  logic        corr_valid;

  blc_egress dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .bin_valid      (bin_valid),
    .bin_turn       (bin_turn),
    .mute           (mute),
    .reader_epoch   (reader_epoch),
    .queue_valid    (queue_valid),
    .queue_more     (queue_more),
    .queue_data     (queue_data),
    .queue_pop      (queue_pop),
    .restart_toggle (restart_toggle),
    .lost_epoch     (lost_epoch),
    .corr_i         (corr_i),
    .corr_q         (corr_q),
    .corr_valid     (corr_valid)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Checks and their counts
  // ==========================================================================
  localparam int FIRST_TURN  = 0;
  localparam int FOLLOWING   = 1;
  localparam int RESTARTS    = 2;
  localparam int DISCARD     = 3;
  localparam int LOSS        = 4;
  localparam int ENTRY_WORDS = 5;
  localparam int ENDED       = 6;
  localparam int CHECKS      = 7;

  int checked [CHECKS];
  int errors  [CHECKS];
  int passed;
  int failed;
  int messages;
  int current;
  int cycle;

  function automatic string check_name(input int index);
    case (index)
      FIRST_TURN:  return "first_turn_after_reset";
      FOLLOWING:   return "following_epoch_start";
      RESTARTS:    return "four_restarts_while_seeking";
      DISCARD:     return "ended_epoch_discarded";
      LOSS:        return "loss_restart_request";
      ENTRY_WORDS: return "output_is_bin_entry";
      default:     return "no_ended_epoch_at_port";
    endcase
  endfunction

  task automatic note(input int index, input bit good, input string detail);
    checked[index]++;
    if (!good) begin
      errors[index]++;
      if (messages < MESSAGES)
        $display("ERROR %s at cycle %0d: %s", check_name(index), cycle, detail);
      messages++;
    end
  endtask

  // The epoch after e in the Gray count, which is also the one that follows it
  function automatic logic [1:0] following(input logic [1:0] e);
    return {e[0], ~e[1]};
  endfunction

  // ==========================================================================
  // Queue and table reader
  // ==========================================================================
  // The queue shows its head and whether an entry stands behind it, as the
  // egress FIFO does. The reader pushes up to RATE entries a cycle, so a
  // restart can put entries 0 and 1 at the head together, as the FIFO's
  // synchronized write pointer can.
  logic [34:0] entries [DEPTH];
  int          count;
  int          reader_index;
  int          reader_wait;
  int          reader_left;
  bit          reader_on;

  // Entry words: I carries the epoch and the index, Q is I XOR A5A5
  function automatic logic [34:0] entry(input logic [1:0] epoch, input int index);
    logic [15:0] i;
    i = {epoch, 4'b1010, 10'(index)};
    return {index == 0, epoch, i, i ^ 16'hA5A5};
  endfunction

  task automatic drive_queue();
    queue_valid = count > 0;
    queue_more  = count > 1;
    queue_data  = count > 0 ? entries[0] : 35'd0;
  endtask

  task automatic pop();
    for (int k = 1; k < DEPTH; k++)
      entries[k-1] = entries[k];
    count--;
  endtask

  task automatic flush();
    count = 0;
  endtask

  // ==========================================================================
  // Bins, history and the turn that must start
  // ==========================================================================
  // A turn is the run of bins from a marker to the next one. The first
  // marker after a reset or a restart that finds entry 0 of the reader's
  // epoch at the head, with an entry behind it, starts a turn, and that turn
  // and the next must be answered whole with that epoch.
  bit         bins_on;
  int         position;
  int         turn;
  int         outputs;
  bit         watching;
  bit         fired;
  int         fired_turn;
  int         fired_cycle;
  logic [1:0] fired_seen;
  bit         lost_valid;
  logic [1:0] lost_seen;
  logic       last_toggle;
  bit         loss_expected;
  logic [1:0] loss_epoch;
  int         losses;
  int         ended_heads;
  int         lost_heads;

  bit         bin_at      [CYCLES];
  int         position_at [CYCLES];
  int         turn_at     [CYCLES];
  logic [1:0] epoch_at    [CYCLES];
  bit         lost_at     [CYCLES];
  logic [1:0] lost_epoch_at   [CYCLES];

  bit         expected       [TURNS];
  logic [1:0] expected_epoch [TURNS];
  int         expected_check [TURNS];
  int         answers        [TURNS];
  int         wrong          [TURNS];

  task automatic arm();
    watching = 1'b1;
    fired    = 1'b0;
  endtask

  // The epoch steps at once and the first push follows after hold cycles.
  // left limits the entries pushed in the new epoch, -1 for no limit.
  task automatic restart(input int hold, input int left);
    reader_epoch  = following(reader_epoch);
    reader_index  = 0;
    reader_wait   = hold;
    reader_left   = left;
    reader_on     = 1'b1;
    lost_valid    = 1'b0;
    arm();
  endtask

  task automatic expect_whole(input int t, input logic [1:0] e);
    expected[t]       = 1'b1;
    expected_epoch[t] = e;
    expected_check[t] = current;
  endtask

  // Output of the bin two cycles back
  task automatic observe();
    int         b;
    logic [1:0] e;
    logic [1:0] seen;
    string      detail;
    if (corr_valid === 1'b1) begin
      outputs++;
      b = cycle - DELAY;
      if (b < 0 || !bin_at[b]) begin
        note(ENTRY_WORDS, 1'b0, "output with no bin two cycles before");
      end else begin
        e    = corr_i[15:14];
        seen = b >= 2 ? epoch_at[b-2] : 2'b00;
        note(ENTRY_WORDS, corr_i[13:10] == 4'b1010 && corr_q == (corr_i ^ 16'hA5A5)
                          && corr_i[9:0] == position_at[b],
             $sformatf("output %h %h for bin %0d of turn %0d", corr_i, corr_q,
                       position_at[b], turn_at[b]));
        detail = $sformatf("entry %0d of epoch %b for the bin of cycle %0d, reader epoch %b",
                           corr_i[9:0], e, b, seen);
        if (lost_at[b])
          detail = {detail, $sformatf(", epoch %b lost", lost_epoch_at[b])};
        note(ENDED, (e == seen || e == following(seen)) && !(lost_at[b] && e == lost_epoch_at[b]),
             detail);
        answers[turn_at[b]]++;
        if (e != expected_epoch[turn_at[b]])
          wrong[turn_at[b]]++;
      end
    end else if (corr_valid !== 1'b0) begin
      note(ENTRY_WORDS, 1'b0, "corr_valid unknown");
    end
    if (restart_toggle !== last_toggle) begin
      losses++;
      detail = $sformatf("restart request for epoch %b", lost_epoch);
      if (loss_expected)
        detail = {detail, $sformatf(", epoch %b expected", loss_epoch)};
      else
        detail = {detail, ", none expected"};
      note(LOSS, loss_expected && lost_epoch === loss_epoch, detail);
      last_toggle   = restart_toggle;
      loss_expected = 1'b0;
      lost_valid    = 1'b1;
      lost_seen     = lost_epoch;
    end
  endtask

  // One cycle: push, drive the bin, sample before the edge, pop after it
  task automatic tick();
    logic popped;
    if (reader_wait > 0)
      reader_wait--;
    else if (reader_on)
      for (int k = 0; k < RATE; k++)
        if (count < DEPTH && reader_left != 0) begin
          entries[count] = entry(reader_epoch, reader_index);
          count++;
          reader_index = (reader_index + 1) % BINS;
          if (reader_left > 0)
            reader_left--;
        end
    bin_valid = bins_on;
    bin_turn  = bins_on && position == 0;
    if (bin_turn)
      turn++;
    drive_queue();

    // Start rule
    if (bin_turn && watching && reset_n && count >= 2 && entries[0][34]
        && entries[0][33:32] == reader_epoch) begin
      watching    = 1'b0;
      fired       = 1'b1;
      fired_turn  = turn;
      fired_cycle = cycle;
      fired_seen  = dut.epoch_seen;
      expect_whole(turn, reader_epoch);
      expect_whole(turn + 1, reader_epoch);
    end
    if (bin_turn && count > 0 && entries[0][34] && entries[0][33:32] != reader_epoch
        && dut.epoch_seen == reader_epoch)
      ended_heads++;
    if (bin_turn && lost_valid && count >= 2 && entries[0][34] && entries[0][33:32] == lost_seen)
      lost_heads++;

    epoch_at[cycle]    = reader_epoch;
    bin_at[cycle]      = bin_valid;
    position_at[cycle] = position;
    turn_at[cycle]     = turn;

    @(negedge clk);
    popped = queue_pop;
    observe();
    lost_at[cycle]       = lost_valid;
    lost_epoch_at[cycle] = lost_seen;

    @(posedge clk);
    #1;
    if (popped === 1'b1 && count > 0)
      pop();
    else if (popped === 1'b1)
      note(ENTRY_WORDS, 1'b0, "pop of an empty queue");
    else if (popped !== 1'b0)
      note(ENTRY_WORDS, 1'b0, "queue_pop unknown");
    if (bins_on)
      position = (position + 1) % BINS;
    cycle++;
  endtask

  // Tick until the bin of the next cycle has this turn position
  task automatic to_position(input int target);
    while (position != target)
      tick();
  endtask

  // Tick until the start rule fires, at most limit cycles
  task automatic until_start(input int limit, input string what);
    int first;
    first = cycle;
    while (!fired && cycle - first < limit)
      tick();
    note(current, fired, $sformatf("no marker met entry 0 and 1 of epoch %b at the head %s",
                                   reader_epoch, what));
  endtask

  // Let the turn that started and the next one finish
  task automatic finish_turns();
    int last;
    last = fired ? fired_turn + 2 : turn + 2;
    while (turn < last)
      tick();
    repeat (DELAY + 1)
      tick();
  endtask

  // Stop the reader so that a bin meets an empty queue
  task automatic lose_by_underflow();
    int first;
    first         = losses;
    reader_on     = 1'b0;
    loss_expected = 1'b1;
    loss_epoch    = reader_epoch;
    repeat (DEPTH + BINS + 2)
      tick();
    note(LOSS, losses == first + 1 && count == 0,
         $sformatf("%0d restart requests for an empty queue, %0d entries left",
                   losses - first, count));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // The first aligned marker after a reset answers its turn whole
  task automatic reset_and_align(input int position_at_reset);
    int earlier;
    current = FIRST_TURN;
    to_position(position_at_reset);
    reset_n       = 1'b0;
    last_toggle   = 1'b0;
    flush();
    reader_epoch  = 2'b00;
    reader_index  = 0;
    reader_wait   = 3;
    reader_left   = -1;
    reader_on     = 1'b1;
    lost_valid    = 1'b0;
    loss_expected = 1'b0;
    repeat (3)
      tick();
    last_toggle = restart_toggle;
    reset_n     = 1'b1;
    earlier     = outputs;
    arm();
    until_start(3 * BINS, "after the reset");
    tick();
    note(FIRST_TURN, outputs == earlier,
         $sformatf("%0d outputs before the first aligned marker", outputs - earlier));
    finish_turns();
  endtask

  // Case 1: after a loss, entries 0 and 1 of the following epoch reach the
  // head at a marker one cycle after the epoch steps, before the
  // synchronizer shows it.
  task automatic following_epoch_start();
    logic [1:0] old_epoch;
    current   = FOLLOWING;
    old_epoch = reader_epoch;
    lose_by_underflow();
    to_position(BINS - 1);
    restart(1, -1);
    tick();
    note(FOLLOWING, count == 0 && position == 0, "bench: the marker does not follow the restart");
    until_start(1, $sformatf("at the marker after the step from epoch %b", old_epoch));
    note(FOLLOWING, fired_seen == old_epoch,
         $sformatf("bench: the synchronizer showed %b at the marker", fired_seen));
    finish_turns();
  endtask

  // Case 2: a loss, then four restarts that each deliver entry 0 alone, so
  // that the reader is back in the lost epoch with no alignment between.
  task automatic four_restarts();
    int restarted;
    current = RESTARTS;
    lose_by_underflow();
    for (int k = 0; k < 3; k++) begin
      restart(2, 1);
      repeat (BINS + 1)
        tick();
    end
    to_position(BINS - 3);
    restart(2, -1);
    restarted = cycle;
    until_start(BINS + 3, "after the fourth restart");
    note(RESTARTS, !fired || fired_cycle - restarted == 3,
         $sformatf("the start rule fired %0d cycles after the fourth restart, 3 expected",
                   fired_cycle - restarted));
    finish_turns();
  endtask

  // Case 3a: a restart while aligned. The ended entries in the queue,
  // entry 0 among them at a marker, are discarded, and the new epoch starts.
  task automatic restart_while_aligned(input int position_at_restart);
    current = DISCARD;
    to_position(position_at_restart);
    restart(2, -1);
    until_start(3 * BINS, "after a restart while aligned");
    finish_turns();
  endtask

  // Case 3b: after a loss the reader runs on in the lost epoch for two
  // turns before its restart, and the egress takes none of those entries.
  task automatic reader_late_after_loss();
    int earlier;
    int heads;
    current = DISCARD;
    lose_by_underflow();
    to_position(reader_index);
    earlier   = outputs;
    heads     = lost_heads;
    reader_on = 1'b1;
    repeat (2 * BINS + 1)
      tick();
    restart(2, -1);
    repeat (DELAY)
      tick();
    note(DISCARD, outputs == earlier,
         $sformatf("%0d outputs between the loss and the restart", outputs - earlier));
    note(DISCARD, lost_heads > heads, "bench: no entry 0 of the lost epoch met a marker");
    until_start(2 * BINS, "after the late restart");
    finish_turns();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int earlier;

  initial begin
    passed        = 0;
    failed        = 0;
    messages      = 0;
    cycle         = 0;
    turn          = 0;
    outputs       = 0;
    losses        = 0;
    ended_heads   = 0;
    lost_heads    = 0;
    count         = 0;
    position      = 2;
    bins_on       = 1'b1;
    watching      = 1'b0;
    fired         = 1'b0;
    lost_valid    = 1'b0;
    lost_seen     = 2'b00;
    loss_expected = 1'b0;
    loss_epoch    = 2'b00;
    reset_n       = 1'b0;
    test_mode     = 1'b0;
    mute          = 1'b0;
    reader_epoch  = 2'b00;
    bin_valid     = 1'b0;
    bin_turn      = 1'b0;
    drive_queue();
    for (int i = 0; i < CHECKS; i++) begin
      checked[i] = 0;
      errors[i]  = 0;
    end
    for (int t = 0; t < TURNS; t++) begin
      expected[t]       = 1'b0;
      expected_epoch[t] = 2'b00;
      expected_check[t] = FIRST_TURN;
      answers[t]        = 0;
      wrong[t]          = 0;
    end
    @(posedge clk);
    #1;

    // Reset, aligned in epoch 00
    reset_and_align(2);

    // Case 1 from each epoch of the Gray count
    repeat (4)
      following_epoch_start();

    // Case 2 back to the lost epoch
    four_restarts();

    // Case 3 at every turn position. Where the restart comes just before a
    // marker, the bins take the old entry 0 before the synchronizer shows the
    // new epoch, so the old entry 0 meets a marker in all other positions.
    earlier = ended_heads;
    for (int p = 0; p < BINS; p++)
      restart_while_aligned(p);
    current = DISCARD;
    note(DISCARD, ended_heads - earlier >= BINS - 1,
         $sformatf("bench: ended entries 0 met markers after %0d of %0d restarts",
                   ended_heads - earlier, BINS));
    reader_late_after_loss();

    // Reset in mid-turn, after which the reader starts again in epoch 00
    reset_and_align(3);

    // Turns that must be answered whole
    for (int t = 0; t <= turn && t < TURNS; t++)
      if (expected[t])
        note(expected_check[t], answers[t] == BINS && wrong[t] == 0,
             $sformatf("turn %0d: %0d of %0d bins answered, %0d not of epoch %b",
                       t, answers[t], BINS, wrong[t], expected_epoch[t]));

    // Report
    $display("COUNT %0d cycles, %0d turns, %0d outputs, %0d restart requests", cycle, turn,
             outputs, losses);
    $display("COUNT %0d ended and %0d lost entries 0 at markers", ended_heads, lost_heads);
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
    #(10 * CYCLES * 1ns);
    $display("timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
