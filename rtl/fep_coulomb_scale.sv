// Coulomb scaling of one interval total: three chunk steps, each a Booth multiply-add in two stages.
module fep_coulomb_scale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  multiply,     // one-hot, first stage of chunk step 0, 1 or 2
  input  logic [2:0]  accumulate,   // one-hot, second stage, one cycle later
  input  logic [31:0] scale,        // S_l or S_h, Q2.30
  input  logic [63:0] coulomb,      // C(k), Q44.20
  input  logic [63:0] base,         // sum of the tile bank entries, Q32.32
  output logic [63:0] total         // base + (coulomb * scale) >>> 18
);

  // C * S is built as X2 * 2^44 + X1 * 2^22 + X0 times S, with X0 and X1
  // the unsigned 22-bit chunks of C and X2 its signed top 20 bits. Step j
  // adds S * Xj, the bits of base << 18 that fall in its chunk and the
  // carry of step j-1, and keeps the 22 bits that are final. Only bits
  // 81:18 of the sum leave, so the low 18 bits serve as carry alone. All
  // step arithmetic is modulo 2^56, which holds every step value.

  localparam int W = 56;
  localparam int DIGITS = 12;
  localparam int ROWS = DIGITS + 2;

  // Each Booth row keeps its sign bit inverted, so the sign extension of
  // all rows folds into this constant, -sum(2^(32 + 2i)) modulo 2^56.
  localparam logic [W-1:0] SIGN_FIX = 56'hAA_AAAB_0000_0000;

  logic [22:0]  chunk;
  logic [W-1:0] base_row;
  logic [23:0]  digits_in;
  logic [W-1:0] rows [ROWS];
  logic [W-1:0] level1 [10];
  logic [W-1:0] level2 [7];
  logic [W-1:0] level3 [5];
  logic [W-1:0] level4 [4];
  logic [W-1:0] level5 [3];
  logic [W-1:0] level6 [2];
  logic [W-1:0] partial_sum;
  logic [W-1:0] partial_carry;
  logic [W-1:0] carry_in;
  logic [W-1:0] step_sum;
  logic [33:0]  carry;
  logic [3:0]   total_low;
  logic [21:0]  total_middle;
  logic [37:0]  total_high;
  logic         partial_clk;
  logic         carry_clk;
  logic [2:0]   total_clk;

  // OPERANDS
  always_comb begin
    chunk = {1'b0, coulomb[21:0]};
    base_row = {34'd0, base[3:0], 18'd0};
    if (multiply[1]) begin
      chunk = {1'b0, coulomb[43:22]};
      base_row = {34'd0, base[25:4]};
    end else if (multiply[2]) begin
      chunk = {{3{coulomb[63]}}, coulomb[63:44]};
      base_row = {18'd0, base[63:26]};
    end
  end

  // BOOTH ROWS
  assign digits_in = {chunk[22], chunk};

  always_comb begin
    logic [32:0] magnitude;
    logic [32:0] row;
    logic        low_bit;
    logic        negative;
    logic        one;
    logic        two;
    logic [W-1:0] fix_row;

    fix_row = SIGN_FIX;
    for (int i = 0; i < DIGITS; i++) begin
      low_bit = (i == 0) ? 1'b0 : digits_in[2*i-1];
      negative = digits_in[2*i+1] && !(digits_in[2*i] && low_bit);
      one = digits_in[2*i] ^ low_bit;
      two = (digits_in[2*i+1] && !digits_in[2*i] && !low_bit) || (!digits_in[2*i+1] && digits_in[2*i] && low_bit);
      magnitude = one ? {scale[31], scale} : (two ? {scale, 1'b0} : 33'd0);
      row = negative ? ~magnitude : magnitude;
      rows[i] = W'({~row[32], row[31:0]}) << (2 * i);
      fix_row[2*i] = negative;
    end
    rows[DIGITS] = fix_row;
    rows[DIGITS+1] = base_row;
  end

  // CARRY-SAVE TREE
  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
  assign level1[8] = rows[12];
  assign level1[9] = rows[13];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
  assign level2[6] = level1[9];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign level3[4] = level2[6];

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

  // FIRST STAGE REGISTER
  fep_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (multiply != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_sum <= level6[0];
    partial_carry <= level6[1];
  end

  // SECOND STAGE
  assign carry_in = accumulate[0] ? '0 : {{(W - 34){carry[33]}}, carry};
  assign step_sum = partial_sum + partial_carry + carry_in;

  fep_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (accumulate[0] || accumulate[1]),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= step_sum[55:22];
  end

  // RESULT BITS
  for (genvar j = 0; j < 3; j++) begin : g_total_gate
    fep_clock_gate u_total_gate (
      .clk       (clk),
      .enable    (accumulate[j]),
      .scan_en   (scan_en),
      .gated_clk (total_clk[j])
    );
  end

  always_ff @(posedge total_clk[0]) begin
    total_low <= step_sum[21:18];
  end

  always_ff @(posedge total_clk[1]) begin
    total_middle <= step_sum[21:0];
  end

  always_ff @(posedge total_clk[2]) begin
    total_high <= step_sum[37:0];
  end

  assign total = {total_high, total_middle, total_low};

endmodule
