// ============================================================================
// blc_averager.sv  Windowed per-bin error sums, one-cycle update
// ============================================================================

module blc_averager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  frame,
  input  logic        bin_reset,
  input  logic [8:0]  window_length,
  input  logic        drain_request,
  input  logic        close_accept,

  input  logic        ingress_valid,
  input  logic [32:0] ingress_data,
  output logic        ingress_pop,
  input  logic        ingress_overflow,

  output logic [1:0]  bank_enable,
  output logic [1:0]  bank_write,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_write_data,
  input  logic [63:0] bank0_read_data,
  input  logic [63:0] bank1_read_data,

  output logic        marker,
  output logic        window_close,
  output logic        closed_bank,
  output logic [9:0]  window_count,
  output logic        window_abandoned
);

  // ==========================================================================
  // Window state
  // ==========================================================================

  logic       collecting;
  logic       first_turn;
  logic [8:0] turns_done;
  logic [8:0] window_turns;
  logic [9:0] bin_count;
  logic       overlong;
  logic       accumulate_bank;

  logic       head_marker;
  logic       pop_slot;
  logic       turn_valid;
  logic       window_full;
  logic       mismatch;
  logic       start_window;
  logic       bin_written;
  logic       next_bank;
  logic [8:0] bin_address;

  assign head_marker = ingress_data[32];

  // Pops follow the frame while averaging: slot 0 in cycle 0, slot 1 in cycle 1.
  // While discarding, any bin leaves in any cycle, except a marker that will
  // start a window, which must still land in a slot.
  assign ingress_pop = ~bin_reset & ingress_valid
                       & (collecting ? ~frame[1] : (~head_marker | drain_request | ~frame[1]));

  assign pop_slot = frame[0];

  // Marker decisions. A turn of one bin would give both slots of a frame the
  // same address, with the second read ahead of the first write, so it is
  // never a valid turn.
  assign turn_valid   = ~overlong & (first_turn ? (bin_count >= 10'd2) : (bin_count == window_count));
  assign window_full  = (turns_done + 9'd1 == window_turns);
  assign mismatch     = collecting & ~drain_request & ~turn_valid;
  assign marker       = ingress_pop & head_marker;
  assign window_close = marker & collecting & ~drain_request & turn_valid & window_full & close_accept;
  assign closed_bank  = accumulate_bank;
  assign start_window = marker & ~drain_request & (~collecting | ~turn_valid | window_full);
  assign next_bank    = window_close ? ~accumulate_bank : accumulate_bank;

  assign bin_written = head_marker ? ~drain_request : (collecting & ~bin_count[9]);
  assign bin_address = head_marker ? 9'd0 : bin_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting       <= 1'b0;
      first_turn       <= 1'b0;
      turns_done       <= 9'd0;
      window_turns     <= 9'd2;
      window_count     <= 10'd0;
      bin_count        <= 10'd0;
      overlong         <= 1'b0;
      accumulate_bank  <= 1'b0;
      window_abandoned <= 1'b0;
    end else begin
      window_abandoned <= 1'b0;

      if (marker) begin
        bin_count <= 10'd1;
        overlong  <= 1'b0;
        if (drain_request) begin
          collecting <= 1'b0;
        end else if (start_window) begin
          collecting       <= 1'b1;
          first_turn       <= 1'b1;
          turns_done       <= 9'd0;
          window_turns     <= window_length;
          accumulate_bank  <= next_bank;
          window_abandoned <= mismatch;
        end else begin
          first_turn <= 1'b0;
          turns_done <= turns_done + 9'd1;
          if (first_turn) begin
            window_count <= bin_count;
          end
        end
      end else if (ingress_pop && collecting) begin
        if (bin_count[9]) begin
          overlong <= 1'b1;
        end else begin
          bin_count <= bin_count + 10'd1;
        end
      end

      // Lost bins and bin-side resets drop the window until the next marker
      if (ingress_overflow || bin_reset) begin
        collecting       <= 1'b0;
        window_abandoned <= collecting;
      end
    end
  end

  // ==========================================================================
  // Slots: read, read, write, write over four cycles
  // ==========================================================================

  logic [1:0]       slot_valid;
  logic [1:0]       slot_first;
  logic [1:0]       slot_bank;
  logic [1:0][8:0]  slot_address;
  logic [1:0][31:0] slot_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      slot_first <= 2'b00;
      slot_bank  <= 2'b00;
    end else if (!frame[1]) begin
      slot_valid[pop_slot] <= ingress_pop & bin_written;
      slot_first[pop_slot] <= head_marker ? start_window : first_turn;
      slot_bank[pop_slot]  <= head_marker ? next_bank : accumulate_bank;
    end
  end

  // Each slot's address and error load only when a bin is popped into it
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clock;

    blc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~frame[1] & (pop_slot == 1'(slot)) & ingress_pop),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_address[slot] <= bin_address;
      slot_error[slot]   <= ingress_data[31:0];
    end
  end

  // ==========================================================================
  // Bank access and saturating update
  // ==========================================================================

  logic        access_slot;
  logic        access_write;
  logic        access;
  logic [63:0] old_sum;
  logic [31:0] error;
  logic [32:0] sum_i;
  logic [32:0] sum_q;
  logic [31:0] saturated_i;
  logic [31:0] saturated_q;

  // Frame cycles 1, 2, 3, 0 access slots 0, 1, 0, 1: reads first, then writes
  assign access_slot  = ~frame[0];
  assign access_write = frame[1] ~^ frame[0];
  assign access       = slot_valid[access_slot] & (access_write | ~slot_first[access_slot]);

  assign bank_enable = {access & slot_bank[access_slot], access & ~slot_bank[access_slot]};
  assign bank_write  = bank_enable & {2{access_write}};

  assign bank_address = slot_address[access_slot];

  // Update path: read register, add, saturate, bank select, write port
  assign old_sum = slot_bank[access_slot] ? bank1_read_data : bank0_read_data;
  assign error   = slot_error[access_slot];
  assign sum_i   = {old_sum[63], old_sum[63:32]} + {{17{error[31]}}, error[31:16]};
  assign sum_q   = {old_sum[31], old_sum[31:0]}  + {{17{error[15]}}, error[15:0]};

  assign saturated_i = (sum_i[32] != sum_i[31]) ? {sum_i[32], {31{~sum_i[32]}}} : sum_i[31:0];
  assign saturated_q = (sum_q[32] != sum_q[31]) ? {sum_q[32], {31{~sum_q[32]}}} : sum_q[31:0];

  assign bank_write_data = slot_first[access_slot]
                           ? {{16{error[31]}}, error[31:16], {16{error[15]}}, error[15:0]}
                           : {saturated_i, saturated_q};

endmodule
