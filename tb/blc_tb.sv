// ============================================================================
// blc_tb.sv  Self-checking top-level testbench of the BLC block
// ============================================================================
`timescale 1ns/1ps
`include "blc_tb_pkg.sv"

module blc_tb;
  import blc_tb_pkg::*;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================
  logic        ref_a;
  logic        ref_b;
  logic        rst_n;
  logic        bin_clk;
  logic        bin_rst_n;
  logic [15:0] err_i;
  logic [15:0] err_q;
  logic        err_turn;
  logic        err_valid;
  logic [15:0] corr_i;
  logic [15:0] corr_q;
  logic        corr_valid;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [15:0] ring_in_data;
  logic        ring_in_frame;
  logic [15:0] ring_out_data;
  logic        ring_out_frame;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  blc dut (
    .ref_a          (ref_a),
    .ref_b          (ref_b),
    .rst_n          (rst_n),
    .bin_clk        (bin_clk),
    .bin_rst_n      (bin_rst_n),
    .err_i          (err_i),
    .err_q          (err_q),
    .err_turn       (err_turn),
    .err_valid      (err_valid),
    .corr_i         (corr_i),
    .corr_q         (corr_q),
    .corr_valid     (corr_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run settings and vectors
  // ==========================================================================
  string       test_name;
  int          seed;
  real         period_ns;
  int          ref_a_ps;
  step_t       script [0:STEPS_MAX+OPS_MAX-1];
  int          step_count;
  int          errors;
  logic [31:0] random_state;
  bit          trace;

  initial begin
    for (int i = 0; i < STEPS_MAX + OPS_MAX; i++)
      script[i] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    trace        = $test$plusargs("trace");
    ref_a_ps     = int'(period_ns * 1000.0);
    random_state = 32'(seed);
    errors       = 0;
    $readmemh({CASES_DIR, test_name, "_script.hex"}, script);
    step_count = 0;
    while (step_count < STEPS_MAX && !script[step_count][STEP_LAST])
      step_count++;
  end

  function automatic int next_random(input int range);
    random_state = mix32(random_state + 32'h9e3779b9);
    return int'(random_state % 32'(range));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns  %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Each reference keeps its exact period in picoseconds, and bin_clk runs
  // at exactly twice the period of the reference that the neighbour is set
  // to, so the long-run bin rate equals half the core rate.
  logic hold_a;
  logic hold_b;
  logic rate_b;
  int   bin_half_ps;

  initial begin
    hold_a      = 1'b0;
    hold_b      = 1'b0;
    rate_b      = 1'b0;
    bin_half_ps = 8695;
    ref_a       = 1'b0;
    ref_b       = 1'b0;
    bin_clk     = 1'b0;
    ring_clk    = 1'b0;
  end

  initial begin
    #0.4;
    bin_half_ps = ref_a_ps;
    forever begin
      #((ref_a_ps - ref_a_ps / 2) / 1000.0);
      if (!hold_a)
        ref_a = 1'b1;
      #((ref_a_ps / 2) / 1000.0);
      ref_a = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #((REF_B_PS - REF_B_PS / 2) / 1000.0);
      if (!hold_b)
        ref_b = 1'b1;
      #((REF_B_PS / 2) / 1000.0);
      ref_b = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #(bin_half_ps / 1000.0);
      bin_clk = !bin_clk;
    end
  end

  initial begin
    #7.1;
    forever begin
      #(RING_PS / 2000.0);
      ring_clk = !ring_clk;
    end
  end

  // ==========================================================================
  // Checkers
  // ==========================================================================
  logic checking;
  logic report;
  int   bin_step;
  int   bin_index;
  int   corr_errors;
  int   turns_done;
  int   ring_errors;
  logic response_valid;
  logic response_answered;
  logic response_error;
  logic [15:0] response_data;
  logic        choice_refused;

  initial begin
    checking       = 1'b0;
    choice_refused = 1'b0;
    report         = 1'b0;
    bin_step       = -1;
    bin_index      = 0;
  end

  blc_tb_corr_checker u_corr_checker (
    .bin_clk        (bin_clk),
    .ref_a          (ref_a),
    .ref_b          (ref_b),
    .rst_n          (rst_n),
    .bin_rst_n      (bin_rst_n),
    .enable         (checking),
    .err_valid      (err_valid),
    .err_turn       (err_turn),
    .bin_step       (bin_step),
    .bin_index      (bin_index),
    .corr_i         (corr_i),
    .corr_q         (corr_q),
    .corr_valid     (corr_valid),
    .choice_refused (choice_refused),
    .report         (report),
    .errors         (corr_errors),
    .turns_done     (turns_done)
  );

  blc_tb_ring_monitor u_ring_monitor (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .enable            (checking),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .response_valid    (response_valid),
    .response_answered (response_answered),
    .response_error    (response_error),
    .response_data     (response_data),
    .errors            (ring_errors)
  );

  // ==========================================================================
  // Ring node upstream and downstream of the block
  // ==========================================================================
  logic [17:0] ring_words [$];      // request header flag, frame, data
  op_t         ring_expected [$];
  int          header_cycles [$];   // ring cycle in which each request header is sampled
  int          ring_cycle;
  int          words_sent;        // words taken from ring_words
  int          step_words_first;  // index of the first word of the last ring operations issued
  int          ops_issued;
  int          ops_done;
  logic [15:0] last_read;
  logic        last_answered;
  logic        foreign;

  initial begin
    ring_in_data  = '0;
    ring_in_frame = 1'b0;
    ops_issued    = 0;
    ops_done      = 0;
    last_read     = '0;
    last_answered = 1'b0;
    foreign       = 1'b0;
    ring_cycle    = 0;
    words_sent       = 0;
    step_words_first = 0;
  end

  always @(posedge ring_clk)
    ring_cycle++;

  task automatic push_request(input op_t op, input bit write, input logic [9:0] address,
                              input logic [15:0] data);
    for (int i = 0; i < int'(op[OP_DELAY +: 16]); i++)
      ring_words.push_back({1'b0, 16'(next_random(65536))});
    ring_words.push_back({1'b1, 1'b1, header(RING_NODE, write, 1'b0, 1'b0, address)});
    ring_words.push_back({1'b0, data});
    ring_expected.push_back(op);
    ops_issued++;
  endtask

  task automatic push_op(input op_t op);
    op_t single;
    case (int'(op[OP_KIND +: 2]))
      KIND_WRITE:
        push_request(op, 1'b1, op[OP_ADDRESS +: 10], op[OP_DATA +: 16]);
      KIND_READ:
        push_request(op, 1'b0, op[OP_ADDRESS +: 10], '0);
      KIND_RAW: begin
        for (int i = 0; i < int'(op[OP_DELAY +: 16]); i++)
          ring_words.push_back({1'b0, 16'(next_random(65536))});
        ring_words.push_back({1'b1, op[OP_MASK +: 16]});
        ring_words.push_back({1'b0, op[OP_DATA +: 16]});
      end
      default:
        for (int b = int'(op[OP_ADDRESS +: 10]); b < int'(op[OP_ADDRESS +: 10]) + int'(op[OP_MASK +: 16]); b++) begin
          single = '0;
          single[OP_ERROR +: 2] = op[OP_ERROR +: 2];
          push_request(single, 1'b1, 10'h200 + 10'(b), gain_word(op[OP_DATA +: 16], b));
        end
    endcase
  endtask

  // Words of other nodes, responses and a header without data
  task automatic push_foreign();
    logic [2:0] node;
    node = 3'(next_random(7));
    if (node >= RING_NODE)
      node++;
    case (next_random(4))
      0: ring_words.push_back({1'b0, 16'(next_random(65536))});
      1: begin
        ring_words.push_back({1'b1, node, 13'(next_random(8192))});
        ring_words.push_back({1'b0, 16'(next_random(65536))});
      end
      2: begin
        ring_words.push_back({1'b1, header(RING_NODE, 1'(next_random(2)), 1'b1, 1'(next_random(2)),
                                           10'(next_random(1024)))});
        ring_words.push_back({1'b0, 16'(next_random(65536))});
      end
      default: begin
        ring_words.push_back({1'b1, header(RING_NODE, 1'(next_random(2)), 1'b0, 1'b0,
                                           10'(next_random(32)))});
        ring_words.push_back({1'b1, node, 13'(next_random(8192))});
        ring_words.push_back({1'b0, 16'(next_random(65536))});
      end
    endcase
  endtask

  always @(negedge ring_clk) begin
    logic [17:0] word;
    if (ring_words.size() == 0 && foreign && next_random(2) == 0)
      push_foreign();
    if (ring_words.size() > 0) begin
      word = ring_words.pop_front();
      words_sent++;
    end else begin
      word = {2'b00, 16'(next_random(65536))};
    end
    {ring_in_frame, ring_in_data} = word[16:0];
    if (word[17])
      header_cycles.push_back(ring_cycle + 1);
  end

  // ==========================================================================
  // Reads straight after ring_rst_n
  // ==========================================================================
  // The ring copy of the status is cleared by ring_rst_n and refreshed from
  // the core one cycle after the client leaves reset. A read taken in the
  // client's first cycle returns the cleared copy, 0x0000, and every read
  // after it the refreshed status with the bits that the core kept. Ages
  // count rising edges of ring_clk from the release, the first being 1.
  step_t release_step;
  int    ring_release_cycle;
  bit    ring_client_answered;
  int    refresh_reads;
  int    first_cycle_reads;
  int    refreshed_reads;

  initial begin
    release_step         = '0;
    refresh_reads        = 0;
    ring_release_cycle   = 0;
    ring_client_answered = 1'b0;
    first_cycle_reads    = 0;
    refreshed_reads      = 0;
  end

  task automatic check_refresh_read(input op_t op, input int age);
    bit first;
    refresh_reads++;
    if (trace)
      $display("%0.3f ns  read of %03h with its header %0d ring cycles after ring_rst_n: answered %0b data %04h",
               $realtime, op[OP_ADDRESS +: 10], age, response_answered, response_data);
    if (!response_answered) begin
      if (age > RING_FIRST_TAKEN + 1)
        fail($sformatf("ring: read of %03h with its header %0d ring cycles after ring_rst_n not answered",
                       op[OP_ADDRESS +: 10], age));
      return;
    end
    if (age < RING_FIRST_TAKEN)
      fail($sformatf("ring: read of %03h answered with its header %0d ring cycles after ring_rst_n",
                     op[OP_ADDRESS +: 10], age));
    first = !ring_client_answered;
    ring_client_answered = 1'b1;
    if (age == RING_FIRST_TAKEN || first && age == RING_FIRST_TAKEN + 1 && response_data == '0) begin
      if (response_data != '0)
        fail($sformatf("ring: read of %03h in the client's first cycle gave %04h, expected 0000",
                       op[OP_ADDRESS +: 10], response_data));
      else
        first_cycle_reads++;
    end else if (((response_data ^ op[OP_DATA +: 16]) & op[OP_MASK +: 16]) != '0) begin
      fail($sformatf("ring: read of %03h %0d ring cycles after ring_rst_n gave %04h, expected %04h under mask %04h",
                     op[OP_ADDRESS +: 10], age, response_data, op[OP_DATA +: 16], op[OP_MASK +: 16]));
    end else begin
      refreshed_reads++;
    end
  endtask

  // Responses in request order
  always @(negedge ring_clk) begin
    op_t op;
    int  expected_error;
    int  age;
    if (response_valid) begin
      age = header_cycles.size() > 0 ? header_cycles.pop_front() - ring_release_cycle : 0;
      if (ring_expected.size() == 0) begin
        fail("ring: a response with no request outstanding");
      end else begin
        op = ring_expected.pop_front();
        expected_error = int'(op[OP_ERROR +: 2]);
        last_answered  = response_answered;
        if (trace)
          $display("%0.3f ns  ring response %0d to %016h: answered %0b error %0b data %04h",
                   $realtime, ops_done, op, response_answered, response_error, response_data);
        if (expected_error == ERROR_REFRESH) begin
          check_refresh_read(op, age);
          if (response_answered)
            last_read = response_data;
        end else if (!response_answered) begin
          if (expected_error != ERROR_EITHER)
            fail($sformatf("ring: request to %03h not answered", op[OP_ADDRESS +: 10]));
          if (op[OP_CHOICE])
            choice_refused = 1'b1;
        end else begin
          if (op[OP_CHOICE])
            choice_refused = response_error;
          if (expected_error == ERROR_NEVER && response_error)
            fail($sformatf("ring: write of %04h to %03h refused", op[OP_DATA +: 16],
                           op[OP_ADDRESS +: 10]));
          if (expected_error == ERROR_ALWAYS && !response_error)
            fail($sformatf("ring: write of %04h to %03h accepted, expected a refusal",
                           op[OP_DATA +: 16], op[OP_ADDRESS +: 10]));
          if (int'(op[OP_KIND +: 2]) == KIND_READ
              && ((response_data ^ op[OP_DATA +: 16]) & op[OP_MASK +: 16]) != '0)
            fail($sformatf("ring: read of %03h gave %04h, expected %04h under mask %04h",
                           op[OP_ADDRESS +: 10], response_data, op[OP_DATA +: 16],
                           op[OP_MASK +: 16]));
          last_read = response_data;
        end
      end
      ops_done++;
    end
  end

  // A read straight after a reset may meet the client still held by its
  // reset synchronizer, so it may go unanswered and is then repeated.
  task automatic ring_read(input logic [9:0] address, output logic [15:0] data,
                           output logic answered);
    op_t op;
    int  ticket;
    op = '0;
    op[OP_KIND +: 2]     = 2'(KIND_READ);
    op[OP_ERROR +: 2]    = 2'(ERROR_EITHER);
    op[OP_ADDRESS +: 10] = address;
    push_op(op);
    ticket = ops_issued;
    wait (ops_done >= ticket);
    data     = last_read;
    answered = last_answered;
  endtask

  task automatic wait_ring_idle();
    wait (ops_done >= ops_issued && ring_words.size() == 0);
  endtask

  // ==========================================================================
  // Resets and actions
  // ==========================================================================
  // A reset starts anywhere within one ring cycle, and a ring read follows
  // its release at once, so that it arrives in the first ring cycle after.
  // A core reset at a word starts where wait_word() has left it, and the
  // second of two core resets where reset_core_twice() has left it.
  task automatic pulse(input int which, input int length_ns);
    op_t probe;
    if (which != ACTION_RESET_CORE_AT_WORD && which != ACTION_RESET_CORE_TWICE)
      #(next_random(RING_PS) / 1000.0);
    case (which)
      ACTION_RESET_CORE, ACTION_RESET_CORE_AT_WORD, ACTION_RESET_CORE_TWICE: rst_n = 1'b0;
      ACTION_RESET_BIN:  bin_rst_n = 1'b0;
      ACTION_RESET_RING, ACTION_RESET_RING_READS: ring_rst_n = 1'b0;
      default: begin
        rst_n      = 1'b0;
        bin_rst_n  = 1'b0;
        ring_rst_n = 1'b0;
      end
    endcase
    if (which == ACTION_RESET_ALL) begin
      #(length_ns / 2);
      bin_rst_n = 1'b1;
      #(length_ns - length_ns / 2);
    end else begin
      #(length_ns);
    end
    rst_n      = 1'b1;
    bin_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    ring_release_cycle   = ring_cycle;
    ring_client_answered = 1'b0;
    if (which == ACTION_RESET_RING_READS) begin
      @(posedge ring_clk);
      issue_ops(release_step);
    end else if (which != ACTION_RESET_BIN && ring_words.size() == 0) begin
      probe = '0;
      probe[OP_KIND +: 2]     = 2'(KIND_READ);
      probe[OP_ERROR +: 2]    = 2'(ERROR_EITHER);
      probe[OP_ADDRESS +: 10] = ADDRESS_STATUS;
      push_op(probe);
    end
  endtask

  // Returns WORD_RESET_FALL_NS after the rising edge of ring_clk that
  // samples the given word of the step's ring operations, idle words
  // included, the first being word 0.
  task automatic wait_word(input int word);
    wait (words_sent > step_words_first + word);
    @(posedge ring_clk);
    #(WORD_RESET_FALL_NS);
  endtask

  // bin_rst_n falls at the negative edge of bin_clk that sends the step's
  // bin, with no random start, so that it lies a set number of bins before
  // a marker.
  task automatic bin_reset_at(input int length_ns);
    bin_rst_n = 1'b0;
    #(length_ns);
    bin_rst_n = 1'b1;
  endtask

  // Two core resets. The first falls just after a rising edge of ring_clk,
  // so that the gap places the second fall at a set point of the resend.
  task automatic reset_core_twice(input int gap_ns);
    @(posedge ring_clk);
    #(WORD_RESET_FALL_NS);
    rst_n = 1'b0;
    #(TWICE_FIRST_NS);
    rst_n = 1'b1;
    #(gap_ns);
    pulse(ACTION_RESET_CORE_TWICE, TWICE_SECOND_NS);
  endtask

  task automatic wait_ready();
    logic [15:0] status;
    logic        answered;
    for (int i = 0; i < 400; i++) begin
      ring_read(ADDRESS_STATUS, status, answered);
      if (answered && !status[STATUS_CORE_RESET])
        return;
      repeat (8) @(negedge ring_clk);
    end
    fail("STATUS.CORE_RESET still set after 400 reads");
  endtask

  task automatic act(input int action, input int parameter_value);
    case (action)
      ACTION_RESET_CORE, ACTION_RESET_BIN, ACTION_RESET_RING, ACTION_RESET_ALL,
      ACTION_RESET_RING_READS:
        pulse(action, parameter_value);
      ACTION_RESET_CORE_AT_WORD: begin
        wait_word(parameter_value);
        pulse(action, WORD_RESET_LENGTH_NS);
      end
      ACTION_RESET_CORE_TWICE:
        reset_core_twice(parameter_value);
      ACTION_HOLD_CORE: begin
        if (rate_b)
          hold_b = 1'b1;
        else
          hold_a = 1'b1;
        #(parameter_value * 10);
        hold_a = 1'b0;
        hold_b = 1'b0;
      end
      ACTION_FOREIGN:
        foreign = parameter_value != 0;
      ACTION_WAIT_READY:
        wait_ready();
      ACTION_PAUSE:
        #(parameter_value * 10);
      ACTION_RESET_BIN_AT:
        bin_reset_at(parameter_value);
      default: ;
    endcase
  endtask

  task automatic set_rate(input bit mode_b);
    rate_b      = mode_b;
    bin_half_ps = mode_b ? REF_B_PS : ref_a_ps;
  endtask

  // ==========================================================================
  // Bin source
  // ==========================================================================
  function automatic int field(input step_t step, input int low, input int width);
    return int'((step >> low) & ((160'd1 << width) - 1));
  endfunction

  task automatic idle_bin();
    @(negedge bin_clk);
    err_valid = 1'b0;
    err_turn  = 1'(next_random(2));
    err_i     = 16'(next_random(65536));
    err_q     = 16'(next_random(65536));
  endtask

  task automatic issue_ops(input step_t step);
    step_words_first = words_sent + ring_words.size();
    for (int i = 0; i < field(step, STEP_OP_COUNT, 12); i++)
      push_op(op_t'(script[OPS_BASE + field(step, STEP_OP_FIRST, 16) + i]));
  endtask

  task automatic play_step(input int s);
    step_t step;
    int    bin_count;
    int    action;

    step   = script[s];
    bin_count   = field(step, STEP_BINS, 10);
    action = field(step, STEP_ACTION, 4);

    // Quiet step, whose resets and clock holds overlap its ring operations
    if (bin_count == 0) begin
      idle_bin();
      if (action == ACTION_WAIT_READY || action == ACTION_PAUSE || action == ACTION_FOREIGN) begin
        act(action, field(step, STEP_PARAMETER, 12));
        issue_ops(step);
        wait_ring_idle();
      end else begin
        fork
          act(action, field(step, STEP_PARAMETER, 12));
          begin
            issue_ops(step);
            wait_ring_idle();
          end
        join
      end
      return;
    end

    // Turn in test mode
    if (step[STEP_TEST]) begin
      play_test_turn(s);
      return;
    end

    // Pause before the marker
    if (action == ACTION_PAUSE) begin
      idle_bin();
      act(action, field(step, STEP_PARAMETER, 12));
    end

    // Neighbour's rate for this turn
    if (action == ACTION_RATE_A)
      set_rate(1'b0);
    if (action == ACTION_RATE_B)
      set_rate(1'b1);

    for (int b = 0; b < bin_count; b++) begin
      if (step[STEP_IDLE])
        repeat (next_random(3))
          idle_bin();
      @(negedge bin_clk);
      if (b == field(step, STEP_OP_AT, 10))
        issue_ops(step);
      if (b == field(step, STEP_ACTION_AT, 10) && action != ACTION_RATE_A && action != ACTION_RATE_B
          && action != ACTION_PAUSE) begin
        release_step = step;
        fork
          act(action, field(step, STEP_PARAMETER, 12));
        join_none
      end
      if (b == bin_count - 1 && ops_done < ops_issued && field(step, STEP_OP_COUNT, 12) > 0)
        fail($sformatf("turn %0d: its ring operations did not finish within the turn", s));
      err_valid      = 1'b1;
      err_turn       = b == 0;
      if (field(step, STEP_CAVITY_LAG, 6) != 0)
        cavity_error(step, b, err_i, err_q);
      else
        {err_i, err_q} = error_word(16'(field(step, STEP_PATTERN, 16)), b, field(step, STEP_SHIFT, 4));
      bin_step       = s;
      bin_index      = b;
    end
    if (field(step, STEP_CAVITY_LAG, 6) != 0)
      cavity_turn_end(s, step[STEP_CAVITY_CHECK]);
  endtask

  // ==========================================================================
  // Cavity in front of the block
  // ==========================================================================
  // In a closed-loop turn the error of each bin is its beam loading plus the
  // correction that the block answered L bin_clk cycles earlier, turned by a
  // phase. The answer to the bin sent in cycle c is on the outputs at the
  // falling edge of cycle c + 3, so L must be 4 or more.
  logic [31:0] cavity_answer [0:63];
  int          cavity_cycle;
  int          cavity_peak;
  int          cavity_worst;
  int          cavity_turns;

  initial begin
    for (int i = 0; i < 64; i++)
      cavity_answer[i] = '0;
    cavity_cycle = 0;
    cavity_peak  = 0;
    cavity_worst = 0;
    cavity_turns = 0;
  end

  always @(posedge bin_clk)
    cavity_cycle++;

  always @(negedge bin_clk)
    cavity_answer[(cavity_cycle - 3) & 63] = {corr_i, corr_q};

  function automatic logic [15:0] round_half(input real value);
    int whole;
    whole = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    return 16'(whole > 32767 ? 32767 : whole < -32768 ? -32768 : whole);
  endfunction

  task automatic cavity_error(input step_t step, input int bin, output logic [15:0] error_i,
                              output logic [15:0] error_q);
    logic [31:0] beam;
    logic [31:0] answer;
    real         angle;
    real         drive_i;
    real         drive_q;
    beam    = beam_word(16'(field(step, STEP_PATTERN, 16)), bin);
    answer  = cavity_answer[(cavity_cycle - field(step, STEP_CAVITY_LAG, 6)) & 63];
    angle   = 2.0 * 3.14159265358979 * field(step, STEP_CAVITY_PHASE, 6) / 64.0;
    drive_i = $signed(answer[31:16]) * $cos(angle) - $signed(answer[15:0]) * $sin(angle);
    drive_q = $signed(answer[31:16]) * $sin(angle) + $signed(answer[15:0]) * $cos(angle);
    error_i = round_half($signed(beam[31:16]) + drive_i);
    error_q = round_half($signed(beam[15:0]) + drive_q);
    if ($signed(error_i) > cavity_peak || -$signed(error_i) > cavity_peak)
      cavity_peak = $signed(error_i) < 0 ? -$signed(error_i) : $signed(error_i);
    if ($signed(error_q) > cavity_peak || -$signed(error_q) > cavity_peak)
      cavity_peak = $signed(error_q) < 0 ? -$signed(error_q) : $signed(error_q);
  endtask

  task automatic cavity_turn_end(input int s, input bit check);
    if (trace)
      $display("%0.3f ns  turn %0d: cavity error at most %0d", $realtime, s, cavity_peak);
    if (check) begin
      cavity_turns++;
      cavity_worst = cavity_peak > cavity_worst ? cavity_peak : cavity_worst;
      if (cavity_peak > CAVITY_NOISE)
        fail($sformatf("turn %0d: cavity error %0d, above the settled bound of %0d", s,
                       cavity_peak, CAVITY_NOISE));
    end
    cavity_peak = 0;
  endtask

  // ==========================================================================
  // Turns in test mode
  // ==========================================================================
  // In test mode every register of the block runs on ref_a, the ref_b side
  // of the clock switch included, so such a turn is sent on ref_a with one
  // bin in every second cycle. The outputs are held at zero, so the checkers
  // pause until the block is back in operation. Test mode is entered and
  // left only while all four clocks are low, so that no register sees a
  // short pulse.
  task automatic wait_clocks_low();
    do begin
      @(negedge ref_a);
      #0.05;
    end while (ref_b || bin_clk || ring_clk);
  endtask

  task automatic idle_test_cycle();
    @(negedge ref_a);
    err_valid = 1'b0;
    err_turn  = 1'(next_random(2));
    err_i     = 16'(next_random(65536));
    err_q     = 16'(next_random(65536));
  endtask

  task automatic enter_test_mode();
    wait_ring_idle();
    repeat (4)
      idle_bin();
    checking = 1'b0;
    bin_step = -1;
    wait_clocks_low();
    test_mode = 1'b1;
  endtask

  // The ring client's two-cycle pipeline refills from ring_in before the
  // checkers resume.
  task automatic leave_test_mode();
    repeat (8)
      idle_test_cycle();
    wait_clocks_low();
    test_mode = 1'b0;
    repeat (4)
      @(negedge ring_clk);
    checking = 1'b1;
  endtask

  task automatic play_test_turn(input int s);
    step_t step;
    int    bin_count;
    int    action;

    step      = script[s];
    bin_count = field(step, STEP_BINS, 10);
    action    = field(step, STEP_ACTION, 4);
    if (action == ACTION_RATE_A)
      set_rate(1'b0);
    if (action == ACTION_RATE_B)
      set_rate(1'b1);

    if (!test_mode)
      enter_test_mode();
    for (int b = 0; b < bin_count; b++) begin
      @(negedge ref_a);
      err_valid      = 1'b1;
      err_turn       = b == 0;
      {err_i, err_q} = error_word(16'(field(step, STEP_PATTERN, 16)), b, field(step, STEP_SHIFT, 4));
      idle_test_cycle();
    end
    if (!script[s + 1][STEP_TEST])
      leave_test_mode();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    // Resets start high for an instant, so that asserting them is an edge
    // whatever value the simulator gave the signals at time zero.
    rst_n      = 1'b1;
    bin_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    #0.5;
    rst_n      = 1'b0;
    bin_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    err_valid  = 1'b0;
    err_turn   = 1'b0;
    err_i      = '0;
    err_q      = '0;
    #1;
    if (step_count == 0 || step_count >= STEPS_MAX)
      fail($sformatf("no script for test %s in %s", test_name, CASES_DIR));

    // Power-up reset of all three domains
    #(300 + next_random(50));
    rst_n      = 1'b1;
    bin_rst_n  = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;

    for (int s = 0; s < step_count; s++)
      play_step(s);

    // Drain the last answers and responses
    repeat (4)
      idle_bin();
    wait_ring_idle();
    repeat (4)
      @(negedge ring_clk);
    shift_interval();
    finish_run();
  end

  // ==========================================================================
  // Shift mode
  // ==========================================================================
  // Every run ends in shift mode, where the functional outputs must stay at
  // zero while bins, ring words and scan data keep arriving. The run ends
  // there, since shifting leaves no functional state behind. Inputs change
  // on the falling edge of ref_a and the outputs are checked on the rising.
  localparam int SHIFT_CYCLES = 64;
  localparam int SHIFT_PS     = 40000;

  logic shifting;

  initial
    shifting = 1'b0;

  always @(posedge ref_a) begin
    if (shifting && (corr_valid || corr_i != '0 || corr_q != '0))
      fail($sformatf("shift: corr_valid %0b data %04h %04h, expected zero", corr_valid, corr_i,
                     corr_q));
    if (shifting && (ring_out_frame || ring_out_data != '0))
      fail($sformatf("shift: ring_out frame %0b data %04h, expected zero", ring_out_frame,
                     ring_out_data));
  end

  task automatic shift_interval();
    checking = 1'b0;
    foreign  = 1'b1;
    bin_step = -1;
    ref_a_ps = SHIFT_PS;
    @(negedge ref_a);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    shifting  = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge ref_a);
      scan_in   = 8'(next_random(256));
      err_valid = 1'(next_random(2));
      err_turn  = 1'(next_random(2));
      err_i     = 16'(next_random(65536));
      err_q     = 16'(next_random(65536));
    end
    shifting = 1'b0;
  endtask

  task automatic finish_run();
    int total;
    report = 1'b1;
    #1;
    if (refresh_reads > 0 && first_cycle_reads == 0)
      fail("ring: no read after ring_rst_n was taken in the client's first cycle");
    total = errors + corr_errors + ring_errors;
    $display("%0d turns checked, %0d ring requests answered", turns_done, ops_done);
    if (refresh_reads > 0)
      $display("%0d reads after ring_rst_n, %0d in the client's first cycle, %0d refreshed",
               refresh_reads, first_cycle_reads, refreshed_reads);
    if (cavity_turns > 0)
      $display("%0d closed-loop turns checked, cavity error at most %0d", cavity_turns,
               cavity_worst);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures in test %s", total, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  // Progress is a turn checked or a ring request answered. A run that makes
  // none for 200 us has hung, and a run past 20 ms has lost its way.
  initial begin
    int progress;
    progress = -1;
    forever begin
      #200000;
      if (turns_done + ops_done == progress || $realtime > 20.0e6) begin
        fail($sformatf("watchdog: no progress (%0d turns, %0d of %0d ring requests)", turns_done,
                       ops_done, ops_issued));
        finish_run();
      end
      progress = turns_done + ops_done;
    end
  end

endmodule
