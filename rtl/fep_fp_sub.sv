// Three-stage signed difference a - b of two positive tile floats.
module fep_fp_sub (
  input  logic                      align_clk,
  input  logic                      subtract_clk,
  input  logic                      normalize_clk,
  input  logic [10:0]               a_exponent,
  input  logic [fep_pkg::SIG_W-1:0] a_significand,
  input  logic [10:0]               b_exponent,
  input  logic [fep_pkg::SIG_W-1:0] b_significand,
  output logic                      d_negative,
  output logic                      d_zero,
  output logic [10:0]               d_exponent,
  output logic [fep_pkg::SIG_W-1:0] d_significand
);

  localparam int W = fep_pkg::SIG_W;
  localparam int GUARD = 2;
  localparam int D_W = W + GUARD;
  localparam int SHIFT_W = $clog2(D_W);

  // ALIGN
  logic [11:0]    a_minus_b;
  logic [11:0]    b_minus_a;
  logic           exponents_equal;
  logic           a_significand_ge;
  logic           b_larger;
  logic [11:0]    distance;
  logic [D_W-1:0] smaller;
  logic [D_W-1:0] smaller_aligned;
  logic [W-1:0]   larger_significand;
  logic [10:0]    larger_exponent;
  logic [D_W-1:0] subtrahend;
  logic           align_negative;

  assign a_minus_b = {a_exponent[10], a_exponent} - {b_exponent[10], b_exponent};
  assign b_minus_a = {b_exponent[10], b_exponent} - {a_exponent[10], a_exponent};
  assign exponents_equal = a_exponent == b_exponent;
  assign a_significand_ge = a_significand >= b_significand;
  assign b_larger = exponents_equal ? !a_significand_ge : a_minus_b[11];
  assign distance = b_larger ? b_minus_a : a_minus_b;
  assign smaller = {(b_larger ? a_significand : b_significand), GUARD'(0)};
  assign smaller_aligned = (distance >= 12'(D_W)) ? '0 : (smaller >> distance[SHIFT_W-1:0]);

  always_ff @(posedge align_clk) begin
    larger_significand <= b_larger ? b_significand : a_significand;
    larger_exponent <= b_larger ? b_exponent : a_exponent;
    subtrahend <= smaller_aligned;
    align_negative <= b_larger;
  end

  // SUBTRACT
  logic [2*W-1:0] remainder;
  logic [D_W-1:0] difference;
  logic [10:0]    difference_exponent;
  logic           difference_negative;

  fep_prefix_adder u_adder (
    .a        ((2*W)'({larger_significand, GUARD'(0)})),
    .b        ((2*W)'(~subtrahend)),
    .carry_in (1'b1),
    .sum      (remainder)
  );

  always_ff @(posedge subtract_clk) begin
    difference <= remainder[D_W-1:0];
    difference_exponent <= larger_exponent;
    difference_negative <= align_negative;
  end

  // NORMALIZE
  logic [4:0]     leading;
  logic           difference_zero;
  logic [D_W-1:0] normalized;

  fep_leading_zeros u_leading (
    .value    ({difference, (32 - D_W)'(0)}),
    .count    (leading),
    .all_zero (difference_zero)
  );

  assign normalized = difference << leading;

  always_ff @(posedge normalize_clk) begin
    d_negative <= difference_negative;
    d_zero <= difference_zero;
    d_exponent <= difference_exponent - 11'(leading);
    d_significand <= normalized[D_W-1 -: W];
  end

endmodule
