// Accumulation bank: a 64x64 register file with a two-cycle read-add-write.
module fep_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        update_valid,
  input  logic [5:0]  update_addr,
  input  logic [63:0] update_value,
  input  logic        sweep_valid,
  input  logic [5:0]  sweep_addr,
  output logic [63:0] entry,         // last sum, or the entry a sweep read
  output logic        busy,          // an update is in its read-add-write
  output logic        ready          // zeroing after reset done
);

  logic        read_valid;
  logic [5:0]  read_addr;
  logic [63:0] read_data;
  logic        hit_add;
  logic        hit_write;

  logic        add_clk;
  logic        add_valid;
  logic        add_clear;
  logic [5:0]  add_addr;
  logic [63:0] add_value;
  logic        take_read;
  logic        take_write;
  logic        take_last;
  logic [63:0] base;
  logic [63:0] sum;

  logic        write_clk;
  logic        write_valid;
  logic        write_clear;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic        last_clk;
  logic [63:0] last_data;

  logic [6:0]  zero_count;
  logic        zeroing;
  logic        macro_write;
  logic [5:0]  macro_write_addr;
  logic [63:0] macro_write_data;

  // READ
  assign read_valid = update_valid | sweep_valid;
  assign read_addr = sweep_valid ? sweep_addr : update_addr;

  // FORWARDING SELECT
  // The macro read misses the writes still held in the add and write
  // stages, so the newest of the three sources is chosen here, a cycle
  // early, to leave only an AND-OR between the macro output and the adder.
  // A pending clear selects no source and so forwards zero.
  assign hit_add = add_valid & (add_addr == read_addr);
  assign hit_write = write_valid & (write_addr == read_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  fep_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_clear <= sweep_valid;
    add_addr <= read_addr;
    add_value <= sweep_valid ? 64'd0 : update_value;
    take_read <= !hit_add & !hit_write;
    take_write <= hit_add & !add_clear;
    take_last <= !hit_add & hit_write & !write_clear;
  end

  // ADD
  assign base = ({64{take_read}} & read_data)
              | ({64{take_write}} & write_data)
              | ({64{take_last}} & last_data);
  assign sum = base + add_value;

  // WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  fep_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (add_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_clear <= add_clear;
    write_addr <= add_addr;
    write_data <= sum;
  end

  fep_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data <= write_data;
  end

  assign entry = write_data;
  assign busy = (add_valid & !add_clear) | (write_valid & !write_clear);

  // ZEROING
  // The count stops at 64. Entry 0 is also written while rst_n is held,
  // which is harmless because it is written again first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_count <= 7'd0;
    end else if (zeroing) begin
      zero_count <= zero_count + 7'd1;
    end
  end

  assign zeroing = !zero_count[6];
  assign ready = zero_count[6];

  // MACRO
  // A sweep keeps the entry it read in write_data for the output and
  // writes zero.
  assign macro_write = write_valid | zeroing;
  assign macro_write_addr = zeroing ? zero_count[5:0] : write_addr;
  assign macro_write_data = (zeroing | write_clear) ? 64'd0 : write_data;

  fep_regfile_64x64 u_regfile (
    .clk        (clk),
    .read       (read_valid),
    .read_addr  (read_addr),
    .rdata      (read_data),
    .write      (macro_write),
    .write_addr (macro_write_addr),
    .wdata      (macro_write_data)
  );

endmodule
