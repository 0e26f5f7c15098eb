// Reduction of one sweep entry into its Coulomb sum, interval totals and Metropolis delta.
module fep_reduce (
  input  logic             clk,
  input  logic             scan_en,

  // ENTRY INPUTS
  input  logic             capture,          // tile answers and partials valid
  input  logic [3:0][63:0] partial,          // Coulomb partials, one per bank
  input  logic [3:0][63:0] tile_lower,
  input  logic [3:0][63:0] tile_upper,
  input  logic [31:0]      scale_low,
  input  logic [31:0]      scale_up,

  // SCHEDULE
  input  logic             coulomb_high,     // second half of the Coulomb sum
  input  logic [2:0]       multiply,
  input  logic [2:0]       accumulate,
  input  logic             close,            // totals complete
  input  logic [2:0]       delta_step,       // one-hot, bits 25:0, 47:26 and 63:48 of the delta
  input  logic             force_low,        // replica 0
  input  logic             force_up,         // replica N-1

  output logic [63:0]      coulomb,          // C(k)
  output logic [63:0]      total_low,        // forced, valid while close is 1
  output logic [63:0]      total_up,
  output logic [63:0]      delta             // dU_up(k-1) + dU_low(k)
);

  logic [63:0] partial_sum;
  logic [63:0] partial_carry;
  logic [31:0] coulomb_sum_high;
  logic [31:0] coulomb_carry_high;
  logic        coulomb_carry;
  logic [32:0] coulomb_low_sum;
  logic [32:0] coulomb_high_sum;
  logic [63:0] lower_sum;
  logic [63:0] lower_carry;
  logic [63:0] upper_sum;
  logic [63:0] upper_carry;
  logic [63:0] lower_sum_q;
  logic [63:0] lower_carry_q;
  logic [63:0] upper_sum_q;
  logic [63:0] upper_carry_q;
  logic [31:0] scale_low_q;
  logic [31:0] scale_up_q;
  logic [63:0] scaled_low;
  logic [63:0] scaled_up;
  logic [15:0] top_low;
  logic [15:0] top_up;
  logic [31:0] coulomb_low_q;
  logic [31:0] coulomb_high_q;
  logic [25:0] previous_up_a;
  logic [21:0] previous_up_b;
  logic [15:0] previous_up_c;
  logic [25:0] delta_a_q;
  logic [21:0] delta_b_q;
  logic [15:0] delta_c_q;
  logic        delta_carry;
  logic [26:0] delta_a;
  logic [23:0] delta_b;
  logic [16:0] delta_c;
  logic        capture_clk;
  logic        coulomb_high_clk;
  logic [2:0]  delta_clk;

  function automatic logic [127:0] compress4(input logic [63:0] a, input logic [63:0] b,
                                             input logic [63:0] c, input logic [63:0] d);
    logic [63:0] s1;
    logic [63:0] c1;
    s1 = a ^ b ^ c;
    c1 = ((a & b) | (a & c) | (b & c)) << 1;
    return {((s1 & c1) | (s1 & d) | (c1 & d)) << 1, s1 ^ c1 ^ d};
  endfunction

  // CAPTURE
  // The tile sums are kept as carry-save pairs and the Coulomb sum is
  // resolved in two halves, so no cycle holds a full 64-bit carry chain
  // behind the compression.
  assign {partial_carry, partial_sum} = compress4(partial[0], partial[1], partial[2], partial[3]);
  assign {lower_carry, lower_sum} = compress4(tile_lower[0], tile_lower[1], tile_lower[2], tile_lower[3]);
  assign {upper_carry, upper_sum} = compress4(tile_upper[0], tile_upper[1], tile_upper[2], tile_upper[3]);
  assign coulomb_low_sum = {1'b0, partial_sum[31:0]} + {1'b0, partial_carry[31:0]};

  fep_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    coulomb_low_q <= coulomb_low_sum[31:0];
    coulomb_carry <= coulomb_low_sum[32];
    coulomb_sum_high <= partial_sum[63:32];
    coulomb_carry_high <= partial_carry[63:32];
    lower_sum_q <= lower_sum;
    lower_carry_q <= lower_carry;
    upper_sum_q <= upper_sum;
    upper_carry_q <= upper_carry;
    scale_low_q <= scale_low;
    scale_up_q <= scale_up;
  end

  assign coulomb_high_sum = {coulomb_sum_high, coulomb_carry} + {coulomb_carry_high, coulomb_carry};

  fep_clock_gate u_coulomb_high_gate (
    .clk       (clk),
    .enable    (coulomb_high),
    .scan_en   (scan_en),
    .gated_clk (coulomb_high_clk)
  );

  always_ff @(posedge coulomb_high_clk) begin
    coulomb_high_q <= coulomb_high_sum[32:1];
  end

  assign coulomb = {coulomb_high_q, coulomb_low_q};

  // COULOMB SCALING
  fep_coulomb_scale u_scale_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .accumulate (accumulate),
    .close      (close),
    .scale      (scale_low_q),
    .coulomb    (coulomb),
    .base_sum   (lower_sum_q),
    .base_carry (lower_carry_q),
    .total      (scaled_low),
    .total_top  (top_low)
  );

  fep_coulomb_scale u_scale_up (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .accumulate (accumulate),
    .close      (close),
    .scale      (scale_up_q),
    .coulomb    (coulomb),
    .base_sum   (upper_sum_q),
    .base_carry (upper_carry_q),
    .total      (scaled_up),
    .total_top  (top_up)
  );

  // TOTALS
  assign total_low = force_low ? 64'd0 : scaled_low;
  assign total_up = force_up ? 64'd0 : scaled_up;

  // METROPOLIS DELTA
  // The delta is added in the three chunks in which the totals complete.
  // Each chunk of the previous upper total is replaced by the new one in
  // the cycle that uses it. The forced totals need no place here, because
  // replica 0 and N-1 never sit on the inner side of a tried pair. Carries
  // enter as a low bit on both operands, as in the scaling.
  assign delta_a = {1'b0, scaled_low[25:0]} + {1'b0, previous_up_a};
  assign delta_b = {1'b0, scaled_low[47:26], delta_carry} + {1'b0, previous_up_b, delta_carry};
  assign delta_c = {top_low, delta_carry} + {previous_up_c, delta_carry};

  for (genvar j = 0; j < 3; j++) begin : g_delta_gate
    fep_clock_gate u_delta_gate (
      .clk       (clk),
      .enable    (delta_step[j]),
      .scan_en   (scan_en),
      .gated_clk (delta_clk[j])
    );
  end

  always_ff @(posedge delta_clk[0]) begin
    delta_a_q <= delta_a[25:0];
    previous_up_a <= scaled_up[25:0];
  end

  always_ff @(posedge delta_clk[1]) begin
    delta_b_q <= delta_b[22:1];
    previous_up_b <= scaled_up[47:26];
  end

  always_ff @(posedge delta_clk[2]) begin
    delta_c_q <= delta_c[16:1];
    previous_up_c <= top_up;
  end

  assign delta = {delta_c_q, delta_b_q, delta_a_q};

  // The carry between delta chunks changes only in the first two chunks.
  always_ff @(posedge clk) begin
    if (delta_step[0]) begin
      delta_carry <= delta_a[26];
    end else if (delta_step[1]) begin
      delta_carry <= delta_b[23];
    end
  end

endmodule
