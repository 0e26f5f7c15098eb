// Carry-save array multiplier for two significands, reduced to two rows.
module fep_mul_array (
  input  logic [fep_pkg::SIG_W-1:0]   a,
  input  logic [fep_pkg::SIG_W-1:0]   b,
  output logic [2*fep_pkg::SIG_W-1:0] sum,
  output logic [2*fep_pkg::SIG_W-1:0] carry
);

  localparam int W = fep_pkg::SIG_W;
  localparam int P = 2 * W;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int level);
    int rows;
    rows = W;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int levels_needed();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [P-1:0] row [LEVELS+1][W];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int r = 0; r < W; r++) begin
        row[level][r] = '0;
      end
    end

    // PARTIAL PRODUCTS
    for (int r = 0; r < W; r++) begin
      row[0][r] = b[r] ? (P'(a) << r) : '0;
    end

    // COMPRESSION
    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < rows_after(level) / 3; g++) begin
        row[level+1][2*g] = row[level][3*g] ^ row[level][3*g+1] ^ row[level][3*g+2];
        row[level+1][2*g+1] = ((row[level][3*g] & row[level][3*g+1]) | (row[level][3*g] & row[level][3*g+2]) | (row[level][3*g+1] & row[level][3*g+2])) << 1;
      end
      for (int r = 3 * (rows_after(level) / 3); r < rows_after(level); r++) begin
        row[level+1][r-rows_after(level)/3] = row[level][r];
      end
    end
  end

  assign sum = row[LEVELS][0];
  assign carry = row[LEVELS][1];

endmodule
