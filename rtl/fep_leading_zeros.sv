// Leading-zero count of a 32-bit word, by a tree of pairwise merges.
module fep_leading_zeros (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        all_zero
);

  logic       found [6][32];
  logic [4:0] zeros [6][32];

  always_comb begin
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < 32; node++) begin
        found[level][node] = 1'b0;
        zeros[level][node] = '0;
      end
    end

    for (int node = 0; node < 32; node++) begin
      found[0][node] = value[node];
    end

    // A node's count is its upper half's, or half its width plus the lower half's
    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        found[level][node] = found[level-1][2*node+1] | found[level-1][2*node];
        zeros[level][node] = found[level-1][2*node+1] ? zeros[level-1][2*node+1] : (zeros[level-1][2*node] | 5'(1 << (level - 1)));
      end
    end
  end

  assign count = zeros[5][0];
  assign all_zero = !found[5][0];

endmodule
