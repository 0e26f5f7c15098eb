// Control and status registers, initialization and the table bridge to the tiles.
module fep_ctrl
  import fep_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // REGISTER ACCESS FROM THE PORT CROSSING
  input  logic             core_req,
  input  logic             core_we,
  input  logic [15:0]      core_addr,
  input  logic [31:0]      core_wdata,
  output logic             core_done,
  output logic             core_err,
  output logic [31:0]      core_rdata,

  // INITIALIZATION
  input  logic             zero_done,        // top frames zeroed
  input  logic             tiles_idle,
  output logic             init_done,
  output logic             grant,

  // ENGINE STATE
  input  logic             quiet,
  input  logic             sweep_active,
  input  logic             interval_end_at_head,
  input  logic [2:0]       undrained_count,
  input  logic [2:0]       queue_count,
  input  logic [31:0]      dropped,
  input  logic [31:0]      interval,
  input  logic [31:0]      lfsr_state,
  output logic             run,
  output logic [6:0]       n_active,
  output logic             lfsr_load,
  output logic [31:0]      lfsr_value,

  // TILE TABLES
  output logic [3:0]       cfg_valid,
  output logic             cfg_we,
  output logic             cfg_table,
  output logic [8:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_done,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_NREP = 16'h0002;
  localparam logic [15:0] ADDR_DROPPED = 16'h0003;
  localparam logic [15:0] ADDR_LFSR = 16'h0004;
  localparam logic [15:0] ADDR_INTERVAL = 16'h0005;

  logic        is_type_table;
  logic        is_window_table;
  logic        is_table;
  logic        open;             // stopped and quiet
  logic        n_legal;
  logic        table_start;
  logic        error;
  logic [31:0] read_value;
  logic [31:0] status;
  logic        table_busy;
  logic [1:0]  table_tile;
  logic [3:0]  waiting;
  logic        cfg_clk;
  logic        rdata_clk;
  logic        table_done;

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      grant <= 1'b0;
    end else begin
      grant <= !init_done && zero_done && tiles_idle;
      if (zero_done && tiles_idle) begin
        init_done <= 1'b1;
      end
    end
  end

  // DECODE
  assign is_type_table = (core_addr[15:11] == 5'b00010);
  assign is_window_table = (core_addr[15:11] == 5'b00100);
  assign is_table = is_type_table || is_window_table;
  assign open = !run && quiet;
  assign n_legal = (core_wdata[6:0] >= 7'd2) && (core_wdata[6:0] <= 7'd64);
  assign status = {21'd0, queue_count, undrained_count, interval_end_at_head, sweep_active,
                   init_done, run && init_done, quiet};

  always_comb begin
    error = 1'b0;
    read_value = 32'd0;
    if (is_table) begin
      error = !open;
    end else if (core_we) begin
      case (core_addr)
        ADDR_CTRL: error = 1'b0;
        ADDR_NREP: error = !open || !n_legal;
        ADDR_LFSR: error = !open || core_wdata == 32'd0;
        default: error = 1'b1;
      endcase
    end else begin
      case (core_addr)
        ADDR_CTRL: read_value = {31'd0, run};
        ADDR_STATUS: read_value = status;
        ADDR_NREP: read_value = {25'd0, n_active};
        ADDR_DROPPED: read_value = dropped;
        ADDR_LFSR: read_value = lfsr_state;
        ADDR_INTERVAL: read_value = interval;
        default: error = 1'b1;
      endcase
    end
  end

  assign table_start = core_req && is_table && open;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      n_active <= 7'd64;
    end else if (core_req && core_we && !error) begin
      if (core_addr == ADDR_CTRL) begin
        run <= core_wdata[0];
      end
      if (core_addr == ADDR_NREP) begin
        n_active <= core_wdata[6:0];
      end
    end
  end

  assign lfsr_load = core_req && core_we && !error && core_addr == ADDR_LFSR;
  assign lfsr_value = core_wdata;

  // TABLE ACCESS
  // Address and data are copied into clk flops before they go to the tiles,
  // so the tiles see no path from the register port clock.
  fep_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (table_start),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_we <= core_we;
    cfg_table <= is_window_table;
    cfg_addr <= core_addr[8:0];
    cfg_wdata <= core_wdata;
    table_tile <= core_addr[10:9];
  end

  // A write goes to all four copies and is done when all have answered. A
  // read goes to the addressed tile alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
      table_busy <= 1'b0;
      waiting <= 4'd0;
    end else begin
      cfg_valid <= 4'd0;
      if (table_start) begin
        table_busy <= 1'b1;
        for (int t = 0; t < TILES; t++) begin
          cfg_valid[t] <= core_we || core_addr[10:9] == 2'(t);
          waiting[t] <= core_we || core_addr[10:9] == 2'(t);
        end
      end else if (table_busy) begin
        waiting <= waiting & ~cfg_done;
        if ((waiting & ~cfg_done) == 4'd0) begin
          table_busy <= 1'b0;
        end
      end
    end
  end

  assign table_done = table_busy && (waiting & ~cfg_done) == 4'd0;

  // RESPONSE
  fep_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    ((core_req && !table_start) || table_done),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_done <= 1'b0;
      core_err <= 1'b0;
    end else begin
      core_done <= (core_req && !table_start) || table_done;
      if (core_req && !table_start) begin
        core_err <= error;
      end else if (table_done) begin
        core_err <= 1'b0;
      end
    end
  end

  always_ff @(posedge rdata_clk) begin
    if (table_done) begin
      core_rdata <= cfg_we ? 32'd0 : cfg_rdata[table_tile];
    end else begin
      core_rdata <= error ? 32'd0 : read_value;
    end
  end

endmodule
