// ============================================================================
// blc_async_fifo.sv  Gray-pointer asynchronous FIFO with gated rows
// ============================================================================

module blc_async_fifo #(
  parameter int WIDTH        = 33,
  parameter int DEPTH        = 16,
  parameter int WRITE_STAGES = 2,
  parameter int READ_STAGES  = 2
) (
  input  logic                   write_clk,
  input  logic                   write_reset_n,
  input  logic                   write_clear,
  input  logic                   scan_en,
  input  logic                   write_push,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_ready,
  output logic [$clog2(DEPTH):0] write_position,
  output logic [$clog2(DEPTH):0] read_position_seen,

  input  logic                   read_clk,
  input  logic                   read_reset_n,
  input  logic                   read_clear,
  input  logic                   read_pop,
  output logic                   read_valid,
  output logic                   read_more,
  output logic [WIDTH-1:0]       read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [POINTER_BITS-1:0] write_pointer_seen_binary;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] full_pattern;
  logic                    write_accept;
  logic                    read_accept;
  logic [DEPTH-1:0]        row_enable;
  logic [WIDTH-1:0]        row_words [DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign full_pattern       = {~read_pointer_seen[POINTER_BITS-1:POINTER_BITS-2],
                               read_pointer_seen[POINTER_BITS-3:0]};
  assign write_ready        = (write_pointer_gray != full_pattern) & ~write_clear;
  assign write_accept       = write_push & write_ready;
  assign write_pointer_next = write_pointer + 1'b1;
  assign write_position     = write_pointer;

  // Read position as the write side sees it
  always_comb begin
    read_position_seen[POINTER_BITS-1] = read_pointer_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      read_position_seen[bit_index] = read_position_seen[bit_index+1] ^ read_pointer_seen[bit_index];
  end

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write_clear) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write_accept) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  blc_sync #(
    .STAGES (WRITE_STAGES),
    .WIDTH  (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .reset_n (write_reset_n),
    .d       (read_pointer_gray),
    .q       (read_pointer_seen)
  );

  // --------------------------------------------------------------------------
  // Rows, each on its own clock gate
  // --------------------------------------------------------------------------

  assign row_enable = write_accept ? DEPTH'(1) << write_pointer[ADDRESS_BITS-1:0] : '0;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clock;
    logic [WIDTH-1:0] word;

    blc_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (row_enable[row]),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock)
      word <= write_data;

    assign row_words[row] = word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  blc_sync #(
    .STAGES (READ_STAGES),
    .WIDTH  (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .reset_n (read_reset_n),
    .d       (write_pointer_gray),
    .q       (write_pointer_seen)
  );

  // A row is read only after its pointer has crossed, so the word is stable.
  assign read_valid        = (read_pointer_gray != write_pointer_seen) & ~read_clear;

  // At least one word behind the head
  always_comb begin
    write_pointer_seen_binary[POINTER_BITS-1] = write_pointer_seen[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      write_pointer_seen_binary[bit_index] = write_pointer_seen_binary[bit_index+1] ^ write_pointer_seen[bit_index];
  end

  assign read_more = ((write_pointer_seen_binary - read_pointer) > POINTER_BITS'(1)) & ~read_clear;
  assign read_data         = row_words[read_pointer[ADDRESS_BITS-1:0]];
  assign read_accept       = read_pop & read_valid;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_clear) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_accept) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
