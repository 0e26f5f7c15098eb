// The four frame banks with their read registers and access selection.
module fep_frames
  import fep_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       phase,
  input  logic [1:0]       frame,
  output logic             zero_done,

  // COULOMB READ-ADD-WRITE
  input  logic             raw_read,
  input  logic [5:0]       raw_read_replica,
  input  logic [3:0]       raw_write,        // one-hot bank
  input  logic [5:0]       raw_write_replica,
  input  logic [31:0]      raw_write_c,

  // SWEEP
  input  logic [3:0]       sweep_enable,
  input  logic [3:0]       sweep_write,
  input  logic [3:0][7:0]  sweep_addr,
  input  logic [3:0][63:0] sweep_wdata,

  // DRAIN
  input  logic             drain_read,
  input  logic [1:0]       drain_bank,
  input  logic [7:0]       drain_addr,

  // READ DATA, VALID ONE CYCLE AFTER THE MACRO OUTPUT
  output logic [3:0][63:0] rdata
);

  logic [7:0]       zero_addr;
  logic [63:0]      raw_read_data;
  logic [63:0]      raw_sum;
  logic [3:0]       enable;
  logic [3:0]       write;
  logic [3:0][7:0]  addr;
  logic [3:0][63:0] wdata;
  logic [3:0][63:0] macro_rdata;
  logic [3:0]       read_last;
  logic [3:0]       rdata_clk;

  // ZEROING AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_addr <= 8'd0;
      zero_done <= 1'b0;
    end else if (!zero_done) begin
      zero_addr <= zero_addr + 8'd1;
      zero_done <= (zero_addr == 8'hFF);
    end
  end

  // COULOMB ADD
  always_comb begin
    raw_read_data = 64'd0;
    for (int b = 0; b < FRAMES; b++) begin
      raw_read_data = raw_read_data | (rdata[b] & {64{raw_write[b]}});
    end
  end

  assign raw_sum = raw_read_data + {{32{raw_write_c[31]}}, raw_write_c};

  // BANKS
  // The requesters never meet on a bank. The read-add-write holds banks
  // phase and phase + 2, the drain takes phase + 1 or waits for the sweep,
  // and the sweep runs only while no pair is in flight. The Coulomb sum is
  // the last select in front of the macro, as it arrives last.
  for (genvar b = 0; b < FRAMES; b++) begin : g_bank
    always_comb begin
      enable[b] = 1'b0;
      write[b] = 1'b0;
      addr[b] = 8'd0;
      wdata[b] = raw_write[b] ? raw_sum : (sweep_enable[b] ? sweep_wdata[b] : 64'd0);
      if (!zero_done) begin
        enable[b] = 1'b1;
        write[b] = 1'b1;
        addr[b] = zero_addr;
      end else if (raw_write[b]) begin
        enable[b] = 1'b1;
        write[b] = 1'b1;
        addr[b] = {frame, raw_write_replica};
      end else if (raw_read && phase == 2'(b)) begin
        enable[b] = 1'b1;
        addr[b] = {frame, raw_read_replica};
      end else if (sweep_enable[b]) begin
        enable[b] = 1'b1;
        write[b] = sweep_write[b];
        addr[b] = sweep_addr[b];
      end else if (drain_read && drain_bank == 2'(b)) begin
        enable[b] = 1'b1;
        addr[b] = drain_addr;
      end
    end

    fep_ram_256x64 u_bank (
      .clk    (clk),
      .enable (enable[b]),
      .write  (write[b]),
      .addr   (addr[b]),
      .wdata  (wdata[b]),
      .rdata  (macro_rdata[b])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_last[b] <= 1'b0;
      end else begin
        read_last[b] <= enable[b] && !write[b];
      end
    end

    fep_clock_gate u_rdata_gate (
      .clk       (clk),
      .enable    (read_last[b]),
      .scan_en   (scan_en),
      .gated_clk (rdata_clk[b])
    );

    logic [63:0] read_data;

    always_ff @(posedge rdata_clk[b]) begin
      read_data <= macro_rdata[b];
    end

    assign rdata[b] = read_data;
  end

endmodule
