// ============================================================================
// blc_forward_pass.sv  Normalization, inverse-model FIR, gain, forward low-pass
// ============================================================================

module blc_forward_pass #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               phase,

  input  logic               start,
  input  logic               source_bank,
  input  logic               scratch_bank,
  input  logic [9:0]         window_count,
  input  logic [5:0]         window_lookahead,
  input  logic [3:0]         window_normalize,
  input  logic [15:0]        window_lowpass,
  input  logic [TAPS*32-1:0] window_taps,

  output logic               busy,
  output logic               read_done,
  output logic               done,
  output logic               pass_source_bank,
  output logic               pass_scratch_bank,

  output logic               sum_read,
  output logic [8:0]         sum_address,
  input  logic [63:0]        sum_data,

  output logic               gain_read,
  output logic [8:0]         gain_address,
  input  logic [15:0]        gain_data,

  output logic               scratch_write,
  output logic [8:0]         scratch_address,
  output logic [63:0]        scratch_data
);

  localparam int MULTIPLIERS = (TAPS + 1) / 2;
  localparam int WRITE_STAGE = 15;

  // ==========================================================================
  // Pass copy of the window settings
  // ==========================================================================

  logic                     datapath_clock;
  logic [9:0]               count;
  logic [5:0]               lookahead;
  logic [3:0]               normalize;
  logic [15:0]              lowpass;
  logic signed [15:0]       tap_re [TAPS];
  logic signed [15:0]       tap_im [TAPS];

  blc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clock (datapath_clock)
  );

  always_ff @(posedge datapath_clock) begin
    if (start) begin
      count     <= window_count;
      lookahead <= window_lookahead;
      normalize <= window_normalize;
      lowpass   <= window_lowpass;
      for (int t = 0; t < TAPS; t++) begin
        tap_re[t] <= window_taps[t*32 +: 16];
        tap_im[t] <= window_taps[t*32 + 16 +: 16];
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    READ,
    FLUSH
  } state_t;

  state_t               state;
  logic   [1:0]         prepare_step;
  logic   [6:0]         remainder;
  logic   [9:0]         read_index;
  logic   [2:1]         read_track;
  logic   [WRITE_STAGE:1] output_track;
  logic   [8:0]         gain_index;
  logic   [8:0]         write_index;
  logic                 last_read;
  logic                 produces_output;

  // The first read is x[(L - (TAPS-1)) mod N]. L mod N is found by five
  // compare-and-subtract steps over two cycles, then stepped back TAPS-1 bins.
  function automatic logic [6:0] reduce(input logic [6:0] value, input logic [9:0] divisor, input int shift);
    logic [16:0] scaled;
    scaled = {7'd0, divisor} << shift;
    return ({10'd0, value} >= scaled) ? value - scaled[6:0] : value;
  endfunction

  function automatic logic [8:0] step_back(input logic [8:0] address, input logic [9:0] limit);
    return (address == 9'd0) ? 9'(limit - 10'd1) : address - 9'd1;
  endfunction

  function automatic logic [8:0] first_address(input logic [6:0] value, input logic [9:0] limit);
    logic [8:0] address;
    address = {2'b00, value};
    for (int t = 1; t < TAPS; t++) begin
      address = step_back(address, limit);
    end
    return address;
  endfunction

  always_ff @(posedge datapath_clock) begin
    if (prepare_step == 2'd0) begin
      remainder <= reduce(reduce(reduce(7'(lookahead), count, 4), count, 3), count, 2);
    end else if (prepare_step == 2'd1) begin
      remainder <= reduce(reduce(remainder, count, 1), count, 0);
    end
  end

  assign sum_read        = (state == READ) & ~phase;
  assign last_read       = (read_index == count + 10'(TAPS - 2));
  assign produces_output = (read_index >= 10'(TAPS - 1));
  assign read_done       = sum_read & last_read;
  assign done            = (state == FLUSH) & ~|output_track;
  assign busy            = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      prepare_step      <= 2'd0;
      read_index        <= 10'd0;
      sum_address       <= 9'd0;
      pass_source_bank  <= 1'b0;
      pass_scratch_bank <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state             <= PREPARE;
            prepare_step      <= 2'd0;
            read_index        <= 10'd0;
            pass_source_bank  <= source_bank;
            pass_scratch_bank <= scratch_bank;
          end
        end
        PREPARE: begin
          prepare_step <= prepare_step + 2'd1;
          if (prepare_step == 2'd2) begin
            sum_address <= first_address(remainder, count);
            state       <= READ;
          end
        end
        READ: begin
          if (sum_read) begin
            read_index  <= read_index + 10'd1;
            sum_address <= (10'(sum_address) == count - 10'd1) ? 9'd0 : sum_address + 9'd1;
            if (last_read) begin
              state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Stage tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_track   <= '0;
      output_track <= '0;
      gain_index   <= 9'd0;
      write_index  <= 9'd0;
    end else begin
      read_track   <= {read_track[1], sum_read};
      output_track <= {output_track[WRITE_STAGE-1:1], sum_read & produces_output};
      if (start) begin
        gain_index  <= 9'd0;
        write_index <= 9'd0;
      end else begin
        if (gain_read) begin
          gain_index <= gain_index + 9'd1;
        end
        if (scratch_write) begin
          write_index <= write_index + 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Normalization and delay line
  // ==========================================================================

  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;
  logic signed [17:0] sample_re;
  logic signed [17:0] sample_im;
  logic signed [17:0] delay_re [TAPS];
  logic signed [17:0] delay_im [TAPS];

  assign shifted_re = $signed(sum_data[63:32]) >>> normalize;
  assign shifted_im = $signed(sum_data[31:0]) >>> normalize;

  assign sample_re = (shifted_re[31:17] == {15{shifted_re[31]}}) ? shifted_re[17:0] : {shifted_re[31], {17{~shifted_re[31]}}};
  assign sample_im = (shifted_im[31:17] == {15{shifted_im[31]}}) ? shifted_im[17:0] : {shifted_im[31], {17{~shifted_im[31]}}};

  always_ff @(posedge datapath_clock) begin
    if (read_track[2]) begin
      delay_re[0] <= sample_re;
      delay_im[0] <= sample_im;
      for (int t = 1; t < TAPS; t++) begin
        delay_re[t] <= delay_re[t-1];
        delay_im[t] <= delay_im[t-1];
      end
    end
  end

  // ==========================================================================
  // FIR: each multiplier takes tap 2m in cycle 1 and tap 2m+1 in cycle 0
  // ==========================================================================

  logic signed [34:0] product_re [MULTIPLIERS];
  logic signed [34:0] product_im [MULTIPLIERS];
  logic signed [36:0] product_sum_re;
  logic signed [36:0] product_sum_im;
  logic signed [36:0] partial_re;
  logic signed [36:0] partial_im;
  logic signed [22:0] filtered_re;
  logic signed [22:0] filtered_im;

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    logic signed [17:0] x_re;
    logic signed [17:0] x_im;
    logic signed [15:0] h_re;
    logic signed [15:0] h_im;

    if (2 * m + 1 < TAPS) begin : g_pair
      assign x_re = phase ? delay_re[2*m] : delay_re[2*m+1];
      assign x_im = phase ? delay_im[2*m] : delay_im[2*m+1];
      assign h_re = phase ? tap_re[2*m]   : tap_re[2*m+1];
      assign h_im = phase ? tap_im[2*m]   : tap_im[2*m+1];
    end else begin : g_single
      assign x_re = delay_re[2*m];
      assign x_im = delay_im[2*m];
      assign h_re = phase ? tap_re[2*m] : 16'sd0;
      assign h_im = phase ? tap_im[2*m] : 16'sd0;
    end

    blc_complex_multiplier u_multiplier (
      .clk        (datapath_clock),
      .x_re       (x_re),
      .x_im       (x_im),
      .h_re       (h_re),
      .h_im       (h_im),
      .product_re (product_re[m]),
      .product_im (product_im[m])
    );
  end

  always_comb begin
    product_sum_re = '0;
    product_sum_im = '0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      product_sum_re = product_sum_re + 37'(product_re[m]);
      product_sum_im = product_sum_im + 37'(product_im[m]);
    end
  end

  // Accumulate over the slot, shift, then saturate
  always_ff @(posedge datapath_clock) begin
    if (!phase) begin
      partial_re <= product_sum_re;
      partial_im <= product_sum_im;
    end else begin
      filtered_re <= 23'((partial_re + product_sum_re) >>> 14);
      filtered_im <= 23'((partial_im + product_sum_im) >>> 14);
    end
  end

  logic signed [17:0] model_re;
  logic signed [17:0] model_im;

  always_ff @(posedge datapath_clock) begin
    model_re <= (filtered_re[22:17] == {6{filtered_re[22]}}) ? filtered_re[17:0] : {filtered_re[22], {17{~filtered_re[22]}}};
    model_im <= (filtered_im[22:17] == {6{filtered_im[22]}}) ? filtered_im[17:0] : {filtered_im[22], {17{~filtered_im[22]}}};
  end

  // ==========================================================================
  // Gain: I in cycle 1, Q in cycle 0
  // ==========================================================================

  logic signed [17:0] gain_operand;
  logic signed [15:0] gain_word;
  logic signed [19:0] gain_product;
  logic signed [17:0] gained;

  assign gain_read    = output_track[7];
  assign gain_address = gain_index;

  always_ff @(posedge datapath_clock) begin
    gain_operand <= phase ? model_re : model_im;
    if (phase) begin
      gain_word <= gain_data;
    end
    gain_product <= 20'(34'(gain_operand * gain_word) >>> 14);
    gained       <= (gain_product[19:17] == {3{gain_product[19]}}) ? gain_product[17:0] : {gain_product[19], {17{~gain_product[19]}}};
  end

  // ==========================================================================
  // Forward low-pass and scratch write
  // ==========================================================================

  logic signed [19:0] lowpass_state;
  logic signed [19:0] held_re;

  blc_lowpass u_lowpass (
    .clk            (datapath_clock),
    .coefficient    (lowpass),
    .sample         ({gained, 2'b00}),
    .multiply_valid (output_track[12] | output_track[13]),
    .add_valid      (output_track[13] | output_track[14]),
    .state          (lowpass_state)
  );

  always_ff @(posedge datapath_clock) begin
    if (!phase) begin
      held_re <= lowpass_state;
    end
  end

  assign scratch_write   = output_track[WRITE_STAGE];
  assign scratch_address = write_index;
  assign scratch_data    = {12'd0, held_re, 12'd0, lowpass_state};

endmodule
