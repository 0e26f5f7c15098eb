// Input register for the pair sent by dispatch.
module fep_tile_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        disp_valid,
  input  logic [31:0] disp_r2,
  input  logic [7:0]  disp_type,
  input  logic [5:0]  disp_replica,
  input  logic        disp_nolow,
  input  logic        disp_noup,
  output logic        pair_valid,
  output logic [31:0] pair_r2,
  output logic [7:0]  pair_type,
  output logic [5:0]  pair_replica,
  output logic        pair_nolow,
  output logic        pair_noup
);

  logic pair_clk;

  fep_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (disp_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= disp_valid;
    end
  end

  // The fields are not staged beside the table read. They hold until
  // in_valid, because a new pair comes at the earliest four cycles later.
  always_ff @(posedge pair_clk) begin
    pair_r2 <= disp_r2;
    pair_type <= disp_type;
    pair_replica <= disp_replica;
    pair_nolow <= disp_nolow;
    pair_noup <= disp_noup;
  end

endmodule
