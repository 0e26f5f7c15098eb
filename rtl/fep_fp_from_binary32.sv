// Unpacks a non-negative binary32 field into the tile's float format.
module fep_fp_from_binary32 (
  input  logic [7:0]               biased_exponent,
  input  logic [fep_pkg::SIG_W-2:0] fraction,         // top fraction bits
  output logic                     zero,
  output logic [10:0]              exponent,
  output logic [fep_pkg::SIG_W-1:0] significand
);

  localparam int EXP_W = 11;

  assign zero = biased_exponent == 8'd0;
  assign exponent = EXP_W'(biased_exponent) - EXP_W'(127);
  assign significand = {1'b1, fraction};

endmodule
