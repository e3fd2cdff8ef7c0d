// ============================================================================
// blc_sram_unit_tb.sv  Cycle-by-cycle test of the three SRAM wrappers
// ============================================================================
`timescale 1ns/1ps

module blc_sram_unit_tb;

  logic clk;
  logic done_64;
  logic done_32;
  logic done_16;
  int   passed_64;
  int   passed_32;
  int   passed_16;
  int   failed_64;
  int   failed_32;
  int   failed_16;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // One port per wrapper, all on one clock
  // ==========================================================================
  blc_sram_unit_port #(.WIDTH(64)) u_port_64 (
    .clk    (clk),
    .done   (done_64),
    .passed (passed_64),
    .failed (failed_64)
  );

  blc_sram_unit_port #(.WIDTH(32)) u_port_32 (
    .clk    (clk),
    .done   (done_32),
    .passed (passed_32),
    .failed (failed_32)
  );

  blc_sram_unit_port #(.WIDTH(16)) u_port_16 (
    .clk    (clk),
    .done   (done_16),
    .passed (passed_16),
    .failed (failed_16)
  );

  // ==========================================================================
  // Result
  // ==========================================================================
  initial begin
    #1;
    wait (done_64 && done_32 && done_16);
    $display("%0d passed, %0d failed", passed_64 + passed_32 + passed_16,
             failed_64 + failed_32 + failed_16);
    $finish;
  end

  initial begin
    #1ms;
    $display("timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule

// ============================================================================
// Stimulus and checks for one wrapper
// ============================================================================
module blc_sram_unit_port #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int WORDS         = 512;
  localparam int RANDOM_CYCLES = 2000;
  localparam int TEST_CYCLES   = 64;
  localparam int MESSAGES      = 4;

  // --------------------------------------------------------------------------
  // Wrapper under test
  // --------------------------------------------------------------------------
  logic             test_mode;
  logic             scan_en;
  logic             enable;
  logic             write;
  logic [8:0]       address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] read_data;
  logic             read_clock;
  logic             macro_enable;
  logic             macro_write;
  logic             macro_read;
  logic [WIDTH-1:0] macro_data;

  generate
    if (WIDTH == 64) begin : wrapper
      blc_sram_512x64 dut (
        .clk        (clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );
      assign read_clock   = dut.read_clock;
      assign macro_enable = dut.u_macro.A_MEN;
      assign macro_write  = dut.u_macro.A_WEN;
      assign macro_read   = dut.u_macro.A_REN;
      assign macro_data   = dut.u_macro.A_DOUT;
    end else if (WIDTH == 32) begin : wrapper
      blc_sram_512x32 dut (
        .clk        (clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );
      assign read_clock   = dut.read_clock;
      assign macro_enable = dut.u_macro.A_MEN;
      assign macro_write  = dut.u_macro.A_WEN;
      assign macro_read   = dut.u_macro.A_REN;
      assign macro_data   = dut.u_macro.A_DOUT;
    end else begin : wrapper
      blc_sram_512x16 dut (
        .clk        (clk),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );
      assign read_clock   = dut.read_clock;
      assign macro_enable = dut.u_macro.A_MEN;
      assign macro_write  = dut.u_macro.A_WEN;
      assign macro_read   = dut.u_macro.A_REN;
      assign macro_data   = dut.u_macro.A_DOUT;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Checks and their counts
  // --------------------------------------------------------------------------
  localparam int MACRO_ENABLE  = 0;
  localparam int MACRO_ACCESS  = 1;
  localparam int READ_CLOCK    = 2;
  localparam int MACRO_DATA    = 3;
  localparam int READ_DATA     = 4;
  localparam int READ_HOLD     = 5;
  localparam int TEST_DISABLED = 6;
  localparam int TEST_CLOCK    = 7;
  localparam int CHECKS        = 8;

  int checked [CHECKS];
  int errors  [CHECKS];
  int messages;

  function automatic string check_name(input int index);
    case (index)
      MACRO_ENABLE:  return "macro_enable";
      MACRO_ACCESS:  return "macro_access";
      READ_CLOCK:    return "read_clock";
      MACRO_DATA:    return "macro_data";
      READ_DATA:     return "read_data";
      READ_HOLD:     return "read_hold";
      TEST_DISABLED: return "test_mode_disabled";
      default:       return "test_mode_clock";
    endcase
  endfunction

  task automatic note(input int index, input bit good, input string detail);
    checked[index]++;
    if (!good) begin
      errors[index]++;
      if (messages < MESSAGES)
        $display("ERROR 512x%0d %s at %0t: %s", WIDTH, check_name(index), $time, detail);
      messages++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Read clock edges in each cycle
  // --------------------------------------------------------------------------
  int clock_edges;

  always @(posedge read_clock)
    clock_edges++;

  // --------------------------------------------------------------------------
  // Reference memory and the previous cycle's request
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] memory [WORDS];
  bit               checking;
  bit               last_read;
  logic [WIDTH-1:0] last_macro_data;
  logic [WIDTH-1:0] last_read_data;
  int               seed;
  int               state;
  int               reads;
  int               writes;
  int               idles;

  // The inputs in place at this negative edge were those of the rising edge
  // just passed, so every check of that edge runs before new inputs go out.
  task automatic check_edge();
    bit functional_read;
    bit functional_write;
    bit expected_edges;

    functional_read  = enable & ~write & ~test_mode;
    functional_write = enable & write & ~test_mode;
    expected_edges   = last_read | scan_en;

    // Macro pins
    if (test_mode) begin
      note(TEST_DISABLED, macro_enable === 1'b0,
           $sformatf("A_MEN %b with test_mode high", macro_enable));
    end else begin
      note(MACRO_ENABLE, macro_enable === enable,
           $sformatf("A_MEN %b for enable %b", macro_enable, enable));
      if (enable)
        note(MACRO_ACCESS, macro_write === write && macro_read === ~write,
             $sformatf("A_WEN %b A_REN %b for write %b", macro_write, macro_read, write));
    end

    // Read register clock
    note(test_mode ? TEST_CLOCK : READ_CLOCK, clock_edges == int'(expected_edges),
         $sformatf("%0d read clock edges, %0d expected", clock_edges, expected_edges));

    // Macro data of a read
    if (functional_read)
      note(MACRO_DATA, macro_data === memory[address],
           $sformatf("A_DOUT %h after a read of %0d, %h expected", macro_data, address,
                     memory[address]));

    // Read register
    if (last_read)
      note(READ_DATA, read_data === last_macro_data,
           $sformatf("read_data %h, macro data of the read %h", read_data, last_macro_data));
    else if (!scan_en)
      note(READ_HOLD, read_data === last_read_data,
           $sformatf("read_data %h changed from %h without a read", read_data, last_read_data));

    // Reference memory
    if (functional_write)
      memory[address] = write_data;
    reads  += int'(functional_read);
    writes += int'(functional_write);
    idles  += int'(!enable);

    last_read       = functional_read;
    last_macro_data = macro_data;
    last_read_data  = read_data;
  endtask

  // One cycle: check the edge just passed, then present the next request
  logic next_test_mode;
  logic next_scan_en;

  task automatic cycle(input logic cycle_enable, input logic cycle_write,
                       input logic [8:0] cycle_address, input logic [WIDTH-1:0] cycle_data);
    @(negedge clk);
    if (checking)
      check_edge();
    clock_edges = 0;
    test_mode   = next_test_mode;
    scan_en     = next_scan_en;
    enable      = cycle_enable;
    write       = cycle_write;
    address     = cycle_address;
    write_data  = cycle_data;
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [63:0] word;
    word = {$random(state), $random(state)};
    return word[WIDTH-1:0];
  endfunction

  function automatic logic [8:0] random_address();
    return 9'($unsigned($random(state)));
  endfunction

  task automatic read(input logic [8:0] read_address);
    cycle(1'b1, 1'b0, read_address, random_word());
  endtask

  task automatic write_word(input logic [8:0] write_address);
    cycle(1'b1, 1'b1, write_address, random_word());
  endtask

  // Idle cycles drive random write, address and data, which must not reach the macro
  task automatic idle(input int cycles);
    repeat (cycles)
      cycle(1'b0, 1'($random(state)), random_address(), random_word());
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic [8:0] base;
  logic [8:0] pick;
  int         choice;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state          = seed * 3 + WIDTH;
    done           = 1'b0;
    passed         = 0;
    failed         = 0;
    messages       = 0;
    reads          = 0;
    writes         = 0;
    idles          = 0;
    checking       = 1'b0;
    last_read      = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    next_test_mode = 1'b0;
    next_scan_en   = 1'b0;
    enable         = 1'b0;
    write          = 1'b0;
    address        = 9'd0;
    write_data     = '0;
    for (int i = 0; i < CHECKS; i++) begin
      checked[i] = 0;
      errors[i]  = 0;
    end

    // Settle the read gate, whose latch starts unknown
    idle(3);
    last_read_data = read_data;
    checking       = 1'b1;

    // Fill
    for (int a = 0; a < WORDS; a++)
      write_word(9'(a));

    // Read after write
    for (int i = 0; i < 8; i++) begin
      base = random_address();
      write_word(base);
      read(base);
    end

    // Write after read
    for (int i = 0; i < 8; i++) begin
      base = random_address();
      read(base);
      write_word(base);
      read(base);
    end

    // Reads in a row
    base = random_address();
    for (int i = 0; i < 16; i++)
      read(base + 9'(i));

    // Writes in a row, then reads of them
    base = random_address();
    for (int i = 0; i < 8; i++)
      write_word(base + 9'(i));
    for (int i = 0; i < 8; i++)
      read(base + 9'(i));

    // Idle gaps after reads and writes
    for (int gap = 1; gap <= 4; gap++) begin
      base = random_address();
      read(base);
      idle(gap);
      read(base + 9'd1);
      write_word(base);
      idle(gap);
      read(base);
      idle(gap);
    end

    // Reads and writes alternating
    base = random_address();
    for (int i = 0; i < 16; i++) begin
      write_word(base + 9'(i % 4));
      read(base + 9'(i % 4));
    end

    // Random mix, half of it on eight words so that accesses meet on one address
    base = random_address();
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      choice = $unsigned($random(state)) % 10;
      if ($random(state) & 1)
        pick = base + 9'($unsigned($random(state)) % 8);
      else
        pick = random_address();
      if (choice < 4)
        read(pick);
      else if (choice < 7)
        write_word(pick);
      else
        idle(1);
    end
    idle(2);

    // Capture, then shift: the macro stays disabled
    next_test_mode = 1'b1;
    for (int i = 0; i < TEST_CYCLES; i++)
      cycle(1'($random(state)), 1'($random(state)), random_address(), random_word());
    next_scan_en = 1'b1;
    for (int i = 0; i < TEST_CYCLES; i++)
      cycle(1'($random(state)), 1'($random(state)), random_address(), random_word());
    next_scan_en   = 1'b0;
    next_test_mode = 1'b0;
    idle(2);

    // Contents kept through test mode
    for (int a = 0; a < WORDS; a++)
      read(9'(a));
    idle(3);

    // Report
    $display("COUNT 512x%0d %0d reads, %0d writes, %0d idle cycles", WIDTH, reads, writes, idles);
    for (int i = 0; i < CHECKS; i++) begin
      if (errors[i] == 0 && checked[i] > 0) begin
        passed++;
        $display("CHECK 512x%0d %s PASS (%0d cycles)", WIDTH, check_name(i), checked[i]);
      end else begin
        failed++;
        $display("CHECK 512x%0d %s FAIL (%0d of %0d cycles)", WIDTH, check_name(i), errors[i],
                 checked[i]);
      end
    end
    done = 1'b1;
  end

endmodule
