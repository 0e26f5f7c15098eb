// Shifts pseudo-random streams through every scan chain of a gate netlist around one capture and checks what comes out.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = 2 * LONGEST + 256;
  localparam int WINDOW = 64;  // shortest match that counts as an arrival
  localparam real SHIFT_PERIOD = 10.0;
  localparam real HALF_PERIOD = SHIFT_PERIOD / 2.0;
  localparam real RESOLUTION = 0.0005;  // half the time precision
  localparam int LOAD = 0;
  localparam int UNLOAD = 1;

  int chain_length [CHAINS];
  int chain_parity [CHAINS];
  int chain_clock [CHAINS];
  string clock_name [CLOCKS];

  logic [CLOCKS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic scan_enable = 1'b1;
  logic [CYCLES-1:0] sent [2][CHAINS];
  logic [CYCLES-1:0] received [2][CHAINS];
  int cycle [CLOCKS];
  int stream = LOAD;
  bit shifting = 1'b0;

  `include "scan_chain_table.svh"

  scan_shift_design dut (
    .clocks   (clocks),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The trace ties scan_en high in the design wrapper. The testbench forces
  // the port itself, so that it can drop it for the capture.
  initial begin
    force dut.dut.scan_en = scan_enable;
  end

  // CLOCKS
  // A burst gives every clock the same number of pulses at the shift period.
  // Each clock starts a quarter period after the one before, because they are
  // asynchronous in the specification, and all clocks are low between bursts.
  int pulses;
  event burst;
  logic [CLOCKS-1:0] busy = '0;

  // Each chain's output is sampled and its next input driven at the falling
  // edge of its own clock, half a period from the shifting edges. This is
  // done in the burst itself, so that the last sample of a burst is taken
  // before the burst reports that it has ended.
  task automatic sample_chains(input int clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock) begin
        received[stream][chain][cycle[clock]] = scan_out[chain];
        scan_in[chain] = sent[stream][chain][cycle[clock]];
      end
    end
    cycle[clock] = cycle[clock] + 1;
  endtask

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_clock
    always @(burst) begin
      #(HALF_PERIOD * clock / 2.0);
      repeat (pulses) begin
        #(HALF_PERIOD) clocks[clock] = 1'b1;
        #(HALF_PERIOD) clocks[clock] = 1'b0;
        if (shifting && cycle[clock] < CYCLES) begin
          sample_chains(clock);
        end
      end
      busy[clock] = 1'b0;
    end
  end

  task automatic run_clocks(input int count);
    pulses = count;
    busy = '1;
    -> burst;
    wait (busy == '0);
  endtask

  task automatic shift_stream(input int which);
    stream = which;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      cycle[clock] = 0;
    end
    shifting = 1'b1;
    run_clocks(CYCLES);
    shifting = 1'b0;
  endtask

  // SCAN ENABLE PROTOCOL
  // scan_en may change at the netlist's port only while the clocks are
  // stopped, a full shift period after the last rising edge of every clock
  // and a full shift period before the next, and no clock may pulse faster
  // than the shift period.
  realtime last_rise [CLOCKS];
  realtime last_change = -1.0e9;
  int captures [CLOCKS];
  int protocol_faults = 0;

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_protocol
    initial begin
      last_rise[clock] = -1.0e9;
      captures[clock] = 0;
    end

    always @(posedge clocks[clock]) begin
      if ($realtime - last_change < SHIFT_PERIOD - RESOLUTION) begin
        $display("FAIL scan_en changed %.3f ns before the rising edge of %s at %.3f ns, less than the %.1f ns shift period",
                 $realtime - last_change, clock_name[clock], $realtime, SHIFT_PERIOD);
        protocol_faults++;
      end
      if ($realtime - last_rise[clock] < SHIFT_PERIOD - RESOLUTION) begin
        $display("FAIL rising edges of %s %.3f ns apart at %.3f ns, less than the %.1f ns shift period",
                 clock_name[clock], $realtime - last_rise[clock], $realtime, SHIFT_PERIOD);
        protocol_faults++;
      end
      last_rise[clock] = $realtime;
      if (dut.dut.scan_en === 1'b0) begin
        captures[clock]++;
      end
    end
  end

  always @(dut.dut.scan_en) begin
    for (int clock = 0; clock < CLOCKS; clock++) begin
      if ($realtime - last_rise[clock] < SHIFT_PERIOD - RESOLUTION) begin
        $display("FAIL scan_en changed %.3f ns after the rising edge of %s at %.3f ns, less than the %.1f ns shift period",
                 $realtime - last_rise[clock], clock_name[clock], $realtime, SHIFT_PERIOD);
        protocol_faults++;
      end
    end
    last_change = $realtime;
  end

  // STREAM
  // The stream changes in about one bit of sixteen, which keeps the run short
  // while every flop still carries both values many times.
  task automatic make_streams;
    bit [31:0] state;
    for (int which = LOAD; which <= UNLOAD; which++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = (which == LOAD ? 32'h9e3779b9 : 32'h7f4a7c15) ^ chain;
        sent[which][chain][0] = 1'b1;
        for (int bit_index = 1; bit_index < CYCLES; bit_index++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[which][chain][bit_index] = sent[which][chain][bit_index - 1] ^ (state[3:0] == 4'h0);
        end
      end
    end
  endtask

  // ARRIVAL
  // The delay of a chain is the first number of cycles after which scan_out
  // repeats the stream, inverted or not, to the end of the run. Unknown bits
  // never match.
  task automatic find_arrival(input int which, input int chain, output int delay, output int inverted);
    bit match;
    delay = -1;
    inverted = 0;
    for (int shift = 0; shift <= CYCLES - WINDOW && delay < 0; shift++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        match = 1'b1;
        for (int bit_index = 0; bit_index + shift < CYCLES && match; bit_index++) begin
          if (received[which][chain][bit_index + shift] !== (sent[which][chain][bit_index] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          delay = shift;
          inverted = polarity;
        end
      end
    end
  endtask

  function automatic string parity_name(int parity);
    return parity ? "odd" : "even";
  endfunction

  // FLUSH CHECK
  int chain_faults = 0;
  int capture_faults = 0;

  task automatic check_stream(input int which, input string label);
    int delay;
    int inverted;
    int unknown;
    int flushed;
    string arrived;
    for (int chain = 0; chain < CHAINS; chain++) begin
      find_arrival(which, chain, delay, inverted);
      flushed = chain_length[chain] >= 0 ? chain_length[chain] : 0;
      unknown = 0;
      for (int bit_index = flushed; bit_index < CYCLES; bit_index++) begin
        unknown += received[which][chain][bit_index] !== 1'b0 && received[which][chain][bit_index] !== 1'b1;
      end
      if (delay < 0) begin
        arrived = "the stream never arrives";
      end else begin
        arrived = $sformatf("arrives after %0d cycles with %s inversion", delay, parity_name(inverted));
      end
      if (chain_length[chain] < 0) begin
        $display("FAIL chain %0d on %s%s: not traced, %s, %0d unknown bits",
                 chain, clock_name[chain_clock[chain]], label, arrived, unknown);
        chain_faults++;
      end else if (delay != chain_length[chain] || inverted != chain_parity[chain] || unknown != 0) begin
        $display("FAIL chain %0d on %s%s: %0d flops with %s inversion, %s, %0d unknown bits after %0d cycles",
                 chain, clock_name[chain_clock[chain]], label, chain_length[chain], parity_name(chain_parity[chain]),
                 arrived, unknown, flushed);
        chain_faults++;
      end else begin
        $display("pass chain %0d on %s%s: %s, no unknown bit in the %0d cycles after",
                 chain, clock_name[chain_clock[chain]], label, arrived, CYCLES - flushed);
      end
    end
  endtask

  // CAPTURE CHECK
  // The captured values are not predicted. The first bits unloaded must
  // differ somewhere from what the chains held after the load, both as if the
  // capture edge had not come and as if it had shifted, so that the edge is
  // known to have reached the flops with scan_en low.
  task automatic check_capture;
    logic held;
    logic shifted;
    int length;
    int changed [CLOCKS];
    int differ;
    int unknown;
    logic value;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      changed[clock] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length[chain];
      if (length < 2) begin
        continue;
      end
      differ = 0;
      unknown = 0;
      for (int bit_index = 0; bit_index <= length - 2; bit_index++) begin
        value = received[UNLOAD][chain][bit_index];
        held = sent[LOAD][chain][CYCLES - length + bit_index] ^ chain_parity[chain];
        shifted = sent[LOAD][chain][CYCLES - length + bit_index + 1] ^ chain_parity[chain];
        if (value !== 1'b0 && value !== 1'b1) begin
          unknown++;
        end else if (value !== held && value !== shifted) begin
          differ++;
        end
      end
      changed[chain_clock[chain]] += differ;
      $display("capture chain %0d on %s: %0d of %0d bits unloaded differ from the loaded stream, %0d unknown",
               chain, clock_name[chain_clock[chain]], differ, length - 1, unknown);
    end
    for (int clock = 0; clock < CLOCKS; clock++) begin
      if (captures[clock] < 1) begin
        $display("FAIL no rising edge of %s with scan_en low", clock_name[clock]);
        capture_faults++;
      end else if (changed[clock] == 0) begin
        $display("FAIL the capture on %s changed no known bit of its chains", clock_name[clock]);
        capture_faults++;
      end else begin
        $display("pass capture on %s: rising edges with scan_en low %0d, bits changed %0d",
                 clock_name[clock], captures[clock], changed[clock]);
      end
    end
  endtask

  // SEQUENCE
  // Load, capture and unload. A burst ends half a period after its last
  // rising edge, so each wait of half a period puts a change of scan_en a
  // full shift period from the edges on either side.
  real scan_en_late;

  initial begin
    if (!$value$plusargs("scan_en_late=%f", scan_en_late)) begin
      scan_en_late = 0.0;
    end
    load_chains();
    make_streams();
    #(SHIFT_PERIOD);

    shift_stream(LOAD);

    #(HALF_PERIOD);
    scan_enable = 1'b0;
    #(HALF_PERIOD);
    run_clocks(1);
    #(HALF_PERIOD);

    // +scan_en_late=N moves the return to shift N ns towards the first unload
    // edge without moving the clocks. The fault run uses it, because the
    // simulation has no delays and only the protocol check can see it.
    scan_enable <= #(scan_en_late) 1'b1;
    #(HALF_PERIOD);

    shift_stream(UNLOAD);

    check_stream(LOAD, "");
    check_capture();
    check_stream(UNLOAD, " after capture");

    if (chain_faults != 0 || capture_faults != 0 || protocol_faults != 0) begin
      $display("SCAN SHIFT FAIL: %0d chain, %0d capture and %0d scan_en protocol faults in %0d chains",
               chain_faults, capture_faults, protocol_faults, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles before and after one capture", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
