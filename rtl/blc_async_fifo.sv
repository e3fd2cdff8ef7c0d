// ============================================================================
// blc_async_fifo.sv  Gray-pointer asynchronous FIFO with gated rows
// ============================================================================

module blc_async_fifo #(
  parameter int WIDTH        = 33,
  parameter int DEPTH        = 16,
  parameter int WRITE_STAGES = 2,
  parameter int READ_STAGES  = 2,
  parameter bit REBASE       = 1'b0
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write_clear,
  input  logic             scan_en,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_drop_at_clear,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic             read_more,
  output logic [WIDTH-1:0] read_data,
  output logic             read_dropped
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
  logic [ADDRESS_BITS-1:0] row_base;
  logic [ADDRESS_BITS-1:0] read_base;
  logic                    write_accept;
  logic                    read_accept;
  logic [DEPTH-1:0]        row_enable;
  logic [DEPTH-1:0]        row_drop_at_clear;
  logic [DEPTH-1:0]        row_dropped;
  logic [WIDTH-1:0]        row_words [DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign full_pattern       = {~read_pointer_seen[POINTER_BITS-1:POINTER_BITS-2],
                               read_pointer_seen[POINTER_BITS-3:0]};
  assign write_accept       = write_push & write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  blc_sync #(
    .STAGES (WRITE_STAGES),
    .WIDTH  (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .reset_n (write_reset_n),
    .d       (read_pointer_gray),
    .q       (read_pointer_seen)
  );

  if (!REBASE) begin : g_clear

    // A clear empties the queue on both sides
    assign write_ready       = (write_pointer_gray != full_pattern) & ~write_clear;
    assign row_base          = '0;
    assign row_drop_at_clear = '0;
    assign row_dropped       = '0;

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

  end else begin : g_rebase

    // A clear keeps every entry that the read side may not have taken. The
    // read side restarts at pointer zero, so the write side renumbers its
    // entries from the oldest one that it has not seen taken, and a row
    // base keeps each entry in its row. The read position is taken two
    // cycles after its synchronizer and held from the clear on, so that the
    // renumbering never reads a pointer that the read side's reset is
    // clearing, and an entry counts as taken only a cycle after the read
    // side's pop. The renumbering falls in the clear's second cycle, while
    // the read side is still in reset.
    logic [POINTER_BITS-1:0] read_position_seen;
    logic [POINTER_BITS-1:0] read_position_late [2];
    logic [POINTER_BITS-1:0] read_position_held;
    logic [POINTER_BITS-1:0] write_pointer_rebased;
    logic                    clear_seen;
    logic                    renumber;

    always_comb begin
      read_position_seen[POINTER_BITS-1] = read_pointer_seen[POINTER_BITS-1];
      for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
        read_position_seen[bit_index] = read_position_seen[bit_index+1] ^ read_pointer_seen[bit_index];
    end

    assign write_ready           = (write_pointer - read_position_held) != POINTER_BITS'(DEPTH);
    assign write_pointer_rebased = (write_accept ? write_pointer_next : write_pointer) - read_position_held;
    assign renumber              = write_clear & ~clear_seen;

    always_ff @(posedge write_clk or negedge write_reset_n) begin
      if (!write_reset_n) begin
        read_position_late[0] <= '0;
        read_position_late[1] <= '0;
        read_position_held    <= '0;
        clear_seen            <= 1'b0;
        row_base              <= '0;
        write_pointer         <= '0;
        write_pointer_gray    <= '0;
      end else begin
        read_position_late[0] <= read_position_seen;
        read_position_late[1] <= read_position_late[0];
        clear_seen            <= write_clear;
        if (renumber) begin
          read_position_held <= '0;
          row_base           <= row_base + read_position_held[ADDRESS_BITS-1:0];
          write_pointer      <= write_pointer_rebased;
          write_pointer_gray <= write_pointer_rebased ^ (write_pointer_rebased >> 1);
        end else begin
          if (!write_clear)
            read_position_held <= read_position_late[1];
          if (write_accept) begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
          end
        end
      end
    end

    // Entries pushed with write_drop_at_clear are dropped if a clear keeps
    // them: the read side pops them with read_dropped set. Rows are marked
    // in the renumbering cycle, while the read side is still in reset, and
    // a later push into a row unmarks it. A push in the renumbering cycle
    // itself is kept, so its own mark decides.
    always_ff @(posedge write_clk or negedge write_reset_n) begin
      if (!write_reset_n) begin
        row_drop_at_clear <= '0;
        row_dropped       <= '0;
      end else begin
        for (int row = 0; row < DEPTH; row++) begin
          if (row_enable[row]) begin
            row_drop_at_clear[row] <= write_drop_at_clear;
            row_dropped[row]       <= renumber & write_drop_at_clear;
          end else if (renumber) begin
            row_dropped[row]       <= row_drop_at_clear[row];
          end
        end
      end
    end

  end

  // --------------------------------------------------------------------------
  // Rows, each on its own clock gate
  // --------------------------------------------------------------------------

  assign row_enable = write_accept ? DEPTH'(1) << ADDRESS_BITS'(write_pointer[ADDRESS_BITS-1:0] + row_base) : '0;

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
  assign read_data         = row_words[ADDRESS_BITS'(read_pointer[ADDRESS_BITS-1:0] + read_base)];
  assign read_dropped      = row_dropped[ADDRESS_BITS'(read_pointer[ADDRESS_BITS-1:0] + read_base)];
  assign read_accept       = read_pop & read_valid;
  assign read_pointer_next = read_pointer + 1'b1;

  // Row base of the read side. It is loaded from the write side's only
  // while the read side cannot pop, in its first cycle after a reset and
  // during a clear, when the write side's base is stable. A pop in the
  // cycles before the clear of a write-side reset arrives still finds its
  // entry's row.
  if (!REBASE) begin : g_read_base
    assign read_base = '0;
  end else begin : g_read_base
    logic read_base_loaded;

    always_ff @(posedge read_clk or negedge read_reset_n) begin
      if (!read_reset_n) begin
        read_base        <= '0;
        read_base_loaded <= 1'b0;
      end else begin
        read_base_loaded <= 1'b1;
        if (read_clear || !read_base_loaded)
          read_base <= row_base;
      end
    end
  end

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
