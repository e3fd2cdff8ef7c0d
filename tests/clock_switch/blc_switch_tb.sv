// ============================================================================
// blc_switch_tb.sv  Clock-switch run: live A/B switches, one seed
// ============================================================================

// This run is not a sign-off bench, so it probes dut.core_clk directly to
// measure every high and low phase of the core clock. Nothing else inside
// dut is read.
//
// The neighbour sees the first muted turn Tm only in the answer to its
// marker, two cycles later. At the early end it changes the bin_clk rate
// there, so bins 0 to 2 of Tm still come at the old rate. At the late end
// the marker of Tm + 2 is the first bin at the new rate.

module blc_switch_tb;

  timeunit      1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Half a ref_a period is 4347.5 ps; ref_a is drawn as 4348 ps high and 4347 ps low.
  localparam int REF_A_HIGH     = 4348;
  localparam int REF_A_LOW      = 4347;
  localparam int REF_B_HIGH     = 5682;
  localparam int REF_B_LOW      = 5681;
  localparam int RING_HALF      = 25000;
  localparam int BIN_PERIOD_A   = 2 * (REF_A_HIGH + REF_A_LOW);
  localparam int BIN_PERIOD_B   = 2 * (REF_B_HIGH + REF_B_LOW);
  localparam int PHASE_MIN      = 4347;
  localparam int CORE_CYCLES    = 50000;
  localparam int TABLES_MAX     = 256;
  localparam int TURNS_TO_MUTE  = 8;
  localparam int TURNS_TO_LIVE  = 30;

  localparam logic [2:0]  NODE        = 3'd5;
  localparam logic [9:0]  CONTROL     = 10'h000;
  localparam logic [9:0]  STATUS      = 10'h010;
  localparam logic [9:0]  TABLE_COUNT = 10'h012;
  localparam logic [15:0] LOOP_ENABLE = 16'h0001;
  localparam logic [15:0] MODE_B      = 16'h0004;

  localparam int STATUS_MODE        = 1;
  localparam int STATUS_MUTED       = 2;
  localparam int STATUS_SWITCH_BUSY = 3;
  localparam int STATUS_OVERFLOW    = 4;
  localparam int STATUS_CORE_RESET  = 7;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  logic        ref_a          = 1'b0;
  logic        ref_b          = 1'b0;
  logic        rst_n          = 1'b0;
  logic        bin_clk        = 1'b0;
  logic        bin_rst_n      = 1'b0;
  logic [15:0] err_i          = '0;
  logic [15:0] err_q          = '0;
  logic        err_turn       = 1'b0;
  logic        err_valid      = 1'b0;
  logic [15:0] corr_i;
  logic [15:0] corr_q;
  logic        corr_valid;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic [15:0] ring_in_data   = '0;
  logic        ring_in_frame  = 1'b0;
  logic [15:0] ring_out_data;
  logic        ring_out_frame;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  blc dut (.*);

  // ==========================================================================
  // Run settings and data
  // ==========================================================================

  int unsigned seed        = 1;
  int          bin_count   = 64;
  int          switches    = 3;
  int          late_end    = 0;
  int          slip_turns  = 0;
  int          tables      = 160;
  string       cases       = "build/tests/clock_switch/cases";
  string       end_name    = "early";
  int unsigned bench_state;

  logic [31:0] errors      [512];
  logic [31:0] writes      [1024];
  logic [31:0] expected    [TABLES_MAX * 128];

  int          failures    = 0;
  logic        traffic     = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10)
      $display("FAIL seed %0d at %0.3f ns: %s", seed, $realtime / 1000.0, message);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    bench_state = bench_state ^ (bench_state << 13);
    bench_state = bench_state ^ (bench_state >> 17);
    bench_state = bench_state ^ (bench_state << 5);
    return bench_state % limit;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bins=%d", bin_count));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("late=%d", late_end));
    if (late_end != 0)
      end_name = "late";
    void'($value$plusargs("slip=%d", slip_turns));
    void'($value$plusargs("tables=%d", tables));
    void'($value$plusargs("cases=%s", cases));
    bench_state = seed * 32'h9e3779b9 + 32'h7f4a7c15;
    if (bench_state == 0)
      bench_state = 1;
    $readmemh($sformatf("%s/errors_%0d.hex", cases, bin_count), errors);
    $readmemh($sformatf("%s/writes_%0d.hex", cases, bin_count), writes);
    $readmemh($sformatf("%s/tables_%0d.hex", cases, bin_count), expected);
    if (tables > TABLES_MAX || tables * bin_count > TABLES_MAX * 128)
      fail($sformatf("%0d tables of %0d bins do not fit the expected-table memory", tables, bin_count));
  end

  // ==========================================================================
  // Reference clocks and ring clock, random phases
  // ==========================================================================

  int ref_a_phase;
  int ref_b_phase;
  int ring_phase;

  initial begin
    #1;
    ref_a_phase = random_below(8695);
    ref_b_phase = random_below(11363);
    ring_phase  = random_below(50000);
  end

  initial begin
    #2;
    #(ref_a_phase);
    forever begin
      ref_a = 1'b1;
      #(REF_A_HIGH);
      ref_a = 1'b0;
      #(REF_A_LOW);
    end
  end

  initial begin
    #2;
    #(ref_b_phase);
    forever begin
      ref_b = 1'b1;
      #(REF_B_HIGH);
      ref_b = 1'b0;
      #(REF_B_LOW);
    end
  end

  initial begin
    #2;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  realtime core_last_edge = 0.0;
  realtime core_gap       = 0.0;
  logic    core_edge_seen = 1'b0;
  int      core_cycles    = 0;
  string   phase_name [2] = '{"high", "low"};

  always @(dut.core_clk) begin
    if (core_edge_seen && $realtime - core_last_edge < PHASE_MIN)
      fail($sformatf("core_clk %s phase of %0.3f ns, shorter than half a ref_a period",
                     phase_name[dut.core_clk], ($realtime - core_last_edge) / 1000.0));
    if (core_edge_seen && dut.core_clk && traffic && $realtime - core_last_edge > core_gap)
      core_gap = $realtime - core_last_edge;
    core_last_edge = $realtime;
    core_edge_seen = 1'b1;
    if (dut.core_clk === 1'b1)
      core_cycles++;
  end

  // ==========================================================================
  // Ring transfers
  // ==========================================================================

  logic ring_busy = 1'b0;

  // The response header leaves two ring cycles after the request header.
  task automatic ring_transfer(input  logic        write,
                               input  logic [9:0]  address,
                               input  logic [15:0] data,
                               output logic        refused,
                               output logic [15:0] value);
    logic [15:0] header;

    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;

    header = {NODE, write, 1'b0, 1'b0, address};
    @(negedge ring_clk);
    ring_in_data  = header;
    ring_in_frame = 1'b1;
    @(negedge ring_clk);
    ring_in_data  = data;
    ring_in_frame = 1'b0;
    @(negedge ring_clk);
    ring_in_data  = '0;
    if (!ring_out_frame || ring_out_data[15:11] != {NODE, write, 1'b1})
      fail($sformatf("no response header two ring cycles after the request to 0x%03x (frame %0b, word 0x%04x)",
                     address, ring_out_frame, ring_out_data));
    refused = ring_out_data[10];
    @(negedge ring_clk);
    value = ring_out_data;

    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [15:0] data);
    logic        refused;
    logic [15:0] value;
    int          attempts;

    attempts = 0;
    do begin
      ring_transfer(1'b1, address, data, refused, value);
      attempts++;
    end while (refused && attempts < 50);
    if (refused)
      fail($sformatf("write of 0x%04x to 0x%03x refused 50 times", data, address));
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [15:0] value);
    logic refused;
    ring_transfer(1'b0, address, 16'h0000, refused, value);
  endtask

  // ==========================================================================
  // Neighbour and output checker on bin_clk
  // ==========================================================================

  typedef enum int {
    SWITCH_NONE,
    SWITCH_REQUESTED,
    SWITCH_MUTING
  } switch_phase_t;

  int            bin_period     = BIN_PERIOD_A;
  int            bin_period_new = BIN_PERIOD_A;
  logic          rate_changed   = 1'b1;
  int            next_turn      = 0;
  int            next_position  = 0;

  // Bins sampled at the last three edges
  logic          sampled_valid    [3];
  int            sampled_turn     [3];
  int            sampled_position [3];

  // Turn being answered
  int            answered_valid   = 0;
  int            answered_muted   = 0;
  int            first_muted      = -1;
  logic [31:0]   answered         [512];
  logic          answered_mask    [512];

  // Switch progress
  switch_phase_t switch_phase     = SWITCH_NONE;
  int            switch_number    = 0;
  int            request_turn     = 0;
  int            muted_turn       = -1;
  int            table_at_request = 0;
  int            table_before     = 0;
  int            switches_done    = 0;
  logic          requested_b      = 1'b0;

  logic          live_seen        = 1'b0;
  int            live_turns       = 0;
  int            table_now        = 1;
  int            turns_checked    = 0;

  // --------------------------------------------------------------------------
  // Table identification
  // --------------------------------------------------------------------------

  // A partly muted turn is matched on its answered bins.
  function automatic logic table_matches(int table_number);
    for (int b = 0; b < bin_count; b++)
      if (answered_mask[b] && answered[b] !== expected[(table_number - 1) * bin_count + b])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string first_difference(int table_number);
    for (int b = 0; b < bin_count; b++)
      if (answered_mask[b] && answered[b] !== expected[(table_number - 1) * bin_count + b])
        return $sformatf("bin %0d is 0x%08x, table %0d holds 0x%08x", b, answered[b],
                         table_number, expected[(table_number - 1) * bin_count + b]);
    return "no difference";
  endfunction

  // --------------------------------------------------------------------------
  // End of a turn's answers
  // --------------------------------------------------------------------------

  task automatic turn_answered(int turn);
    logic  unmuted;
    int    found;
    int    offset;
    string remark;

    turns_checked++;
    remark = "";
    if (switch_phase == SWITCH_REQUESTED)
      remark = ", a switch requested and Tm not reached";
    if (answered_valid != 0 && answered_muted != 0)
      fail($sformatf("turn %0d partly muted from bin %0d, %0d bins answered and %0d muted%s",
                     turn, first_muted, answered_valid, answered_muted, remark));
    unmuted = (answered_valid == bin_count);

    // Table of the answered bins
    found = 0;
    if (answered_valid != 0) begin
      for (int k = table_now; k <= tables && found == 0; k++)
        if (table_matches(k))
          found = k;
      if (found == 0)
        fail($sformatf("turn %0d matches no table from %0d on: %s", turn, table_now,
                       first_difference(table_now)));
      else
        table_now = found;
    end
    if (unmuted) begin
      if (!live_seen)
        $display("INFO seed %0d turn %0d first unmuted turn, table %0d", seed, turn, table_now);
      live_seen = 1'b1;
      live_turns++;
    end

    // Expected muting
    case (switch_phase)
      SWITCH_NONE: begin
        if (live_seen && !unmuted)
          fail($sformatf("turn %0d muted outside a switch", turn));
      end
      SWITCH_REQUESTED: begin
        if (answered_valid != 0)
          table_before = table_now;
        if (turn - request_turn > TURNS_TO_MUTE)
          fail($sformatf("no muted turn within %0d turns of the request in turn %0d",
                         TURNS_TO_MUTE, request_turn));
      end
      SWITCH_MUTING: begin
        offset = turn - muted_turn;
        if (offset <= 2 && unmuted)
          fail($sformatf("turn %0d (Tm + %0d) answered during the switch", turn, offset));
        if (offset == 3) begin
          if (!unmuted)
            fail($sformatf("turn %0d (Tm + 3) still muted after the switch", turn));
          else if (table_now != table_before)
            fail($sformatf("table changed across the switch: table %0d before Tm, table %0d at Tm + 3",
                           table_before, table_now));
          $display("SWITCH seed %0d #%0d %s %s: request in turn %0d with table %0d, Tm = turn %0d, table %0d before Tm, %0d at Tm + 3",
                   seed, switch_number, requested_b ? "A->B" : "B->A", end_name,
                   request_turn, table_at_request, muted_turn, table_before, table_now);
          switches_done++;
          switch_phase = SWITCH_NONE;
        end
      end
      default: ;
    endcase

    answered_valid = 0;
    answered_muted = 0;
    first_muted    = -1;
    for (int b = 0; b < bin_count; b++)
      answered_mask[b] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Answer to the bin sampled two edges ago
  // --------------------------------------------------------------------------

  task automatic check_answer();
    if (!sampled_valid[2]) begin
      if (corr_valid || corr_i != 0 || corr_q != 0)
        fail($sformatf("answer (valid %0b, 0x%04x 0x%04x) two cycles after a cycle without a bin",
                       corr_valid, corr_i, corr_q));
      return;
    end

    if (corr_valid) begin
      answered[sampled_position[2]]      = {corr_i, corr_q};
      answered_mask[sampled_position[2]] = 1'b1;
      answered_valid++;
    end else begin
      if (corr_i != 0 || corr_q != 0)
        fail($sformatf("muted answer of turn %0d bin %0d carries data 0x%04x 0x%04x",
                       sampled_turn[2], sampled_position[2], corr_i, corr_q));
      if (first_muted < 0)
        first_muted = sampled_position[2];
      answered_muted++;
    end

    // The neighbour learns of Tm from the answer to its marker.
    if (sampled_position[2] == 0 && switch_phase == SWITCH_REQUESTED && !corr_valid) begin
      switch_phase = SWITCH_MUTING;
      muted_turn   = sampled_turn[2];
      $display("INFO seed %0d turn %0d muted (Tm)", seed, muted_turn);
      if (!late_end) begin
        bin_period   = bin_period_new;
        rate_changed = 1'b1;
      end
    end

    if (sampled_position[2] == bin_count - 1)
      turn_answered(sampled_turn[2]);
  endtask

  // --------------------------------------------------------------------------
  // bin_clk, bins and answers
  // --------------------------------------------------------------------------

  int bin_phase;

  initial begin
    int high;

    sampled_valid = '{default: 1'b0};
    answered_mask = '{default: 1'b0};
    #3;
    bin_phase = random_below(BIN_PERIOD_A);
    #(bin_phase);

    forever begin
      bin_clk = 1'b1;
      #1;

      // Bin sampled at this edge
      for (int k = 2; k > 0; k--) begin
        sampled_valid[k]    = sampled_valid[k-1];
        sampled_turn[k]     = sampled_turn[k-1];
        sampled_position[k] = sampled_position[k-1];
      end
      sampled_valid[0]    = err_valid;
      sampled_turn[0]     = err_valid ? (next_position == 0 ? next_turn - 1 : next_turn) : 0;
      sampled_position[0] = err_valid ? (next_position == 0 ? bin_count - 1 : next_position - 1) : 0;

      check_answer();

      // Late end: the marker of Tm + 2 already comes at the new rate.
      // A slip of one or more turns breaks the interface on purpose.
      if (!rate_changed && switch_phase == SWITCH_MUTING && late_end
          && next_turn == muted_turn + 2 + slip_turns && next_position == 0) begin
        bin_period   = bin_period_new;
        rate_changed = 1'b1;
      end

      high = bin_period / 2;
      #(high - 1);
      bin_clk = 1'b0;

      // Next bin
      if (traffic) begin
        err_valid = 1'b1;
        err_turn  = (next_position == 0);
        err_i     = errors[next_position][31:16];
        err_q     = errors[next_position][15:0];
        next_position++;
        if (next_position == bin_count) begin
          next_position = 0;
          next_turn++;
        end
      end
      #(bin_period - high);
    end
  end

  // ==========================================================================
  // Status poller
  // ==========================================================================

  logic polling       = 1'b0;
  logic mode_seen     = 1'b0;
  logic overflow_seen = 1'b0;

  initial begin
    logic [15:0] value;
    forever begin
      repeat (3)
        @(negedge ring_clk);
      if (polling) begin
        ring_read(STATUS, value);
        if (value[STATUS_OVERFLOW] && !overflow_seen)
          fail("STATUS.INGRESS_OVERFLOW set, a bin was lost");
        overflow_seen = value[STATUS_OVERFLOW];
        if (value[STATUS_MODE] != mode_seen) begin
          if (value[STATUS_MODE] != requested_b)
            fail($sformatf("STATUS.MODE changed to %0b without a request", value[STATUS_MODE]));
          mode_seen = value[STATUS_MODE];
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_turns(int count);
    int target;
    target = turns_checked + count;
    while (turns_checked < target && failures < 10)
      @(posedge bin_clk);
  endtask

  initial begin
    logic [15:0] value;
    int          attempts;
    int          count;

    // Resets, at least the longest minimum length with every clock running
    #(400_000);
    rst_n      = 1'b1;
    #(random_below(30_000));
    bin_rst_n  = 1'b1;
    #(random_below(30_000));
    ring_rst_n = 1'b1;
    repeat (5)
      @(negedge ring_clk);

    // Settings resent after the core reset
    attempts = 0;
    do begin
      ring_read(STATUS, value);
      attempts++;
    end while (value[STATUS_CORE_RESET] && attempts < 100);
    if (value[STATUS_CORE_RESET])
      fail("STATUS.CORE_RESET still set 100 reads after the resets");

    // Window, coefficients and gains
    count = 0;
    while (writes[count] !== 32'hffffffff && count < 1024) begin
      ring_write(writes[count][25:16], writes[count][15:0]);
      count++;
    end

    traffic = 1'b1;
    ring_write(CONTROL, LOOP_ENABLE);
    polling = 1'b1;

    // First table live
    while (live_turns < 3 && turns_checked < TURNS_TO_LIVE && failures < 10)
      @(posedge bin_clk);
    if (live_turns < 3)
      fail($sformatf("fewer than three unmuted turns after %0d turns", turns_checked));

    // Switches, alternating A to B and B to A
    for (int s = 1; s <= switches && failures < 10; s++) begin
      repeat (random_below(2 * bin_count))
        @(posedge bin_clk);

      switch_number    = s;
      requested_b      = ~requested_b;
      bin_period_new   = requested_b ? BIN_PERIOD_B : BIN_PERIOD_A;
      rate_changed     = 1'b0;
      ring_write(CONTROL, LOOP_ENABLE | (requested_b ? MODE_B : 16'h0000));
      request_turn     = next_turn;
      table_at_request = table_now;
      switch_phase     = SWITCH_REQUESTED;
      $display("INFO seed %0d switch %0d to %s requested in turn %0d bin %0d", seed, s,
               requested_b ? "B" : "A", next_turn, next_position);

      while (switch_phase != SWITCH_NONE && failures < 10)
        @(posedge bin_clk);
      wait_turns(2);

      ring_read(STATUS, value);
      if (value[STATUS_MODE] != requested_b)
        fail($sformatf("STATUS.MODE is %0b after the switch to %s", value[STATUS_MODE],
                       requested_b ? "B" : "A"));
      if (value[STATUS_SWITCH_BUSY] || value[STATUS_MUTED])
        fail($sformatf("STATUS 0x%04x shows the switch busy or muted two turns after the unmute", value));
    end

    // Final status
    polling = 1'b0;
    ring_read(STATUS, value);
    if (value[STATUS_OVERFLOW] && !overflow_seen)
      fail("STATUS.INGRESS_OVERFLOW set at the end");
    // A swap just before the read may not be played yet.
    ring_read(TABLE_COUNT, value);
    if (value != table_now && value != table_now + 1)
      fail($sformatf("TABLE_COUNT reads %0d, the output plays table %0d", value, table_now));
    if (core_cycles >= CORE_CYCLES)
      fail($sformatf("%0d core cycles, not under %0d", core_cycles, CORE_CYCLES));
    if (switches_done != switches)
      fail($sformatf("%0d of %0d switches completed", switches_done, switches));

    $display("RESULT seed %0d %s switches %0d bins %0d %s core_cycles %0d tables %0d longest_gap_ns %0.1f failures %0d",
             seed, failures == 0 ? "PASS" : "FAIL", switches_done, bin_count, end_name,
             core_cycles, table_now, core_gap / 1000.0, failures);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    while (core_cycles < CORE_CYCLES && $realtime < 2.0e9 && failures < 10)
      #(1_000_000);
    fail($sformatf("stopped after %0d core cycles", core_cycles));
    $display("RESULT seed %0d FAIL switches %0d bins %0d %s core_cycles %0d tables %0d longest_gap_ns %0.1f failures %0d",
             seed, switches_done, bin_count, end_name, core_cycles, table_now, core_gap / 1000.0, failures);
    $finish;
  end

endmodule
