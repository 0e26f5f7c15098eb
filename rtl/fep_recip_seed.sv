// Reciprocal seed table, indexed by the top seven fraction bits of the divisor.
module fep_recip_seed (
  input  logic [6:0]                index,
  output logic [fep_pkg::SIG_W-2:0] seed    // fraction below the leading one
);

  localparam int W = fep_pkg::SIG_W;

  logic [W-2:0] entries [128];

  // Entry i is 1 / (1 + (2i + 1) / 256), the reciprocal of its interval's
  // midpoint, as a significand of W bits with weight 2^-1 on the leading one.
  for (genvar i = 0; i < 128; i++) begin : g_entry
    localparam int RECIPROCAL = (1 << (W + 8)) / (257 + 2 * i);
    assign entries[i] = RECIPROCAL[W-2:0];
  end

  assign seed = entries[index];

endmodule
