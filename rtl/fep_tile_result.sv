// Bank update requests from the window results.
module fep_tile_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [1:0]  result_window,
  input  logic [63:0] result_energy,
  input  logic [5:0]  result_replica,
  input  logic        result_nolow,
  input  logic        result_noup,
  output logic        lower_valid,
  output logic        upper_valid,
  output logic [5:0]  update_addr,
  output logic [63:0] update_value
);

  logic        own;
  logic        lower;
  logic        upper;
  logic        result_clk;
  logic        subtract;
  logic [63:0] energy;

  // WINDOW DECODE
  assign own = result_window == 2'd0;
  assign lower = result_window == 2'd1;
  assign upper = result_window == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      lower_valid <= result_valid & (own | lower) & !result_nolow;
      upper_valid <= result_valid & (own | upper) & !result_noup;
    end
  end

  // RESULT REGISTER
  fep_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    energy <= result_energy;
    subtract <= own;
    update_addr <= result_replica;
  end

  // own result subtracted
  assign update_value = subtract ? -energy : energy;

endmodule
