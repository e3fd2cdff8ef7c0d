--- a/tb/blc_tb.sv
+++ b/tb/blc_tb.sv
@@ -84,7 +84,7 @@
     ref_a_ps     = int'(period_ns * 1000.0);
     random_state = 32'(seed);
     errors       = 0;
-    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
+    $readmemh({CASES_DIR, test_name, "_script.hex"}, script);
     step_count = 0;
     while (step_count < STEPS_MAX && !script[step_count][STEP_LAST])
       step_count++;
@@ -220,8 +220,10 @@
   // ==========================================================================
   // Ring node upstream and downstream of the block
   // ==========================================================================
-  logic [16:0] ring_words [$];
+  logic [17:0] ring_words [$];      // request header flag, frame, data
   op_t         ring_expected [$];
+  int          header_cycles [$];   // ring cycle in which each request header is sampled
+  int          ring_cycle;
   int          ops_issued;
   int          ops_done;
   logic [15:0] last_read;
@@ -236,13 +238,17 @@
     last_read     = '0;
     last_answered = 1'b0;
     foreign       = 1'b0;
+    ring_cycle    = 0;
   end
 
+  always @(posedge ring_clk)
+    ring_cycle++;
+
   task automatic push_request(input op_t op, input bit write, input logic [9:0] address,
                               input logic [15:0] data);
     for (int i = 0; i < int'(op[OP_DELAY +: 16]); i++)
       ring_words.push_back({1'b0, 16'(next_random(65536))});
-    ring_words.push_back({1'b1, header(RING_NODE, write, 1'b0, 1'b0, address)});
+    ring_words.push_back({1'b1, 1'b1, header(RING_NODE, write, 1'b0, 1'b0, address)});
     ring_words.push_back({1'b0, data});
     ring_expected.push_back(op);
     ops_issued++;
@@ -297,21 +303,80 @@
   endtask
 
   always @(negedge ring_clk) begin
-    logic [16:0] word;
+    logic [17:0] word;
     if (ring_words.size() == 0 && foreign && next_random(2) == 0)
       push_foreign();
     if (ring_words.size() > 0)
       word = ring_words.pop_front();
     else
-      word = {1'b0, 16'(next_random(65536))};
-    {ring_in_frame, ring_in_data} = word;
+      word = {2'b00, 16'(next_random(65536))};
+    {ring_in_frame, ring_in_data} = word[16:0];
+    if (word[17])
+      header_cycles.push_back(ring_cycle + 1);
   end
 
+  // ==========================================================================
+  // Reads straight after ring_rst_n
+  // ==========================================================================
+  // The ring copy of the status is cleared by ring_rst_n and refreshed from
+  // the core one cycle after the client leaves reset. A read taken in the
+  // client's first cycle returns the cleared copy, 0x0000, and every read
+  // after it the refreshed status with the bits that the core kept. Ages
+  // count rising edges of ring_clk from the release, the first being 1.
+  step_t release_step;
+  int    ring_release_cycle;
+  bit    ring_client_answered;
+  int    refresh_reads;
+  int    first_cycle_reads;
+  int    refreshed_reads;
+
+  initial begin
+    release_step         = '0;
+    refresh_reads        = 0;
+    ring_release_cycle   = 0;
+    ring_client_answered = 1'b0;
+    first_cycle_reads    = 0;
+    refreshed_reads      = 0;
+  end
+
+  task automatic check_refresh_read(input op_t op, input int age);
+    bit first;
+    refresh_reads++;
+    if (trace)
+      $display("%0.3f ns  read of %03h with its header %0d ring cycles after ring_rst_n: answered %0b data %04h",
+               $realtime, op[OP_ADDRESS +: 10], age, response_answered, response_data);
+    if (!response_answered) begin
+      if (age > RING_FIRST_TAKEN + 1)
+        fail($sformatf("ring: read of %03h with its header %0d ring cycles after ring_rst_n not answered",
+                       op[OP_ADDRESS +: 10], age));
+      return;
+    end
+    if (age < RING_FIRST_TAKEN)
+      fail($sformatf("ring: read of %03h answered with its header %0d ring cycles after ring_rst_n",
+                     op[OP_ADDRESS +: 10], age));
+    first = !ring_client_answered;
+    ring_client_answered = 1'b1;
+    if (age == RING_FIRST_TAKEN || first && age == RING_FIRST_TAKEN + 1 && response_data == '0) begin
+      if (response_data != '0)
+        fail($sformatf("ring: read of %03h in the client's first cycle gave %04h, expected 0000",
+                       op[OP_ADDRESS +: 10], response_data));
+      else
+        first_cycle_reads++;
+    end else if (((response_data ^ op[OP_DATA +: 16]) & op[OP_MASK +: 16]) != '0) begin
+      fail($sformatf("ring: read of %03h %0d ring cycles after ring_rst_n gave %04h, expected %04h under mask %04h",
+                     op[OP_ADDRESS +: 10], age, response_data, op[OP_DATA +: 16], op[OP_MASK +: 16]));
+    end else begin
+      refreshed_reads++;
+    end
+  endtask
+
   // Responses in request order
   always @(negedge ring_clk) begin
     op_t op;
     int  expected_error;
+    int  age;
     if (response_valid) begin
+      age = header_cycles.size() > 0 ? header_cycles.pop_front() - ring_release_cycle : 0;
       if (ring_expected.size() == 0) begin
         fail("ring: a response with no request outstanding");
       end else begin
@@ -321,7 +386,11 @@
         if (trace)
           $display("%0.3f ns  ring response %0d to %016h: answered %0b error %0b data %04h",
                    $realtime, ops_done, op, response_answered, response_error, response_data);
-        if (!response_answered) begin
+        if (expected_error == ERROR_REFRESH) begin
+          check_refresh_read(op, age);
+          if (response_answered)
+            last_read = response_data;
+        end else if (!response_answered) begin
           if (expected_error != ERROR_EITHER)
             fail($sformatf("ring: request to %03h not answered", op[OP_ADDRESS +: 10]));
         end else begin
@@ -375,7 +444,7 @@
     case (which)
       ACTION_RESET_CORE: rst_n = 1'b0;
       ACTION_RESET_BIN:  bin_rst_n = 1'b0;
-      ACTION_RESET_RING: ring_rst_n = 1'b0;
+      ACTION_RESET_RING, ACTION_RESET_RING_READS: ring_rst_n = 1'b0;
       default: begin
         rst_n      = 1'b0;
         bin_rst_n  = 1'b0;
@@ -392,7 +461,12 @@
     rst_n      = 1'b1;
     bin_rst_n  = 1'b1;
     ring_rst_n = 1'b1;
-    if (which != ACTION_RESET_BIN && ring_words.size() == 0) begin
+    ring_release_cycle   = ring_cycle;
+    ring_client_answered = 1'b0;
+    if (which == ACTION_RESET_RING_READS) begin
+      @(posedge ring_clk);
+      issue_ops(release_step);
+    end else if (which != ACTION_RESET_BIN && ring_words.size() == 0) begin
       probe = '0;
       probe[OP_KIND +: 2]     = 2'(KIND_READ);
       probe[OP_ERROR +: 2]    = 2'(ERROR_EITHER);
@@ -415,7 +489,8 @@
 
   task automatic act(input int action, input int parameter_value);
     case (action)
-      ACTION_RESET_CORE, ACTION_RESET_BIN, ACTION_RESET_RING, ACTION_RESET_ALL:
+      ACTION_RESET_CORE, ACTION_RESET_BIN, ACTION_RESET_RING, ACTION_RESET_ALL,
+      ACTION_RESET_RING_READS:
         pulse(action, parameter_value);
       ACTION_HOLD_CORE: begin
         if (rate_b)
@@ -515,10 +590,12 @@
       if (b == field(step, STEP_OP_AT, 10))
         issue_ops(step);
       if (b == field(step, STEP_ACTION_AT, 10) && action != ACTION_RATE_A && action != ACTION_RATE_B
-          && action != ACTION_PAUSE)
+          && action != ACTION_PAUSE) begin
+        release_step = step;
         fork
           act(action, field(step, STEP_PARAMETER, 12));
         join_none
+      end
       if (b == bin_count - 1 && ops_done < ops_issued && field(step, STEP_OP_COUNT, 12) > 0)
         fail($sformatf("turn %0d: its ring operations did not finish within the turn", s));
       err_valid      = 1'b1;
@@ -623,7 +700,7 @@
     err_q      = '0;
     #1;
     if (step_count == 0 || step_count >= STEPS_MAX)
-      fail($sformatf("no script for test %s in tests/cases/", test_name));
+      fail($sformatf("no script for test %s in %s", test_name, CASES_DIR));
 
     // Power-up reset of all three domains
     #(300 + next_random(50));
@@ -693,8 +770,13 @@
     int total;
     report = 1'b1;
     #1;
+    if (refresh_reads > 0 && first_cycle_reads == 0)
+      fail("ring: no read after ring_rst_n was taken in the client's first cycle");
     total = errors + corr_errors + ring_errors;
     $display("%0d turns checked, %0d ring requests answered", turns_done, ops_done);
+    if (refresh_reads > 0)
+      $display("%0d reads after ring_rst_n, %0d in the client's first cycle, %0d refreshed",
+               refresh_reads, first_cycle_reads, refreshed_reads);
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/tb/blc_tb_corr_checker.sv
+++ b/tb/blc_tb_corr_checker.sv
@@ -39,8 +39,8 @@
       tables[i] = '0;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "none";
-    $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
-    $readmemh({"tests/cases/", test_name, "_tables.hex"}, tables);
+    $readmemh({CASES_DIR, test_name, "_script.hex"}, script);
+    $readmemh({CASES_DIR, test_name, "_tables.hex"}, tables);
   end
 
   // ==========================================================================
--- a/tb/blc_tb_pkg.sv
+++ b/tb/blc_tb_pkg.sv
@@ -22,6 +22,16 @@
 
   localparam int          STATUS_CORE_RESET = 7;
 
+  // The ring client takes its first word on the third rising edge of
+  // ring_clk after ring_rst_n rises, or the fourth when its synchronizer
+  // resolves late (interface specification, section 6.1).
+  localparam int          RING_FIRST_TAKEN = 3;
+
+  // ==========================================================================
+  // Vectors of the patched copy, read from the project root
+  // ==========================================================================
+  localparam string       CASES_DIR        = "build/eco1/tests/cases/";
+
   // ==========================================================================
   // Sizes and clocks
   // ==========================================================================
@@ -78,6 +88,7 @@
   localparam int          ACTION_FOREIGN   = 8;
   localparam int          ACTION_WAIT_READY = 9;
   localparam int          ACTION_PAUSE     = 10;
+  localparam int          ACTION_RESET_RING_READS = 11; // ring_rst_n alone, ring operations at its release
 
   // ==========================================================================
   // Ring operation word (64 bits)
@@ -99,6 +110,7 @@
   localparam int          ERROR_NEVER      = 0;
   localparam int          ERROR_ALWAYS     = 1;
   localparam int          ERROR_EITHER     = 2;      // may also be dropped by a ring reset
+  localparam int          ERROR_REFRESH    = 3;      // a read straight after ring_rst_n
 
   // ==========================================================================
   // Patterns shared with the vector generator
--- a/tb/blc_tb_ring_monitor.sv
+++ b/tb/blc_tb_ring_monitor.sv
@@ -134,16 +134,18 @@
         end
       end
 
-      // Request data becomes the response data
+      // Request data becomes the response data. A taken header means that
+      // the data word is taken too, so a zero word is then the response and
+      // not a word that the reset dropped.
       else if (is_data) begin
-        if (!dropped && seen[16]) begin
+        if ((header_answered || !dropped) && seen[16]) begin
           fail($sformatf("ring: response data word %05h carries a frame", seen));
         end
-        if (!dropped && word[2][HEADER_WRITE] && seen[15:0] != word[1][15:0]) begin
+        if ((header_answered || !dropped) && word[2][HEADER_WRITE] && seen[15:0] != word[1][15:0]) begin
           fail($sformatf("ring: write response data %04h, written %04h", seen[15:0], word[1][15:0]));
         end
         response_valid    <= 1'b1;
-        response_answered <= header_answered && !dropped;
+        response_answered <= header_answered;
         response_error    <= header_error;
         response_data     <= seen[15:0];
       end
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -10,9 +10,11 @@
 ROOT = Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT))
 
-from model.blc_model import (CONTROL, GAIN_BASE, LIVE_COUNT, LOOKAHEAD, LOOP_ENABLE,  # noqa: E402
-                             LOWPASS, MODE_B, NORMALIZE, PASS_HOLD, STATUS, STATUS_CLEAR,
-                             TABLE_COUNT, WINDOW, WINDOW_ABANDONED, BlcModel, window_table)
+from model.blc_model import (CONTROL, FULL_SCALE, GAIN_BASE, LIVE_COUNT, LOOKAHEAD,  # noqa: E402
+                             LOOP_ENABLE, LOWPASS, MODE_B, NORMALIZE, PASS_HOLD, STATUS,
+                             STATUS_CLEAR, TABLE_CLIPPED, TABLE_COUNT, WINDOW, WINDOW_ABANDONED,
+                             BlcModel, backward_pass, forward_pass, full_scale_entries,
+                             saturate, window_table)
 
 CASES = ROOT / "tests" / "cases"
 
@@ -51,10 +53,10 @@
 FREE, MUTED, EXACT, SEQUENCE, PLAYED = range(5)
 
 NONE, RESET_CORE, RESET_BIN, RESET_RING, RESET_ALL, RATE_A, RATE_B, HOLD_CORE, FOREIGN, \
-    WAIT_READY, PAUSE = range(11)
+    WAIT_READY, PAUSE, RESET_RING_READS = range(12)
 
 KIND_WRITE, KIND_READ, KIND_RAW, KIND_GAINS = range(4)
-ERROR_NEVER, ERROR_ALWAYS, ERROR_EITHER = range(3)
+ERROR_NEVER, ERROR_ALWAYS, ERROR_EITHER, ERROR_REFRESH = range(4)
 
 # Ring register values after a ring reset
 HELD_RESET = {CONTROL: 0x0000, WINDOW: 0x0010, LOOKAHEAD: 0x0000, NORMALIZE: 0x0004,
@@ -138,13 +140,17 @@
         if model and self.model is not None:
             self.model.write(address, data)
 
-    def read(self, address, expected=None, mask=0xFFFF, delay=0):
+    # A status read takes its value from the model. Where clipped is given,
+    # the model must predict STATUS bit 9 at that value, so that the read
+    # checks what the step is written to show.
+    def read(self, address, expected=None, mask=0xFFFF, delay=0, error=ERROR_NEVER,
+             clipped=None):
         if expected is None and address in STATUS_ADDRESSES:
-            self.status_reads.append((len(self.batch), address))
+            self.status_reads.append((len(self.batch), address, error, clipped))
             expected, mask = 0, 0
         elif expected is None:
             expected = self.held.get(address, 0)
-        self.batch.append(op_word(KIND_READ, ERROR_NEVER, address, expected, mask, delay))
+        self.batch.append(op_word(KIND_READ, error, address, expected, mask, delay))
 
     def gains(self, first, count, seed):
         self.batch.append(op_word(KIND_GAINS, ERROR_NEVER, first, seed, count))
@@ -205,7 +211,8 @@
                            "action": action, "parameter": parameter})
 
     def turn(self, count, pattern, shift=4, op_at=16, action=NONE, action_at=0, parameter=0,
-             expect=None, table=0, span=0, answered=None, idle=False, test=False, model=True):
+             expect=None, table=0, span=0, answered=None, idle=False, test=False, model=True,
+             reads_at=None):
         step = len(self.steps)
         first, op_count = self.take_batch()
         reads = self.status_reads
@@ -227,7 +234,7 @@
             answers = self.model.turn(bins)
             self.track_jobs(step)
             fields.update(self.classify(answers))
-            self.resolve_reads(reads, first, op_at, count)
+            self.resolve_reads(reads, first, op_at if reads_at is None else reads_at, count)
             self.follow_switch(step)
         else:
             if reads:
@@ -263,15 +270,21 @@
         raise RuntimeError(f"{self.name}: turn {len(self.steps)} plays no registered table")
 
     def resolve_reads(self, reads, first, op_at, count):
-        for position, address in reads:
+        for position, address, error, clipped in reads:
             issue = op_at + 6 * position
             window = range(max(0, issue - 48), min(count, issue + 8))
             values = [self.model.read(address, at_bin=b) for b in window]
-            mask = self.model.read_mask(address)
-            for value in values:
-                mask &= ~(value ^ values[0])
+            mask = 0xFFFF
+            for b, value in zip(window, values):
+                mask &= self.model.read_mask(address, at_bin=b) & ~(value ^ values[0])
             index = first + position
-            self.ops[index] = op_word(KIND_READ, ERROR_NEVER, address, values[0], mask)
+            delay = self.ops[index] & 0xFFFF
+            self.ops[index] = op_word(KIND_READ, error, address, values[0], mask, delay)
+            if clipped is not None and (not mask & TABLE_CLIPPED
+                                        or bool(values[0] & TABLE_CLIPPED) != clipped):
+                raise RuntimeError(f"{self.name}: turn {len(self.steps)}: STATUS bit 9 is not "
+                                   f"predicted {int(clipped)} (read {values[0]:04x} under "
+                                   f"mask {mask:04x})")
 
     # A switch mutes at the west port from the marker after the core mutes.
     # The neighbour changes its rate at the first muted turn (early), at the
@@ -370,8 +383,8 @@
         case.turn(count, p, s, **options)
 
 
-def status_reads(case):
-    case.read(STATUS)
+def status_reads(case, clipped=None):
+    case.read(STATUS, clipped=clipped)
     case.read(LIVE_COUNT)
     case.read(TABLE_COUNT)
 
@@ -392,25 +405,29 @@
     case.write(CONTROL, control)
     traffic(case, 8, 512)
     case.write(LOWPASS, 0x3000)
-    status_reads(case)
+    status_reads(case, clipped=False)
     traffic(case, 1, 512)
     case.write(LOOKAHEAD, 40)
     case.write(0x00B, 0xFE00)
     traffic(case, 3, 512)
     case.write(NORMALIZE, 2)
-    status_reads(case)
+    status_reads(case, clipped=False)
     traffic(case, 2, 512)
 
     # Switch away and back, the neighbour's rate at both ends of its interval
     case.switch_end = "early"
     case.write(CONTROL, control ^ MODE_B)
     traffic(case, 12, 512)
-    status_reads(case)
+    status_reads(case, clipped=False)
     case.switch_end = "late"
     case.write(CONTROL, control)
     traffic(case, 10, 512)
-    status_reads(case)
+    status_reads(case, clipped=False)
     traffic(case, 2, 512)
+
+    # Every table of the run stays inside full scale
+    case.read(STATUS, clipped=False)
+    traffic(case, 1, 512)
     case.save()
 
 
@@ -650,6 +667,8 @@
         status_reads(case)
         traffic(case, 1, count)
 
+    clipping_and_core_reset(case, count, seed)
+
     # A held request for mode B starts a switch after the core reset
     case.write(CONTROL, LOOP_ENABLE | MODE_B)
     traffic(case, 10, count)
@@ -701,6 +720,20 @@
         traffic(case, 7 + iteration % 2, count)
     status_reads(case)
     traffic(case, 2, count)
+
+    # STATUS bit 9 from an exact full-scale entry, kept through bin_rst_n
+    exact_table(case, count, 77, 0, 32767)
+    for iteration in range(2):
+        position = case.random.randrange(8, count - 16)
+        case.model.window = None
+        case.model.sticky |= WINDOW_ABANDONED
+        case.turn(count, case.random.randrange(1, 0xFFFF), 4, action=RESET_BIN,
+                  action_at=position, parameter=100)
+        case.steps[-1].update(expect=FREE)
+        restart_reader(case.model, position)
+        traffic(case, 3, count)
+        case.read(STATUS, clipped=True)
+        traffic(case, 1, count)
     case.save()
 
 
@@ -740,6 +773,29 @@
     status_reads(case)
     traffic(case, 2, count)
     case.quiet(action=FOREIGN, parameter=0)
+
+    # STATUS bit 9 from an exact full-scale entry, kept through ring_rst_n.
+    # STATUS is read straight after each release, its first request header
+    # two, three and four ring cycles after the release in mode A, and three
+    # and two in mode B.
+    exact_table(case, count, 100, 0, -32768)
+    for delay in (0, 1, 2, None, 1, 0):
+
+        # The last two in mode B
+        if delay is None:
+            case.switch_end = "early"
+            case.write(CONTROL, case.model.control | MODE_B)
+            traffic(case, 9, count)
+            continue
+        for k in range(6):
+            case.read(STATUS, delay=delay if k == 0 else 0, error=ERROR_REFRESH, clipped=True)
+        case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=1023,
+                  action=RESET_RING_READS, action_at=8, parameter=200, reads_at=24)
+        case.held = dict(HELD_RESET)
+        case.read_settings()
+        traffic(case, 1, count, op_at=8)
+        case.read(STATUS, clipped=True)
+        traffic(case, 1, count)
     case.save()
 
 
@@ -767,6 +823,17 @@
         case.write(LOWPASS, 0x5800)
         case.write(CONTROL, LOOP_ENABLE)
         traffic(case, 23, count, op_at=4)
+
+    # STATUS bit 9 from an exact full-scale entry, cleared by all resets together
+    exact_table(case, count, 20, 1, 32767, op_at=4)
+    position = case.random.randrange(4, count - 40)
+    case.turn(count, case.random.randrange(1, 0xFFFF), 4, op_at=position, action=RESET_ALL,
+              action_at=position, parameter=200, expect=FREE, model=False)
+    case.held = dict(HELD_RESET)
+    restart_model(case)
+    traffic(case, 2, count, op_at=4)
+    case.read(STATUS, 0x0000, CLIPPED)
+    traffic(case, 1, count, op_at=4)
     case.save()
 
 
@@ -785,6 +852,25 @@
     case.write(CONTROL, LOOP_ENABLE)
     traffic(case, 12, count)
 
+    # STATUS bit 9 from an exact full-scale entry, kept through a switch to
+    # B and back, then the run's gains and settings again
+    exact_table(case, count, 40, 1, -32768)
+    case.switch_end = "early"
+    case.write(CONTROL, case.model.control | MODE_B)
+    traffic(case, 9, count)
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count)
+    case.write(CONTROL, case.model.control & ~MODE_B)
+    traffic(case, 9, count)
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count)
+    case.gains(0, count, seed)
+    case.write(NORMALIZE, 3)
+    case.write(LOWPASS, 0x5000)
+    case.quiet()
+    release_passes(case)
+    traffic(case, 4, count)
+
     # A neighbour too late overflows the ingress queue
     case.write(CONTROL, 0)
     traffic(case, 6, count)
