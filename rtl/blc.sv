// ============================================================================
// blc.sv  Beam-loading compensation block, top level
// ============================================================================

module blc #(
  parameter int TAPS = 2
) (
  input  logic        ref_a,
  input  logic        ref_b,
  input  logic        rst_n,

  input  logic        bin_clk,
  input  logic        bin_rst_n,
  input  logic [15:0] err_i,
  input  logic [15:0] err_q,
  input  logic        err_turn,
  input  logic        err_valid,
  output logic [15:0] corr_i,
  output logic [15:0] corr_q,
  output logic        corr_valid,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks
  logic        core_clk;
  logic        bin_clock;
  logic        ring_clock;

  // Resets
  logic        core_reset_n;
  logic        bin_reset_n;
  logic        ring_reset_n;
  logic        ring_core_reset;
  logic        bin_reset_seen_n;
  logic        ring_reset_seen_n;
  logic        bin_reset;
  logic        ring_reset;
  logic        core_started;
  logic        core_running;

  // Clock switch
  logic        select_b;
  logic        running_a_raw;
  logic        running_b_raw;
  logic        running_a;
  logic        running_b;

  // Ingress
  logic        bin_valid;
  logic        bin_turn;
  logic        ingress_push;
  logic        ingress_ready;
  logic [32:0] ingress_word;
  logic        overflow_toggle;
  logic        ingress_valid;
  logic [32:0] ingress_data;
  logic        ingress_pop;
  logic        ingress_overflow;

  // Egress
  logic        egress_ready;
  logic        egress_push;
  logic [34:0] egress_data;
  logic        egress_valid;
  logic        egress_more;
  logic [34:0] egress_word;
  logic        egress_pop;
  logic        restart_toggle;
  logic [1:0]  lost_epoch;
  logic        egress_restart;
  logic        mute;
  logic [1:0]  reader_epoch;

  // Ring
  logic        settings_ready;
  logic        settings_push;
  logic [25:0] settings_word;
  logic        settings_resend;
  logic        settings_valid;
  logic [25:0] settings_data;
  logic        settings_dropped;
  logic        settings_pop;
  logic [15:0] status;
  logic [15:0] live_count;
  logic [15:0] table_count;
  logic [47:0] ring_status;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  blc_clock_switch u_clock_switch (
    .ref_a     (ref_a),
    .ref_b     (ref_b),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .select_b  (select_b),
    .core_clk  (core_clk),
    .running_a (running_a_raw),
    .running_b (running_b_raw)
  );

  blc_clock_mux u_bin_clock_mux (
    .clock_0   (bin_clk),
    .clock_1   (ref_a),
    .select    (test_mode),
    .clock_out (bin_clock)
  );

  blc_clock_mux u_ring_clock_mux (
    .clock_0   (ring_clk),
    .clock_1   (ref_a),
    .select    (test_mode),
    .clock_out (ring_clock)
  );

  blc_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_running_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       ({running_a_raw, running_b_raw}),
    .q       ({running_a, running_b})
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  blc_reset_sync u_core_reset (
    .clk            (core_clk),
    .reset_n        (rst_n),
    .test_mode      (test_mode),
    .domain_reset_n (core_reset_n)
  );

  // The core reset clears the whole bin side, since it stops when the core does.
  blc_reset_sync u_bin_reset (
    .clk            (bin_clock),
    .reset_n        (bin_rst_n & rst_n),
    .test_mode      (test_mode),
    .domain_reset_n (bin_reset_n)
  );

  blc_reset_sync u_ring_reset (
    .clk            (ring_clock),
    .reset_n        (ring_rst_n),
    .test_mode      (test_mode),
    .domain_reset_n (ring_reset_n)
  );

  // The ring client keeps its held settings through rst_n and refuses writes
  // to the core from its own copy, which it takes as data. Everything that
  // the copy clears on the ring side is cleared synchronously. The copy has
  // no reset of its own, so that it follows rst_n through ring_rst_n too.
  blc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ring_core_sync (
    .clk     (ring_clock),
    .reset_n (1'b1),
    .d       (~rst_n),
    .q       (ring_core_reset)
  );

  // The core keeps running through the other resets, so it sees them asserted on its own clock.
  blc_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_reset_copy_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       ({bin_rst_n, ring_rst_n}),
    .q       ({bin_reset_seen_n, ring_reset_seen_n})
  );

  assign bin_reset  = ~bin_reset_seen_n;
  assign ring_reset = ~ring_reset_seen_n;

  // The ingress accepts bins only once the core itself has left reset.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      core_started <= 1'b0;
    else
      core_started <= 1'b1;
  end

  blc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_running_sync (
    .clk     (bin_clock),
    .reset_n (bin_reset_n),
    .d       (core_started),
    .q       (core_running)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  blc_ingress u_ingress (
    .clk             (bin_clock),
    .reset_n         (bin_reset_n),
    .core_running    (core_running),
    .err_i           (err_i),
    .err_q           (err_q),
    .err_turn        (err_turn),
    .err_valid       (err_valid),
    .bin_valid       (bin_valid),
    .bin_turn        (bin_turn),
    .queue_ready     (ingress_ready),
    .queue_push      (ingress_push),
    .queue_data      (ingress_word),
    .overflow_toggle (overflow_toggle)
  );

  // Pointers into the core take two stages more than bin_reset, so the core is cleared first.
  blc_async_fifo #(
    .WIDTH        (33),
    .DEPTH        (16),
    .WRITE_STAGES (2),
    .READ_STAGES  (4)
  ) u_ingress_fifo (
    .write_clk           (bin_clock),
    .write_reset_n       (bin_reset_n),
    .write_clear         (1'b0),
    .scan_en             (scan_en),
    .write_push          (ingress_push),
    .write_data          (ingress_word),
    .write_drop_at_clear (1'b0),
    .write_ready         (ingress_ready),
    .read_clk            (core_clk),
    .read_reset_n        (core_reset_n),
    .read_clear          (bin_reset),
    .read_pop            (ingress_pop),
    .read_valid          (ingress_valid),
    .read_more           (),
    .read_data           (ingress_data),
    .read_dropped        ()
  );

  blc_pulse_sync #(
    .STAGES (4)
  ) u_overflow_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .clear   (bin_reset),
    .toggle  (overflow_toggle),
    .pulse   (ingress_overflow)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  blc_async_fifo #(
    .WIDTH        (35),
    .DEPTH        (8),
    .WRITE_STAGES (4),
    .READ_STAGES  (2)
  ) u_egress_fifo (
    .write_clk           (core_clk),
    .write_reset_n       (core_reset_n),
    .write_clear         (bin_reset),
    .scan_en             (scan_en),
    .write_push          (egress_push),
    .write_data          (egress_data),
    .write_drop_at_clear (1'b0),
    .write_ready         (egress_ready),
    .read_clk            (bin_clock),
    .read_reset_n        (bin_reset_n),
    .read_clear          (1'b0),
    .read_pop            (egress_pop),
    .read_valid          (egress_valid),
    .read_more           (egress_more),
    .read_data           (egress_word),
    .read_dropped        ()
  );

  blc_egress u_egress (
    .clk            (bin_clock),
    .reset_n        (bin_reset_n),
    .test_mode      (test_mode),
    .bin_valid      (bin_valid),
    .bin_turn       (bin_turn),
    .mute           (mute),
    .reader_epoch   (reader_epoch),
    .queue_valid    (egress_valid),
    .queue_more     (egress_more),
    .queue_data     (egress_word),
    .queue_pop      (egress_pop),
    .restart_toggle (restart_toggle),
    .lost_epoch     (lost_epoch),
    .corr_i         (corr_i),
    .corr_q         (corr_q),
    .corr_valid     (corr_valid)
  );

  blc_pulse_sync #(
    .STAGES (4)
  ) u_restart_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .clear   (bin_reset),
    .toggle  (restart_toggle),
    .pulse   (egress_restart)
  );

  // ==========================================================================
  // Ring
  // ==========================================================================

  blc_ring_client #(
    .TAPS (TAPS)
  ) u_ring_client (
    .clk             (ring_clock),
    .reset_n         (ring_reset_n),
    .core_reset      (ring_core_reset),
    .test_mode       (test_mode),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .settings_ready  (settings_ready),
    .settings_push   (settings_push),
    .settings_data   (settings_word),
    .settings_resend (settings_resend),
    .status          (ring_status[47:32]),
    .live_count      (ring_status[31:16]),
    .table_count     (ring_status[15:0])
  );

  // The write pointer takes two stages more than ring_reset, so pops stop before it moves.
  blc_async_fifo #(
    .WIDTH        (26),
    .DEPTH        (8),
    .WRITE_STAGES (2),
    .READ_STAGES  (4),
    .REBASE       (1'b1)
  ) u_settings_fifo (
    .write_clk           (ring_clock),
    .write_reset_n       (ring_reset_n),
    .write_clear         (ring_core_reset),
    .scan_en             (scan_en),
    .write_push          (settings_push),
    .write_data          (settings_word),
    .write_drop_at_clear (settings_resend),
    .write_ready         (settings_ready),
    .read_clk            (core_clk),
    .read_reset_n        (core_reset_n),
    .read_clear          (ring_reset),
    .read_pop            (settings_pop),
    .read_valid          (settings_valid),
    .read_more           (),
    .read_data           (settings_data),
    .read_dropped        (settings_dropped)
  );

  blc_status_sync #(
    .WIDTH              (48),
    .ACKNOWLEDGE_STAGES (4)
  ) u_status_sync (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_clear   (ring_reset),
    .scan_en      (scan_en),
    .core_status  ({status, live_count, table_count}),
    .ring_clk     (ring_clock),
    .ring_reset_n (ring_reset_n),
    .ring_clear   (ring_core_reset),
    .ring_status  (ring_status)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  blc_core #(
    .TAPS (TAPS)
  ) u_core (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bin_reset        (bin_reset),
    .ring_reset       (ring_reset),
    .ingress_valid    (ingress_valid),
    .ingress_data     (ingress_data),
    .ingress_pop      (ingress_pop),
    .ingress_overflow (ingress_overflow),
    .egress_ready     (egress_ready),
    .egress_push      (egress_push),
    .egress_data      (egress_data),
    .reader_epoch     (reader_epoch),
    .egress_restart   (egress_restart),
    .lost_epoch       (lost_epoch),
    .mute             (mute),
    .settings_valid   (settings_valid),
    .settings_data    (settings_data),
    .settings_dropped (settings_dropped),
    .settings_pop     (settings_pop),
    .status           (status),
    .live_count       (live_count),
    .table_count      (table_count),
    .select_b         (select_b),
    .running_a        (running_a),
    .running_b        (running_b)
  );

endmodule
