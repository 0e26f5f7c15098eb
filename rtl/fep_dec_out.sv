// Decision link output register with a three-entry queue behind it.
module fep_dec_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE SWEEP
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        left,          // registered, one pulse per word taken

  // EAST PINS
  output logic        dec_valid,
  output logic [31:0] dec_data,
  input  logic        dec_ready
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0][31:0] entry;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [1:0]  count;
  logic        load;
  logic        from_queue;
  logic        push;
  logic        pop;
  logic        out_clk;
  logic [DEPTH-1:0] entry_clk;

  // The sweep reserves room for a decision before it starts the entry, so
  // a push always finds room. dec_ready reaches only the load enable and
  // the queue pointers.
  assign load = !dec_valid || dec_ready;
  assign from_queue = (count != 2'd0);
  assign pop = load && from_queue;
  assign push = in_valid && !(load && !from_queue);

  // QUEUE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fep_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_ptr == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [31:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // OUTPUT REGISTER
  fep_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load && (from_queue || in_valid)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      left <= 1'b0;
    end else begin
      left <= dec_valid && dec_ready;
      if (load) begin
        dec_valid <= from_queue || in_valid;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    dec_data <= from_queue ? entry[read_ptr] : in_data;
  end

endmodule
