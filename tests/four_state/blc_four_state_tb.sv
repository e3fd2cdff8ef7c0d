// ============================================================================
// blc_four_state_tb.sv  No unknown output after reset, Icarus run
// ============================================================================

// The outputs are watched from the moment every reset has been low for its
// minimum length up to the end: at every change and at every falling edge of
// the clock that they belong to. The SRAMs start unknown.

`timescale 1ns / 1ps

module blc_four_state_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real REF_A_HALF  = 4.3475;
  localparam real REF_B_HALF  = 5.6815;
  localparam real BIN_HALF    = 8.6955;
  localparam real RING_HALF   = 25.0;
  localparam int  BIN_COUNT   = 8;
  localparam int  LIVE_TURNS  = 40;

  localparam [2:0]  NODE        = 3'd5;
  localparam [9:0]  CONTROL     = 10'h000;
  localparam [9:0]  WINDOW      = 10'h001;
  localparam [9:0]  STATUS      = 10'h010;
  localparam [9:0]  LIVE_COUNT  = 10'h011;
  localparam [9:0]  TABLE_COUNT = 10'h012;
  localparam [9:0]  GAIN        = 10'h200;
  localparam [15:0] LOOP_ENABLE = 16'h0001;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  logic        ref_a         = 1'b0;
  logic        ref_b         = 1'b0;
  logic        rst_n         = 1'b0;
  logic        bin_clk       = 1'b0;
  logic        bin_rst_n     = 1'b0;
  logic [15:0] err_i         = 16'h0000;
  logic [15:0] err_q         = 16'h0000;
  logic        err_turn      = 1'b0;
  logic        err_valid     = 1'b0;
  wire  [15:0] corr_i;
  wire  [15:0] corr_q;
  wire         corr_valid;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic [15:0] ring_in_data  = 16'h0000;
  logic        ring_in_frame = 1'b0;
  wire  [15:0] ring_out_data;
  wire         ring_out_frame;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h00;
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
  // Clocks
  // ==========================================================================

  always #(REF_A_HALF) ref_a = ~ref_a;

  initial begin
    #3.1;
    forever #(REF_B_HALF) ref_b = ~ref_b;
  end

  initial begin
    #5.3;
    forever #(BIN_HALF) bin_clk = ~bin_clk;
  end

  initial begin
    #11.7;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Unknown-value watch
  // ==========================================================================

  logic armed       = 1'b0;
  int   unknowns    = 0;
  int   samples     = 0;
  int   answers     = 0;

  task automatic check_outputs(input string when);
    if (armed) begin
      samples++;
      if ((^{corr_valid, ring_out_frame}) === 1'bx || (^{corr_i, corr_q}) === 1'bx
          || (^ring_out_data) === 1'bx || (^scan_out) === 1'bx) begin
        unknowns++;
        if (unknowns <= 10)
          $display("UNKNOWN at %0.3f ns (%0s): corr_valid %b corr_i %h corr_q %h ring_out_frame %b ring_out_data %h scan_out %h",
                   $realtime, when, corr_valid, corr_i, corr_q, ring_out_frame, ring_out_data, scan_out);
      end
    end
  endtask

  always @(corr_valid or corr_i or corr_q or ring_out_frame or ring_out_data or scan_out)
    check_outputs("change");

  always @(negedge bin_clk) begin
    check_outputs("bin_clk");
    if (armed && corr_valid === 1'b1)
      answers++;
  end

  always @(negedge ring_clk)
    check_outputs("ring_clk");

  always @(negedge ref_a)
    check_outputs("ref_a");

  // ==========================================================================
  // Neighbour: back-to-back bins, one turn of eight bins repeated
  // ==========================================================================

  logic traffic  = 1'b0;
  int   position = 0;

  always @(negedge bin_clk) begin
    if (traffic) begin
      err_valid = 1'b1;
      err_turn  = (position == 0);
      err_i     = 16'h0100 + 16'(position * 37);
      err_q     = 16'hff00 - 16'(position * 53);
      position  = (position + 1) % BIN_COUNT;
    end else begin
      err_valid = 1'b0;
      err_turn  = 1'b0;
    end
  end

  // ==========================================================================
  // Ring transfers
  // ==========================================================================

  task automatic ring_transfer(input logic write, input logic [9:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_data  = {NODE, write, 1'b0, 1'b0, address};
    ring_in_frame = 1'b1;
    @(negedge ring_clk);
    ring_in_data  = data;
    ring_in_frame = 1'b0;
    @(negedge ring_clk);
    ring_in_data  = 16'h0000;
    repeat (2)
      @(negedge ring_clk);
  endtask

  task automatic read_registers();
    ring_transfer(1'b0, CONTROL, 16'h0000);
    ring_transfer(1'b0, WINDOW, 16'h0000);
    ring_transfer(1'b0, STATUS, 16'h0000);
    ring_transfer(1'b0, LIVE_COUNT, 16'h0000);
    ring_transfer(1'b0, TABLE_COUNT, 16'h0000);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  initial begin
    int turns;

    // Power-up reset, every clock running
    wait_ns(200.0);
    armed = 1'b1;
    check_outputs("armed");
    wait_ns(200.0);
    rst_n      = 1'b1;
    wait_ns(13.0);
    bin_rst_n  = 1'b1;
    wait_ns(29.0);
    ring_rst_n = 1'b1;
    wait_ns(300.0);
    $display("INFO resets released, outputs watched from 200 ns");

    // Held settings before any write, then window, gains and loop enable
    read_registers();
    wait_ns(1000.0);
    ring_transfer(1'b1, WINDOW, 16'd2);
    for (int b = 0; b < BIN_COUNT; b++)
      ring_transfer(1'b1, GAIN + 10'(b), 16'h4000);
    traffic = 1'b1;
    ring_transfer(1'b1, CONTROL, LOOP_ENABLE);

    // First table from unknown SRAM contents
    turns = 0;
    while (answers == 0 && turns < LIVE_TURNS) begin
      repeat (BIN_COUNT)
        @(posedge bin_clk);
      turns++;
    end
    $display("INFO %0d answered bins after %0d turns", answers, turns);
    read_registers();

    // Each reset alone at its minimum length, in mid-traffic
    rst_n = 1'b0;
    wait_ns(200.0);
    rst_n = 1'b1;
    wait_ns(3000.0);
    read_registers();

    bin_rst_n = 1'b0;
    wait_ns(100.0);
    bin_rst_n = 1'b1;
    wait_ns(2000.0);

    ring_rst_n = 1'b0;
    wait_ns(200.0);
    ring_rst_n = 1'b1;
    wait_ns(300.0);
    read_registers();
    wait_ns(2000.0);

    if (samples == 0)
      $display("FOUR-STATE FAIL the outputs were never sampled");
    else if (answers == 0)
      $display("FOUR-STATE FAIL no table went live, the data outputs were never driven");
    else if (unknowns != 0)
      $display("FOUR-STATE FAIL %0d unknown samples of %0d", unknowns, samples);
    else
      $display("FOUR-STATE PASS %0d samples, %0d answered bins, no unknown output", samples, answers);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(500_000.0);
    $display("FOUR-STATE FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
