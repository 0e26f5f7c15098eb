// Two-stage conversion of a signed tile float to Q32.32, truncated toward zero and saturated.
module fep_fp_to_fixed (
  input  logic                      shift_clk,
  input  logic                      sign_clk,
  input  logic                      negative,
  input  logic                      zero,
  input  logic                      saturate_positive,   // divisor was zero
  input  logic [10:0]               exponent,
  input  logic [fep_pkg::SIG_W-1:0] significand,
  output logic [63:0]               fixed
);

  localparam int W = fep_pkg::SIG_W;
  localparam logic [63:0] LARGEST = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] SMALLEST = 64'h8000_0000_0000_0001;

  // SHIFT
  // Exponents from -32 to 31 share their upper bits. Within that range
  // e + 32 is the low six bits with the sixth inverted, so no adder is needed.
  logic            in_range;
  logic            too_large;
  logic            too_small;
  logic [5:0]      offset;
  logic [W+62:0]   shifted;
  logic [62:0]     magnitude;
  logic            magnitude_negative;
  logic            force_zero;
  logic            force_largest;
  logic            force_smallest;

  assign in_range = (exponent[10:5] == 6'b000000) | (exponent[10:5] == 6'b111111);
  assign too_large = (!exponent[10] & !in_range) | (exponent == 11'd31);
  assign too_small = exponent[10] & !in_range;
  assign offset = {~exponent[5], exponent[4:0]};
  assign shifted = (W+63)'(significand) << offset;

  always_ff @(posedge shift_clk) begin
    magnitude <= shifted[W-1 +: 63];
    magnitude_negative <= negative;
    force_zero <= !saturate_positive & (zero | too_small);
    force_largest <= saturate_positive | (!zero & too_large & !negative);
    force_smallest <= !saturate_positive & !zero & too_large & negative;
  end

  // SIGN AND SATURATE
  // The negation inverts every bit above the lowest set bit. The prefix OR
  // that finds those bits is written as a log-depth tree, because synthesis
  // maps an increment to a ripple chain of half adders.
  logic [62:0] set_at_or_below;
  logic [63:0] negated;

  always_comb begin
    set_at_or_below = magnitude;
    for (int span = 1; span < 63; span = span * 2) begin
      set_at_or_below = set_at_or_below | (set_at_or_below << span);
    end
  end

  assign negated = {set_at_or_below[62], magnitude ^ {set_at_or_below[61:0], 1'b0}};

  always_ff @(posedge sign_clk) begin
    if (force_largest) begin
      fixed <= LARGEST;
    end else if (force_smallest) begin
      fixed <= SMALLEST;
    end else if (force_zero) begin
      fixed <= '0;
    end else if (magnitude_negative) begin
      fixed <= negated;
    end else begin
      fixed <= {1'b0, magnitude};
    end
  end

endmodule
