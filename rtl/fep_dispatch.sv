// Dispatch of queued pairs to the four tiles and the Coulomb read-add-write.
module fep_dispatch
  import fep_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // QUEUE HEAD
  input  logic              head_valid,
  input  logic [78:0]       head_data,
  output logic              pop,
  output logic              interval_end_at_head,

  // CONTROL
  input  logic              run,             // CTRL.run and initialization done
  input  logic [6:0]        n_active,
  input  logic              sweep_finish,    // the interval_end word leaves
  output logic [1:0]        phase,
  output logic              idle,            // dispatch and read-add-write empty, settled
  output logic [31:0]       dropped,

  // TILES
  output logic [3:0]        disp_valid,
  output logic [3:0][31:0]  disp_r2,
  output logic [3:0][7:0]   disp_type,
  output logic [3:0][5:0]   disp_replica,
  output logic [3:0]        disp_nolow,
  output logic [3:0]        disp_noup,

  // COULOMB READ-ADD-WRITE
  output logic              raw_read,        // read bank phase
  output logic [5:0]        raw_read_replica,
  output logic [3:0]        raw_write,       // one-hot bank, phase + 2
  output logic [5:0]        raw_write_replica,
  output logic [31:0]       raw_write_c
);

  logic [31:0] head_r2;
  logic [7:0]  head_type;
  logic [5:0]  head_replica;
  logic [31:0] head_c;
  logic        pop_pair;
  logic        keep;
  logic        drop;
  logic        nolow;
  logic        noup;
  logic [3:0]  disp_clk;
  logic        stage1_valid;
  logic [5:0]  stage1_replica;
  logic [31:0] stage1_c;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        busy_last;
  logic [15:0] dropped_low;
  logic [15:0] dropped_high;
  logic        low_full;                 // dropped_low is all ones
  logic        count_drop;
  logic        dropped_clk;

  // HEAD FIELDS
  assign head_r2 = head_data[R2_LSB +: 32];
  assign head_type = head_data[TYPE_LSB +: 8];
  assign head_replica = head_data[REPLICA_LSB +: 6];
  assign head_c = head_data[COULOMB_LSB +: 32];
  assign interval_end_at_head = head_valid && head_data[INTERVAL_END_BIT];

  // POP AND DROP
  assign pop_pair = run && head_valid && !head_data[INTERVAL_END_BIT];
  assign keep = pop_pair && ({1'b0, head_replica} < n_active);
  assign drop = pop_pair && !({1'b0, head_replica} < n_active);
  assign pop = pop_pair || sweep_finish;
  assign nolow = (head_replica == 6'd0);
  assign noup = ({1'b0, head_replica} == n_active - 7'd1);

  // PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // DISPATCH REGISTERS
  // Each register drives its tile's input register with no logic between,
  // because the far tiles sit across the top.
  for (genvar t = 0; t < TILES; t++) begin : g_disp
    fep_clock_gate u_disp_gate (
      .clk       (clk),
      .enable    (keep && phase == 2'(t)),
      .scan_en   (scan_en),
      .gated_clk (disp_clk[t])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        disp_valid[t] <= 1'b0;
      end else begin
        disp_valid[t] <= keep && phase == 2'(t);
      end
    end

    logic [47:0] pair;

    always_ff @(posedge disp_clk[t]) begin
      pair <= {noup, nolow, head_replica, head_type, head_r2};
    end

    assign {disp_noup[t], disp_nolow[t], disp_replica[t], disp_type[t], disp_r2[t]} = pair;
  end

  // COULOMB READ-ADD-WRITE
  // Read in the pop cycle, read data registered beside the macro in the
  // next, add and write in the third.
  assign raw_read = keep;
  assign raw_read_replica = head_replica;

  fep_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (keep),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  fep_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  // The write bank is registered one-hot, so that the wide select in front
  // of the add and the bank inputs starts from flops. In the cycle after
  // the read, the pair's bank is phase - 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      raw_write <= 4'd0;
    end else begin
      stage1_valid <= keep;
      for (int b = 0; b < TILES; b++) begin
        raw_write[b] <= stage1_valid && phase == 2'(b + 1);
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_replica <= head_replica;
    stage1_c <= head_c;
  end

  always_ff @(posedge stage2_clk) begin
    raw_write_replica <= stage1_replica;
    raw_write_c <= stage1_c;
  end


  // IDLE
  // A tile's registered idle flag lags its input register by a cycle, so
  // the dispatch registers must have been empty for two cycles before the
  // flag is trusted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_last <= 1'b0;
    end else begin
      busy_last <= (disp_valid != 4'd0);
    end
  end

  assign idle = (disp_valid == 4'd0) && !busy_last && !stage1_valid && raw_write == 4'd0;

  // DROPPED PAIRS
  // The count runs in two 16-bit halves, and the upper half steps on a flag
  // that is registered a cycle ahead. Synthesis with full-adder extraction
  // maps an incrementer as a ripple chain, which 32 bits would not fit in a
  // cycle.
  assign count_drop = drop && !(low_full && dropped_high == 16'hFFFF);

  fep_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    (!rst_n || count_drop),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped_low <= 16'd0;
      dropped_high <= 16'd0;
      low_full <= 1'b0;
    end else begin
      dropped_low <= dropped_low + 16'd1;
      low_full <= (dropped_low == 16'hFFFE);
      if (low_full) begin
        dropped_high <= dropped_high + 16'd1;
      end
    end
  end

  assign dropped = {dropped_high, dropped_low};

endmodule
