// Two-stage sum of two non-negative tile floats, truncated to the significand width.
module fep_fp_add (
  input  logic                      align_clk,
  input  logic                      sum_clk,
  input  logic                      a_zero,
  input  logic [10:0]               a_exponent,
  input  logic [fep_pkg::SIG_W-1:0] a_significand,
  input  logic                      b_zero,
  input  logic [10:0]               b_exponent,
  input  logic [fep_pkg::SIG_W-1:0] b_significand,
  output logic                      s_zero,
  output logic [10:0]               s_exponent,
  output logic [fep_pkg::SIG_W-1:0] s_significand
);

  localparam int W = fep_pkg::SIG_W;
  localparam int SHIFT_W = $clog2(W);

  // ALIGN
  logic [11:0]        a_minus_b;
  logic [11:0]        b_minus_a;
  logic               b_larger;
  logic [11:0]        distance;
  logic [W-1:0]       smaller;
  logic [W-1:0]       smaller_aligned;
  logic [W-1:0]       larger_significand;
  logic [10:0]        larger_exponent;
  logic [10:0]        larger_exponent_carry;
  logic [W-1:0]       addend;
  logic               sum_zero;
  logic [10:0]        a_exponent_carry;
  logic [10:0]        b_exponent_carry;

  assign a_minus_b = {a_exponent[10], a_exponent} - {b_exponent[10], b_exponent};
  assign b_minus_a = {b_exponent[10], b_exponent} - {a_exponent[10], a_exponent};
  assign b_larger = a_zero | (!b_zero & a_minus_b[11]);
  assign distance = b_larger ? b_minus_a : a_minus_b;
  assign smaller = (a_zero | b_zero) ? '0 : (b_larger ? a_significand : b_significand);
  assign smaller_aligned = (distance >= 12'(W)) ? '0 : (smaller >> distance[SHIFT_W-1:0]);
  assign a_exponent_carry = a_exponent + 11'd1;
  assign b_exponent_carry = b_exponent + 11'd1;

  always_ff @(posedge align_clk) begin
    larger_significand <= b_larger ? b_significand : a_significand;
    larger_exponent <= b_larger ? b_exponent : a_exponent;
    larger_exponent_carry <= b_larger ? b_exponent_carry : a_exponent_carry;
    addend <= smaller_aligned;
    sum_zero <= a_zero & b_zero;
  end

  // ADD AND NORMALIZE
  // The larger operand sits on the result grid, so truncating the aligned
  // smaller one first gives the exactly truncated sum.
  logic [2*W-1:0] total;

  fep_prefix_adder u_adder (
    .a        ((2*W)'(larger_significand)),
    .b        ((2*W)'(addend)),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge sum_clk) begin
    s_zero <= sum_zero;
    s_exponent <= total[W] ? larger_exponent_carry : larger_exponent;
    s_significand <= total[W] ? total[W -: W] : total[W-1:0];
  end

endmodule