@@ -823,6 +909,244 @@
 
 
 # ============================================================================
+# Table clipped, STATUS bit 9
+# ============================================================================
+
+CLIPPED          = TABLE_CLIPPED
+GAIN_MAX        = 0x7FFF
+
+
+def drain_passes(case, count, **options):
+    while case.model.jobs:
+        traffic(case, 1, count, **options)
+
+
+def gain_writes(case, count, words, **options):
+    words = list(words)
+    per_turn = count // 10
+    for first in range(0, len(words), per_turn):
+        for b, word in words[first:first + per_turn]:
+            case.write(GAIN_BASE + b, word)
+        traffic(case, 1, count, **dict(options, op_at=4))
+
+
+def hold_passes(case, count, **options):
+    case.write(CONTROL, case.model.control | PASS_HOLD)
+    traffic(case, 1, count, **options)
+    drain_passes(case, count, **options)
+
+
+def release_passes(case):
+    case.write(CONTROL, case.model.control & ~PASS_HOLD)
+
+
+# Turns until a backward pass that writes full-scale entries runs through
+# the turn to come and on past its marker, then a clear of bit 9 in that
+# turn. The clear reaches the core after the pass has started and before
+# its last full-scale entries.
+def clear_during_pass(case, count, op_at=80, **options):
+    for _ in range(12):
+        model = case.model
+        start = model.bin_index * 2
+        marker = start + 2 * count
+        started = [job for job in model.jobs if job.backward_start is not None
+                   and job.backward_start[1] < start + 2 * op_at]
+        after = [early for early, _ in model.clip_events if early > marker]
+        if started and after:
+            case.write(STATUS_CLEAR, CLIPPED)
+            traffic(case, 1, count, op_at=op_at, **options)
+            return
+        traffic(case, 1, count, **options)
+    raise RuntimeError(f"{case.name}: no backward pass with full-scale entries to clear during")
+
+
+def fir_output(sums, settings, b):
+    count = len(sums)
+    shift = settings.normalize & 0xF
+    x = [(saturate(re >> shift, 18), saturate(im >> shift, 18)) for re, im in sums]
+    a_re = 0
+    a_im = 0
+    for t, (h_re, h_im) in enumerate(settings.taps):
+        x_re, x_im = x[(b + (settings.lookahead & 0x3F) - t) % count]
+        a_re += x_re * signed16(h_re) - x_im * signed16(h_im)
+        a_im += x_re * signed16(h_im) + x_im * signed16(h_re)
+    return saturate(a_re >> 14, 18), saturate(a_im >> 14, 18)
+
+
+# Rounded correction at bin b when every other gain is zero, from the
+# processing section's recursions over the bins from b up
+def single_bin_correction(u, word, lowpass, count, b):
+    v = saturate((u * signed16(word)) >> 14, 18)
+    y = (lowpass * 4 * v) >> 16
+    history = [y]
+    for _ in range(b + 1, count):
+        y += (lowpass * -y) >> 16
+        history.append(y)
+    z = 0
+    for y in reversed(history):
+        z += (lowpass * (y - z)) >> 16
+    return (z + 2) >> 2
+
+
+# The next table's entry at one bin is made exactly full scale on one
+# component, with no saturation on the way: every other gain is zero, the
+# errors repeat in every turn, and the gain word and low-pass coefficient
+# are searched so that the live entry plus the rounded correction is the
+# target. Returns the bin, the pattern, the gain word and the coefficient.
+def exact_entry(case, count, first_bin, component, target, shift=0, normalize=0, patterns=64):
+    model = case.model
+    live = model.live_table if model.table_valid else None
+    live_count = model.live_count
+    settings = model.settings.copy()
+    settings.normalize = normalize
+    turns = settings.window_turns()
+
+    # A bin whose live entry leaves the target within one correction
+    def base_of(b):
+        return live[b][component] if live is not None and b < live_count else 0
+    target_bin = next(b for b in list(range(first_bin, count)) + list(range(first_bin))
+                      if base_of(b) == 0 or (base_of(b) > 0) == (target > 0))
+    base = base_of(target_bin)
+    needed = target - base
+
+    for _ in range(patterns):
+        pattern = case.random.randrange(1, 0xFFFF)
+        sums = [(turns * i, turns * q) for i, q in
+                (error_bin(pattern, b, shift) for b in range(count))]
+        u = fir_output(sums, settings, target_bin)[component]
+        if abs(u) < 20000:
+            continue
+        estimate = round(needed * 0x4000 / u)
+        for word in range(estimate - 4, estimate + 5):
+            if not -0x8000 <= word < 0x8000:
+                continue
+            for lowpass in range(0xFFFF, 0xFE00, -1):
+                if single_bin_correction(u, word, lowpass, count, target_bin) != needed:
+                    continue
+
+                # The model decides
+                gains = [0] * count
+                gains[target_bin] = word & 0xFFFF
+                settings.lowpass = lowpass
+                y = forward_pass(sums, settings, gains)
+                correction = backward_pass(y, settings, None, 0)[target_bin]
+                table = backward_pass(y, settings, live, live_count)
+                if base + correction[component] != target or abs(correction[component]) >= 32767 \
+                        or full_scale_entries(table) != [target_bin] \
+                        or table[target_bin][1 - component] in FULL_SCALE:
+                    continue
+                return target_bin, pattern, word & 0xFFFF, lowpass
+    raise RuntimeError(f"{case.name}: no exact full-scale entry found")
+
+
+def exact_table(case, count, target_bin, component, target, shift=0, normalize=0, **options):
+    hold_passes(case, count, **options)
+    case.read(STATUS, clipped=False)
+    traffic(case, 1, count, **options)
+    target_bin, pattern, word, lowpass = exact_entry(case, count, target_bin, component, target,
+                                                     shift, normalize)
+    case.write(NORMALIZE, normalize)
+    case.write(LOWPASS, lowpass)
+    gain_writes(case, count, [(b, word if b == target_bin else 0) for b in range(count)],
+                pattern=pattern, shift=shift, **options)
+
+    # One window's passes, then the hold again
+    release_passes(case)
+    for _ in range(8):
+        traffic(case, 1, count, pattern=pattern, shift=shift, **options)
+        if case.model.jobs:
+            break
+    hold_passes(case, count, pattern=pattern, shift=shift, **options)
+    table = case.model.live_table
+    if full_scale_entries(table) != [target_bin] or table[target_bin][component] != target:
+        raise RuntimeError(f"{case.name}: the exact table has full-scale entries at "
+                           f"{full_scale_entries(table)}")
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count, **options)
+
+
+# A small gain profile over full-scale errors stays inside full scale. A
+# block of gains near 2.0 then makes the next table clip in both directions
+# and on both components. Clears follow, one while a backward pass writes
+# full-scale entries and one after the passes have stopped, then rst_n.
+def clipping_and_core_reset(case, count, seed):
+    block = range(0, 16)
+
+    # Small gains, full-scale errors, no low-pass smoothing
+    hold_passes(case, count)
+    case.read(STATUS, clipped=False)
+    case.write(NORMALIZE, 0)
+    case.write(LOWPASS, 0xFFFF)
+    gain_writes(case, count, [(b, 0x0400) for b in range(count)])
+    release_passes(case)
+    traffic(case, 6, count, shift=0)
+    case.read(STATUS, clipped=False)
+    traffic(case, 1, count, shift=0)
+
+    # Gains near 2.0 in one block
+    hold_passes(case, count, shift=0)
+    case.read(STATUS, clipped=False)
+    gain_writes(case, count, [(b, GAIN_MAX) for b in block])
+    release_passes(case)
+    traffic(case, 6, count, shift=0)
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count, shift=0)
+
+    # A clear during a clipping pass, and clears of the other sticky bits
+    clear_during_pass(case, count, shift=0)
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count, op_at=80, shift=0)
+    case.write(STATUS_CLEAR, 0x0170)
+    traffic(case, 1, count, shift=0)
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count, shift=0)
+
+    # A clear after the passes have stopped
+    case.write(CONTROL, case.model.control & ~LOOP_ENABLE)
+    traffic(case, 1, count)
+    drain_passes(case, count)
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count)
+    case.write(STATUS_CLEAR, CLIPPED)
+    traffic(case, 1, count)
+    case.read(STATUS, clipped=False)
+    traffic(case, 2, count)
+    case.read(STATUS, clipped=False)
+    traffic(case, 1, count)
+
+    # Set again, the run's gains and settings with the loop off
+    case.write(CONTROL, case.model.control | LOOP_ENABLE)
+    traffic(case, 4, count, shift=0)
+    case.write(CONTROL, case.model.control & ~LOOP_ENABLE)
+    traffic(case, 1, count, shift=0)
+    drain_passes(case, count)
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count)
+    case.gains(0, count, seed)
+    case.write(NORMALIZE, 3)
+    case.write(LOWPASS, 0x5800)
+    case.quiet()
+    case.read(STATUS, clipped=True)
+    traffic(case, 1, count)
+
+    # STATUS reads 0x0080 during rst_n, and bit 9 is clear after it. A
+    # pause of 100 ns lets the last turn's answers leave first, because
+    # rst_n mutes every answer still in flight.
+    case.quiet(action=PAUSE, parameter=10)
+    case.read(STATUS, 0x0080, 0xFFFF, delay=6)
+    case.quiet(action=RESET_CORE, parameter=2000)
+    case.quiet(action=WAIT_READY)
+    restart_model(case)
+    traffic(case, 1, count)
+    case.read(STATUS, clipped=False)
+    traffic(case, 3, count)
+    case.read(STATUS, clipped=False)
+    traffic(case, 1, count)
+    case.write(CONTROL, LOOP_ENABLE)
+    traffic(case, 8, count)
+
+
+# ============================================================================
 # Main
 # ============================================================================
 
