// Kogge-Stone adder of the product width, used for every wide sum in the window datapath.
module fep_prefix_adder (
  input  logic [2*fep_pkg::SIG_W-1:0] a,
  input  logic [2*fep_pkg::SIG_W-1:0] b,
  input  logic                        carry_in,
  output logic [2*fep_pkg::SIG_W-1:0] sum
);

  localparam int P = 2 * fep_pkg::SIG_W;

  // The prefix tree is written out because synthesis maps a plain sum of
  // this width to a chain that does not fit the cycle.
  logic [P-1:0] propagate_bits;
  logic [P-1:0] group_generate;
  logic [P-1:0] group_propagate;

  always_comb begin
    propagate_bits = a ^ b;
    group_generate = (a & b) | (propagate_bits & P'(carry_in));
    group_propagate = propagate_bits;
    for (int span = 1; span < P; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & ((group_propagate << span) | ((P'(1) << span) - P'(1)));
    end
  end

  assign sum = propagate_bits ^ {group_generate[P-2:0], carry_in};

endmodule
