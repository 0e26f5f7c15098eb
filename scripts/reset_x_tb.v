`timescale 1ns/1ps
// Four-state check that no control output of fep_engine is unknown after reset.
module reset_x_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [20:0] scan_in = 21'd0;
  reg pair_valid = 1'b0;
  reg [79:0] pair_data = 80'd0;
  reg axis_tready = 1'b1;
  reg dec_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [15:0] reg_addr = 16'd0;
  reg [31:0] reg_wdata = 32'd0;

  wire [20:0] scan_out;
  wire pair_credit;
  wire axis_tvalid;
  wire [63:0] axis_tdata;
  wire axis_tlast;
  wire dec_valid;
  wire [31:0] dec_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;

  fep_engine dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .pair_valid(pair_valid), .pair_data(pair_data), .pair_credit(pair_credit),
    .axis_tvalid(axis_tvalid), .axis_tdata(axis_tdata), .axis_tlast(axis_tlast), .axis_tready(axis_tready),
    .dec_valid(dec_valid), .dec_data(dec_data), .dec_ready(dec_ready),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_err(reg_err)
  );

  always #0.588 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  integer cycle;
  integer unknown;
  integer credits;
  reg apply_reset;

  // CHECK
  task check_controls;
    begin
      if ((^{pair_credit, axis_tvalid, axis_tlast, dec_valid, reg_ack, reg_err}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at %0t: credit=%b tvalid=%b tlast=%b dec_valid=%b ack=%b err=%b",
                   $time, pair_credit, axis_tvalid, axis_tlast, dec_valid, reg_ack, reg_err);
      end
    end
  endtask

  initial begin
    apply_reset = !$test$plusargs("skip_reset");
    unknown = 0;
    credits = 0;
    rst_n = !apply_reset;
    reg_rst_n = !apply_reset;

    // RESET
    // Held for 64 clk and at least 6 reg_clk cycles, the specified minimum.
    repeat (64) @(posedge clk);
    repeat (6) @(posedge reg_clk);
    @(posedge clk);
    rst_n = 1'b1;
    @(posedge reg_clk);
    reg_rst_n = 1'b1;

    // AFTER RESET
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      check_controls;
      if (pair_credit === 1'b1)
        credits = credits + 1;
    end

    // The six initial credits show that the engine left reset and zeroed its memories.
    if (unknown == 0 && credits == 6)
      $display("RESET X PASS: no control output unknown in 400 cycles after reset, 6 credits granted");
    else
      $display("RESET X FAIL: %0d cycles with an unknown control output, %0d credits granted", unknown, credits);
    $finish;
  end

endmodule
