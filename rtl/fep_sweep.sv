// Interval-end sweep over the 64 replica entries, with the Metropolis decisions.
module fep_sweep
  import fep_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // START CONDITIONS
  input  logic             run,                  // CTRL.run and initialization done
  input  logic             interval_end_at_head,
  input  logic             dispatch_idle,
  input  logic             tiles_idle,
  input  logic [3:0]       undrained,
  input  logic [6:0]       n_active,

  // INTERVAL STATE
  output logic             active,
  output logic             finish,
  output logic [1:0]       frame,
  output logic [31:0]      interval,

  // TILES
  output logic             red_valid,
  output logic [5:0]       red_addr,
  input  logic             red_done,
  input  logic [3:0][63:0] tile_lower,
  input  logic [3:0][63:0] tile_upper,
  input  logic [31:0]      scale_low,
  input  logic [31:0]      scale_up,

  // FRAME BANKS
  input  logic [3:0][63:0] rdata,
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][63:0] bank_wdata,

  // METROPOLIS
  input  logic [31:0]      lfsr_state,
  output logic             lfsr_advance,

  // DECISIONS
  output logic             dec_push,
  output logic [31:0]      dec_word,
  input  logic             dec_left              // a decision word left the engine
);

  localparam logic [2:0] DEC_SLOTS = 3'd4;       // capacity of the decision output
  localparam logic [2:0] STATUS_SLOTS = 3'd4;

  logic        start;
  logic        decide;
  logic        shift;
  logic        issue_next;
  logic        attempt_next;
  logic [1:0]  slot;
  logic [6:0]  next_k;
  logic        entry0_valid;
  logic        entry1_valid;
  logic        entry2_valid;
  logic [5:0]  entry0_k;
  logic [5:0]  entry1_k;
  logic [5:0]  entry2_k;
  logic        entry2_attempt;
  logic        entry3_valid;
  logic        entry3_attempt;
  logic [2:0]  dec_reserved;
  logic [2:0]  status_reserved;
  logic [2:0]  multiply;
  logic [2:0]  accumulate;
  logic [2:0]  delta_step;
  logic        retire;
  logic        metropolis_valid;
  logic        metropolis_out_valid;
  logic        metropolis_out_accept;
  logic [5:0]  result_k;
  logic [3:0]  status_accept;
  logic [1:0]  status_write_ptr;
  logic [1:0]  status_read_ptr;
  logic [2:0]  status_count;
  logic [5:0]  status_k;
  logic        status_pop;
  logic [63:0] coulomb;
  logic [63:0] total_low;
  logic [63:0] total_up;
  logic [63:0] delta;
  logic [15:0] interval_low;
  logic [15:0] interval_high;
  logic        interval_low_full;
  logic        interval_clk;

  function automatic logic attempted(input logic [5:0] k, input logic [6:0] n, input logic parity);
    // Pair (k-1, k) is tried when k-1 has the interval's parity and k < N.
    return (k != 6'd0) && ({1'b0, k} < n) && (k[0] != parity);
  endfunction

  function automatic logic [63:0] status_word(input logic [5:0] k, input logic tried, input logic accepted,
                                              input logic [6:0] n, input logic [31:0] number);
    return {number, 17'd0, n, accepted, tried, k};
  endfunction

  // START AND FINISH
  assign start = !active && run && interval_end_at_head && dispatch_idle && tiles_idle
                 && !undrained[frame + 2'd1];

  assign finish = active && next_k[6] && !red_valid && !entry0_valid && !entry1_valid && !entry2_valid
                  && !entry3_valid && status_reserved == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      frame <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
      frame <= frame + 2'd1;
    end
  end

  fep_clock_gate u_interval_gate (
    .clk       (clk),
    .enable    (!rst_n || finish),
    .scan_en   (scan_en),
    .gated_clk (interval_clk)
  );

  // Two 16-bit halves, as the DROPPED count, to keep the carry short.
  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      interval_low <= 16'd0;
      interval_high <= 16'd0;
      interval_low_full <= 1'b0;
    end else begin
      interval_low <= interval_low + 16'd1;
      interval_low_full <= (interval_low == 16'hFFFE);
      if (interval_low_full) begin
        interval_high <= interval_high + 16'd1;
      end
    end
  end

  assign interval = {interval_high, interval_low};

  // SLOTS
  // Every entry owns a slot of three cycles: read in the first, zero frame
  // + 1 in the second, and the third is left for record writes of older
  // entries. The tiles are asked one cycle before the slot, so that their
  // answer meets the partials in the read registers. The slot count runs
  // through stalls, so the pipeline drains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else if (start) begin
      slot <= 2'd2;
    end else if (active) begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  end

  assign decide = start || (active && slot == 2'd1);
  assign shift = active && slot == 2'd2;

  // ISSUE
  // An entry that will send a decision waits until the decision output and
  // the status queue have room for it, because the tiles and the Metropolis
  // unit cannot be held once an entry has started.
  assign attempt_next = attempted(next_k[5:0], n_active, interval[0]);
  assign issue_next = decide && !next_k[6]
                      && (!attempt_next || (dec_reserved < DEC_SLOTS && status_reserved < STATUS_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_k <= 7'd0;
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
      entry2_valid <= 1'b0;
      entry3_valid <= 1'b0;
      entry3_attempt <= 1'b0;
      red_valid <= 1'b0;
    end else begin
      red_valid <= issue_next;
      if (finish) begin
        next_k <= 7'd0;
      end else if (issue_next) begin
        next_k <= next_k + 7'd1;
      end
      if (shift) begin
        entry0_valid <= red_valid;
        entry1_valid <= entry0_valid;
        entry2_valid <= entry1_valid;
        entry3_valid <= entry2_valid;
        entry3_attempt <= entry2_valid && entry2_attempt;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      red_addr <= next_k[5:0];
    end
    if (shift) begin
      entry0_k <= red_addr;
      entry1_k <= entry0_k;
      entry2_k <= entry1_k;
    end
  end

  assign entry2_attempt = attempted(entry2_k, n_active, interval[0]);

  // RESERVATIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_reserved <= 3'd0;
      status_reserved <= 3'd0;
    end else begin
      dec_reserved <= dec_reserved + 3'(issue_next && attempt_next) - 3'(dec_left);
      status_reserved <= status_reserved + 3'(issue_next && attempt_next) - 3'(status_pop);
    end
  end

  // REDUCTION
  // With TILE_RED_LATENCY of 4 the tile sums arrive in the first cycle of
  // the next slot, while the partials still sit in the bank read registers.
  // Relative to the bank read in cycle R:
  //   R+3      capture, low half of C(k)
  //   R+4      high half of C(k), Booth tree of chunk 0
  //   R+5..R+7 Booth trees of chunks 1 and 2, accumulation of chunks 0 to 2
  //   R+8      totals complete, records written
  //   R+7..R+9 delta in three chunks, Metropolis input in R+10
  // The wide selects are registered one cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply <= 3'd0;
      accumulate <= 3'd0;
      delta_step <= 3'd0;
    end else begin
      multiply[0] <= entry1_valid && slot == 2'd0;
      multiply[1] <= entry1_valid && slot == 2'd1;
      multiply[2] <= entry1_valid && slot == 2'd2;
      accumulate[0] <= entry1_valid && slot == 2'd1;
      accumulate[1] <= entry1_valid && slot == 2'd2;
      accumulate[2] <= entry2_valid && slot == 2'd0;
      delta_step[0] <= entry2_valid && slot == 2'd0;
      delta_step[1] <= entry2_valid && slot == 2'd1;
      delta_step[2] <= entry2_valid && slot == 2'd2;
    end
  end

  assign retire = entry2_valid && slot == 2'd2;

  fep_reduce u_reduce (
    .clk          (clk),
    .scan_en      (scan_en),
    .capture      (red_done),
    .partial      (rdata),
    .tile_lower   (tile_lower),
    .tile_upper   (tile_upper),
    .scale_low    (scale_low),
    .scale_up     (scale_up),
    .coulomb_high (entry1_valid && slot == 2'd1),
    .multiply     (multiply),
    .accumulate   (accumulate),
    .close        (retire),
    .delta_step   (delta_step),
    .force_low    (entry2_k == 6'd0),
    .force_up     ({1'b0, entry2_k} == n_active - 7'd1),
    .coulomb      (coulomb),
    .total_low    (total_low),
    .total_up     (total_up),
    .delta        (delta)
  );

  // METROPOLIS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metropolis_valid <= 1'b0;
    end else begin
      metropolis_valid <= entry3_attempt && slot == 2'd0;
    end
  end

  assign lfsr_advance = metropolis_valid;

  fep_metropolis u_metropolis (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (metropolis_valid),
    .in_delta   (delta),
    .in_lfsr    (lfsr_state),
    .out_valid  (metropolis_out_valid),
    .out_accept (metropolis_out_accept)
  );

  // Results come back in pair order, k = parity, parity + 2, ...
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_k <= 6'd0;
      status_k <= 6'd1;
    end else if (start) begin
      result_k <= {5'd0, interval[0]};
      status_k <= {5'd0, interval[0]} + 6'd1;
    end else begin
      if (metropolis_out_valid) begin
        result_k <= result_k + 6'd2;
      end
      if (status_pop) begin
        status_k <= status_k + 6'd2;
      end
    end
  end

  assign dec_push = metropolis_out_valid;
  assign dec_word = {interval[23:0], 1'b0, metropolis_out_accept, result_k};

  // STATUS QUEUE
  // Status words of tried pairs wait here for a free third cycle on bank 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_write_ptr <= 2'd0;
      status_read_ptr <= 2'd0;
      status_count <= 3'd0;
    end else begin
      if (metropolis_out_valid) begin
        status_write_ptr <= status_write_ptr + 2'd1;
      end
      if (status_pop) begin
        status_read_ptr <= status_read_ptr + 2'd1;
      end
      status_count <= status_count + 3'(metropolis_out_valid) - 3'(status_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (metropolis_out_valid) begin
      status_accept[status_write_ptr] <= metropolis_out_accept;
    end
  end

  // BANK ACCESS
  always_comb begin
    bank_enable = 4'd0;
    bank_write = 4'd0;
    bank_addr = '0;
    bank_wdata = '0;
    status_pop = 1'b0;
    if (active && slot == 2'd0 && entry0_valid) begin
      bank_enable = 4'hF;
      for (int b = 0; b < FRAMES; b++) begin
        bank_addr[b] = {frame, entry0_k};
      end
    end else if (active && slot == 2'd1 && entry0_valid) begin
      bank_enable = 4'hF;
      bank_write = 4'hF;
      for (int b = 0; b < FRAMES; b++) begin
        bank_addr[b] = {frame + 2'd1, entry0_k};
      end
    end else if (active && slot == 2'd2) begin
      if (entry2_valid) begin
        bank_enable[1:0] = 2'b11;
        bank_write[1:0] = 2'b11;
        bank_addr[0] = {frame, entry2_k};
        bank_addr[1] = {frame, entry2_k};
        bank_wdata[0] = total_low;
        bank_wdata[1] = total_up;
      end
      if (entry1_valid) begin
        bank_enable[2] = 1'b1;
        bank_write[2] = 1'b1;
        bank_addr[2] = {frame, entry1_k};
        bank_wdata[2] = coulomb;
      end
      if (entry2_valid && !entry2_attempt) begin
        bank_enable[3] = 1'b1;
        bank_write[3] = 1'b1;
        bank_addr[3] = {frame, entry2_k};
        bank_wdata[3] = status_word(entry2_k, 1'b0, 1'b0, n_active, interval);
      end else if (status_count != 3'd0) begin
        bank_enable[3] = 1'b1;
        bank_write[3] = 1'b1;
        bank_addr[3] = {frame, status_k};
        bank_wdata[3] = status_word(status_k, 1'b1, status_accept[status_read_ptr], n_active, interval);
        status_pop = 1'b1;
      end
    end
  end

endmodule
