// Coulomb scaling of one interval total in three Booth multiply steps.
module fep_coulomb_scale (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  multiply,      // one-hot, Booth tree of chunk step 0, 1 or 2
  input  logic [2:0]  accumulate,    // one-hot, accumulation of that step, one cycle later
  input  logic        close,         // top bits complete, copy them for the delta
  input  logic [31:0] scale,         // S_l or S_h, Q2.30
  input  logic [63:0] coulomb,       // C(k), Q44.20
  input  logic [63:0] base_sum,      // tile bank entries, carry-save pair, Q32.32
  input  logic [63:0] base_carry,
  output logic [63:0] total,         // base + (coulomb * scale) >>> 18, complete while close is 1
  output logic [15:0] total_top      // total[63:48], held from the cycle after close
);

  // The sum is formed in an 82-bit frame, because only bits 81:18 of
  // C * S + (base << 18) leave. C is cut into the unsigned chunks
  // X0 = C[21:0] and X1 = C[43:22] and the signed X2 = C[63:44], and step j
  // adds S * Xj at bit 22j. The running sum stays in carry-save form. Each
  // step resolves only the 22 bits that no later step touches and passes a
  // single carry on, so no long carry chain closes the loop.

  localparam int W = 82;
  localparam int DIGITS = 12;

  // Each Booth row keeps its sign bit inverted, so the sign extension of
  // all rows folds into this constant, -sum(2^(32 + 2i)) modulo 2^82.
  localparam logic [W-1:0] SIGN_FIX = 82'h3_FFFF_FFAA_AAAB_0000_0000;

  logic [22:0]  chunk;
  logic [23:0]  digits_in;
  logic [W-1:0] rows [DIGITS + 1];
  logic [W-1:0] level1 [9];
  logic [W-1:0] level2 [6];
  logic [W-1:0] level3 [4];
  logic [W-1:0] level4 [3];
  logic [W-1:0] level5 [2];
  logic [W-1:0] product_sum;
  logic [W-1:0] product_carry;
  logic [W-1:0] add_a;
  logic [W-1:0] add_b;
  logic [W-1:0] merge_sum;
  logic [W-1:0] merge_carry;
  logic [W-1:0] running_sum_in;
  logic [W-1:0] running_carry_in;
  logic [59:0]  running_sum;
  logic [59:0]  running_carry;
  logic         carry_out;
  logic         carry_in;
  logic [23:0]  resolved_wide;
  logic [22:0]  resolved;
  logic [16:0]  top_wide;
  logic [15:0]  top;
  logic [3:0]   total_low;
  logic [21:0]  total_middle;
  logic [21:0]  total_high;
  logic         product_clk;
  logic         running_clk;
  logic [2:0]   total_clk;
  logic         top_clk;

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // CHUNK SELECT
  always_comb begin
    chunk = {1'b0, coulomb[21:0]};
    if (multiply[1]) begin
      chunk = {1'b0, coulomb[43:22]};
    end else if (multiply[2]) begin
      chunk = {{3{coulomb[63]}}, coulomb[63:44]};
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
  end

  // PRODUCT TREE
  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
  assign level1[8] = rows[12];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  fep_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (multiply != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= level5[0];
    product_carry <= level5[1];
  end

  // ACCUMULATION
  // Step 0 starts from the tile sum, later steps from the running sum.
  assign running_sum_in = {22'd0, running_sum};
  assign running_carry_in = {22'd0, running_carry};
  assign add_a = accumulate[0] ? {base_sum, 18'd0} : running_sum_in;
  assign add_b = accumulate[0] ? {base_carry, 18'd0} : running_carry_in;
  assign carry_in = !accumulate[0] && carry_out;

  always_comb begin
    logic [W-1:0] first_sum;
    logic [W-1:0] first_carry;
    {first_carry, first_sum} = compress(product_sum, product_carry, add_a);
    {merge_carry, merge_sum} = compress(first_sum, first_carry, add_b);
  end

  // The carry enters as a low bit on both operands, which keeps this a
  // two-operand add. Synthesis with full-adder extraction maps a third
  // operand, even one bit wide, as a ripple of full adders.
  assign resolved_wide = {1'b0, merge_sum[21:0], carry_in} + {1'b0, merge_carry[21:0], carry_in};
  assign resolved = resolved_wide[23:1];

  fep_clock_gate u_running_gate (
    .clk       (clk),
    .enable    (accumulate != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running_sum <= merge_sum[W-1:22];
    running_carry <= merge_carry[W-1:22];
    carry_out <= resolved[22];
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
    total_low <= resolved[21:18];
  end

  always_ff @(posedge total_clk[1]) begin
    total_middle <= resolved[21:0];
  end

  always_ff @(posedge total_clk[2]) begin
    total_high <= resolved[21:0];
  end

  // After step 2 the running sum holds bits 81:66.
  assign top_wide = {running_sum[15:0], carry_out} + {running_carry[15:0], carry_out};
  assign top = top_wide[16:1];
  assign total = {top, total_high, total_middle, total_low};

  fep_clock_gate u_top_gate (
    .clk       (clk),
    .enable    (close),
    .scan_en   (scan_en),
    .gated_clk (top_clk)
  );

  always_ff @(posedge top_clk) begin
    total_top <= top;
  end

endmodule
