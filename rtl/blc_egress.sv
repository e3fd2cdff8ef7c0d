// ============================================================================
// blc_egress.sv  Correction output with turn alignment and muting
// ============================================================================

module blc_egress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,

  input  logic        bin_valid,
  input  logic        bin_turn,
  input  logic        mute,
  input  logic [1:0]  reader_epoch,

  input  logic        queue_valid,
  input  logic [34:0] queue_data,
  output logic        queue_pop,
  output logic        restart_toggle,

  output logic [15:0] corr_i,
  output logic [15:0] corr_q,
  output logic        corr_valid
);

  logic        mute_seen;
  logic [1:0]  epoch_seen;
  logic [1:0]  epoch_following;
  logic        head_ended;
  logic        epoch_ended;
  logic        head_first;
  logic [1:0]  head_epoch;
  logic [15:0] head_i;
  logic [15:0] head_q;
  logic        aligned;
  logic [1:0]  epoch;
  logic        stale_known;
  logic [1:0]  stale_epoch;
  logic        muted_turn;
  logic        marker;
  logic        epoch_changed;
  logic        seeking;
  logic        head_stale;
  logic        discard;
  logic        start;
  logic        check;
  logic        lose;
  logic        answer;
  logic        answer_muted;
  logic        answer_valid;
  logic [15:0] answer_i;
  logic [15:0] answer_q;
  logic        output_valid;
  logic [15:0] output_i;
  logic [15:0] output_q;

  blc_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_mute_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (mute),
    .q       (mute_seen)
  );

  blc_sync #(
    .STAGES (2),
    .WIDTH  (2)
  ) u_epoch_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (reader_epoch),
    .q       (epoch_seen)
  );

  assign head_first = queue_data[34];
  assign head_epoch = queue_data[33:32];
  assign head_i     = queue_data[31:16];
  assign head_q     = queue_data[15:0];
  assign marker     = bin_valid & bin_turn;

  // --------------------------------------------------------------------------
  // Alignment
  // --------------------------------------------------------------------------

  // The reader's epoch arrives ahead of its first entry, so an entry is
  // current, or one epoch ahead while the synchronizer catches up. Any other
  // epoch was ended by a restart, and its entries never reach the port.
  assign epoch_following = {epoch_seen[0], ~epoch_seen[1]};
  assign head_ended      = (head_epoch != epoch_seen) & (head_epoch != epoch_following);
  assign epoch_ended     = aligned & (epoch != epoch_seen) & (epoch != epoch_following);

  // A new epoch at the head means the reader restarted, so alignment is sought again at once.
  assign epoch_changed = aligned & ((queue_valid & (head_epoch != epoch)) | epoch_ended);
  assign seeking       = ~aligned | epoch_changed;
  assign head_stale    = queue_valid & (head_ended
                                        | (aligned ? head_epoch == epoch : stale_known & head_epoch == stale_epoch));

  // Seeking: drop old entries, hold entry 0 for a marker
  assign discard = seeking & queue_valid & (head_stale | ~head_first);
  assign start   = seeking & marker & queue_valid & ~head_stale & head_first;

  // Aligned: every bin meets its entry
  assign check  = ~seeking & bin_valid;
  assign lose   = check & (~queue_valid | head_first != bin_turn);
  assign answer = start | (check & ~lose);

  assign queue_pop = discard | start | (check & queue_valid);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      aligned        <= 1'b0;
      epoch          <= '0;
      stale_known    <= 1'b0;
      stale_epoch    <= '0;
      restart_toggle <= 1'b0;
    end else if (start) begin
      aligned        <= 1'b1;
      epoch          <= head_epoch;
    end else if (epoch_changed) begin
      aligned        <= 1'b0;
      stale_known    <= 1'b1;
      stale_epoch    <= epoch;
    end else if (lose) begin
      aligned        <= 1'b0;
      stale_known    <= 1'b1;
      stale_epoch    <= epoch;
      restart_toggle <= ~restart_toggle;
    end else if (stale_known && stale_epoch != epoch_seen && stale_epoch != epoch_following) begin
      // Once the synchronizer shows a later epoch, the ended one is known
      // without this copy, which could otherwise match an epoch four restarts on.
      stale_known    <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Mute, sampled at markers only
  // --------------------------------------------------------------------------

  assign answer_muted = marker ? mute_seen : muted_turn;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      muted_turn <= 1'b1;
    else if (marker)
      muted_turn <= mute_seen;
  end

  // --------------------------------------------------------------------------
  // Answer and output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      answer_valid <= 1'b0;
      answer_i     <= '0;
      answer_q     <= '0;
    end else if (answer & ~answer_muted) begin
      answer_valid <= 1'b1;
      answer_i     <= head_i;
      answer_q     <= head_q;
    end else begin
      answer_valid <= 1'b0;
      answer_i     <= '0;
      answer_q     <= '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_i     <= '0;
      output_q     <= '0;
    end else begin
      output_valid <= answer_valid;
      output_i     <= answer_i;
      output_q     <= answer_q;
    end
  end

  // Held at zero in test mode, since shifting moves the output registers.
  assign corr_valid = output_valid & ~test_mode;
  assign corr_i     = output_i & {16{~test_mode}};
  assign corr_q     = output_q & {16{~test_mode}};

endmodule
