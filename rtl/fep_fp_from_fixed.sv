// Normalizes an unsigned Q16.16 value into the tile's float format.
module fep_fp_from_fixed (
  input  logic [31:0]              value,
  output logic                     zero,
  output logic [10:0]              exponent,
  output logic [fep_pkg::SIG_W-1:0] significand
);

  localparam int W = fep_pkg::SIG_W;
  localparam int EXP_W = 11;

  logic [4:0]  leading;
  logic [31:0] normalized;

  fep_leading_zeros u_leading (
    .value    (value),
    .count    (leading),
    .all_zero (zero)
  );

  assign normalized = value << leading;
  assign significand = normalized[31 -: W];
  // 15 - leading, which is leading with its low four bits inverted, read as
  // a signed five-bit number
  assign exponent = {{(EXP_W-4){leading[4]}}, ~leading[3:0]};

endmodule
