// Drain of undrained frames onto the Bennett stream, one beat a cycle.
module fep_drain
  import fep_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,
  input  logic [3:0]       bank_busy,       // banks held by the sweep

  // FRAME BOOKKEEPING
  input  logic             mark,            // the sweep closed frame mark_frame
  input  logic [1:0]       mark_frame,
  input  logic [6:0]       mark_n,
  output logic [3:0]       undrained,
  output logic [2:0]       undrained_count,

  // BANK READ
  output logic             read,
  output logic [1:0]       read_bank,
  output logic [7:0]       read_addr,
  input  logic [3:0][63:0] rdata,

  // STREAM OUTPUT
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,
  input  logic             beat_left        // a beat left the engine
);

  // A credit taken by a read in cycle D comes back in D+5: the beat enters
  // the stream output register at the end of D+2, leaves in D+3, and the
  // registered pulse in D+4 returns the credit. Five places, the output
  // register and its four-entry queue, keep one read a cycle going.
  localparam logic [2:0] STREAM_SLOTS = 3'd5;  // capacity of the stream output

  logic [1:0] drain_frame;
  logic [5:0] drain_k;
  logic [1:0] drain_beat;
  logic [6:0] frame_n [FRAMES];
  logic [2:0] credits;
  logic       last;
  logic       read_valid [2];
  logic [1:0] read_bank_q [2];
  logic       read_last [2];

  // FRAME FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undrained <= 4'd0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if (mark && mark_frame == 2'(f)) begin
          undrained[f] <= 1'b1;
        end else if (read && last && drain_frame == 2'(f)) begin
          undrained[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark) begin
      frame_n[mark_frame] <= mark_n;
    end
  end

  assign undrained_count = 3'(undrained[0]) + 3'(undrained[1]) + 3'(undrained[2]) + 3'(undrained[3]);

  // READ ORDER
  // Beat b of a record is read from bank b in the cycle in which phase + 1
  // equals b, because that bank is the one the Coulomb read-add-write
  // leaves free.
  assign read_bank = drain_beat;
  assign read_addr = {drain_frame, drain_k};
  assign last = (drain_beat == 2'd3) && ({1'b0, drain_k} == frame_n[drain_frame] - 7'd1);
  assign read = undrained[drain_frame] && credits != 3'd0 && drain_beat == phase + 2'd1
                && !bank_busy[drain_beat];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_frame <= 2'd0;
      drain_k <= 6'd0;
      drain_beat <= 2'd0;
    end else if (read) begin
      drain_beat <= drain_beat + 2'd1;
      if (last) begin
        drain_k <= 6'd0;
        drain_frame <= drain_frame + 2'd1;
      end else if (drain_beat == 2'd3) begin
        drain_k <= drain_k + 6'd1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= STREAM_SLOTS;
    end else begin
      credits <= credits - 3'(read) + 3'(beat_left);
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= read;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q[0] <= read_bank;
    read_bank_q[1] <= read_bank_q[0];
    read_last[0] <= last;
    read_last[1] <= read_last[0];
  end

  assign beat_valid = read_valid[1];
  assign beat_data = rdata[read_bank_q[1]];
  assign beat_last = read_last[1];

endmodule
