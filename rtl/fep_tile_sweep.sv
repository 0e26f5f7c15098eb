// Sweep request pipeline of the tile.
module fep_tile_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       red_valid,
  input  logic [5:0] red_addr,
  output logic       read_valid,
  output logic [5:0] read_addr,
  output logic       red_done
);

  logic       request_valid;
  logic [5:0] request_addr;
  logic       return_valid;

  // VALID PIPELINE
  // Banks and window table are read from the second stage, so their data
  // stands in the bank write registers and the window row register in the
  // cycle of red_done, TILE_RED_LATENCY cycles after red_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_valid <= 1'b0;
      return_valid <= 1'b0;
      red_done <= 1'b0;
    end else begin
      request_valid <= red_valid;
      read_valid <= request_valid;
      return_valid <= read_valid;
      red_done <= return_valid;
    end
  end

  // ADDRESS
  always_ff @(posedge clk) begin
    request_addr <= red_addr;
    read_addr <= request_addr;
  end

endmodule
