// ============================================================================
// blc_scan_shift_tb.sv  Shift mode of the placed netlist, every chain
// ============================================================================

// The stimulus holds one word per ref_a cycle: scan_in in bits 7:0 and a
// low pulse on rst_n, bin_rst_n or ring_rst_n in bits 8, 9 and 10. The run
// prints scan_out once per cycle, just before the rising edge, and the
// runner compares it with the stimulus. The monitors of the netlist's own
// flops and macros come from an include file that the runner writes.

`timescale 1ns / 1ps

module blc_scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CYCLES_MAX   = 8192;

  localparam real DRIVE_AT     = 2.0;
  localparam real PULSE_FROM   = 5.0;
  localparam real PULSE_TO     = 12.0;
  localparam real SAMPLE_AT    = 18.0;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  logic        ref_a          = 1'b0;
  logic        ref_b          = 1'b0;
  logic        rst_n          = 1'b1;
  logic        bin_clk        = 1'b0;
  logic        bin_rst_n      = 1'b1;
  logic [15:0] err_i          = '0;
  logic [15:0] err_q          = '0;
  logic        err_turn       = 1'b0;
  logic        err_valid      = 1'b0;
  wire  [15:0] corr_i;
  wire  [15:0] corr_q;
  wire         corr_valid;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b1;
  logic [15:0] ring_in_data   = '0;
  logic        ring_in_frame  = 1'b0;
  wire  [15:0] ring_out_data;
  wire         ring_out_frame;
  logic        test_mode      = 1'b1;
  logic        scan_en        = 1'b1;
  logic [7:0]  scan_in        = '0;
  wire  [7:0]  scan_out;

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
  // Stimulus
  // ==========================================================================

  logic [10:0] stimulus [0:CYCLES_MAX-1];
  int          cycles;
  int          cycle    = 0;
  logic        checking = 1'b0;
  string       stimulus_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN-SHIFT ERROR no +stimulus or +cycles");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
  end

  // ==========================================================================
  // Monitors of this netlist
  // ==========================================================================

  `include "scan_shift_monitors.svh"

  // ==========================================================================
  // Shift cycles
  // ==========================================================================
  // ref_a falls at the start of each cycle and rises at its middle, which is
  // the shift edge. scan_in and the reset pulses change while ref_a is low.
  initial begin
    #1;
    checking = 1'b1;
    for (cycle = 0; cycle < cycles; cycle++) begin
      ref_a = 1'b0;

      #(DRIVE_AT);
      scan_in = stimulus[cycle][7:0];

      #(PULSE_FROM - DRIVE_AT);
      rst_n      = !stimulus[cycle][8];
      bin_rst_n  = !stimulus[cycle][9];
      ring_rst_n = !stimulus[cycle][10];
      #(PULSE_TO - PULSE_FROM);
      rst_n      = 1'b1;
      bin_rst_n  = 1'b1;
      ring_rst_n = 1'b1;

      #(SAMPLE_AT - PULSE_TO);
      $display("OUT %0d %b", cycle, scan_out);
      if ({corr_valid, corr_i, corr_q, ring_out_frame, ring_out_data} !== '0)
        $display("OUTPUT_DRIVEN %0d corr %b %h %h ring %b %h", cycle, corr_valid, corr_i, corr_q,
                 ring_out_frame, ring_out_data);
      check_macros();

      #(SHIFT_PERIOD / 2 - SAMPLE_AT);
      ref_a = 1'b1;
      #(SHIFT_PERIOD / 2);
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
