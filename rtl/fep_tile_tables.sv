// Type-pair and window tables, their read registers and the 32-bit table access.
module fep_tile_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pair_valid,
  input  logic [7:0]   pair_type,
  input  logic [5:0]   pair_replica,
  input  logic         sweep_valid,
  input  logic [5:0]   sweep_addr,
  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic         cfg_table,
  input  logic [8:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         fetch_valid,  // a pair's rows leave the macros
  output logic         row_valid,    // a pair's rows are in the row registers
  output logic [63:0]  type_row,
  output logic [255:0] window_row
);

  logic         access_clk;
  logic         access_we;
  logic         access_table;
  logic [8:0]   access_addr;
  logic [31:0]  access_wdata;
  logic         access_read;    // row read at the macro
  logic         access_wait;    // row leaves the macro
  logic         access_finish;  // merged row written, or word returned

  logic         type_cfg_read;
  logic         type_cfg_write;
  logic         type_enable;
  logic [7:0]   type_addr;
  logic [63:0]  type_merged;
  logic [63:0]  type_rdata;

  logic         window_cfg_read;
  logic         window_cfg_write;
  logic         window_enable;
  logic [5:0]   window_addr;
  logic [255:0] window_merged;
  logic [255:0] window_rdata;

  logic         sweep_fetch;
  logic         type_load;
  logic         window_load;
  logic         type_clk;
  logic         window_clk;
  logic         return_clk;
  logic [31:0]  type_word;
  logic [31:0]  window_word;

  // ACCESS REQUEST
  fep_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= cfg_we;
    access_table <= cfg_table;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_wait <= 1'b0;
      access_finish <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      access_read <= cfg_valid;
      access_wait <= access_read;
      access_finish <= access_wait;
      cfg_done <= access_finish;
    end
  end

  // TYPE-PAIR TABLE
  assign type_cfg_read = access_read & !access_table;
  assign type_cfg_write = access_finish & access_we & !access_table;
  assign type_enable = pair_valid | type_cfg_read | type_cfg_write;
  assign type_addr = pair_valid ? pair_type : access_addr[8:1];
  assign type_merged = access_addr[0] ? {access_wdata, type_row[31:0]} : {type_row[63:32], access_wdata};

  fep_ram_256x64 u_type_table (
    .clk    (clk),
    .enable (type_enable),
    .write  (type_cfg_write),
    .addr   (type_addr),
    .wdata  (type_merged),
    .rdata  (type_rdata)
  );

  // WINDOW TABLE
  assign window_cfg_read = access_read & access_table;
  assign window_cfg_write = access_finish & access_we & access_table;
  assign window_enable = pair_valid | sweep_valid | window_cfg_read | window_cfg_write;

  assign window_addr = pair_valid ? pair_replica : sweep_valid ? sweep_addr : access_addr[8:3];

  for (genvar word = 0; word < 8; word++) begin : g_merge
    assign window_merged[32*word +: 32] = (access_addr[2:0] == 3'(word)) ? access_wdata : window_row[32*word +: 32];
  end

  fep_ram_64x256 u_window_table (
    .clk    (clk),
    .enable (window_enable),
    .write  (window_cfg_write),
    .addr   (window_addr),
    .wdata  (window_merged),
    .rdata  (window_rdata)
  );

  // ROW REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      sweep_fetch <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      fetch_valid <= pair_valid;
      sweep_fetch <= sweep_valid;
      row_valid <= fetch_valid;
    end
  end

  assign type_load = fetch_valid | (access_wait & !access_table);
  assign window_load = fetch_valid | sweep_fetch | (access_wait & access_table);

  fep_clock_gate u_type_gate (
    .clk       (clk),
    .enable    (type_load),
    .scan_en   (scan_en),
    .gated_clk (type_clk)
  );

  fep_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge type_clk) begin
    type_row <= type_rdata;
  end

  always_ff @(posedge window_clk) begin
    window_row <= window_rdata;
  end

  // WORD RETURN
  assign type_word = type_row[{access_addr[0], 5'd0} +: 32];
  assign window_word = window_row[{access_addr[2:0], 5'd0} +: 32];

  fep_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (access_finish & !access_we),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    cfg_rdata <= access_table ? window_word : type_word;
  end

endmodule
