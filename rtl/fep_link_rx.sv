// West pair link receiver, channel register and credit return.
module fep_link_rx
  import fep_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WEST PINS
  input  logic        pair_valid,
  input  logic [79:0] pair_data,
  output logic        pair_credit,

  // QUEUE SIDE
  output logic        word_valid,
  output logic [78:0] word_data,
  input  logic        word_left,   // a word leaves the queue in this cycle
  input  logic        grant        // memories zeroed, grant the initial credits
);

  logic        rx_valid;
  logic [78:0] rx_data;
  logic        channel_clk;
  logic [2:0]  owed;               // credits earned but not yet on the pin
  logic        credit_next;

  // RECEIVER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= pair_valid;
    end
  end

  // The receiver captures every cycle with no clock gate, because a gate
  // enabled from the pin would spend most of the 318 ps left inside the edge.
  // Bit 79 is reserved and is not stored.
  always_ff @(posedge clk) begin
    rx_data <= pair_data[78:0];
  end

  // CHANNEL REGISTER
  fep_clock_gate u_channel_gate (
    .clk       (clk),
    .enable    (rx_valid),
    .scan_en   (scan_en),
    .gated_clk (channel_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

  always_ff @(posedge channel_clk) begin
    word_data <= rx_data;
  end

  // CREDIT RETURN
  // A word that leaves while an older credit waits sends that one instead,
  // so the pin carries at most one credit a cycle and none is lost.
  assign credit_next = word_left || (owed != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 3'd0;
      pair_credit <= 1'b0;
    end else begin
      pair_credit <= credit_next;
      if (grant) begin
        owed <= 3'(CREDITS);
      end else if (!word_left && owed != 3'd0) begin
        owed <= owed - 3'd1;
      end
    end
  end

endmodule
