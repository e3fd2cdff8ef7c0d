// ============================================================================
// blc_ring_client.sv  Ring node 5, held settings and resend
// ============================================================================

module blc_ring_client #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset,
  input  logic        test_mode,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

  input  logic        settings_ready,
  output logic        settings_push,
  output logic [25:0] settings_data,
  output logic        settings_resend,

  input  logic [15:0] status,
  input  logic [15:0] live_count,
  input  logic [15:0] table_count
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [2:0] NODE          = 3'd5;
  localparam logic [9:0] CONTROL       = 10'h000;
  localparam logic [9:0] WINDOW        = 10'h001;
  localparam logic [9:0] LOOKAHEAD     = 10'h002;
  localparam logic [9:0] NORMALIZE     = 10'h003;
  localparam logic [9:0] LOWPASS       = 10'h004;
  localparam logic [9:0] STATUS_CLEAR  = 10'h005;
  localparam logic [9:0] COEFFICIENT   = 10'h008;
  localparam logic [9:0] STATUS        = 10'h010;
  localparam logic [9:0] LIVE_COUNT    = 10'h011;
  localparam logic [9:0] TABLE_COUNT   = 10'h012;
  localparam logic [9:0] RESEND_CONTROL = 10'h100;
  localparam int         RESEND_LAST   = 4 + 2 * TAPS;

  typedef enum logic [1:0] {
    RESEND_IDLE,
    RESEND_WAIT,
    RESEND_SEND
  } resend_state_t;

  logic [15:0]   input_data;
  logic          input_frame;
  logic [15:0]   output_data;
  logic          output_frame;
  logic          request_pending;
  logic          request_write;
  logic          request_accepted;
  logic [9:0]    request_address;
  logic [15:0]   control;
  logic [15:0]   window;
  logic [15:0]   lookahead;
  logic [15:0]   normalize;
  logic [15:0]   lowpass;
  logic [15:0]   coefficient_re [TAPS];
  logic [15:0]   coefficient_im [TAPS];
  logic          overrun;
  resend_state_t resend_state;
  logic [3:0]    resend_index;
  logic [9:0]    resend_address;
  logic [9:0]    resend_queue_address;
  logic          core_busy;
  logic          resend_needed;
  logic          header_request;
  logic          header_write;
  logic [9:0]    header_address;
  logic          header_bound;
  logic          header_refused;
  logic          header_overrun;
  logic          write_done;
  logic          write_push;
  logic          resend_push;
  logic [15:0]   status_word;

  function automatic logic is_tap(input logic [9:0] address);
    return address >= COEFFICIENT && address < COEFFICIENT + 10'(2 * TAPS);
  endfunction

  function automatic logic is_core_bound(input logic [9:0] address);
    return address <= STATUS_CLEAR || is_tap(address) || address[9];
  endfunction

  function automatic logic [15:0] held_value(input logic [9:0] address);
    logic [15:0] value;
    logic [9:0]  offset;
    offset = address - COEFFICIENT;
    value  = '0;
    case (address)
      CONTROL:   value = control;
      WINDOW:    value = window;
      LOOKAHEAD: value = lookahead;
      NORMALIZE: value = normalize;
      LOWPASS:   value = lowpass;
      default:
        for (int t = 0; t < TAPS; t++) begin
          if (offset == 10'(2 * t))
            value = coefficient_re[t];
          if (offset == 10'(2 * t + 1))
            value = coefficient_im[t];
        end
    endcase
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Two-cycle word path
  // --------------------------------------------------------------------------

  // A header is a request only when a data word follows it, which is seen on the port one cycle later.
  assign header_request = input_frame & input_data[15:13] == NODE & ~input_data[11] & ~ring_in_frame;
  assign header_write   = input_data[12];
  assign header_address = input_data[9:0];
  assign header_bound   = header_write & is_core_bound(header_address);
  assign core_busy      = core_reset | resend_needed | resend_state != RESEND_IDLE;
  assign header_refused = header_bound & (core_busy | ~settings_ready);
  assign header_overrun = header_request & header_bound & ~core_busy & ~settings_ready;

  assign status_word = {status[15:8], core_busy, overrun, status[5:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_data   <= '0;
      input_frame  <= 1'b0;
      output_data  <= '0;
      output_frame <= 1'b0;
    end else begin
      input_data   <= ring_in_data;
      input_frame  <= ring_in_frame;
      output_frame <= input_frame;
      if (header_request)
        output_data <= {input_data[15:12], 1'b1, header_refused, input_data[9:0]};
      else if (request_pending & ~request_write)
        output_data <= request_address == STATUS      ? status_word :
                       request_address == LIVE_COUNT  ? live_count  :
                       request_address == TABLE_COUNT ? table_count :
                                                        held_value(request_address);
      else
        output_data <= input_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_pending  <= 1'b0;
      request_write    <= 1'b0;
      request_accepted <= 1'b0;
      request_address  <= '0;
    end else begin
      request_pending <= header_request;
      if (header_request) begin
        request_write    <= header_write;
        request_accepted <= header_write & ~header_refused;
        request_address  <= header_address;
      end
    end
  end

  assign ring_out_data  = output_data & {16{~test_mode}};
  assign ring_out_frame = output_frame & ~test_mode;

  // --------------------------------------------------------------------------
  // Held settings
  // --------------------------------------------------------------------------

  assign write_done = request_pending & request_write & request_accepted;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      control   <= 16'h0000;
      window    <= 16'h0010;
      lookahead <= 16'h0000;
      normalize <= 16'h0004;
      lowpass   <= 16'h4000;
      for (int t = 0; t < TAPS; t++) begin
        coefficient_re[t] <= t == 0 ? 16'h4000 : 16'h0000;
        coefficient_im[t] <= 16'h0000;
      end
    end else if (write_done) begin
      case (request_address)
        CONTROL:   control   <= input_data;
        WINDOW:    window    <= input_data;
        LOOKAHEAD: lookahead <= input_data;
        NORMALIZE: normalize <= input_data;
        LOWPASS:   lowpass   <= input_data;
        default:
          for (int t = 0; t < TAPS; t++) begin
            if (request_address == COEFFICIENT + 10'(2 * t))
              coefficient_re[t] <= input_data;
            if (request_address == COEFFICIENT + 10'(2 * t + 1))
              coefficient_im[t] <= input_data;
          end
      endcase
    end
  end

  // Overrun is cleared with the queue while the core is in reset, so STATUS reads 0x0080 then.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      overrun <= 1'b0;
    else if (core_reset)
      overrun <= 1'b0;
    else if (header_overrun)
      overrun <= 1'b1;
    else if (write_done & request_address == STATUS_CLEAR & input_data[6])
      overrun <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Settings queue
  // --------------------------------------------------------------------------

  assign write_push  = write_done & is_core_bound(request_address);
  assign resend_push = resend_state == RESEND_SEND & settings_ready & ~write_push;

  assign settings_push   = write_push | resend_push;
  assign settings_resend = resend_push;
  assign settings_data = write_push ? {request_address, input_data}
                                    : {resend_queue_address, held_value(resend_address)};

  // --------------------------------------------------------------------------
  // Resend after a core reset: WINDOW up to the last tap, CONTROL last
  // --------------------------------------------------------------------------

  assign resend_address = resend_index < 4'd4                 ? 10'(resend_index) + WINDOW :
                          resend_index < 4'(RESEND_LAST)      ? 10'(resend_index) + (COEFFICIENT - 10'd4) :
                                                                CONTROL;

  // The resent CONTROL goes to the core under an address of its own, which
  // no ring write reaches, since only it tells the core that the resend has
  // ended. A queued CONTROL write that the core applies again after the
  // reset must not open the first window before the resent WINDOW. Resend
  // entries are marked in the queue, which drops any that a later core
  // reset keeps, since the next resend sends the held settings again.
  assign resend_queue_address = resend_index == 4'(RESEND_LAST) ? RESEND_CONTROL : resend_address;

  // A core reset that ends within ring_rst_n is still answered by a resend,
  // so this flag has no reset. The copy of rst_n sets it within two cycles
  // of power-up.
  always_ff @(posedge clk) begin
    if (core_reset)
      resend_needed <= 1'b1;
    else if (resend_push && resend_index == 4'(RESEND_LAST))
      resend_needed <= 1'b0;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      resend_state <= RESEND_IDLE;
      resend_index <= '0;
    end else if (core_reset || (resend_state == RESEND_IDLE && resend_needed)) begin
      resend_state <= RESEND_WAIT;
      resend_index <= '0;
    end else if (resend_state == RESEND_WAIT) begin
      resend_state <= RESEND_SEND;
    end else if (resend_push) begin
      if (resend_index == 4'(RESEND_LAST))
        resend_state <= RESEND_IDLE;
      resend_index <= resend_index + 1'b1;
    end
  end

endmodule
