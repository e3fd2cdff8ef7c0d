// ============================================================================
// blc_sram_512x32.sv  Single-port 512x32 SRAM with registered read data
// ============================================================================

module blc_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        macro_read;
  logic        read_done;
  logic        read_clock;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // A_DOUT holds through writes and idle cycles, so the register loads only
  // in the cycle after a read.
  assign macro_read = enable & ~write & ~test_mode;

  always_ff @(posedge clk) begin
    read_done <= macro_read;
  end

  blc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  // The macro's clock-to-output leaves no room for logic before this register.
  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
