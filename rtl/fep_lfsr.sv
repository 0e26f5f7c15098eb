// Random source of the Metropolis rule, a 32-bit Galois LFSR shifting right.
module fep_lfsr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] load_value,
  input  logic        advance,
  output logic [31:0] state
);

  localparam logic [31:0] TAPS = 32'h8020_0003;  // x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] SEED = 32'h0000_0001;

  logic [31:0] next_state;

  assign next_state = {1'b0, state[31:1]} ^ (state[0] ? TAPS : 32'h0);

  // LOAD BEFORE ADVANCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (load) begin
      state <= load_value;
    end else if (advance) begin
      state <= next_state;
    end
  end

endmodule
