// Metropolis decision for one neighbor exchange a cycle, bit-exact to the fixed-point rule.
module fep_metropolis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_delta,   // Q32.32
  input  logic [31:0] in_lfsr,
  output logic        out_valid,
  output logic        out_accept
);

  localparam int LATENCY = 6;  // in_valid to out_valid, cycles

  // EXP2 TABLE
  function automatic logic [31:0] knot(input logic [3:0] j);
    case (j)
      4'd0:  knot = 32'hFFFF_FFFF;
      4'd1:  knot = 32'hF525_7D15;
      4'd2:  knot = 32'hEAC0_C6E8;
      4'd3:  knot = 32'hE0CC_DEEC;
      4'd4:  knot = 32'hD744_FCCB;
      4'd5:  knot = 32'hCE24_8C15;
      4'd6:  knot = 32'hC567_2A11;
      4'd7:  knot = 32'hBD08_A39F;
      4'd8:  knot = 32'hB504_F334;
      4'd9:  knot = 32'hAD58_3EEA;
      4'd10: knot = 32'hA5FE_D6AA;
      4'd11: knot = 32'h9EF5_3261;
      4'd12: knot = 32'h9837_F052;
      4'd13: knot = 32'h91C3_D374;
      4'd14: knot = 32'h8B95_C1E4;
      default: knot = 32'h85AA_C368;
    endcase
  endfunction

  // The step to the next knot is stored rather than T[j+1], so the knot
  // T[16] = 0x80000000 appears only in the last entry here.
  function automatic logic [27:0] step(input logic [3:0] j);
    case (j)
      4'd0:  step = 28'hADA_82EA;
      4'd1:  step = 28'hA64_B62D;
      4'd2:  step = 28'h9F3_E7FC;
      4'd3:  step = 28'h987_E221;
      4'd4:  step = 28'h920_70B6;
      4'd5:  step = 28'h8BD_6204;
      4'd6:  step = 28'h85E_8672;
      4'd7:  step = 28'h803_B06B;
      4'd8:  step = 28'h7AC_B44A;
      4'd9:  step = 28'h759_6840;
      4'd10: step = 28'h709_A449;
      4'd11: step = 28'h6BD_420F;
      4'd12: step = 28'h674_1CDE;
      4'd13: step = 28'h62E_1190;
      4'd14: step = 28'h5EA_FE7C;
      default: step = 28'h5AA_C368;
    endcase
  endfunction

  // VALID PIPELINE
  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // STAGE CLOCKS
  logic [LATENCY-2:0] stage_clk;

  fep_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[0])
  );

  for (genvar stage = 1; stage < LATENCY - 1; stage++) begin : g_stage_gate
    fep_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // STAGE 1: SIGN AND CLAMP
  logic        nonpositive;
  logic [23:0] d;
  logic        accept_s1;
  logic [23:0] d_s1;
  logic [31:0] lfsr_s1;

  assign nonpositive = in_delta[63] | ~|in_delta;
  assign d = |in_delta[62:40] ? 24'hFF_FFFF : in_delta[39:16];

  always_ff @(posedge stage_clk[0]) begin
    accept_s1 <= nonpositive;
    d_s1 <= d;
    lfsr_s1 <= in_lfsr;
  end

  // STAGE 2: LOG2(E) PRODUCT HALVES
  // The constant round(2^16 * log2(e)) = 94548 is taken as 23 * 2^12 + 85 * 2^2,
  // so that each half is a short sum of shifted copies of d.
  logic        accept_s2;
  logic [28:0] high_s2;
  logic [30:0] low_s2;
  logic [31:0] lfsr_s2;

  always_ff @(posedge stage_clk[1]) begin
    accept_s2 <= accept_s1;
    high_s2 <= d_s1 * 5'd23;
    low_s2 <= d_s1 * 7'd85;
    lfsr_s2 <= lfsr_s1;
  end

  // STAGE 3: EXPONENT AND FRACTION
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] scaled;  // d * 94548 / 4
  /* verilator lint_on UNUSEDSIGNAL */
  logic        accept_s3;
  logic        underflow_s3;
  logic [4:0]  n_s3;
  logic [3:0]  j_s3;
  logic [11:0] g_s3;
  logic [31:0] lfsr_s3;

  assign scaled = {high_s2, 10'd0} + {8'd0, low_s2};

  always_ff @(posedge stage_clk[2]) begin
    accept_s3 <= accept_s2;
    underflow_s3 <= |scaled[38:35];
    n_s3 <= scaled[34:30];
    j_s3 <= scaled[29:26];
    g_s3 <= scaled[25:14];
    lfsr_s3 <= lfsr_s2;
  end

  // STAGE 4: TABLE AND BOUND
  // The compare lfsr < (m >> n) is done as (lfsr + 1) << n <= m, so the
  // shift moves to the LFSR side, which is known early.
  logic [32:0] lfsr_plus_one;
  logic [63:0] bound;
  logic        accept_s4;
  logic        reject_s4;
  logic [31:0] knot_s4;
  logic [27:0] step_s4;
  logic [11:0] g_s4;
  logic [31:0] bound_s4;

  assign lfsr_plus_one = {1'b0, lfsr_s3} + 33'd1;
  assign bound = {31'd0, lfsr_plus_one} << n_s3;

  always_ff @(posedge stage_clk[3]) begin
    accept_s4 <= accept_s3;
    reject_s4 <= underflow_s3 | (|bound[63:32]);
    knot_s4 <= knot(j_s3);
    step_s4 <= step(j_s3);
    g_s4 <= g_s3;
    bound_s4 <= bound[31:0];
  end

  // STAGE 5: INTERPOLATION PRODUCT HALVES
  logic        accept_s5;
  logic        reject_s5;
  logic [31:0] knot_s5;
  logic [33:0] high_s5;
  logic [33:0] low_s5;
  logic [31:0] bound_s5;

  always_ff @(posedge stage_clk[4]) begin
    accept_s5 <= accept_s4;
    reject_s5 <= reject_s4;
    knot_s5 <= knot_s4;
    high_s5 <= step_s4 * g_s4[11:6];
    low_s5 <= step_s4 * g_s4[5:0];
    bound_s5 <= bound_s4;
  end

  // STAGE 6: COMPARE
  // With y = step * g, m = T[j] - (y >> 12) equals ({T[j], 12'hFFF} - y) >> 12,
  // and bound <= m holds exactly when {T[j], 12'hFFF} - y - (bound << 12) is
  // not negative. Only the sign of that sum is formed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [44:0] margin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign margin = {1'b0, knot_s5, 12'hFFF}
                - {5'd0, high_s5, 6'd0}
                - {11'd0, low_s5}
                - {1'b0, bound_s5, 12'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_accept <= 1'b0;
    end else if (valid[LATENCY-2]) begin
      out_accept <= accept_s5 | (~reject_s5 & ~margin[44]);
    end
  end

endmodule
