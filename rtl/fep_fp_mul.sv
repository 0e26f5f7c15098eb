// Two-stage product of two tile floats, truncated to the significand width.
module fep_fp_mul (
  input  logic                      compress_clk,
  input  logic                      sum_clk,
  input  logic                      a_zero,
  input  logic [10:0]               a_exponent,
  input  logic [fep_pkg::SIG_W-1:0] a_significand,
  input  logic                      b_zero,
  input  logic [10:0]               b_exponent,
  input  logic [fep_pkg::SIG_W-1:0] b_significand,
  output logic                      p_zero,
  output logic [10:0]               p_exponent,
  output logic [fep_pkg::SIG_W-1:0] p_significand
);

  localparam int W = fep_pkg::SIG_W;
  localparam int P = 2 * W;

  // COMPRESS
  logic [P-1:0]  array_sum;
  logic [P-1:0]  array_carry;
  logic [P-1:0]  partial_sum;
  logic [P-1:0]  partial_carry;
  logic [10:0]   exponent_sum;
  logic [10:0]   exponent_carry;
  logic          product_zero;

  fep_mul_array u_array (
    .a     (a_significand),
    .b     (b_significand),
    .sum   (array_sum),
    .carry (array_carry)
  );

  always_ff @(posedge compress_clk) begin
    partial_sum <= array_sum;
    partial_carry <= array_carry;
    exponent_sum <= a_exponent + b_exponent;
    exponent_carry <= a_exponent - ~b_exponent;   // a + b + 1
    product_zero <= a_zero | b_zero;
  end

  // ADD AND NORMALIZE
  // Both exponents are registered because synthesis folds an increment
  // selected by the top product bit into a slow carry chain behind the adder.
  logic [P-1:0] product;

  fep_prefix_adder u_adder (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

  always_ff @(posedge sum_clk) begin
    p_zero <= product_zero;
    p_exponent <= product[P-1] ? exponent_carry : exponent_sum;
    p_significand <= product[P-1] ? product[P-1 -: W] : product[P-2 -: W];
  end

endmodule
