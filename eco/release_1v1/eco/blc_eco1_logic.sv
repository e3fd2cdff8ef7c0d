// ============================================================================
// blc_eco1_logic.sv  Release 1.1 ECO logic between tapped 1.0 nets
// ============================================================================
// The ECO stage maps this module to cells and inserts them into release
// 1.0's routed database. Each input is a net found there by query, and each
// output drives the D pin of a new or changed register.

module blc_eco1_logic (
  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------
  input  logic        table_write,
  input  logic [15:0] result,
  input  logic [15:0] result_held_re,
  input  logic        command_valid,
  input  logic [9:0]  command_address,
  input  logic        command_data_9,
  input  logic        clipped_seen,
  output logic        clipped_seen_next,

  input  logic        held_keep,
  input  logic        status_9,
  input  logic        held_41,
  output logic        held_41_next,

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------
  input  logic        ring_keep,
  input  logic        ring_status_41,
  output logic        ring_status_41_next,

  input  logic        output_data_9_release_1v0,
  input  logic        input_frame,
  input  logic [15:11] input_data,
  input  logic        ring_in_frame,
  input  logic        request_pending,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  output logic        output_data_9_next
);

  localparam logic [9:0] STATUS_CLEAR = 10'h005;
  localparam logic [9:0] STATUS       = 10'h010;

  // Sticky TABLE_CLIPPED
  function automatic logic full_scale(input logic [15:0] value);
    return value == 16'h7fff || value == 16'h8000;
  endfunction

  logic table_clipped;
  logic clear;

  assign table_clipped     = table_write & (full_scale(result_held_re) | full_scale(result));
  assign clear             = command_valid & command_address == STATUS_CLEAR & command_data_9;
  assign clipped_seen_next = table_clipped | (clipped_seen & ~clear);

  // Status transfer, bit 9 of STATUS
  assign held_41_next        = held_keep ? held_41 : status_9;
  assign ring_status_41_next = ring_keep ? ring_status_41 : held_41;

  // STATUS read, bit 9
  // Release 1.0 loads 0 into bit 9 on a STATUS read, so the new bit is
  // ORed into that load alone.
  logic header_request;
  logic status_read;

  assign header_request     = input_frame & input_data[15:13] == 3'd5 & ~input_data[11] & ~ring_in_frame;
  assign status_read        = ~header_request & request_pending & ~request_write & request_address == STATUS;
  assign output_data_9_next = output_data_9_release_1v0 | (status_read & ring_status_41);

endmodule
