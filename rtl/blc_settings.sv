// ============================================================================
// blc_settings.sv  Applied core settings and the per-window copy
// ============================================================================

module blc_settings #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               phase,
  input  logic               ring_reset,

  input  logic               settings_valid,
  input  logic [25:0]        settings_data,
  input  logic               settings_dropped,
  output logic               settings_pop,

  output logic               loop_enable,
  output logic               pass_hold,
  output logic               mode_b,
  output logic [8:0]         window_length,
  output logic [3:0]         status_clear,
  output logic               settings_current,

  output logic               gain_write,
  output logic [8:0]         gain_address,
  output logic [15:0]        gain_data,

  input  logic               window_close,
  output logic [5:0]         window_lookahead,
  output logic [3:0]         window_normalize,
  output logic [15:0]        window_lowpass,
  output logic [TAPS*32-1:0] window_taps
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [9:0] CONTROL        = 10'h000;
  localparam logic [9:0] WINDOW         = 10'h001;
  localparam logic [9:0] LOOKAHEAD      = 10'h002;
  localparam logic [9:0] NORMALIZE      = 10'h003;
  localparam logic [9:0] LOWPASS        = 10'h004;
  localparam logic [9:0] STATUS_CLEAR   = 10'h005;
  localparam logic [9:0] COEF_FIRST     = 10'h008;
  localparam logic [9:0] RESEND_CONTROL = 10'h100;

  // ==========================================================================
  // Queue pop and command register
  // ==========================================================================

  // One entry per slot: popped in cycle 1, applied in cycle 0, when the
  // GAIN bank is free of forward-pass reads. A dropped entry is popped and
  // not applied.
  logic        command_valid;
  logic        command_clock;
  logic [9:0]  command_address;
  logic [15:0] command_data;

  assign settings_pop = settings_valid & ~ring_reset & phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= settings_pop & ~settings_dropped;
    end
  end

  blc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (settings_pop),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_address <= settings_data[25:16];
    command_data    <= settings_data[15:0];
  end

  assign gain_write   = command_valid & command_address[9];
  assign gain_address = command_address[8:0];
  assign gain_data    = command_data;

  assign status_clear = (command_valid && command_address == STATUS_CLEAR)
                        ? {command_data[9], command_data[8], command_data[5], command_data[4]}
                        : 4'b0000;

  // ==========================================================================
  // Applied settings
  // ==========================================================================

  logic               settings_write;
  logic               settings_enable;
  logic               settings_clock;
  logic [5:0]         lookahead;
  logic [3:0]         normalize;
  logic [15:0]        lowpass;
  logic [TAPS*32-1:0] taps;

  assign settings_write = command_valid & ~command_address[9];

  // The gate stays open during reset, so that the registers also see the
  // clock edges of the reset in simulation, where the clear is edge-started.
  assign settings_enable = settings_write | ~rst_n;

  blc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable   <= 1'b0;
      pass_hold     <= 1'b0;
      mode_b        <= 1'b0;
      window_length <= 9'd16;
      lookahead     <= 6'd0;
      normalize     <= 4'd4;
      lowpass       <= 16'h4000;
      for (int t = 0; t < TAPS; t++) begin
        taps[t*32 +: 32] <= (t == 0) ? 32'h0000_4000 : 32'h0000_0000;
      end
    end else if (settings_write) begin
      case (command_address)
        CONTROL, RESEND_CONTROL: begin
          loop_enable <= command_data[0];
          pass_hold   <= command_data[1];
          mode_b      <= command_data[2];
        end
        WINDOW: begin
          if (command_data < 16'd2) begin
            window_length <= 9'd2;
          end else if (command_data > 16'd256) begin
            window_length <= 9'd256;
          end else begin
            window_length <= command_data[8:0];
          end
        end
        LOOKAHEAD: lookahead <= command_data[5:0];
        NORMALIZE: normalize <= command_data[3:0];
        LOWPASS:   lowpass   <= command_data;
        default: begin
          for (int t = 0; t < TAPS; t++) begin
            if (command_address == COEF_FIRST + 10'(2 * t)) begin
              taps[t*32 +: 16] <= command_data;
            end
            if (command_address == COEF_FIRST + 10'(2 * t + 1)) begin
              taps[t*32 + 16 +: 16] <= command_data;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Resend tracking
  // ==========================================================================

  // After a core reset the ring client resends every held setting, CONTROL
  // last under its own address, and windows wait for it, so that the first
  // one takes the held WINDOW and not the reset value. Queue entries from
  // before the reset that the core applies again come first. A CONTROL
  // among them does not count, and the queue drops every entry of an
  // earlier resend, so only the resend after this reset counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_current <= 1'b0;
    end else if (settings_write && command_address == RESEND_CONTROL) begin
      settings_current <= 1'b1;
    end
  end

  // ==========================================================================
  // Window copy, latched at each accepted close
  // ==========================================================================

  logic window_clock;

  blc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_close),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (window_close) begin
      window_lookahead <= lookahead;
      window_normalize <= normalize;
      window_lowpass   <= lowpass;
      window_taps      <= taps;
    end
  end

endmodule
