// Bennett stream output register with a four-entry queue behind it.
module fep_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FROM THE DRAIN
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        left,          // registered, one pulse per beat taken

  // EAST PINS
  output logic        axis_tvalid,
  output logic [63:0] axis_tdata,
  output logic        axis_tlast,
  input  logic        axis_tready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][64:0] entry;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic        load;
  logic        from_queue;
  logic        push;
  logic        pop;
  logic        out_clk;
  logic [DEPTH-1:0] entry_clk;

  // The drain holds a credit for every beat it has in flight, so a push
  // always finds room. axis_tready reaches only the load enable and the
  // queue pointers.
  assign load = !axis_tvalid || axis_tready;
  assign from_queue = (count != 3'd0);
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

    logic [64:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= {in_last, in_data};
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // OUTPUT REGISTER
  logic [64:0] head;

  assign head = entry[read_ptr];

  fep_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load && (from_queue || in_valid)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axis_tvalid <= 1'b0;
      axis_tlast <= 1'b0;
      left <= 1'b0;
    end else begin
      left <= axis_tvalid && axis_tready;
      if (load) begin
        axis_tvalid <= from_queue || in_valid;
      end
      if (load && (from_queue || in_valid)) begin
        axis_tlast <= from_queue ? head[64] : in_last;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    axis_tdata <= from_queue ? head[63:0] : in_data;
  end

endmodule
