// ============================================================================
// blc_core.sv  Core clock domain: averager, passes, tables, control
// ============================================================================

module blc_core #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bin_reset,
  input  logic        ring_reset,

  input  logic        ingress_valid,
  input  logic [32:0] ingress_data,
  output logic        ingress_pop,
  input  logic        ingress_overflow,

  input  logic        egress_ready,
  output logic        egress_push,
  output logic [34:0] egress_data,
  output logic [1:0]  reader_epoch,
  input  logic        egress_restart,
  input  logic [1:0]  lost_epoch,
  output logic        mute,

  input  logic        settings_valid,
  input  logic [25:0] settings_data,
  input  logic        settings_dropped,
  output logic        settings_pop,

  output logic [15:0] status,
  output logic [15:0] live_count,
  output logic [15:0] table_count,

  output logic        select_b,
  input  logic        running_a,
  input  logic        running_b
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic               phase;
  logic [1:0]         frame;
  logic               loop_enable;
  logic               pass_hold;
  logic               mode_b;
  logic [8:0]         window_length;
  logic [3:0]         status_clear;
  logic               settings_current;
  logic               gain_write;
  logic [8:0]         gain_write_address;
  logic [15:0]        gain_write_data;
  logic               window_close;
  logic [5:0]         window_lookahead;
  logic [3:0]         window_normalize;
  logic [15:0]        window_lowpass;
  logic [TAPS*32-1:0] window_taps;

  blc_settings #(
    .TAPS (TAPS)
  ) u_settings (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .phase            (phase),
    .ring_reset       (ring_reset),
    .settings_valid   (settings_valid),
    .settings_data    (settings_data),
    .settings_dropped (settings_dropped),
    .settings_pop     (settings_pop),
    .loop_enable      (loop_enable),
    .pass_hold        (pass_hold),
    .mode_b           (mode_b),
    .window_length    (window_length),
    .status_clear     (status_clear),
    .settings_current (settings_current),
    .gain_write       (gain_write),
    .gain_address     (gain_write_address),
    .gain_data        (gain_write_data),
    .window_close     (window_close),
    .window_lookahead (window_lookahead),
    .window_normalize (window_normalize),
    .window_lowpass   (window_lowpass),
    .window_taps      (window_taps)
  );

  // ==========================================================================
  // Slot phase copies
  // ==========================================================================

  // The averager and the two passes hold most of the phase's loads, so each
  // takes its own copy. A copy leaves reset with the control's frame count
  // and steps on every edge as it does, so it equals it in every cycle.
  logic [1:0] averager_frame;
  logic       forward_phase;
  logic       backward_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      averager_frame <= 2'd0;
      forward_phase  <= 1'b0;
      backward_phase <= 1'b0;
    end else begin
      averager_frame <= averager_frame + 2'd1;
      forward_phase  <= ~forward_phase;
      backward_phase <= ~backward_phase;
    end
  end

  // ==========================================================================
  // Averager
  // ==========================================================================

  logic        drain_request;
  logic        window_hold;
  logic        close_accept;
  logic [1:0]  average_enable;
  logic [1:0]  average_write;
  logic [8:0]  average_address;
  logic [63:0] average_write_data;
  logic [63:0] average0_read_data;
  logic [63:0] average1_read_data;
  logic        marker;
  logic        closed_bank;
  logic [9:0]  window_count;
  logic        window_abandoned;

  blc_averager u_averager (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .frame            (averager_frame),
    .bin_reset        (bin_reset),
    .window_length    (window_length),
    .drain_request    (window_hold),
    .close_accept     (close_accept),
    .ingress_valid    (ingress_valid),
    .ingress_data     (ingress_data),
    .ingress_pop      (ingress_pop),
    .ingress_overflow (ingress_overflow),
    .bank_enable      (average_enable),
    .bank_write       (average_write),
    .bank_address     (average_address),
    .bank_write_data  (average_write_data),
    .bank0_read_data  (average0_read_data),
    .bank1_read_data  (average1_read_data),
    .marker           (marker),
    .window_close     (window_close),
    .closed_bank      (closed_bank),
    .window_count     (window_count),
    .window_abandoned (window_abandoned)
  );

  // ==========================================================================
  // Forward pass
  // ==========================================================================

  logic        forward_start;
  logic        forward_source_bank;
  logic        forward_scratch_bank;
  logic [9:0]  forward_count;
  logic        forward_busy;
  logic        forward_read_done;
  logic        forward_done;
  logic        forward_pass_source_bank;
  logic        forward_pass_scratch_bank;
  logic        sum_read;
  logic [8:0]  sum_address;
  logic [63:0] sum_data;
  logic        gain_read;
  logic [8:0]  gain_read_address;
  logic [15:0] gain_read_data;
  logic        scratch_write;
  logic [8:0]  scratch_write_address;
  logic [63:0] scratch_write_data;

  assign sum_data = forward_pass_source_bank ? average1_read_data : average0_read_data;

  blc_forward_pass #(
    .TAPS (TAPS)
  ) u_forward_pass (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phase             (forward_phase),
    .start             (forward_start),
    .source_bank       (forward_source_bank),
    .scratch_bank      (forward_scratch_bank),
    .window_count      (forward_count),
    .window_lookahead  (window_lookahead),
    .window_normalize  (window_normalize),
    .window_lowpass    (window_lowpass),
    .window_taps       (window_taps),
    .busy              (forward_busy),
    .read_done         (forward_read_done),
    .done              (forward_done),
    .pass_source_bank  (forward_pass_source_bank),
    .pass_scratch_bank (forward_pass_scratch_bank),
    .sum_read          (sum_read),
    .sum_address       (sum_address),
    .sum_data          (sum_data),
    .gain_read         (gain_read),
    .gain_address      (gain_read_address),
    .gain_data         (gain_read_data),
    .scratch_write     (scratch_write),
    .scratch_address   (scratch_write_address),
    .scratch_data      (scratch_write_data)
  );

  // ==========================================================================
  // Backward pass
  // ==========================================================================

  logic        backward_start;
  logic        backward_abort;
  logic        backward_scratch_bank;
  logic [9:0]  backward_count;
  logic [15:0] backward_lowpass;
  logic        backward_busy;
  logic        backward_read_done;
  logic        backward_done;
  logic        backward_pass_scratch_bank;
  logic [9:0]  backward_pass_count;
  logic        scratch_read;
  logic [8:0]  scratch_read_address;
  logic [63:0] scratch_read_data;
  logic [63:0] scratch0_read_data;
  logic [63:0] scratch1_read_data;
  logic        live_read;
  logic [8:0]  live_read_address;
  logic [31:0] live_read_data;
  logic        table_write;
  logic [8:0]  table_write_address;
  logic [31:0] table_write_data;
  logic        table_clipped;
  logic [31:0] table0_read_data;
  logic [31:0] table1_read_data;
  logic        table_valid;
  logic        live_bank;
  logic [9:0]  live_bin_count;

  assign scratch_read_data = backward_pass_scratch_bank ? scratch1_read_data : scratch0_read_data;
  assign live_read_data    = live_bank ? table1_read_data : table0_read_data;

  blc_backward_pass u_backward_pass (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .phase             (backward_phase),
    .start             (backward_start),
    .abort             (backward_abort),
    .scratch_bank      (backward_scratch_bank),
    .window_count      (backward_count),
    .window_lowpass    (backward_lowpass),
    .table_valid       (table_valid),
    .live_count        (live_bin_count),
    .busy              (backward_busy),
    .read_done         (backward_read_done),
    .done              (backward_done),
    .pass_scratch_bank (backward_pass_scratch_bank),
    .pass_count        (backward_pass_count),
    .scratch_read      (scratch_read),
    .scratch_address   (scratch_read_address),
    .scratch_data      (scratch_read_data),
    .live_read         (live_read),
    .live_address      (live_read_address),
    .live_data         (live_read_data),
    .table_write       (table_write),
    .table_address     (table_write_address),
    .table_data        (table_write_data),
    .table_clipped     (table_clipped)
  );

  // ==========================================================================
  // Table reader
  // ==========================================================================

  logic       swap;
  logic       wrap_point;
  logic       reader_restart;
  logic       reader_hold;
  logic       reader_read;
  logic [8:0] reader_address;

  blc_table_reader u_table_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .phase         (phase),
    .table_valid   (table_valid),
    .live_bank     (live_bank),
    .live_count    (live_bin_count),
    .swap          (swap),
    .wrap_point    (wrap_point),
    .backward_busy (backward_busy),
    .restart       (reader_restart),
    .hold          (reader_hold),
    .table_read    (reader_read),
    .table_address (reader_address),
    .table0_data   (table0_read_data),
    .table1_data   (table1_read_data),
    .egress_ready  (egress_ready),
    .egress_push   (egress_push),
    .egress_data   (egress_data),
    .epoch         (reader_epoch)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  blc_core_control u_control (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_en                    (scan_en),
    .frame                      (frame),
    .phase                      (phase),
    .bin_reset                  (bin_reset),
    .loop_enable                (loop_enable),
    .pass_hold                  (pass_hold),
    .mode_b                     (mode_b),
    .window_lowpass             (window_lowpass),
    .status_clear               (status_clear),
    .table_clipped              (table_clipped),
    .settings_current           (settings_current),
    .marker                     (marker),
    .bin_taken                  (ingress_pop),
    .window_close               (window_close),
    .closed_bank                (closed_bank),
    .window_count               (window_count),
    .window_abandoned           (window_abandoned),
    .ingress_overflow           (ingress_overflow),
    .close_accept               (close_accept),
    .drain_request              (drain_request),
    .window_hold                (window_hold),
    .forward_start              (forward_start),
    .forward_source_bank        (forward_source_bank),
    .forward_scratch_bank       (forward_scratch_bank),
    .forward_count              (forward_count),
    .forward_busy               (forward_busy),
    .forward_read_done          (forward_read_done),
    .forward_done               (forward_done),
    .forward_pass_scratch_bank  (forward_pass_scratch_bank),
    .backward_start             (backward_start),
    .backward_abort             (backward_abort),
    .backward_scratch_bank      (backward_scratch_bank),
    .backward_count             (backward_count),
    .backward_lowpass           (backward_lowpass),
    .backward_busy              (backward_busy),
    .backward_read_done         (backward_read_done),
    .backward_done              (backward_done),
    .backward_pass_scratch_bank (backward_pass_scratch_bank),
    .backward_pass_count        (backward_pass_count),
    .table_valid                (table_valid),
    .live_bank                  (live_bank),
    .live_count                 (live_bin_count),
    .swap                       (swap),
    .wrap_point                 (wrap_point),
    .reader_restart             (reader_restart),
    .reader_hold                (reader_hold),
    .egress_restart             (egress_restart),
    .lost_epoch                 (lost_epoch),
    .reader_epoch               (reader_epoch),
    .mute                       (mute),
    .select_b                   (select_b),
    .running_a                  (running_a),
    .running_b                  (running_b),
    .status                     (status),
    .table_count                (table_count)
  );

  assign live_count = {6'd0, live_bin_count};

  // ==========================================================================
  // Averager banks: averaging bank and the forward pass's closed bank
  // ==========================================================================

  logic [1:0] sum_bank_read;

  assign sum_bank_read[0] = sum_read & ~forward_pass_source_bank;
  assign sum_bank_read[1] = sum_read &  forward_pass_source_bank;

  blc_sram_512x64 u_avg0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (average_enable[0] | sum_bank_read[0]),
    .write      (average_write[0]),
    .address    (sum_bank_read[0] ? sum_address : average_address),
    .write_data (average_write_data),
    .read_data  (average0_read_data)
  );

  blc_sram_512x64 u_avg1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (average_enable[1] | sum_bank_read[1]),
    .write      (average_write[1]),
    .address    (sum_bank_read[1] ? sum_address : average_address),
    .write_data (average_write_data),
    .read_data  (average1_read_data)
  );

  // ==========================================================================
  // Scratch banks: forward-pass writes, backward-pass reads
  // ==========================================================================

  logic [1:0] scratch_bank_write;
  logic [1:0] scratch_bank_read;

  assign scratch_bank_write[0] = scratch_write & ~forward_pass_scratch_bank;
  assign scratch_bank_write[1] = scratch_write &  forward_pass_scratch_bank;
  assign scratch_bank_read[0]  = scratch_read  & ~backward_pass_scratch_bank;
  assign scratch_bank_read[1]  = scratch_read  &  backward_pass_scratch_bank;

  blc_sram_512x64 u_scr0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (scratch_bank_write[0] | scratch_bank_read[0]),
    .write      (scratch_bank_write[0]),
    .address    (scratch_bank_write[0] ? scratch_write_address : scratch_read_address),
    .write_data (scratch_write_data),
    .read_data  (scratch0_read_data)
  );

  blc_sram_512x64 u_scr1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (scratch_bank_write[1] | scratch_bank_read[1]),
    .write      (scratch_bank_write[1]),
    .address    (scratch_bank_write[1] ? scratch_write_address : scratch_read_address),
    .write_data (scratch_write_data),
    .read_data  (scratch1_read_data)
  );

  // ==========================================================================
  // Table banks: live bank read twice per slot, next bank written
  // ==========================================================================

  logic       live_access;
  logic [8:0] live_access_address;

  assign live_access         = live_read | reader_read;
  assign live_access_address = live_read ? live_read_address : reader_address;

  blc_sram_512x32 u_tbl0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (live_bank ? table_write : live_access),
    .write      (live_bank & table_write),
    .address    (live_bank ? table_write_address : live_access_address),
    .write_data (table_write_data),
    .read_data  (table0_read_data)
  );

  blc_sram_512x32 u_tbl1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (live_bank ? live_access : table_write),
    .write      (~live_bank & table_write),
    .address    (live_bank ? live_access_address : table_write_address),
    .write_data (table_write_data),
    .read_data  (table1_read_data)
  );

  // ==========================================================================
  // Gain memory: forward-pass reads in cycle 1, ring writes in cycle 0
  // ==========================================================================

  blc_sram_512x16 u_gain (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .enable     (gain_read | gain_write),
    .write      (gain_write),
    .address    (gain_write ? gain_write_address : gain_read_address),
    .write_data (gain_write_data),
    .read_data  (gain_read_data)
  );

endmodule
