// ============================================================================
// blc_tb_pkg.sv  Testbench constants, vector layout and shared patterns
// ============================================================================
`timescale 1ns/1ps

// Every bench module includes this file, so the bench compiles in any file
// order, and the guard keeps one copy.
`ifndef BLC_TB_PKG_SV
`define BLC_TB_PKG_SV

package blc_tb_pkg;

  // ==========================================================================
  // Register map and ring header
  // ==========================================================================
  localparam logic [2:0]  RING_NODE        = 3'd5;
  localparam int          HEADER_WRITE     = 12;
  localparam int          HEADER_RESPONSE  = 11;
  localparam int          HEADER_ERROR     = 10;

  localparam logic [9:0]  ADDRESS_STATUS   = 10'h010;

  localparam int          STATUS_CORE_RESET = 7;

  // ==========================================================================
  // Sizes and clocks
  // ==========================================================================
  localparam int          BINS_MAX         = 512;
  localparam int          TABLES_MAX       = 64;
  localparam int          STEPS_MAX        = 1024;
  localparam int          OPS_MAX          = 1024;
  localparam int          OPS_BASE         = 1024;
  localparam int          CLOSES_BASE      = TABLES_MAX * BINS_MAX;

  localparam int          REF_B_PS         = 11363;
  localparam int          RING_PS          = 50000;

  // ==========================================================================
  // Step word (160 bits), one per turn or quiet step
  // ==========================================================================
  typedef logic [159:0] step_t;

  localparam int          STEP_BINS        = 0;      // [9:0], 0 for a quiet step
  localparam int          STEP_MEASURE     = 10;
  localparam int          STEP_IDLE        = 12;
  localparam int          STEP_MEASURE_B   = 13;     // measured in ref_b cycles
  localparam int          STEP_TEST        = 14;     // sent in test mode on ref_a
  localparam int          STEP_ANSWERED    = 16;     // [25:16]
  localparam int          STEP_SHIFT       = 32;     // [35:32]
  localparam int          STEP_EXPECT      = 36;     // [39:36]
  localparam int          STEP_SPAN        = 40;     // [47:40]
  localparam int          STEP_TABLE       = 48;     // [63:48]
  localparam int          STEP_OP_FIRST    = 64;     // [79:64]
  localparam int          STEP_OP_COUNT    = 80;     // [91:80]
  localparam int          STEP_OP_AT       = 92;     // [101:92]
  localparam int          STEP_ACTION      = 102;    // [105:102]
  localparam int          STEP_ACTION_AT   = 106;    // [115:106]
  localparam int          STEP_PARAMETER   = 116;    // [127:116]
  localparam int          STEP_PATTERN     = 128;    // [143:128]
  localparam int          STEP_LAST        = 159;    // end of the script

  // Expectations of a turn
  localparam int          EXPECT_FREE      = 0;
  localparam int          EXPECT_MUTED     = 1;
  localparam int          EXPECT_EXACT     = 2;
  localparam int          EXPECT_SEQUENCE  = 3;
  localparam int          EXPECT_PLAYED    = 4;

  // Actions of a step
  localparam int          ACTION_NONE      = 0;
  localparam int          ACTION_RESET_CORE = 1;
  localparam int          ACTION_RESET_BIN = 2;
  localparam int          ACTION_RESET_RING = 3;
  localparam int          ACTION_RESET_ALL = 4;
  localparam int          ACTION_RATE_A    = 5;
  localparam int          ACTION_RATE_B    = 6;
  localparam int          ACTION_HOLD_CORE = 7;
  localparam int          ACTION_FOREIGN   = 8;
  localparam int          ACTION_WAIT_READY = 9;
  localparam int          ACTION_PAUSE     = 10;

  // ==========================================================================
  // Ring operation word (64 bits)
  // ==========================================================================
  typedef logic [63:0] op_t;

  localparam int          OP_KIND          = 62;     // [63:62]
  localparam int          OP_ERROR         = 60;     // [61:60]
  localparam int          OP_ADDRESS       = 48;     // [57:48]
  localparam int          OP_DATA          = 32;     // [47:32]
  localparam int          OP_MASK          = 16;     // [31:16]
  localparam int          OP_DELAY         = 0;      // [15:0] idle ring cycles before

  localparam int          KIND_WRITE       = 0;
  localparam int          KIND_READ        = 1;
  localparam int          KIND_RAW         = 2;      // header in MASK, data in DATA
  localparam int          KIND_GAINS       = 3;      // first bin in ADDRESS, count in MASK, seed in DATA

  localparam int          ERROR_NEVER      = 0;
  localparam int          ERROR_ALWAYS     = 1;
  localparam int          ERROR_EITHER     = 2;      // may also be dropped by a ring reset

  // ==========================================================================
  // Patterns shared with the vector generator
  // ==========================================================================
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Error of bin b in a pattern, both halves shifted right arithmetically
  function automatic logic [31:0] error_word(input logic [15:0] pattern, input int bin,
                                             input int shift);
    logic [31:0] hash;
    logic signed [15:0] i;
    logic signed [15:0] q;
    hash = mix32({6'd0, pattern, bin[9:0]});
    i    = $signed(hash[15:0]) >>> shift;
    q    = $signed(hash[31:16]) >>> shift;
    return {i, q};
  endfunction

  // Gain word of bin b, Q2.14 in [-0.5, 1.5)
  function automatic logic [15:0] gain_word(input logic [15:0] seed, input int bin);
    logic [31:0] hash;
    hash = mix32({6'd1, seed, bin[9:0]});
    return 16'({1'b0, hash[14:0]} - 16'h2000);
  endfunction

  function automatic logic [15:0] header(input logic [2:0] node, input bit write,
                                         input bit response, input bit error,
                                         input logic [9:0] address);
    return {node, write, response, error, address};
  endfunction

endpackage

`endif
