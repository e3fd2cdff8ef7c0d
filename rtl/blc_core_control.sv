// ============================================================================
// blc_core_control.sv  Pass chaining, table swaps, mode switch and status
// ============================================================================

module blc_core_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [1:0]  frame,
  output logic        phase,
  input  logic        bin_reset,

  input  logic        loop_enable,
  input  logic        pass_hold,
  input  logic        mode_b,
  input  logic [15:0] window_lowpass,
  input  logic [3:0]  status_clear,
  input  logic        table_clipped,

  input  logic        settings_current,

  input  logic        marker,
  input  logic        bin_taken,
  input  logic        window_close,
  input  logic        closed_bank,
  input  logic [9:0]  window_count,
  input  logic        window_abandoned,
  input  logic        ingress_overflow,
  output logic        close_accept,
  output logic        drain_request,
  output logic        window_hold,

  output logic        forward_start,
  output logic        forward_source_bank,
  output logic        forward_scratch_bank,
  output logic [9:0]  forward_count,
  input  logic        forward_busy,
  input  logic        forward_read_done,
  input  logic        forward_done,
  input  logic        forward_pass_scratch_bank,

  output logic        backward_start,
  output logic        backward_abort,
  output logic        backward_scratch_bank,
  output logic [9:0]  backward_count,
  output logic [15:0] backward_lowpass,
  input  logic        backward_busy,
  input  logic        backward_read_done,
  input  logic        backward_done,
  input  logic        backward_pass_scratch_bank,
  input  logic [9:0]  backward_pass_count,

  output logic        table_valid,
  output logic        live_bank,
  output logic [9:0]  live_count,
  output logic        swap,
  input  logic        wrap_point,
  output logic        reader_restart,
  output logic        reader_hold,
  input  logic        egress_restart,
  input  logic [1:0]  lost_epoch,
  input  logic [1:0]  reader_epoch,

  output logic        mute,
  output logic        select_b,
  input  logic        running_a,
  input  logic        running_b,
  output logic [15:0] status,
  output logic [15:0] table_count
);

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  assign phase = frame[0];

  // ==========================================================================
  // Mode switch sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    SWITCH_IDLE,
    SWITCH_WAIT,
    SWITCH_MUTED,
    SWITCH_CHANGE,
    SWITCH_DRAIN
  } switch_state_t;

  switch_state_t switch_state;
  logic          markers_after;
  logic          switch_mute;
  logic          switch_end;
  logic          switch_idle;
  logic          passes_quiet;
  logic          clock_arrived;

  logic          closed_held;
  logic [1:0]    scratch_state [2];
  logic          table_pending;

  localparam logic [1:0] SCRATCH_FREE    = 2'd0;
  localparam logic [1:0] SCRATCH_WRITING = 2'd1;
  localparam logic [1:0] SCRATCH_WRITTEN = 2'd2;
  localparam logic [1:0] SCRATCH_READING = 2'd3;

  assign switch_idle   = (switch_state == SWITCH_IDLE);
  assign passes_quiet  = ~forward_busy & ~backward_busy & ~table_pending
                         & (scratch_state[0] == SCRATCH_FREE) & (scratch_state[1] == SCRATCH_FREE);
  assign clock_arrived = select_b ? (running_b & ~running_a) : (running_a & ~running_b);
  assign switch_end    = (switch_state == SWITCH_DRAIN) & marker & (markers_after);

  always_comb begin
    case (switch_state)
      SWITCH_WAIT:   drain_request = (mode_b != select_b) & passes_quiet;
      SWITCH_MUTED:  drain_request = 1'b1;
      SWITCH_CHANGE: drain_request = 1'b1;
      SWITCH_DRAIN:  drain_request = ~markers_after;
      default:       drain_request = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_state  <= SWITCH_IDLE;
      markers_after <= 1'b0;
      switch_mute   <= 1'b0;
      select_b      <= 1'b0;
    end else begin
      case (switch_state)
        SWITCH_IDLE: begin
          if (mode_b != select_b) begin
            switch_state <= SWITCH_WAIT;
          end
        end
        SWITCH_WAIT: begin
          if (mode_b == select_b) begin
            switch_state <= SWITCH_IDLE;
          end else if (marker && passes_quiet) begin
            switch_state <= SWITCH_MUTED;
            switch_mute  <= 1'b1;
          end
        end
        // The clock changes only once the egress mutes, one marker later, so
        // that the clock gap never falls into a turn that is still played.
        SWITCH_MUTED: begin
          if (marker) begin
            switch_state <= SWITCH_CHANGE;
            select_b     <= mode_b;
          end
        end
        SWITCH_CHANGE: begin
          if (clock_arrived) begin
            switch_state  <= SWITCH_DRAIN;
            markers_after <= 1'b0;
          end
        end
        SWITCH_DRAIN: begin
          if (switch_end) begin
            switch_state <= SWITCH_IDLE;
            switch_mute  <= 1'b0;
          end else if (marker) begin
            markers_after <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Settling after a switch
  // ==========================================================================

  // The first window after a switch averages only turns played unmuted, from
  // the second marker after the unmute on. The wait of 32 cycles covers the
  // marker latency and the mute's way to the egress, and the 64 bins cover
  // the largest lookahead, over which a turn still answers muted bins. Only
  // a switch that mutes ends the wait, since a request cancelled in step 1
  // mutes nothing.
  typedef enum logic [1:0] {
    SETTLE_IDLE,
    SETTLE_TIME,
    SETTLE_MARKER,
    SETTLE_BINS
  } settle_state_t;

  settle_state_t settle_state;
  logic [4:0]    settle_cycles;
  logic [6:0]    settle_bins;
  logic          settle_done;
  logic [3:0]    switch_tail;

  assign settle_done = (settle_state == SETTLE_BINS) & settle_bins[6];
  assign window_hold = drain_request | (switch_state == SWITCH_DRAIN) | ~settings_current
                       | ((settle_state != SETTLE_IDLE) & ~settle_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_state  <= SETTLE_IDLE;
      settle_cycles <= 5'd0;
      settle_bins   <= 7'd0;
      switch_tail   <= 4'd0;
    end else begin
      switch_tail <= {switch_tail[2:0], switch_end};
      if (switch_end) begin
        settle_state  <= SETTLE_TIME;
        settle_cycles <= 5'd0;
      end else if (switch_mute) begin
        settle_state <= SETTLE_IDLE;
      end else begin
        case (settle_state)
          SETTLE_TIME: begin
            settle_cycles <= settle_cycles + 5'd1;
            if (settle_cycles == 5'd31)
              settle_state <= SETTLE_MARKER;
          end
          SETTLE_MARKER: begin
            if (marker) begin
              settle_state <= SETTLE_BINS;
              settle_bins  <= 7'd1;
            end
          end
          SETTLE_BINS: begin
            if (marker && settle_done)
              settle_state <= SETTLE_IDLE;
            else if (bin_taken && !settle_bins[6])
              settle_bins <= settle_bins + 7'd1;
          end
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Pass chaining
  // ==========================================================================

  logic        closed_source_bank;
  logic [9:0]  closed_count;
  logic        forward_bank;
  logic        backward_bank;
  logic [9:0]  scratch_count   [2];
  logic [15:0] scratch_lowpass [2];
  logic        passes_allowed;
  logic        new_count;
  logic        count_flush;

  // The first window of a new bin count never waits for a window of the old
  // count. It is taken only once no forward pass runs, and it drops every
  // older window whose table is not finished, so that its own passes start
  // at once and the bound of section 6.5 holds whatever the old count was.
  // The drop follows the close by one cycle, which keeps the marker path out
  // of the pass starts, and no pass starts in that cycle.
  assign passes_allowed = loop_enable & ~pass_hold & switch_idle;
  assign new_count      = window_count != closed_count;
  assign close_accept   = passes_allowed & ~closed_held & ~(forward_busy & new_count);
  assign backward_abort = count_flush;

  assign forward_start        = closed_held & passes_allowed & ~forward_busy & (scratch_state[forward_bank] == SCRATCH_FREE)
                                & ~count_flush;
  assign forward_source_bank  = closed_source_bank;
  assign forward_scratch_bank = forward_bank;
  assign forward_count        = closed_count;

  // A window whose forward pass has started runs through to its swap, unless
  // the first window of a new bin count drops it
  assign backward_start        = (scratch_state[backward_bank] == SCRATCH_WRITTEN) & ~backward_busy & ~table_pending
                                 & ~count_flush;
  assign backward_scratch_bank = backward_bank;
  assign backward_count        = scratch_count[backward_bank];
  assign backward_lowpass      = scratch_lowpass[backward_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_flush        <= 1'b0;
      closed_held        <= 1'b0;
      closed_source_bank <= 1'b0;
      closed_count       <= 10'd0;
      forward_bank       <= 1'b0;
      backward_bank      <= 1'b0;
      scratch_state[0]   <= SCRATCH_FREE;
      scratch_state[1]   <= SCRATCH_FREE;
    end else begin
      count_flush <= window_close & new_count;

      // Closed averager bank
      if (window_close) begin
        closed_held        <= 1'b1;
        closed_source_bank <= closed_bank;
        closed_count       <= window_count;
      end else if (forward_read_done) begin
        closed_held <= 1'b0;
      end else if (switch_state == SWITCH_WAIT && drain_request && marker) begin
        closed_held <= 1'b0;
      end

      // Scratch banks
      if (forward_start) begin
        scratch_state[forward_bank] <= SCRATCH_WRITING;
        forward_bank                <= ~forward_bank;
      end
      if (forward_done) begin
        scratch_state[forward_pass_scratch_bank] <= SCRATCH_WRITTEN;
      end
      if (backward_start) begin
        scratch_state[backward_bank] <= SCRATCH_READING;
        backward_bank                <= ~backward_bank;
      end
      if (backward_read_done) begin
        scratch_state[backward_pass_scratch_bank] <= SCRATCH_FREE;
      end

      // Drop of the old count's unfinished windows
      if (count_flush) begin
        scratch_state[0] <= SCRATCH_FREE;
        scratch_state[1] <= SCRATCH_FREE;
        backward_bank    <= forward_bank;
      end
    end
  end

  // Scratch bank copies, clocked at forward starts only. The gate stays open
  // during reset, since simulation starts the clear on an edge.
  logic pass_copy_clock;

  blc_clock_gate u_pass_copy_gate (
    .clk         (clk),
    .enable      (forward_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (pass_copy_clock)
  );

  always_ff @(posedge pass_copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      scratch_count[0]   <= 10'd0;
      scratch_count[1]   <= 10'd0;
      scratch_lowpass[0] <= 16'd0;
      scratch_lowpass[1] <= 16'd0;
    end else if (forward_start) begin
      scratch_count[forward_bank]   <= closed_count;
      scratch_lowpass[forward_bank] <= window_lowpass;
    end
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [9:0] pending_table_count;
  logic       table_clock;
  logic       count_change;
  logic       count_swap;

  // A table of another bin count cannot follow the live one at a wrap, since
  // the turns no longer match the live table. It is swapped in at once, and
  // the reader restarts on it. So is a table of the old count when the first
  // window of a new count waits for it, since the turns have already changed.
  logic backward_waiting;

  assign backward_waiting = (scratch_state[backward_bank] == SCRATCH_WRITTEN) & ~backward_busy;
  assign count_change     = table_valid & ((pending_table_count != live_count)
                                           | (backward_waiting & (scratch_count[backward_bank] != pending_table_count)));
  assign swap         = table_pending & (wrap_point | count_change);
  assign count_swap   = swap & count_change;

  // Every table register changes only at a backward pass's end or a swap
  blc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (backward_done | swap | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_pending       <= 1'b0;
      pending_table_count <= 10'd0;
      table_valid         <= 1'b0;
      live_bank           <= 1'b0;
      live_count          <= 10'd0;
      table_count         <= 16'd0;
    end else begin
      if (backward_done) begin
        table_pending       <= 1'b1;
        pending_table_count <= backward_pass_count;
      end else if (swap) begin
        table_pending <= 1'b0;
      end
      if (swap) begin
        table_valid <= 1'b1;
        live_bank   <= ~live_bank;
        live_count  <= pending_table_count;
        table_count <= table_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Reader restarts
  // ==========================================================================

  logic bin_reset_seen;
  logic realign;

  // The egress names the epoch on which it lost alignment. If the reader has
  // restarted since, for a switch or a swap, the request is already served,
  // and a second restart would end the epoch on which the egress aligns next.
  // A loss in the muted turns of a switch, where the clock gap can drain the
  // queue, waits for the restart at the end of the switch.
  assign realign = egress_restart & (lost_epoch == reader_epoch) & ~switch_mute;

  // The hold lasts one cycle past the reset, so that nothing read before it
  // is pushed into the cleared queue.
  assign reader_hold = bin_reset | bin_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_reset_seen <= 1'b0;
      reader_restart <= 1'b0;
    end else begin
      bin_reset_seen <= bin_reset;
      reader_restart <= realign | ingress_overflow | (bin_reset_seen & ~bin_reset) | switch_end
                        | count_swap;
    end
  end

  // ==========================================================================
  // Mute and status
  // ==========================================================================

  logic mode;
  logic overflow_seen;
  logic abandoned_seen;
  logic realigned_seen;
  logic clipped_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute           <= 1'b1;
      mode           <= 1'b0;
      overflow_seen  <= 1'b0;
      abandoned_seen <= 1'b0;
      realigned_seen <= 1'b0;
      clipped_seen   <= 1'b0;
      status         <= 16'd0;
    end else begin
      // The unmute after a switch trails the reader restart by four cycles,
      // so that the egress has the new epoch before the first unmuted marker.
      mute <= ~table_valid | switch_mute | (|switch_tail);

      if (running_b && !running_a) begin
        mode <= 1'b1;
      end else if (running_a && !running_b) begin
        mode <= 1'b0;
      end

      // Sticky bits: a new event wins over a clear in the same cycle
      overflow_seen  <= ingress_overflow | (overflow_seen  & ~status_clear[0]);
      abandoned_seen <= window_abandoned | (abandoned_seen & ~status_clear[1]);
      realigned_seen <= realign          | count_swap | (realigned_seen & ~status_clear[2]);
      clipped_seen   <= table_clipped    | (clipped_seen   & ~status_clear[3]);

      status <= {6'd0, clipped_seen, realigned_seen, 2'b00, abandoned_seen, overflow_seen,
                 ~switch_idle, mute, mode, table_valid};
    end
  end

endmodule
