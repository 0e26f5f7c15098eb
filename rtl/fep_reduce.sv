// Reduction of one sweep entry into its Coulomb sum, totals and Metropolis delta.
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
  input  logic [2:0]       multiply,
  input  logic [2:0]       accumulate,
  input  logic             retire,           // totals complete, update delta
  input  logic             force_low,        // replica 0
  input  logic             force_up,         // replica N-1

  output logic [63:0]      coulomb,          // C(k)
  output logic [63:0]      total_low,
  output logic [63:0]      total_up,
  output logic [63:0]      delta             // dU_up(k-1) + dU_low(k)
);

  logic [63:0] lower_sum;
  logic [63:0] upper_sum;
  logic [31:0] scale_low_q;
  logic [31:0] scale_up_q;
  logic [63:0] scaled_low;
  logic [63:0] scaled_up;
  logic [63:0] previous_up;
  logic        capture_clk;
  logic        retire_clk;

  // CAPTURE
  fep_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    coulomb <= partial[0] + partial[1] + partial[2] + partial[3];
    lower_sum <= tile_lower[0] + tile_lower[1] + tile_lower[2] + tile_lower[3];
    upper_sum <= tile_upper[0] + tile_upper[1] + tile_upper[2] + tile_upper[3];
    scale_low_q <= scale_low;
    scale_up_q <= scale_up;
  end

  // COULOMB SCALING
  fep_coulomb_scale u_scale_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .accumulate (accumulate),
    .scale      (scale_low_q),
    .coulomb    (coulomb),
    .base       (lower_sum),
    .total      (scaled_low)
  );

  fep_coulomb_scale u_scale_up (
    .clk        (clk),
    .scan_en    (scan_en),
    .multiply   (multiply),
    .accumulate (accumulate),
    .scale      (scale_up_q),
    .coulomb    (coulomb),
    .base       (upper_sum),
    .total      (scaled_up)
  );

  // TOTALS
  assign total_low = force_low ? 64'd0 : scaled_low;
  assign total_up = force_up ? 64'd0 : scaled_up;

  // METROPOLIS DELTA
  fep_clock_gate u_retire_gate (
    .clk       (clk),
    .enable    (retire),
    .scan_en   (scan_en),
    .gated_clk (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    previous_up <= total_up;
    delta <= previous_up + total_low;
  end

endmodule
