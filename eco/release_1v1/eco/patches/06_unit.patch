--- /dev/null
+++ b/tests/eco1_status/blc_status_unit_tb.sv
@@ -0,0 +1,226 @@
+// ============================================================================
+// blc_status_unit_tb.sv  Cycle-by-cycle test of the sticky STATUS bits
+// ============================================================================
+`timescale 1ns/1ps
+
+module blc_status_unit_tb;
+
+  // ==========================================================================
+  // Core control
+  // ==========================================================================
+  logic        clk;
+  logic        rst_n;
+  logic [1:0]  frame;
+  logic        phase;
+  logic        bin_reset;
+  logic [3:0]  status_clear;
+  logic        table_clipped;
+  logic        window_abandoned;
+  logic        ingress_overflow;
+  logic        egress_restart;
+  logic        close_accept;
+  logic        drain_request;
+  logic        forward_start;
+  logic        forward_source_bank;
+  logic        forward_scratch_bank;
+  logic [9:0]  forward_count;
+  logic        backward_start;
+  logic        backward_scratch_bank;
+  logic [9:0]  backward_count;
+  logic [15:0] backward_lowpass;
+  logic        table_valid;
+  logic        live_bank;
+  logic [9:0]  live_count;
+  logic        swap;
+  logic        reader_restart;
+  logic        reader_hold;
+  logic        mute;
+  logic        select_b;
+  logic [15:0] status;
+  logic [15:0] table_count;
+
+  blc_core_control dut (
+    .clk                        (clk),
+    .rst_n                      (rst_n),
+    .frame                      (frame),
+    .phase                      (phase),
+    .bin_reset                  (bin_reset),
+    .loop_enable                (1'b0),
+    .pass_hold                  (1'b0),
+    .mode_b                     (1'b0),
+    .window_lowpass             (16'h4000),
+    .status_clear               (status_clear),
+    .table_clipped              (table_clipped),
+    .marker                     (1'b0),
+    .window_close               (1'b0),
+    .closed_bank                (1'b0),
+    .window_count               (10'd0),
+    .window_abandoned           (window_abandoned),
+    .ingress_overflow           (ingress_overflow),
+    .close_accept               (close_accept),
+    .drain_request              (drain_request),
+    .forward_start              (forward_start),
+    .forward_source_bank        (forward_source_bank),
+    .forward_scratch_bank       (forward_scratch_bank),
+    .forward_count              (forward_count),
+    .forward_busy               (1'b0),
+    .forward_read_done          (1'b0),
+    .forward_done               (1'b0),
+    .forward_pass_scratch_bank  (1'b0),
+    .backward_start             (backward_start),
+    .backward_scratch_bank      (backward_scratch_bank),
+    .backward_count             (backward_count),
+    .backward_lowpass           (backward_lowpass),
+    .backward_busy              (1'b0),
+    .backward_read_done         (1'b0),
+    .backward_done              (1'b0),
+    .backward_pass_scratch_bank (1'b0),
+    .backward_pass_count        (10'd0),
+    .table_valid                (table_valid),
+    .live_bank                  (live_bank),
+    .live_count                 (live_count),
+    .swap                       (swap),
+    .wrap_point                 (1'b0),
+    .reader_restart             (reader_restart),
+    .reader_hold                (reader_hold),
+    .egress_restart             (egress_restart),
+    .mute                       (mute),
+    .select_b                   (select_b),
+    .running_a                  (1'b1),
+    .running_b                  (1'b0),
+    .status                     (status),
+    .table_count                (table_count)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #5 clk = ~clk;
+  end
+
+  // ==========================================================================
+  // Stimulus and checks
+  // ==========================================================================
+  // Inputs change on the falling edge and hold for one cycle. A sticky bit
+  // shows in the status word two rising edges after its event or clear.
+  localparam int CLIPPED    = 9;
+  localparam int REALIGNED  = 8;
+  localparam int ABANDONED  = 5;
+  localparam int OVERFLOW   = 4;
+  localparam int STATUS_LAG = 2;
+
+  int passed;
+  int failed;
+
+  task automatic idle(input int cycles);
+    repeat (cycles) begin
+      @(negedge clk);
+      status_clear     = 4'b0000;
+      table_clipped    = 1'b0;
+      window_abandoned = 1'b0;
+      ingress_overflow = 1'b0;
+      egress_restart   = 1'b0;
+    end
+  endtask
+
+  // One cycle of events and clears, then the inputs return to zero
+  task automatic apply(input logic clipped, input logic [3:0] clear, input logic [2:0] others);
+    @(negedge clk);
+    table_clipped    = clipped;
+    status_clear     = clear;
+    ingress_overflow = others[0];
+    window_abandoned = others[1];
+    egress_restart   = others[2];
+    idle(1);
+  endtask
+
+  // The bit must hold the value over the given number of cycles
+  task automatic check(input string name, input int index, input logic value, input int cycles);
+    bit good;
+    good = 1'b1;
+    repeat (cycles) begin
+      if (status[index] !== value)
+        good = 1'b0;
+      idle(1);
+    end
+    if (good) begin
+      passed++;
+      $display("CHECK %s PASS", name);
+    end else begin
+      failed++;
+      $display("CHECK %s FAIL: status bit %0d is not %0b over %0d cycles", name, index, value,
+               cycles);
+    end
+  endtask
+
+  initial begin
+    passed           = 0;
+    failed           = 0;
+    bin_reset        = 1'b0;
+    status_clear     = 4'b0000;
+    table_clipped    = 1'b0;
+    window_abandoned = 1'b0;
+    ingress_overflow = 1'b0;
+    egress_restart   = 1'b0;
+    rst_n            = 1'b0;
+    idle(3);
+    rst_n = 1'b1;
+    idle(2);
+    check("reset_value", CLIPPED, 1'b0, 4);
+
+    // Set by an event, kept until a clear of bit 9
+    apply(1'b1, 4'b0000, 3'b000);
+    idle(STATUS_LAG - 1);
+    check("set_by_event", CLIPPED, 1'b1, 16);
+    apply(1'b0, 4'b0111, 3'b000);
+    idle(STATUS_LAG - 1);
+    check("kept_by_other_clears", CLIPPED, 1'b1, 8);
+    @(negedge clk);
+    bin_reset = 1'b1;
+    idle(6);
+    bin_reset = 1'b0;
+    check("kept_through_bin_reset", CLIPPED, 1'b1, 8);
+    apply(1'b0, 4'b1000, 3'b000);
+    idle(STATUS_LAG - 1);
+    check("cleared_by_clear", CLIPPED, 1'b0, 8);
+
+    // An event in the cycle of a clear wins, whether the bit was set or not
+    apply(1'b1, 4'b1000, 3'b000);
+    idle(STATUS_LAG - 1);
+    check("same_cycle_from_clear", CLIPPED, 1'b1, 6);
+    apply(1'b1, 4'b1000, 3'b000);
+    check("same_cycle_while_set", CLIPPED, 1'b1, 8);
+
+    // A clear one cycle after an event clears, an event one cycle after a clear sets
+    apply(1'b1, 4'b0000, 3'b000);
+    apply(1'b0, 4'b1000, 3'b000);
+    idle(STATUS_LAG - 1);
+    check("clear_after_event", CLIPPED, 1'b0, 6);
+    @(negedge clk);
+    status_clear = 4'b1000;
+    @(negedge clk);
+    status_clear  = 4'b0000;
+    table_clipped = 1'b1;
+    idle(STATUS_LAG);
+    check("event_after_clear", CLIPPED, 1'b1, 6);
+
+    // The same rule for bits 4, 5 and 8, which bit 9 follows
+    apply(1'b0, 4'b0111, 3'b111);
+    idle(STATUS_LAG - 1);
+    check("same_cycle_overflow", OVERFLOW, 1'b1, 4);
+    check("same_cycle_abandoned", ABANDONED, 1'b1, 1);
+    check("same_cycle_realigned", REALIGNED, 1'b1, 1);
+    check("kept_by_those_clears", CLIPPED, 1'b1, 1);
+
+    // rst_n clears it at once
+    @(negedge clk);
+    rst_n = 1'b0;
+    #1;
+    check("cleared_by_rst_n", CLIPPED, 1'b0, 3);
+    rst_n = 1'b1;
+    check("clear_after_rst_n", CLIPPED, 1'b0, 6);
+
+    $display("%0d passed, %0d failed", passed, failed);
+    $finish;
+  end
+
+endmodule
--- /dev/null
+++ b/tests/eco1_status/run.py
@@ -0,0 +1,71 @@
+#!/usr/bin/env python3
+# ============================================================================
+# run.py  Unit test of STATUS bit 9 in the core control
+# ============================================================================
+
+# The test runs on the patched copy's core control. --broken runs it on a
+# copy in which a clear of bit 9 wins over an event in the same cycle, and
+# the test must then fail.
+
+import argparse
+import re
+import subprocess
+import sys
+import tempfile
+from pathlib import Path
+
+COPY      = Path(__file__).resolve().parents[2]
+CONTROL   = COPY / "rtl" / "blc_core_control.sv"
+BENCH     = Path(__file__).resolve().parent / "blc_status_unit_tb.sv"
+TIMEOUT_S = 120
+
+EVENT_WINS = "clipped_seen   <= table_clipped    | (clipped_seen   & ~status_clear[3]);"
+CLEAR_WINS = "clipped_seen   <= (table_clipped   | clipped_seen)   & ~status_clear[3];"
+
+
+def broken_control(folder: Path) -> Path:
+    source = CONTROL.read_text()
+    if source.count(EVENT_WINS) != 1:
+        raise SystemExit("broken copy of the core control: the bit 9 update was not found once")
+    target = folder / "blc_core_control.sv"
+    target.write_text(source.replace(EVENT_WINS, CLEAR_WINS))
+    return target
+
+
+def main():
+    parser = argparse.ArgumentParser(description="unit test of STATUS bit 9")
+    parser.add_argument("--broken", action="store_true",
+                        help="run on a copy where a clear wins over an event in its cycle")
+    options = parser.parse_args()
+
+    with tempfile.TemporaryDirectory() as work:
+        folder = Path(work)
+        control = broken_control(folder) if options.broken else CONTROL
+
+        # Compile
+        binary = folder / "blc_status_unit_tb.vvp"
+        command = ["iverilog", "-g2012", "-s", "blc_status_unit_tb", "-o", str(binary),
+                   str(control), str(BENCH)]
+        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
+        if result.returncode != 0:
+            print(result.stdout + result.stderr)
+            print("eco1_status: compile FAIL")
+            sys.exit(1)
+
+        # Run
+        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True,
+                                timeout=TIMEOUT_S)
+        print(result.stdout, end="")
+        counts = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
+        passed, failed = (int(n) for n in counts[-1]) if counts else (0, 1)
+        if result.returncode != 0 and failed == 0:
+            failed = 1
+
+    if options.broken:
+        print("eco1_status: the copy in which a clear wins was tested")
+    print(f"eco1_status: {passed} passed, {failed} failed")
+    sys.exit(1 if failed else 0)
+
+
+if __name__ == "__main__":
+    main()
