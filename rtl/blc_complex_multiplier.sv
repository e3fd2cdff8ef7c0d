// ============================================================================
// blc_complex_multiplier.sv  Pipelined 18x16 complex product, three stages
// ============================================================================

module blc_complex_multiplier (
  input  logic               clk,
  input  logic signed [17:0] x_re,
  input  logic signed [17:0] x_im,
  input  logic signed [15:0] h_re,
  input  logic signed [15:0] h_im,
  output logic signed [34:0] product_re,
  output logic signed [34:0] product_im
);

  logic signed [17:0] x_re_reg;
  logic signed [17:0] x_im_reg;
  logic signed [15:0] h_re_reg;
  logic signed [15:0] h_im_reg;
  logic signed [33:0] re_re;
  logic signed [33:0] im_im;
  logic signed [33:0] re_im;
  logic signed [33:0] im_re;

  // Operands
  always_ff @(posedge clk) begin
    x_re_reg <= x_re;
    x_im_reg <= x_im;
    h_re_reg <= h_re;
    h_im_reg <= h_im;
  end

  // Real products
  always_ff @(posedge clk) begin
    re_re <= x_re_reg * h_re_reg;
    im_im <= x_im_reg * h_im_reg;
    re_im <= x_re_reg * h_im_reg;
    im_re <= x_im_reg * h_re_reg;
  end

  // Complex sums
  always_ff @(posedge clk) begin
    product_re <= 35'(re_re) - 35'(im_im);
    product_im <= 35'(re_im) + 35'(im_re);
  end

endmodule
