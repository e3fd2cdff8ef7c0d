// ============================================================================
// blc_table_reader.sv  Live table playback into the egress queue
// ============================================================================

module blc_table_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phase,

  input  logic        table_valid,
  input  logic        live_bank,
  input  logic [9:0]  live_count,
  input  logic        swap,
  output logic        wrap_point,
  input  logic        backward_busy,
  input  logic        restart,
  input  logic        hold,

  output logic        table_read,
  output logic [8:0]  table_address,
  input  logic [31:0] table0_data,
  input  logic [31:0] table1_data,

  input  logic        egress_ready,
  output logic        egress_push,
  output logic [34:0] egress_data,
  output logic [1:0]  epoch
);

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [9:0]  next_entry;
  logic [2:1]  issue_track;
  logic [2:1]  first_track;
  logic [2:1]  bank_track;
  logic [1:0]  buffered;
  logic [1:0]  credit_used;
  logic        arriving;
  logic        landing;

  // A read returns two cycles after its issue, so a two-entry buffer takes the
  // data that meets a full queue. Reads are issued only while the buffer and
  // the reads in flight leave room for them.
  assign arriving    = issue_track[2];
  assign credit_used = buffered - 2'(egress_push) + 2'(issue_track[1]) + 2'(issue_track[2]);
  assign wrap_point  = (next_entry == 10'd0);

  // Cycle 0 belongs to the backward pass while it runs
  assign table_read    = table_valid & ~hold & ~swap & ~restart & (phase | ~backward_busy) & (credit_used < 2'd2);
  assign table_address = next_entry[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry  <= 10'd0;
      epoch       <= 2'd0;
      issue_track <= 2'b00;
      first_track <= 2'b00;
      bank_track  <= 2'b00;
    end else begin
      issue_track <= {issue_track[1], table_read};
      first_track <= {first_track[1], wrap_point};
      bank_track  <= {bank_track[1], live_bank};
      // Epochs count in Gray code, since the egress takes them through a
      // synchronizer. A bin-side reset clears the egress, so the epoch starts
      // again from zero.
      if (hold) begin
        epoch <= 2'd0;
      end else if (restart) begin
        epoch <= {epoch[0], ~epoch[1]};
      end
      if (restart) begin
        next_entry  <= 10'd0;
        issue_track <= 2'b00;
      end else if (table_read) begin
        next_entry <= (next_entry == live_count - 10'd1) ? 10'd0 : next_entry + 10'd1;
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [1:0][34:0] entry;
  logic [34:0]      incoming;
  logic [31:0]      table_data;
  logic             back_clock;

  assign table_data  = bank_track[2] ? table1_data : table0_data;
  assign incoming    = {first_track[2], epoch, table_data};
  assign egress_push = (buffered != 2'd0) & egress_ready & ~hold & ~restart;
  assign egress_data = entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= 2'd0;
    end else if (restart) begin
      buffered <= 2'd0;
    end else begin
      buffered <= buffered + 2'(arriving) - 2'(egress_push);
    end
  end

  // Arrivals land behind the entries that stay
  assign landing = (buffered - 2'(egress_push)) != 2'd0;

  always_ff @(posedge clk) begin
    if (arriving && !landing) begin
      entry[0] <= incoming;
    end else if (egress_push) begin
      entry[0] <= entry[1];
    end
  end

  // The back entry loads only for an arrival behind a waiting one
  blc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (arriving & landing),
    .test_enable (scan_en),
    .gated_clock (back_clock)
  );

  always_ff @(posedge back_clock) begin
    entry[1] <= incoming;
  end

endmodule
