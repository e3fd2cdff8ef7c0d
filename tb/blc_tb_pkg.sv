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

  // The ring client takes its first word on the third rising edge of
  // ring_clk after ring_rst_n rises, or the fourth when its synchronizer
  // resolves late (interface specification, section 6.1).
  localparam int          RING_FIRST_TAKEN = 3;

  // ==========================================================================
  // Vectors, read from the project root
  // ==========================================================================
  localparam string       CASES_DIR        = "tests/cases/";

  // ==========================================================================
  // Sizes and clocks
  // ==========================================================================
  localparam int          BINS_MAX         = 512;
  localparam int          TABLES_MAX       = 128;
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
  localparam int          STEP_CHOICE      = 11;     // table chosen by the last open write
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
  localparam int          STEP_CAVITY_LAG  = 144;    // [149:144], 0 for an open loop
  localparam int          STEP_CAVITY_PHASE = 150;   // [155:150], in 64ths of a turn
  localparam int          STEP_CAVITY_CHECK = 156;   // cavity error held to CAVITY_NOISE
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
  localparam int          ACTION_RESET_RING_READS = 11; // ring_rst_n alone, ring operations at its release
  localparam int          ACTION_RESET_CORE_AT_WORD = 12; // rst_n after the edge sampling a chosen word
  localparam int          ACTION_RESET_CORE_TWICE = 13; // rst_n twice, the second fall during the resend

  // Reader restarts
  localparam int          ACTION_RESET_BIN_AT = 15;  // bin_rst_n falling exactly at the step's bin

  // rst_n of ACTION_RESET_CORE_AT_WORD, counted from the ring_clk edge that
  // samples the step's chosen ring word
  localparam int          WORD_RESET_FALL_NS   = 5;
  localparam int          WORD_RESET_LENGTH_NS = 250;

  // rst_n of ACTION_RESET_CORE_TWICE. The first pulse falls WORD_RESET_FALL_NS
  // after a rising edge of ring_clk, and the second falls the step's
  // parameter, in ns, after the first rises.
  localparam int          TWICE_FIRST_NS       = 200;
  localparam int          TWICE_SECOND_NS      = 250;

  // Largest error of a settled closed loop, in LSB of each half
  localparam int          CAVITY_NOISE     = 64;

  // ==========================================================================
  // Ring operation word (64 bits)
  // ==========================================================================
  typedef logic [63:0] op_t;

  localparam int          OP_KIND          = 62;     // [63:62]
  localparam int          OP_ERROR         = 60;     // [61:60]
  localparam int          OP_CHOICE        = 59;     // open write that chooses later tables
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
  localparam int          ERROR_REFRESH    = 3;      // a read straight after ring_rst_n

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

  // Beam loading of bin b in a closed loop, 4000 to 10000 in each half
  function automatic logic [31:0] beam_word(input logic [15:0] pattern, input int bin);
    logic [31:0] hash;
    logic [15:0] i;
    logic [15:0] q;
    hash = mix32({6'd2, pattern, bin[9:0]});
    i    = 16'(4000 + int'(hash[14:0]) % 6001);
    q    = 16'(4000 + int'(hash[30:16]) % 6001);
    return {hash[15] ? -i : i, hash[31] ? -q : q};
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
