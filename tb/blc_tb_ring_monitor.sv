// ============================================================================
// blc_tb_ring_monitor.sv  Ring forwarding, latency and response checks
// ============================================================================
`timescale 1ns/1ps
`include "blc_tb_pkg.sv"

module blc_tb_ring_monitor
  import blc_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        enable,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  input  logic [15:0] ring_out_data,
  input  logic        ring_out_frame,
  output logic        response_valid,
  output logic        response_answered,
  output logic        response_error,
  output logic [15:0] response_data,
  output int          errors
);

  // ==========================================================================
  // Words as the block samples them
  // ==========================================================================
  // Words sampled while ring_rst_n is low are never forwarded. For three
  // cycles after the release the reset synchronizer may still hold the
  // client, so such words are either handled normally or not at all.
  localparam int RELEASE_CYCLES = 3;

  logic [16:0] word        [0:3];
  logic        in_reset    [0:3];
  logic        uncertain   [0:3];
  int          release_age;
  logic        header_answered;
  logic        header_error;

  initial begin
    for (int i = 0; i < 4; i++) begin
      word[i]      = '0;
      in_reset[i]  = 1'b1;
      uncertain[i] = 1'b0;
    end
    release_age       = 0;
    header_answered   = 1'b0;
    header_error      = 1'b0;
    response_valid    = 1'b0;
    response_answered = 1'b0;
    response_error    = 1'b0;
    response_data     = '0;
    errors            = 0;
  end

  always @(posedge ring_clk) begin
    for (int i = 3; i > 0; i--) begin
      word[i]      = word[i-1];
      in_reset[i]  = in_reset[i-1];
      uncertain[i] = uncertain[i-1];
    end
    if (!ring_rst_n)
      release_age = 0;
    else if (release_age < 1000)
      release_age++;
    word[0]      = {ring_in_frame, ring_in_data};
    in_reset[0]  = !ring_rst_n;
    uncertain[0] = ring_rst_n && release_age <= RELEASE_CYCLES;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns  %s", $realtime, message);
  endtask

  // ==========================================================================
  // Word classes
  // ==========================================================================
  function automatic bit request_header(input logic [16:0] head, input logic [16:0] next,
                                        input bit head_reset, input bit next_reset);
    return !head_reset && head[16] && head[15:13] == RING_NODE && !head[HEADER_RESPONSE]
           && !next_reset && !next[16];
  endfunction

  // ==========================================================================
  // Output two cycles after the input
  // ==========================================================================
  // A word on ring_in in cycle c is on ring_out in cycle c + 2. The block
  // samples it at the end of cycle c, so ring_out changes on the next edge
  // and is checked against word[1] at the falling edge that follows.
  always @(negedge ring_clk) begin
    logic [16:0] seen;
    logic [16:0] expected;
    bit          is_header;
    bit          is_data;
    bit          dropped;
    bit          is_pair;

    response_valid <= 1'b0;
    seen      = {ring_out_frame, ring_out_data};
    is_header = request_header(word[1], word[0], in_reset[1], in_reset[0]);
    is_data   = request_header(word[2], word[1], in_reset[2], in_reset[1]);
    is_pair   = request_header(word[2], word[1], 1'b0, 1'b0);
    dropped   = seen == '0 && (uncertain[1] || is_data && uncertain[2]);

    // A request cut by a ring reset still gets its record
    if (enable && is_pair && (!is_data || !ring_rst_n)) begin
      response_valid    <= 1'b1;
      response_answered <= 1'b0;
      response_error    <= 1'b0;
      response_data     <= '0;
    end

    if (enable) begin

      // Reset and words that arrived during it
      if (!ring_rst_n || in_reset[1]) begin
        if (seen != '0) begin
          fail($sformatf("ring: ring_out is %05h while ring_rst_n holds the client or for a word sampled in reset",
                 seen));
        end
      end

      // Request header becomes the response header
      else if (is_header) begin
        expected = word[1] | (17'd1 << HEADER_RESPONSE);
        header_answered = !dropped;
        header_error    = seen[HEADER_ERROR];
        if (!dropped && {seen[16:11], seen[9:0]} != {expected[16:11], expected[9:0]}) begin
          fail($sformatf("ring: response header %05h two cycles after request %05h, expected %05h",
                 seen, word[1], expected));
        end
        if (!dropped && seen[HEADER_ERROR] && !word[1][HEADER_WRITE]) begin
          fail($sformatf("ring: ERROR set in the response to read request %05h", word[1]));
        end
      end

      // Request data becomes the response data. A taken header means that
      // the data word is taken too, so a zero word is then the response and
      // not a word that the reset dropped.
      else if (is_data) begin
        if ((header_answered || !dropped) && seen[16]) begin
          fail($sformatf("ring: response data word %05h carries a frame", seen));
        end
        if ((header_answered || !dropped) && word[2][HEADER_WRITE] && seen[15:0] != word[1][15:0]) begin
          fail($sformatf("ring: write response data %04h, written %04h", seen[15:0], word[1][15:0]));
        end
        response_valid    <= 1'b1;
        response_answered <= header_answered;
        response_error    <= header_error;
        response_data     <= seen[15:0];
      end

      // Every other word passes unchanged
      else if (seen != word[1] && !dropped) begin
        fail($sformatf("ring: word %05h left as %05h two cycles later", word[1], seen));
      end
    end
  end

endmodule
