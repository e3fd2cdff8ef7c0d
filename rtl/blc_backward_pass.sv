// ============================================================================
// blc_backward_pass.sv  Backward low-pass, rounding and table update
// ============================================================================

module blc_backward_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phase,

  input  logic        start,
  input  logic        abort,
  input  logic        scratch_bank,
  input  logic [9:0]  window_count,
  input  logic [15:0] window_lowpass,
  input  logic        table_valid,
  input  logic [9:0]  live_count,

  output logic        busy,
  output logic        read_done,
  output logic        done,
  output logic        pass_scratch_bank,
  output logic [9:0]  pass_count,

  output logic        scratch_read,
  output logic [8:0]  scratch_address,
  input  logic [63:0] scratch_data,

  output logic        live_read,
  output logic [8:0]  live_address,
  input  logic [31:0] live_data,

  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [31:0] table_data,
  output logic        table_clipped
);

  localparam int LIVE_STAGE  = 4;
  localparam int WRITE_STAGE = 8;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                   datapath_clock;
  logic [15:0]            lowpass;
  logic                   reading;
  logic                   flushing;
  logic [WRITE_STAGE:1]   track;
  logic [WRITE_STAGE-1:1] adds_live;
  logic [8:0]             address_track [LIVE_STAGE:1];
  logic [8:0]             write_address [WRITE_STAGE:LIVE_STAGE+1];

  blc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clock (datapath_clock)
  );

  always_ff @(posedge datapath_clock) begin
    if (start) begin
      lowpass <= window_lowpass;
    end
  end

  assign scratch_read = reading & ~phase;
  assign read_done    = scratch_read & (scratch_address == 9'd0);
  assign done         = flushing & ~|track;
  assign busy         = reading | flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading           <= 1'b0;
      flushing          <= 1'b0;
      scratch_address   <= 9'd0;
      pass_scratch_bank <= 1'b0;
      pass_count        <= 10'd0;
    end else begin
      if (abort) begin
        reading  <= 1'b0;
        flushing <= 1'b0;
      end else if (start) begin
        reading           <= 1'b1;
        scratch_address   <= 9'(window_count - 10'd1);
        pass_scratch_bank <= scratch_bank;
        pass_count        <= window_count;
      end else if (read_done) begin
        reading  <= 1'b0;
        flushing <= 1'b1;
      end else if (scratch_read) begin
        scratch_address <= scratch_address - 9'd1;
      end
      if (done) begin
        flushing <= 1'b0;
      end
    end
  end

  // Stage tracking: bins run from N-1 down to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track     <= '0;
      adds_live <= '0;
    end else if (abort) begin
      track     <= '0;
      adds_live <= '0;
    end else begin
      track     <= {track[WRITE_STAGE-1:1], scratch_read};
      adds_live <= {adds_live[WRITE_STAGE-2:1], table_valid && 10'(scratch_address) < live_count};
    end
  end

  // Addresses matter only while a read is in flight, so they stop with the pass
  always_ff @(posedge datapath_clock) begin
    address_track[1] <= scratch_address;
    for (int k = 2; k <= LIVE_STAGE; k++) begin
      address_track[k] <= address_track[k-1];
    end
    write_address[LIVE_STAGE+1] <= address_track[LIVE_STAGE];
    for (int k = LIVE_STAGE + 2; k <= WRITE_STAGE; k++) begin
      write_address[k] <= write_address[k-1];
    end
  end

  // ==========================================================================
  // Backward low-pass: I in cycle 0, Q in cycle 1
  // ==========================================================================

  logic signed [19:0] operand;
  logic signed [19:0] held_im;
  logic signed [19:0] lowpass_state;

  always_ff @(posedge datapath_clock) begin
    operand <= phase ? held_im : scratch_data[51:32];
    if (!phase) begin
      held_im <= scratch_data[19:0];
    end
  end

  blc_lowpass u_lowpass (
    .clk            (datapath_clock),
    .coefficient    (lowpass),
    .sample         (operand),
    .multiply_valid (track[3] | track[4]),
    .add_valid      (track[4] | track[5]),
    .state          (lowpass_state)
  );

  // ==========================================================================
  // Rounding, live-table add and table write
  // ==========================================================================

  logic signed [20:0] rounded;
  logic signed [15:0] correction;
  logic signed [15:0] live_entry;
  logic signed [15:0] live_held_im;
  logic signed [16:0] updated;
  logic signed [15:0] result;
  logic signed [15:0] result_held_re;

  assign rounded = (21'(lowpass_state) + 21'sd2) >>> 2;

  always_ff @(posedge datapath_clock) begin
    correction <= (rounded[20:15] == {6{rounded[20]}}) ? rounded[15:0] : {rounded[20], {15{~rounded[20]}}};
  end

  // A bin that adds no live entry reads none
  assign live_read    = track[LIVE_STAGE] & adds_live[LIVE_STAGE];
  assign live_address = address_track[LIVE_STAGE];

  // Live entry: I straight from the read register, Q held past the reader's read
  assign live_entry = phase ? live_held_im : live_data[31:16];
  assign updated    = 17'(live_entry) + 17'(correction);

  always_ff @(posedge datapath_clock) begin
    if (!phase) begin
      live_held_im <= live_data[15:0];
    end
    if (!(phase ? adds_live[7] : adds_live[6])) begin
      result <= correction;
    end else if (updated[16] != updated[15]) begin
      result <= {updated[16], {15{~updated[16]}}};
    end else begin
      result <= updated[15:0];
    end
    if (phase) begin
      result_held_re <= result;
    end
  end

  assign table_write   = track[WRITE_STAGE];
  assign table_address = write_address[WRITE_STAGE];
  assign table_data    = {result_held_re, result};

  // Full-scale entry, saturated or exact
  function automatic logic full_scale(input logic [15:0] value);
    return value == 16'h7fff || value == 16'h8000;
  endfunction

  assign table_clipped = table_write & (full_scale(result_held_re) | full_scale(result));

endmodule
