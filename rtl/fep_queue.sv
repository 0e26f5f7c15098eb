// Six-entry input queue between the west channel and dispatch.
module fep_queue
  import fep_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [78:0] push_data,

  input  logic        pop,
  output logic        head_valid,
  output logic [78:0] head_data,
  output logic [2:0]  count
);

  localparam int DEPTH = CREDITS;

  logic [DEPTH-1:0][78:0] entry;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [DEPTH-1:0] entry_clk;

  // STORAGE
  // The sender never holds more credits than there are entries, so a push
  // always finds room.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fep_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_ptr == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [78:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // HEAD
  assign head_valid = (count != 3'd0);
  assign head_data = entry[read_ptr];

endmodule
