module fep_engine_tb;

  import fep_pkg::*;
  import fep_model::*;

  typedef enum int {RESPONSE_NONE, RESPONSE_ACK, RESPONSE_ERR} response_t;
  typedef enum int {EXPECT_ACK, EXPECT_ERR, EXPECT_ANY} expect_t;
  typedef enum int {SINK_READY, SINK_RANDOM, SINK_HOLD, SINK_AFTER_TLAST} sink_t;

  typedef struct packed {
    logic [79:0] word;
    logic [15:0] gap;
  } outgoing_t;

  typedef struct packed {
    logic [79:0] word;
    logic [31:0] arrival;
    logic exempt;
  } flight_t;

  class received_frame;
    logic [63:0] beats [$];
  endclass

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] NREP = 16'h0002;
  localparam logic [15:0] DROPPED = 16'h0003;
  localparam logic [15:0] LFSR = 16'h0004;
  localparam logic [15:0] INTERVAL = 16'h0005;
  localparam logic [15:0] TYPE_TABLE = 16'h1000;
  localparam logic [15:0] WINDOW_TABLE = 16'h2000;

  localparam logic [10:0] QUIET = 11'h001;
  localparam logic [10:0] RUNNING = 11'h002;
  localparam logic [10:0] INITIALIZED = 11'h004;
  localparam logic [10:0] SWEEP_STARTED = 11'h008;
  localparam logic [10:0] END_AT_HEAD = 11'h010;

  // LIMITS
  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CORE_RESET_REG_CYCLES = 6;
  localparam int CORE_RESET_DELAY = 2;     // clk cycles from the rst_n pin to the engine's logic
  localparam int LATENCY_LIMIT = 5;
  localparam int INTERVAL_END_LIMIT = 320;
  localparam int ZEROING_CYCLES = 255;     // 256 frame addresses, one of them possibly written during reset
  localparam int REG_TIMEOUT = 200;        // reg_clk cycles
  localparam int MEASURE_CYCLES = 16384;
  localparam int DECISION_SPACING = 6;    // one tried pair in every second sweep slot of three cycles

  // PORTS
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;
  logic pair_valid;
  logic [PAIR_W-1:0] pair_data;
  logic pair_credit;
  logic axis_tvalid;
  logic [63:0] axis_tdata;
  logic axis_tlast;
  logic axis_tready;
  logic dec_valid;
  logic [31:0] dec_data;
  logic dec_ready;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;

  fep_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_credit (pair_credit),
    .axis_tvalid (axis_tvalid),
    .axis_tdata  (axis_tdata),
    .axis_tlast  (axis_tlast),
    .axis_tready (axis_tready),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err)
  );

  // RUN CONTROL
  string test_name = "workload";
  string start_mode = "together";
  string reset_kind = "all";
  int seed = 1;
  real clk_period = 1.176;
  real reg_period = 10.0;
  int unsigned cycle_limit = 400000;
  int errors = 0;
  bit finished = 0;
  fep_reference model;

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic real random_unit();
    return real'(random32()) / 4294967296.0;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // CORE SIDE STATE
  int unsigned cycle = 0;
  int reset_edges = 0;
  int run_edges = 0;
  bit core_judged = 0;
  bit core_reset_active = 0;
  bit junk_in_reset = 0;
  int unsigned reset_end_cycle = 0;
  int core_resets = 0;
  bit entry_stream = 0;       // axis_tvalid held at the first edge of rst_n low
  bit entry_decision = 0;     // dec_valid held at that edge

  // SENDER
  outgoing_t send_queue [$];
  flight_t in_flight [$];
  int credits = 0;
  int credit_reserve = 0;
  int grants_left = 0;
  int unsigned grant_cycle = 0;
  int unsigned first_grant_wait = 0;
  bit sender_enabled = 1;
  int idle_cycles = 0;
  bit next_valid = 0;
  logic [79:0] next_data = '0;
  int unsigned last_departure = 0;
  int unsigned words_sent = 0;
  int unsigned pairs_sent = 0;
  int unsigned last_arrival = 0;
  int unsigned last_pair_arrival = 0;
  int unsigned last_end_credit = 0;

  // ENGINE STATE AS SEEN FROM OUTSIDE
  bit stop_window = 1;        // the engine may be stopped
  bit stopped_confirmed = 1;  // a stop has been acknowledged and no run requested since
  bit sweep_may_finish = 0;   // a sweep may still be running while stopped
  bit run_setting = 0;
  int completed_intervals = 0;
  int frames_drained = 0;
  bit end_excused = 0;

  // FIGURES
  int max_latency = 0;
  int worst_interval_end = 0;
  int interval_ends_timed = 0;
  real worst_tolerance_use = 0.0;
  int unsigned measure_start = 0;
  int unsigned measure_end = 0;
  int unsigned measured_pairs = 0;
  int totals_checked = 0;
  int decisions_checked = 0;
  int accepted_decisions = 0;
  int frames_checked = 0;
  int twins_checked = 0;

  // DRAIN AND DECISION TIMING
  bit timing_watch = 0;
  int drain_beats = 0;
  int drain_gaps = 0;
  int unsigned drain_first = 0;
  int unsigned drain_last = 0;
  int unsigned drain_first_gap = 0;
  bit drain_ended = 0;
  int decision_words = 0;
  int unsigned decision_last = 0;
  int decision_spacing_min = 0;
  int decision_spacing_max = 0;

  // TRAFFIC GENERATOR
  bit generate_traffic = 0;
  int traffic_replicas [$];
  int traffic_types [$];
  int repeat_percent = 50;
  int gap_percent = 0;
  int gap_max = 4;
  int end_permille = 0;
  real distance_low = 0.9;
  real distance_high = 3.0;
  real coulomb_max = 40.0;
  int last_replica = -1;
  real type_sigma [256];

  // SINKS
  sink_t stream_sink = SINK_READY;
  sink_t decision_sink = SINK_READY;
  int stream_percent = 100;
  int decision_percent = 100;

  // STREAM AND DECISION MONITORS
  frame_expectation expected_frames [$];
  int twin_interval [$];     // records of two replicas that must be equal
  int twin_first [$];
  int twin_second [$];
  received_frame received_frames [$];
  logic [63:0] current_beats [$];
  logic [31:0] decisions [$];
  int orphan_cycles = 0;
  bit stream_waiting = 0;
  logic [63:0] stream_held_data = '0;
  logic stream_held_last = 0;
  bit decision_waiting = 0;
  logic [31:0] decision_held = '0;

  // REGISTER SIDE STATE
  int unsigned reg_cycle = 0;
  int reg_reset_edges = 0;
  bit reg_reset_seen = 0;
  bit reg_reset_active = 0;
  bit previous_ack = 0;
  bit previous_err = 0;
  bit previous_req = 0;
  bit previous_reg_rst_n = 1;
  bit host_lock = 0;
  bit host_abandon_on_reset = 0;
  realtime request_time = 0;
  realtime response_time = 0;
  int unsigned request_reg_cycle = 0;
  int unsigned response_reg_cycle = 0;
  event request_raised;
  int unsigned request_edge_cycle = 0;   // clk edges before the reg_clk edge that registers reg_req
  realtime request_edge_margin = 0;     // time from the last clk edge to that reg_clk edge
  realtime last_clk_edge = 0;
  bit background_reads = 0;

  // FAILURES
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  task automatic finish_run(string reason);
    if (finished) begin
      return;
    end
    finished = 1;
    if (reason != "") begin
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, reason);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  endtask

  // WORDS
  function automatic logic [79:0] pair_word(int replica, int kind, logic [31:0] r2, logic [31:0] coulomb);
    logic [79:0] word;
    word = '0;
    word[31:0] = r2;
    word[39:32] = 8'(kind);
    word[45:40] = 6'(replica);
    word[77:46] = coulomb;
    word[78] = 1'b0;
    word[79] = random32() & 1;
    return word;
  endfunction

  // Every field but interval_end is noise, which the engine must ignore.
  function automatic logic [79:0] end_word();
    logic [79:0] word;
    word = {random32(), random32(), random32()};
    word[78] = 1'b1;
    return word;
  endfunction

  function automatic logic [31:0] distance_word(real distance);
    real square;
    square = distance * distance * 65536.0;
    if (square >= 4294967295.0) begin
      return 32'hFFFF_FFFF;
    end
    return 32'(longint'($floor(square)));
  endfunction

  function automatic logic [31:0] coulomb_word(real energy);
    return 32'(longint'($floor(energy * 1048576.0)));
  endfunction

  function automatic logic [79:0] random_pair(int replica);
    int kind;
    real distance;
    kind = traffic_types[random_below(traffic_types.size())];
    distance = type_sigma[kind] * (distance_low + (distance_high - distance_low) * random_unit());
    return pair_word(replica, kind, distance_word(distance),
                     coulomb_word(coulomb_max * (2.0 * random_unit() - 1.0)));
  endfunction

  function automatic void queue_word(logic [79:0] word, int gap);
    outgoing_t item;
    item.word = word;
    item.gap = 16'(gap);
    send_queue.push_back(item);
  endfunction

  function automatic void generate_word();
    int replica;
    if (end_permille > 0 && random_below(1000) < end_permille) begin
      queue_word(end_word(), 0);
      return;
    end
    if (last_replica >= 0 && chance(repeat_percent)) begin
      replica = last_replica;
    end else begin
      replica = traffic_replicas[random_below(traffic_replicas.size())];
    end
    last_replica = replica;
    queue_word(random_pair(replica), chance(gap_percent) ? 1 + random_below(gap_max) : 0);
  endfunction

  // CORE SIDE: RESET OF THE BENCH VIEW
  function automatic void clear_core_side();
    send_queue.delete();
    in_flight.delete();
    credits = 0;
    grants_left = CREDITS;
    next_valid = 0;
    idle_cycles = 0;
    last_departure = 0;
    generate_traffic = 0;
    model.core_reset();
    expected_frames.delete();
    received_frames.delete();
    current_beats.delete();
    decisions.delete();
    completed_intervals = 0;
    frames_drained = 0;
    stop_window = 1;
    stopped_confirmed = 1;
    sweep_may_finish = 0;
    run_setting = 0;
    end_excused = 0;
    orphan_cycles = 0;
  endfunction

  // CORE SIDE: CREDITS AND THE MODEL
  function automatic void word_departed(flight_t item);
    int latency;
    int head;
    int duration;
    frame_expectation frame;
    latency = int'(cycle - item.arrival);
    if (!item.exempt) begin
      if (latency > max_latency) begin
        max_latency = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("credit returned %0d cycles after its word arrived", latency));
      end
    end
    if (stopped_confirmed && (!item.word[78] || !sweep_may_finish)) begin
      fail($sformatf("a word left the queue while the engine was stopped (interval_end %0d)", item.word[78]));
    end
    if (item.word[78]) begin
      last_end_credit = cycle;
      head = int'(last_departure) > int'(item.arrival) + 3 ? int'(last_departure) : int'(item.arrival) + 3;
      duration = int'(cycle) - head;
      if (!end_excused) begin
        interval_ends_timed++;
        if (duration > worst_interval_end) begin
          worst_interval_end = duration;
        end
        if (duration > INTERVAL_END_LIMIT) begin
          fail($sformatf("interval end took %0d cycles", duration));
        end
      end
      end_excused = 0;
      frame = model.close_interval();
      expected_frames.push_back(frame);
      completed_intervals++;
    end else begin
      model.dispatch(item.word);
    end
    if (model.problem != "") begin
      fail({"testbench: ", model.problem});
      model.problem = "";
    end
    last_departure = cycle;
  endfunction

  function automatic void watch_credit();
    if (pair_credit !== 1'b1) begin
      return;
    end
    credits++;
    if (credits > CREDITS) begin
      fail($sformatf("sender holds %0d credits", credits));
    end
    if (grants_left > 0) begin
      if (grants_left == CREDITS) begin
        first_grant_wait = cycle - reset_end_cycle;
        if (first_grant_wait < ZEROING_CYCLES) begin
          fail($sformatf("first credit %0d cycles after the core reset ended, before the frames can be zeroed",
                         first_grant_wait));
        end
      end else if (cycle != grant_cycle + 1) begin
        fail("the six credits after reset are not in consecutive cycles");
      end
      grant_cycle = cycle;
      grants_left--;
      return;
    end
    if (in_flight.size() == 0) begin
      fail("pair_credit with no word outstanding");
      return;
    end
    word_departed(in_flight.pop_front());
  endfunction

  function automatic void mark_backpressure();
    bit end_waiting;
    end_waiting = in_flight.size() > 0 && in_flight[0].word[78];
    if (stop_window || end_waiting) begin
      foreach (in_flight[i]) begin
        in_flight[i].exempt = 1;
      end
    end
    if (end_waiting && (stop_window || dec_ready !== 1'b1 || completed_intervals - frames_drained >= 3)) begin
      end_excused = 1;
    end
    if (completed_intervals - frames_drained > 3) begin
      fail($sformatf("%0d frames undrained", completed_intervals - frames_drained));
    end
  endfunction

  function automatic void choose_word();
    outgoing_t item;
    flight_t flight;
    next_valid = 0;
    if (!sender_enabled) begin
      return;
    end
    if (send_queue.size() == 0 && generate_traffic) begin
      generate_word();
    end
    if (send_queue.size() == 0 || idle_cycles < int'(send_queue[0].gap) || credits <= credit_reserve) begin
      idle_cycles++;
      return;
    end
    item = send_queue.pop_front();
    credits--;
    next_valid = 1;
    next_data = item.word;
    flight.word = item.word;
    flight.arrival = cycle + 1;
    last_arrival = cycle + 1;
    flight.exempt = 0;
    in_flight.push_back(flight);
    idle_cycles = 0;
    words_sent++;
    if (!item.word[78]) begin
      last_pair_arrival = cycle + 1;
      pairs_sent++;
      if (cycle + 1 >= measure_start && cycle + 1 < measure_end) begin
        measured_pairs++;
      end
    end
  endfunction

  // CORE SIDE: STREAM AND DECISIONS
  function automatic void watch_stream();
    received_frame frame;
    if (run_edges > CORE_RESET_DELAY + 1 && stream_waiting) begin
      if (axis_tvalid !== 1'b1 || axis_tdata !== stream_held_data || axis_tlast !== stream_held_last) begin
        fail("AXI beat withdrawn or changed before it was taken");
      end
    end
    stream_waiting = axis_tvalid === 1'b1 && axis_tready !== 1'b1;
    stream_held_data = axis_tdata;
    stream_held_last = axis_tlast;
    if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
      current_beats.push_back(axis_tdata);
      if (axis_tlast === 1'b1) begin
        frame = new();
        frame.beats = current_beats;
        received_frames.push_back(frame);
        current_beats.delete();
        frames_drained++;
      end else if (current_beats.size() >= 4 * REPLICAS) begin
        fail("frame of more than 64 records without axis_tlast");
        current_beats.delete();
      end
    end
  endfunction

  function automatic void watch_decisions();
    if (run_edges > CORE_RESET_DELAY + 1 && decision_waiting) begin
      if (dec_valid !== 1'b1 || dec_data !== decision_held) begin
        fail("decision word withdrawn or changed before it was taken");
      end
    end
    decision_waiting = dec_valid === 1'b1 && dec_ready !== 1'b1;
    decision_held = dec_data;
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      decisions.push_back(dec_data);
    end
  endfunction

  // Only the drain run sets timing_watch. Both links are held ready there,
  // so every cycle with a valid beat or word is a transfer.
  function automatic void watch_timing();
    int spacing;
    if (!timing_watch) begin
      return;
    end
    if (drain_beats > 0 && !drain_ended && axis_tvalid !== 1'b1) begin
      if (drain_gaps == 0) begin
        drain_first_gap = cycle;
      end
      drain_gaps++;
    end
    if (axis_tvalid === 1'b1 && axis_tready === 1'b1 && !drain_ended) begin
      if (drain_beats == 0) begin
        drain_first = cycle;
      end
      drain_beats++;
      drain_last = cycle;
      drain_ended = axis_tlast === 1'b1;
    end
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      spacing = int'(cycle - decision_last);
      if (decision_words == 1 || (decision_words > 1 && spacing < decision_spacing_min)) begin
        decision_spacing_min = spacing;
      end
      if (decision_words > 0 && spacing > decision_spacing_max) begin
        decision_spacing_max = spacing;
      end
      decision_words++;
      decision_last = cycle;
    end
  endfunction

  function automatic void check_total(string name, int interval, int k, logic [63:0] reported,
                                      logic [63:0] coulomb, bank_total total);
    real error;
    real share;
    error = total.error(reported, coulomb);
    totals_checked++;
    if (total.bound > 0.0) begin
      share = (error < 0.0 ? -error : error) / total.bound;
      if (share > worst_tolerance_use) begin
        worst_tolerance_use = share;
      end
    end
    if (error > total.bound || -error > total.bound) begin
      fail($sformatf("interval %0d replica %0d %s total %h is off by %g kT, bound %g kT (model %g kT, %0d windows)",
                     interval, k, name, reported, error, total.bound,
                     total.sum + signed_q32(coulomb + total.exact), total.windows));
    end
  endfunction

  function automatic void verify_frame(frame_expectation frame, received_frame got);
    logic [63:0] status;
    logic [63:0] delta;
    logic [31:0] lfsr;
    logic [31:0] word;
    logic [31:0] expected_word;
    bit accepted;
    bit attempted [64];
    bit outcome [64];
    int n;
    n = frame.active;
    frames_checked++;
    if (got.beats.size() != 4 * n) begin
      fail($sformatf("interval %0d frame has %0d beats, expected %0d records", frame.interval,
                     got.beats.size(), n));
      return;
    end
    for (int k = 0; k < 64; k++) begin
      attempted[k] = 0;
      outcome[k] = 0;
    end
    lfsr = frame.lfsr_start;
    for (int k = frame.interval % 2; k + 1 < n; k += 2) begin
      delta = got.beats[4 * k + 1] + got.beats[4 * (k + 1)];
      accepted = exchange_accepted(delta, lfsr);
      lfsr = lfsr_next(lfsr);
      word = decisions.pop_front();
      expected_word = {24'(frame.interval), 1'b0, accepted, 6'(k)};
      decisions_checked++;
      accepted_decisions += accepted;
      if (word !== expected_word) begin
        fail($sformatf("interval %0d decision for (%0d, %0d) is %h, expected %h (delta %h)", frame.interval,
                       k, k + 1, word, expected_word, delta));
      end
      attempted[k + 1] = 1;
      outcome[k + 1] = accepted;
    end
    for (int k = 0; k < n; k++) begin
      if (k == 0) begin
        if (got.beats[0] !== 64'd0) begin
          fail($sformatf("interval %0d replica 0 lower total is %h, expected 0", frame.interval, got.beats[0]));
        end
      end else begin
        check_total("lower", frame.interval, k, got.beats[4 * k], frame.coulomb_lower[k], frame.lower[k]);
      end
      if (k == n - 1) begin
        if (got.beats[4 * k + 1] !== 64'd0) begin
          fail($sformatf("interval %0d replica N-1 upper total is %h, expected 0", frame.interval,
                         got.beats[4 * k + 1]));
        end
      end else begin
        check_total("upper", frame.interval, k, got.beats[4 * k + 1], frame.coulomb_upper[k], frame.upper[k]);
      end
      if (got.beats[4 * k + 2] !== frame.coulomb_sum[k]) begin
        fail($sformatf("interval %0d replica %0d C(k) is %h, expected %h", frame.interval, k,
                       got.beats[4 * k + 2], frame.coulomb_sum[k]));
      end
      status = {32'(frame.interval), 17'd0, 7'(n), outcome[k], attempted[k], 6'(k)};
      if (got.beats[4 * k + 3] !== status) begin
        fail($sformatf("interval %0d record %0d status is %h, expected %h", frame.interval, k,
                       got.beats[4 * k + 3], status));
      end
    end
    foreach (twin_interval[i]) begin
      if (twin_interval[i] == frame.interval) begin
        for (int beat = 0; beat < 3; beat++) begin
          if (got.beats[4 * twin_first[i] + beat] !== got.beats[4 * twin_second[i] + beat]) begin
            fail($sformatf("interval %0d beat %0d of replicas %0d and %0d differ: %h and %h", frame.interval, beat,
                           twin_first[i], twin_second[i], got.beats[4 * twin_first[i] + beat],
                           got.beats[4 * twin_second[i] + beat]));
          end
        end
        twins_checked++;
      end
    end
  endfunction

  function automatic void check_frames();
    while (expected_frames.size() > 0 && received_frames.size() > 0) begin
      if (decisions.size() < attempted_pairs(expected_frames[0].interval, expected_frames[0].active)) begin
        break;
      end
      verify_frame(expected_frames.pop_front(), received_frames.pop_front());
    end
    if (received_frames.size() > 0 && expected_frames.size() == 0) begin
      orphan_cycles++;
      if (orphan_cycles == 16) begin
        fail("a frame left the stream before its interval_end returned a credit");
      end
    end else begin
      orphan_cycles = 0;
    end
  endfunction

  // CORE SIDE: EDGE PROCESS
  function automatic void check_reset_outputs(string when);
    if (pair_credit !== 1'b0 || axis_tvalid !== 1'b0 || dec_valid !== 1'b0) begin
      fail($sformatf("outputs at %s: pair_credit %b axis_tvalid %b dec_valid %b", when, pair_credit, axis_tvalid,
                     dec_valid));
    end
  endfunction

  // Until its logic is reset the engine runs, so a held beat or word must
  // stay. What transfers then belongs to an abandoned frame and is dropped.
  function automatic void hold_until_reset();
    if (stream_waiting && (axis_tvalid !== 1'b1 || axis_tdata !== stream_held_data ||
                           axis_tlast !== stream_held_last)) begin
      fail($sformatf("AXI beat withdrawn or changed at edge %0d of rst_n low, before the core reset", reset_edges));
    end
    if (decision_waiting && (dec_valid !== 1'b1 || dec_data !== decision_held)) begin
      fail($sformatf("decision word withdrawn or changed at edge %0d of rst_n low, before the core reset",
                     reset_edges));
    end
    stream_waiting = axis_tvalid === 1'b1 && axis_tready !== 1'b1;
    stream_held_data = axis_tdata;
    stream_held_last = axis_tlast;
    decision_waiting = dec_valid === 1'b1 && dec_ready !== 1'b1;
    decision_held = dec_data;
  endfunction

  // The engine's logic is reset at edge CORE_RESET_DELAY + 1 of rst_n low
  // and runs again from that edge of rst_n high. Its outputs change to or
  // from their reset values only after those edges.
  always @(posedge clk) begin
    cycle++;
    last_clk_edge = $realtime;
    if (cycle > cycle_limit) begin
      finish_run($sformatf("watchdog: %0d cycles", cycle));
    end
    if (rst_n !== 1'b1) begin
      reset_edges++;
      run_edges = 0;
      next_valid = 0;
      if (reset_edges <= CORE_RESET_DELAY + 1) begin
        if (core_judged) begin
          hold_until_reset();
        end
      end else begin
        core_judged = 1;
        stream_waiting = 0;
        decision_waiting = 0;
        check_reset_outputs($sformatf("edge %0d of rst_n low", reset_edges));
      end
      if (reset_edges == 1) begin
        entry_stream = stream_waiting;
        entry_decision = decision_waiting;
        clear_core_side();
        core_resets++;
      end
    end else begin
      reset_edges = 0;
      run_edges++;
      if (core_judged && run_edges <= CORE_RESET_DELAY + 1) begin
        check_reset_outputs($sformatf("edge %0d of rst_n high", run_edges));
      end
      if (run_edges == CORE_RESET_DELAY + 1) begin
        reset_end_cycle = cycle;
      end
      if (core_judged && run_edges > CORE_RESET_DELAY) begin
        watch_credit();
        watch_stream();
        watch_decisions();
        watch_timing();
        check_frames();
        mark_backpressure();
        choose_word();
      end
    end
  end

  always @(negedge clk) begin
    if (!core_reset_active) begin
      pair_valid = next_valid;
      pair_data = next_valid ? next_data : {random32(), random32(), random32()};
    end
    case (stream_sink)
      SINK_READY: axis_tready = 1'b1;
      SINK_HOLD: axis_tready = 1'b0;
      default: axis_tready = chance(stream_percent);
    endcase
    case (decision_sink)
      SINK_READY: dec_ready = 1'b1;
      SINK_HOLD: dec_ready = 1'b0;
      SINK_RANDOM: dec_ready = chance(decision_percent);
      default: dec_ready = dec_valid === 1'b1 && frames_drained >= int'(dec_data[31:8]) && chance(decision_percent);
    endcase
  end

  // REGISTER SIDE: EDGE PROCESS
  always @(posedge reg_clk) begin
    reg_cycle++;
    if (reg_req === 1'b1 && !previous_req) begin
      request_edge_cycle = cycle;
      request_edge_margin = $realtime - last_clk_edge;
    end
    if (reg_rst_n !== 1'b1) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2) begin
        reg_reset_seen = 1;
        if (core_judged && (reg_ack !== 1'b0 || reg_err !== 1'b0 || reg_rdata !== 32'd0)) begin
          fail($sformatf("register port outputs during reg_rst_n: ack %b err %b rdata %h", reg_ack, reg_err,
                         reg_rdata));
        end
      end
    end else begin
      reg_reset_edges = 0;
      if (reg_reset_seen && core_judged) begin
        if (reg_ack === 1'b1 && reg_err === 1'b1) begin
          fail("reg_ack and reg_err together");
        end
        if (reg_rdata !== 32'd0 && !(reg_ack === 1'b1 && reg_we === 1'b0)) begin
          fail($sformatf("reg_rdata is %h without reg_ack on a read", reg_rdata));
        end
        if (((reg_ack === 1'b1 && !previous_ack) || (reg_err === 1'b1 && !previous_err)) && !previous_req) begin
          fail("response raised without a request");
        end
        if (previous_reg_rst_n && previous_req && ((previous_ack && reg_ack !== 1'b1) ||
                                                   (previous_err && reg_err !== 1'b1))) begin
          fail("response dropped while reg_req was held");
        end
      end
    end
    previous_ack = reg_ack === 1'b1;
    previous_err = reg_err === 1'b1;
    previous_req = reg_req === 1'b1;
    previous_reg_rst_n = reg_rst_n === 1'b1;
  end

  // RESETS
  function automatic int core_reset_length();
    int cycles;
    cycles = int'($ceil(CORE_RESET_REG_CYCLES * reg_period / clk_period)) + 1;
    return cycles > CORE_RESET_CYCLES ? cycles : CORE_RESET_CYCLES;
  endfunction

  // Junk on the pair link goes only into cycles in which the engine's logic
  // is in reset. In the reset runs it is 1 in both cycles after rst_n rises,
  // so an engine that leaves reset a cycle early takes a word, which STATUS
  // then shows.
  task automatic core_reset(input int cycles, input bit aligned = 0);
    core_reset_active = 1;
    if (!aligned) begin
      @(negedge clk);
    end
    for (int i = 0; i < cycles; i++) begin
      rst_n = 1'b0;
      pair_valid = junk_in_reset && i >= CORE_RESET_DELAY ? random32() & 1 : 1'b0;
      pair_data = {random32(), random32(), random32()};
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (CORE_RESET_DELAY) begin
      pair_valid = junk_in_reset;
      pair_data = {random32(), random32(), random32()};
      @(negedge clk);
    end
    pair_valid = 1'b0;
    core_reset_active = 0;
  endtask

  task automatic reg_reset(input int cycles, input bit aligned = 0);
    reg_reset_active = 1;
    if (!aligned) begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_active = 0;
  endtask

  // REGISTER HOST
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output response_t response, output logic [31:0] rdata,
                            input int linger = 0, input bit aligned = 0);
    int waited;
    while (host_lock) begin
      @(negedge reg_clk);
    end
    host_lock = 1;
    if (!aligned) begin
      @(negedge reg_clk);
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;
    request_reg_cycle = reg_cycle;
    response_time = 0;
    -> request_raised;
    response = RESPONSE_NONE;
    rdata = 32'd0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n === 1'b1 && (reg_ack === 1'b1 || reg_err === 1'b1)) begin
        response = reg_ack === 1'b1 ? RESPONSE_ACK : RESPONSE_ERR;
        rdata = reg_rdata;
        response_time = $realtime;
        response_reg_cycle = reg_cycle;
        break;
      end
      if (host_abandon_on_reset && reg_rst_n !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no response to the access of %h", address));
        break;
      end
    end
    repeat (linger) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b1 && reg_err !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("response to the access of %h never dropped", address));
        break;
      end
    end
    host_lock = 0;
  endtask

  function automatic string response_name(response_t response);
    case (response)
      RESPONSE_ACK: return "reg_ack";
      RESPONSE_ERR: return "reg_err";
      default: return "no response";
    endcase
  endfunction

  function automatic void judge_response(response_t response, expect_t expected, string what);
    if ((expected == EXPECT_ACK && response != RESPONSE_ACK) || (expected == EXPECT_ERR && response != RESPONSE_ERR) ||
        (expected == EXPECT_ANY && response == RESPONSE_NONE)) begin
      fail($sformatf("%s ended with %s", what, response_name(response)));
    end
  endfunction

  function automatic void apply_write(logic [15:0] address, logic [31:0] data);
    if (address == CTRL) begin
      run_setting = data[0];
      if (data[0]) begin
        stop_window = 0;
      end else begin
        stopped_confirmed = 1;
        sweep_may_finish = 1;
      end
    end else if (address == NREP) begin
      model.active = int'(data[6:0]);
    end else if (address == LFSR) begin
      model.lfsr = data;
    end else if (model.table_address(address)) begin
      model.write_table(address, data);
    end
  endfunction

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data, input expect_t expected,
                           output response_t response, input int linger = 0, input bit aligned = 0);
    logic [31:0] rdata;
    if (address == CTRL) begin
      if (data[0]) begin
        stopped_confirmed = 0;
      end else begin
        stop_window = 1;
      end
    end
    reg_access(1'b1, address, data, response, rdata, linger, aligned);
    judge_response(response, expected, $sformatf("write of %h to %h", data, address));
    if (response == RESPONSE_ACK) begin
      apply_write(address, data);
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input expect_t expected = EXPECT_ACK);
    response_t response;
    write_reg(address, data, expected, response);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, input expect_t expected = EXPECT_ACK);
    response_t response;
    reg_access(1'b0, address, 32'd0, response, data);
    judge_response(response, expected, $sformatf("read of %h", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", what, data & mask, value & mask, mask));
    end
  endtask

  task automatic expect_status(input logic [10:0] value, input string what);
    expect_read(STATUS, {21'd0, value}, 32'h7FF, {"STATUS ", what});
  endtask

  // Reads STATUS until the engine is quiet.
  task automatic wait_quiet();
    logic [31:0] data;
    for (int tries = 0; tries < 40; tries++) begin
      read(STATUS, data);
      if (data[0]) begin
        if (!data[3]) begin
          sweep_may_finish = 0;
        end
        return;
      end
    end
    fail("engine never became quiet");
  endtask

  task automatic start_engine();
    write(CTRL, 32'd1);
  endtask

  task automatic stop_engine();
    write(CTRL, 32'd0);
  endtask

  // TABLES
  function automatic logic [15:0] type_address(int kind, int word, int tile = 0);
    return TYPE_TABLE | 16'(tile << 9) | 16'(kind << 1) | 16'(word);
  endfunction

  function automatic logic [15:0] window_address(int replica, int word, int tile = 0);
    return WINDOW_TABLE | 16'(tile << 9) | 16'(replica << 3) | 16'(word);
  endfunction

  function automatic logic [31:0] scale_word(real scale);
    return 32'(longint'($floor(scale * 1073741824.0 + 0.5)));
  endfunction

  task automatic load_type(input int kind, input real sigma, input real epsilon);
    write(type_address(kind, 0, random_below(4)), to_binary32(1.0 / (sigma ** 6)));
    write(type_address(kind, 1, random_below(4)), to_binary32(4.0 * epsilon));
    type_sigma[kind] = sigma;
  endtask

  // Soft-core shift and coupling follow A = 0.5 (1 - lambda) and B = lambda.
  task automatic load_window(input int replica, input real own, input real lower, input real upper,
                             input real scale_lower, input real scale_upper);
    real lambda [3];
    lambda[0] = own;
    lambda[1] = lower;
    lambda[2] = upper;
    for (int w = 0; w < 3; w++) begin
      write(window_address(replica, 2 * w, random_below(4)), to_binary32(0.5 * (1.0 - lambda[w])));
      write(window_address(replica, 2 * w + 1, random_below(4)), to_binary32(lambda[w]));
    end
    write(window_address(replica, 6, random_below(4)), scale_word(scale_lower));
    write(window_address(replica, 7, random_below(4)), scale_word(scale_upper));
  endtask

  task automatic load_random_window(input int replica);
    real own;
    own = random_unit();
    load_window(replica, own, own * 0.8, own + (1.0 - own) * 0.3, 0.3 * random_unit() - 0.2,
                0.3 * random_unit() - 0.1);
  endtask

  task automatic load_random_types(input int count);
    traffic_types.delete();
    for (int i = 0; i < count; i++) begin
      int kind;
      kind = random_below(256);
      load_type(kind, 2.5 + 1.5 * random_unit(), 0.05 + random_unit());
      traffic_types.push_back(kind);
    end
  endtask

  task automatic load_replicas(input int replicas [$]);
    traffic_replicas = replicas;
    foreach (replicas[i]) begin
      load_random_window(replicas[i]);
    end
  endtask

  // Compares every copy of a table word with the model.
  task automatic check_table_word(input logic [15:0] address);
    logic [15:0] tile_address;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_address = {address[15:11], 2'(tile), address[8:0]};
      if (model.table_known(address)) begin
        expect_read(tile_address, model.read_table(address), 32'hFFFF_FFFF,
                    $sformatf("table word %h", tile_address));
      end
    end
  endtask

  // CORE SIDE WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_initialized();
    int waited;
    waited = 0;
    while (grants_left > 0 || rst_n !== 1'b1 || reset_edges > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("no credits granted after rst_n");
        return;
      end
    end
  endtask

  task automatic wait_sent(input int limit = 20000);
    int waited;
    waited = 0;
    while (send_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d words still unsent", send_queue.size()));
        return;
      end
    end
  endtask

  // Waits until every word has left the queue and every frame has been checked.
  task automatic settle(input int limit = 30000);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || in_flight.size() > 0 || expected_frames.size() > 0 ||
           received_frames.size() > 0 || current_beats.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not settled: %0d to send, %0d in flight, %0d frames expected, %0d received, %0d beats",
                       send_queue.size(), in_flight.size(), expected_frames.size(), received_frames.size(),
                       current_beats.size()));
        return;
      end
    end
    wait_cycles(8);
    if (decisions.size() > 0) begin
      fail($sformatf("%0d decision words without a frame", decisions.size()));
      decisions.delete();
    end
    if (credits != CREDITS) begin
      fail($sformatf("sender holds %0d credits once the engine is idle", credits));
    end
  endtask

  task automatic wait_drained();
    for (int waited = 0; completed_intervals != frames_drained; waited++) begin
      @(posedge clk);
      if (waited > 20000) begin
        fail("frames never drained");
        return;
      end
    end
  endtask

  task automatic send_end();
    queue_word(end_word(), 0);
  endtask

  task automatic send_pairs(input int count);
    repeat (count) begin
      generate_word();
    end
  endtask

  // BACKGROUND STATUS READS
  task automatic background_reader();
    logic [31:0] data;
    longint unsigned dropped_before;
    int intervals_before;
    forever begin
      wait (background_reads);
      repeat (5 + random_below(40)) @(negedge reg_clk);
      if (!background_reads || host_lock) begin
        continue;
      end
      dropped_before = model.dropped;
      intervals_before = model.interval;
      case (random_below(3))
        0: begin
          read(STATUS, data);
          if (!data[2] || data[10:8] > 6 || data[7:5] > 3) begin
            fail($sformatf("STATUS %h out of range", data));
          end
        end
        1: begin
          read(DROPPED, data);
          if (data < dropped_before || data > model.dropped) begin
            fail($sformatf("DROPPED reads %0d, expected %0d to %0d", data, dropped_before, model.dropped));
          end
        end
        default: begin
          read(INTERVAL, data);
          if (int'(data) < intervals_before || int'(data) > model.interval) begin
            fail($sformatf("INTERVAL reads %0d, expected %0d to %0d", data, intervals_before, model.interval));
          end
        end
      endcase
    end
  endtask

  // START OF A RUN
  // A word taken from the junk around rst_n waits in the stopped queue.
  task automatic check_reset_status();
    logic [31:0] data;
    read(STATUS, data);
    if (data[10:8] != 3'd0) begin
      fail($sformatf("pair_valid was taken while the core was in reset: queue occupancy %0d after reset",
                     data[10:8]));
    end else if (data[10:0] !== (QUIET | INITIALIZED)) begin
      fail($sformatf("STATUS after reset reads %h, expected %h", data[10:0], QUIET | INITIALIZED));
    end
  endtask

  task automatic power_up(input string mode);
    int length;
    length = core_reset_length();
    if (mode == "reg_first") begin
      rst_n = 1'b1;
      reg_reset(REG_RESET_CYCLES);
      repeat (2) @(negedge reg_clk);
      core_reset(length);
    end else if (mode == "core_first") begin
      reg_rst_n = 1'b1;
      fork
        core_reset(length, 1);
        begin
          #(length * clk_period - 3.0 * reg_period);
          reg_reset(REG_RESET_CYCLES);
        end
      join
    end else begin
      fork
        core_reset(length, 1);
        reg_reset(REG_RESET_CYCLES, 1);
      join
    end
    wait_initialized();
  endtask

  task automatic check_reset_values();
    expect_read(CTRL, 32'd0, 32'h1, "CTRL after reset");
    expect_read(NREP, 32'd64, 32'h7F, "NREP after reset");
    expect_read(DROPPED, 32'd0, 32'hFFFF_FFFF, "DROPPED after reset");
    expect_read(LFSR, 32'd1, 32'hFFFF_FFFF, "LFSR after reset");
    expect_read(INTERVAL, 32'd0, 32'hFFFF_FFFF, "INTERVAL after reset");
    check_reset_status();
  endtask

  // MODEL SELF-CHECK
  // Checks the model against closed forms before it judges the engine.
  function automatic void check_model();
    real energy;
    real bound;
    bit saturated;
    logic [63:0] exact;
    real sigma;
    sigma = 3.4;
    window_energy(distance_word(sigma), to_binary32(1.0 / sigma ** 6), to_binary32(2.0), 32'd0,
                  to_binary32(1.0), energy, bound, saturated, exact);
    if (energy > 1e-4 || energy < -1e-4) begin
      fail($sformatf("model: energy at sigma is %g", energy));
    end
    window_energy(distance_word(sigma * 2.0 ** (1.0 / 6.0)), to_binary32(1.0 / sigma ** 6), to_binary32(2.0),
                  32'd0, to_binary32(1.0), energy, bound, saturated, exact);
    if (energy > -0.4999 || energy < -0.5001) begin
      fail($sformatf("model: energy at the minimum is %g, expected -0.5", energy));
    end
    for (int j = 1; j <= 16; j++) begin
      if (longint'(exp_table(j)) != longint'($floor(4294967296.0 * 2.0 ** (-j / 16.0) + 0.5))) begin
        fail($sformatf("model: T[%0d] differs from its definition", j));
      end
    end
    for (int i = 1; i <= 400; i++) begin
      real delta;
      real p;
      delta = 0.05 * i;
      p = real'(acceptance_threshold(64'(longint'(delta * Q32)))) / 4294967296.0;
      if (p < $exp(-delta) * 0.99999 - 1e-9 || p > $exp(-delta) * 1.0003 + 1e-9) begin
        fail($sformatf("model: acceptance at delta %g is %g", delta, p));
      end
    end
    if (lfsr_next(32'd1) != 32'h8020_0003 || coulomb_term(64'd1 << 20, 32'd1 << 29) != 64'd1 << 31) begin
      fail("model: LFSR or Coulomb scaling");
    end
  endfunction

  // WORKLOAD
  task automatic run_workload();
    int replicas [$];
    power_up("together");
    replicas = '{0, 1, 2, 3, 15, 16, 31, 32, 33, 47, 62, 63};
    load_replicas(replicas);
    load_random_types(8);
    write(LFSR, random32() | 32'd1);
    start_engine();
    repeat_percent = 50;
    gap_percent = 0;
    generate_traffic = 1;
    wait_cycles(200);
    @(negedge clk);
    measure_start = cycle + 2;
    measure_end = measure_start + MEASURE_CYCLES;
    wait_cycles(MEASURE_CYCLES + 2);
    generate_traffic = 0;
    send_end();
    send_pairs(3000);
    send_end();
    send_end();
    send_pairs(40);
    send_end();
    settle();
    $display("%0d pairs accepted in %0d cycles", measured_pairs, MEASURE_CYCLES);
    $display("FIGURE pairs_per_kcycle %0d", measured_pairs * 1000 / MEASURE_CYCLES);
    $display("FIGURE interval_end_cycles %0d", worst_interval_end);
    $display("FIGURE credit_latency %0d", max_latency);
    if (measured_pairs * 1000 / MEASURE_CYCLES < 999) begin
      fail($sformatf("%0d pairs in %0d cycles", measured_pairs, MEASURE_CYCLES));
    end
  endtask

  // SINGLE PAIRS, LAST CYCLES BEFORE AN INTERVAL END, MANY INTERVAL ENDS
  logic [31:0] single_cases [0:255];

  task automatic run_single();
    int count;
    logic [31:0] sigma6;
    logic [31:0] epsilon4;
    power_up("together");
    write(NREP, 32'd8);

    // own window at full coupling in replicas 1 to 3
    load_window(0, 0.05, 0.0, 0.15, 0.0, 0.1);
    load_window(1, 1.0, 0.9, 1.0, -0.1, 0.0);
    load_window(2, 1.0, 0.5, 0.75, -0.5, -0.25);
    load_window(3, 1.0, 0.0, 1.0, -1.0, 0.0);
    load_window(4, 0.5, 0.4, 0.6, -0.1, 0.1);
    load_window(5, 0.9, 0.8, 1.0, -0.1, 0.1);
    load_window(6, 0.2, 0.1, 0.3, -0.1, 0.1);
    load_window(7, 0.95, 0.9, 1.0, -0.05, 0.05);

    foreach (single_cases[i]) begin
      single_cases[i] = 32'd0;
    end
    $readmemh("tests/cases/single_pairs.hex", single_cases);
    count = int'(single_cases[0]);
    if (count < 1 || count > 80) begin
      fail("tests/cases/single_pairs.hex is missing or malformed");
      count = 0;
    end
    for (int c = 0; c < count; c++) begin
      sigma6 = single_cases[1 + 3 * c];
      epsilon4 = single_cases[2 + 3 * c];
      if (!legal_binary32(sigma6) || !legal_binary32(epsilon4)) begin
        fail($sformatf("case %0d holds an illegal table value", c));
      end
      write(type_address(c, 0, random_below(4)), sigma6);
      write(type_address(c, 1, random_below(4)), epsilon4);
    end
    start_engine();

    // each case alone in its interval, one pair in every replica
    for (int c = 0; c < count; c++) begin
      for (int k = 0; k < 8; k++) begin
        queue_word(pair_word(k, c, single_cases[3 + 3 * c], coulomb_word(1.5 * k - 5.0)), 0);
      end
      send_end();
      settle();
    end

    stop_engine();
    wait_quiet();
    scale_boundary(2, 5, 254, 255);
    stop_engine();
    wait_quiet();
    write(NREP, 32'd64);
    scale_twins();
    stop_engine();
    wait_quiet();
    power_twins();
  endtask

  // TRUNCATION BOUNDARIES
  // A product of two significands keeps its top SIG_W bits. The pickers below
  // look for operands whose dropped bits lie within EDGE units of either end,
  // so that an error of a few units anywhere in the product moves the kept
  // bits. Twin replicas then compare such a product with its truncated value
  // entered directly, and their records must be identical.
  localparam int EDGE = 32;

  function automatic longint unsigned kept_bits(longint unsigned product);
    return product >> (SIG_W - 1 + int'(product >> (2 * SIG_W - 1)));
  endfunction

  function automatic bit near_edge(longint unsigned product);
    longint unsigned dropped;
    longint unsigned modulus;
    modulus = 64'd1 << (SIG_W - 1 + int'(product >> (2 * SIG_W - 1)));
    dropped = product % modulus;
    return dropped < EDGE || dropped >= modulus - EDGE;
  endfunction

  function automatic longint unsigned random_significand();
    return (64'd1 << (SIG_W - 1)) | 64'(random32() % (32'd1 << (SIG_W - 1)));
  endfunction

  function automatic longint unsigned next_significand(longint unsigned value);
    return (value + 1 == (64'd1 << SIG_W)) ? (64'd1 << (SIG_W - 1)) : value + 1;
  endfunction

  // Binary32 word of m * 2^(exponent - SIG_W + 1) for a significand m of SIG_W bits
  function automatic logic [31:0] significand_word(longint unsigned m, int exponent);
    return {1'b0, 8'(127 + exponent), 23'((m - (64'd1 << (SIG_W - 1))) << (24 - SIG_W))};
  endfunction

  // K TWINS
  // Replica 2i+1 has B_w = b under a type with 4eps = a, and replica 2i+2 has
  // B_w = 1 under a type with 4eps = k, the truncated a*b. Every interior
  // replica of N = 64 takes part, and each pair is sent four times with the
  // arrival tile moving on by one each round.
  task automatic scale_twins();
    longint unsigned a [31];
    longint unsigned b [31];
    longint unsigned product;
    int carry;
    int first;
    int second;
    int compared;
    int interval;
    real lambda [3];
    logic [31:0] sigma6;

    sigma6 = to_binary32(1.0 / 3.4 ** 6);
    lambda = '{1.0, 0.8, 0.9};
    for (int i = 0; i < 31; i++) begin
      a[i] = random_significand();
      b[i] = random_significand();
      for (int step = 0; !near_edge(a[i] * b[i]); step++) begin
        b[i] = next_significand(b[i]);
        if (step > 200000) begin
          fail("testbench: no scaling product near a truncation boundary");
          break;
        end
      end
      product = a[i] * b[i];
      carry = int'(product >> (2 * SIG_W - 1));
      first = 2 * i + 1;
      second = 2 * i + 2;

      // 4eps in [2, 4) and B_w in [1/2, 1), so k lies in [1, 4)
      write(type_address(2 * i, 0), sigma6);
      write(type_address(2 * i, 1), significand_word(a[i], 1));
      write(type_address(2 * i + 1, 0), sigma6);
      write(type_address(2 * i + 1, 1), significand_word(kept_bits(product), carry));
      type_sigma[2 * i] = 3.4;
      type_sigma[2 * i + 1] = 3.4;
      for (int w = 0; w < 3; w++) begin
        write(window_address(first, 2 * w), to_binary32(0.5 * (1.0 - lambda[w])));
        write(window_address(second, 2 * w), to_binary32(0.5 * (1.0 - lambda[w])));
        write(window_address(first, 2 * w + 1), significand_word(b[i], -1));
        write(window_address(second, 2 * w + 1), 32'h3F80_0000);
      end
      for (int w = 6; w < 8; w++) begin
        write(window_address(first, w), scale_word(0.05 * w - 0.35));
        write(window_address(second, w), scale_word(0.05 * w - 0.35));
      end
    end
    start_engine();

    interval = model.interval;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 31; i++) begin
        logic [31:0] r2;
        logic [31:0] coulomb;
        r2 = distance_word(3.4 * (0.9 + 0.15 * round + 0.01 * i));
        coulomb = coulomb_word(0.3 * i - 4.0);
        queue_word(pair_word(2 * i + 1, 2 * i, r2, coulomb), (i == 0) ? 1 : 0);
        queue_word(pair_word(2 * i + 2, 2 * i + 1, r2, coulomb), 0);
      end
    end
    for (int i = 0; i < 31; i++) begin
      twin_interval.push_back(interval);
      twin_first.push_back(2 * i + 1);
      twin_second.push_back(2 * i + 2);
    end
    compared = twins_checked;
    send_end();
    settle();
    if (twins_checked - compared != 31) begin
      fail($sformatf("%0d of 31 scaling twins were compared", twins_checked - compared));
    end
  endtask

  // Truncation of a positive real to SIG_W significant bits
  function automatic real truncated(real value);
    real unit;
    unit = 1.0;
    while (value >= 2.0 * unit) begin
      unit = unit * 2.0;
    end
    while (value < unit) begin
      unit = unit / 2.0;
    end
    unit = unit / (2.0 ** (SIG_W - 1));
    return $floor(value / unit) * unit;
  endfunction

  // U TWINS
  // u = r2^2 * (r2 * sigma^-6), each product truncated. A pair with r2 = 8 Å²,
  // a power of two, makes both inner products exact, so a type whose sigma^-6
  // is u / 512 must give the same u, and so the same windows, as the pair it
  // copies. The copied pair is picked so that its last product lies near a
  // truncation boundary.
  task automatic power_twins();
    longint unsigned distance;
    longint unsigned square;
    longint unsigned sigma;
    longint unsigned scaled;
    real r2;
    real u;
    int compared;
    int interval;
    logic [31:0] r2_word [24];
    real lambda [3];

    lambda = '{1.0, 0.6, 0.8};
    for (int i = 0; i < 24; i++) begin
      distance = random_significand();
      square = kept_bits(distance * distance);
      sigma = random_significand();
      for (int step = 0; step <= 200000; step++) begin
        scaled = kept_bits(distance * sigma);
        if (near_edge(square * scaled)) begin
          break;
        end
        sigma = next_significand(sigma);
        if (step == 200000) begin
          fail("testbench: no power product near a truncation boundary");
        end
      end

      // r2 in [8, 16) Å², sigma^-6 in [2^-12, 2^-11)
      r2_word[i] = 32'(distance << (20 - SIG_W));
      r2 = real'(r2_word[i]) / 65536.0;
      u = truncated(truncated(r2 * r2) * truncated(r2 * from_binary32(significand_word(sigma, -12))));
      write(type_address(2 * i, 0), significand_word(sigma, -12));
      write(type_address(2 * i, 1), to_binary32(1.6));
      write(type_address(2 * i + 1, 0), to_binary32(u / 512.0));
      write(type_address(2 * i + 1, 1), to_binary32(1.6));
      type_sigma[2 * i] = 4.0;
      type_sigma[2 * i + 1] = 4.0;
      for (int w = 0; w < 3; w++) begin
        write(window_address(2 * i + 1, 2 * w), to_binary32(0.5 * (1.0 - lambda[w])));
        write(window_address(2 * i + 2, 2 * w), to_binary32(0.5 * (1.0 - lambda[w])));
        write(window_address(2 * i + 1, 2 * w + 1), to_binary32(lambda[w]));
        write(window_address(2 * i + 2, 2 * w + 1), to_binary32(lambda[w]));
      end
      for (int w = 6; w < 8; w++) begin
        write(window_address(2 * i + 1, w), scale_word(0.1 * w - 0.65));
        write(window_address(2 * i + 2, w), scale_word(0.1 * w - 0.65));
      end
    end
    start_engine();

    interval = model.interval;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 24; i++) begin
        logic [31:0] coulomb;
        coulomb = coulomb_word(0.25 * i - 3.0);
        queue_word(pair_word(2 * i + 1, 2 * i, r2_word[i], coulomb), (i == 0) ? 1 : 0);
        queue_word(pair_word(2 * i + 2, 2 * i + 1, 32'h0008_0000, coulomb), 0);
      end
    end
    for (int i = 0; i < 24; i++) begin
      twin_interval.push_back(interval);
      twin_first.push_back(2 * i + 1);
      twin_second.push_back(2 * i + 2);
    end
    compared = twins_checked;
    send_end();
    settle();
    if (twins_checked - compared != 24) begin
      fail($sformatf("%0d of 24 power twins were compared", twins_checked - compared));
    end
  endtask

  // K AT A TRUNCATION BOUNDARY
  // The datapath forms k = 4eps * B_w and truncates it to SIG_W bits before
  // it scales s*s - s. A replica with B_w = b under a type with 4eps = a must
  // therefore total exactly what a replica with B_w = 1 totals under a type
  // with 4eps = k. The significands a and b are picked so that every bit the
  // truncation drops is 1, where a carry error in the product reaches k. The
  // table words also carry ones below their top SIG_W - 1 fraction bits,
  // which the tile must drop.
  task automatic scale_boundary(input int first, input int second, input int first_type, input int second_type);
    int fraction_shift;
    longint unsigned one;
    longint unsigned modulus;
    longint unsigned a;
    longint unsigned b;
    longint unsigned inverse;
    longint unsigned product;
    longint unsigned top;
    int carry;
    logic [31:0] junk;
    logic [31:0] sigma6;
    real lambda [3];

    // a odd, b = -1/a modulo 2^SIG_W, so that the low SIG_W bits of a*b are all ones
    one = 64'd1 << (SIG_W - 1);
    modulus = 64'd1 << SIG_W;
    a = one + 64'd1 + 2 * 64'(random_below(1000));
    forever begin
      inverse = a;
      repeat (6) begin
        inverse = (inverse * (2 - a * inverse)) % modulus;
      end
      b = (modulus - inverse) % modulus;
      if (b >= one) begin
        break;
      end
      a = a + 2;
    end
    product = a * b;
    carry = int'(product >> (2 * SIG_W - 1));
    top = product >> (SIG_W - 1 + carry);
    if (product % modulus != modulus - 1 || top < one || top >= modulus) begin
      fail($sformatf("testbench: no boundary product for a = %h, b = %h", a, b));
    end
    fraction_shift = 23 - (SIG_W - 1);
    junk = (32'd1 << fraction_shift) - 32'd1;

    // 4eps = 2a / 2^(SIG_W-1), B = b / 2^SIG_W, so k = a*b / 2^(2*SIG_W-2)
    sigma6 = to_binary32(1.0 / 3.4 ** 6);
    write(type_address(first_type, 0), sigma6);
    write(type_address(first_type, 1), {1'b0, 8'd128, 23'((a - one) << fraction_shift)} | junk);
    write(type_address(second_type, 0), sigma6);
    write(type_address(second_type, 1), {1'b0, 8'(127 + carry), 23'((top - one) << fraction_shift)} | junk);
    type_sigma[first_type] = 3.4;
    type_sigma[second_type] = 3.4;

    lambda = '{1.0, 0.8, 0.9};
    for (int w = 0; w < 3; w++) begin
      write(window_address(first, 2 * w), to_binary32(0.5 * (1.0 - lambda[w])));
      write(window_address(second, 2 * w), to_binary32(0.5 * (1.0 - lambda[w])));
      write(window_address(first, 2 * w + 1),
            {1'b0, 8'd126, 23'((b - one) << fraction_shift)} | (random32() & junk));
      write(window_address(second, 2 * w + 1), 32'h3F80_0000 | (random32() & junk));
    end
    for (int w = 6; w < 8; w++) begin
      write(window_address(first, w), scale_word(0.05 * w - 0.35));
      write(window_address(second, w), scale_word(0.05 * w - 0.35));
    end
    start_engine();

    // the same pairs in both replicas, every third cycle each, so that each
    // replica reaches every tile
    for (int i = 0; i < 8; i++) begin
      logic [31:0] r2;
      logic [31:0] coulomb;
      r2 = distance_word(3.4 * (0.92 + 0.11 * i));
      coulomb = coulomb_word(0.7 * i - 2.0);
      queue_word(pair_word(first, first_type, r2, coulomb), 1);
      queue_word(pair_word(second, second_type, r2, coulomb), 0);
    end
    twin_interval.push_back(model.interval);
    twin_first.push_back(first);
    twin_second.push_back(second);
    send_end();
    settle();
    if (twins_checked == 0) begin
      fail("the records of the boundary replicas were never compared");
    end
  endtask

  task automatic run_boundary();
    int replicas [$];
    power_up("together");
    write(NREP, 32'd8);
    replicas = '{0, 1};
    load_replicas(replicas);
    load_random_types(3);
    start_engine();
    repeat_percent = 0;

    // pairs of the first swept replicas in each of the last cycles before interval_end
    for (int burst = 1; burst <= 4; burst++) begin
      for (int gap = 0; gap <= 6; gap++) begin
        wait_cycles(random_below(4));
        for (int i = 0; i < burst; i++) begin
          queue_word(random_pair(i % 2), 0);
        end
        queue_word(end_word(), gap);
        settle();
      end
    end

    // the same from a full queue
    for (int gap = 0; gap <= 3; gap++) begin
      send_pairs(40);
      queue_word(end_word(), gap);
      send_pairs(3);
      settle();
    end

    quiet_probe(320);
    queue_word(end_word(), 0);
    settle();

    stop_engine();
    wait_quiet();
    load_random_window(3);
    load_random_window(7);
    start_engine();
    idle_timing();
  endtask

  // IDLE BY REPLICA
  // A pair of replica N-1 has no upper update, so its last bank write is the
  // lower result, one cycle before the upper result of any other replica.
  // Its tile goes idle one cycle earlier, and with the interval_end right
  // behind the pair the sweep, and so the interval_end credit, follows one
  // cycle earlier too. Trials are grouped by arrival cycle modulo 4, which
  // picks the tile, and by interval parity, which picks the attempted pairs.
  task automatic idle_timing();
    int replicas [3];
    int delay [3][4][2];
    int parity;
    replicas = '{0, 3, model.active - 1};
    for (int round = 0; round < 2; round++) begin
      for (int align = 0; align < 4; align++) begin
        for (int kind = 0; kind < 3; kind++) begin
          @(negedge clk);
          while ((cycle + 2) % 4 != align) begin
            @(negedge clk);
          end
          parity = model.interval % 2;
          queue_word(random_pair(replicas[kind]), 0);
          queue_word(end_word(), 0);
          settle();
          delay[kind][align][parity] = int'(last_end_credit) - int'(last_pair_arrival);
        end
      end

      // an empty interval, so that the second round sees the other parity
      send_end();
      settle();
    end

    for (int align = 0; align < 4; align++) begin
      for (parity = 0; parity < 2; parity++) begin
        if (delay[0][align][parity] != delay[1][align][parity] ||
            delay[2][align][parity] != delay[1][align][parity] - 1) begin
          fail($sformatf({"interval_end credit %0d, %0d and %0d cycles after a lone pair of replica 0, 3 and N-1 ",
                          "(arrival %0d mod 4, parity %0d), expected equal, equal and one less"},
                         delay[0][align][parity], delay[1][align][parity], delay[2][align][parity], align, parity));
        end
      end
    end
    $display("interval_end credit after a lone pair of replica 0, 3 and N-1: %0d, %0d and %0d cycles",
             delay[0][0][0], delay[1][0][0], delay[2][0][0]);
  endtask

  // QUIET AFTER A LONE PAIR
  // Each trial sends one pair of replica 0 into an empty engine and reads
  // STATUS once, at a random distance from its arrival. Replica 0 has no
  // lower window, so its last bank write is an upper update with no lower
  // write beside it. Once quiet has read 1 after the pair, no later sample
  // of any trial may read 0, because nothing new was sent.
  task automatic quiet_probe(input int trials);
    bit seen_quiet [int];
    bit seen_busy [int];
    int busy_first;
    int offset;
    logic [31:0] data;
    busy_first = 1 << 30;
    for (int trial = 0; trial < trials; trial++) begin
      queue_word(random_pair(0), 0);
      wait_sent();
      wait_cycles(20 + random_below(12));
      read(STATUS, data);
      offset = int'(request_edge_cycle) - int'(last_arrival);

      // A clk edge within 50 ps of the reg_clk edge leaves the count in doubt.
      if (request_edge_margin > 0.05 && clk_period - request_edge_margin > 0.05) begin
        if (data[0]) begin
          seen_quiet[offset] = 1;
        end else begin
          seen_busy[offset] = 1;
          if (offset < busy_first) begin
            busy_first = offset;
          end
        end
      end

      // random settling time, so that arrivals drift against reg_clk
      wait_cycles(60 + random_below(9));
    end

    foreach (seen_quiet[early]) begin
      foreach (seen_busy[late]) begin
        if (early > busy_first && late > early) begin
          fail($sformatf("STATUS quiet read 1 at %0d cycles after a lone pair and 0 at %0d", early, late));
        end
      end
    end
    if (seen_busy.num() == 0 || seen_quiet.num() == 0) begin
      fail("quiet probe never saw the engine both busy and quiet");
    end
  endtask

  task automatic run_credits();
    int replicas [$];
    power_up("together");
    write(NREP, 32'd4);
    replicas = '{0, 1, 2, 3};
    load_replicas(replicas);
    load_random_types(3);

    // more interval ends than credits before the engine runs
    repeat (9) begin
      send_end();
    end
    wait_cycles(100);
    start_engine();
    settle();

    // back to back and between pairs
    repeat_percent = 20;
    repeat (10) begin
      send_end();
    end
    repeat (6) begin
      send_pairs(1);
      send_end();
    end
    send_end();
    send_pairs(2);
    send_end();
    send_end();
    send_pairs(1);
    send_end();
    settle();
    repeat (3) begin
      send_pairs(100);
      repeat (8) begin
        send_end();
      end
    end
    settle();
    expect_read(INTERVAL, 32'(model.interval), 32'hFFFF_FFFF, "INTERVAL");

    // DROPPED across the carry between its 16-bit halves, drops back to back
    for (int i = 0; i < 65540; i++) begin
      queue_word(pair_word(4 + random_below(60), 0, random32(), random32()), 0);
    end
    send_pairs(20);
    send_end();
    settle(80000);
    stop_engine();
    wait_quiet();
    expect_read(DROPPED, 32'(model.dropped), 32'hFFFF_FFFF, "DROPPED after 65540 drops");
  endtask

  // TRAFFIC WITH BACKPRESSURE, N CHANGES AND DROPS
  task automatic quiet_stop();
    generate_traffic = 0;
    wait_sent();
    stop_engine();
    wait_quiet();
  endtask

  task automatic traffic_interval(input int cycles);
    generate_traffic = 1;
    wait_cycles(cycles);
    generate_traffic = 0;
    wait_sent();
    send_end();
  endtask

  task automatic run_traffic();
    int replicas [$];
    logic [31:0] data;
    power_up(start_mode);
    replicas = '{0, 1, 2, 3, 4, 5, 20, 21, 40, 41, 62, 63};
    load_replicas(replicas);
    load_random_types(6);
    write(LFSR, random32() | 32'd1);
    start_engine();
    background_reads = 1;
    gap_percent = 20;
    gap_max = 6;

    // random backpressure on both east links, an empty interval after each full one
    stream_sink = SINK_RANDOM;
    stream_percent = 60;
    decision_sink = SINK_RANDOM;
    decision_percent = 50;
    repeat (2) begin
      traffic_interval(1500);
      send_end();
    end

    // the decision consumer waits for the previous frame's axis_tlast
    decision_sink = SINK_AFTER_TLAST;
    decision_percent = 80;
    stream_percent = 80;
    repeat (3) begin
      traffic_interval(700);
      send_end();
      send_end();
    end
    settle();

    // N from 64 to 2 and back, with pairs at or above N dropped
    quiet_stop();
    write(NREP, 32'd2);
    start_engine();
    repeat (2) begin
      traffic_interval(600);
      send_end();
    end
    quiet_stop();
    expect_read(DROPPED, 32'(model.dropped), 32'hFFFF_FFFF, "DROPPED");
    write(NREP, 32'd64);
    start_engine();
    traffic_interval(600);

    // N changed inside an interval, stale entries above the new N cleared by the sweep
    traffic_interval(10);
    generate_traffic = 1;
    wait_cycles(400);
    quiet_stop();
    write(NREP, 32'd5);
    start_engine();
    traffic_interval(400);
    quiet_stop();
    write(NREP, 32'd64);
    start_engine();
    traffic_interval(400);

    // frames held back until three are undrained
    stream_sink = SINK_HOLD;
    decision_sink = SINK_RANDOM;
    repeat (4) begin
      send_pairs(60);
      send_end();
    end
    wait_cycles(2500);
    if (completed_intervals - frames_drained != 3) begin
      fail($sformatf("%0d frames undrained while the stream is held, expected 3", completed_intervals - frames_drained));
    end
    background_reads = 0;
    wait (!host_lock);
    read(STATUS, data);
    if (data[7:5] != 3'd3 || !data[4]) begin
      fail($sformatf("STATUS %h with three frames held and an interval end waiting", data));
    end
    stream_sink = SINK_RANDOM;
    settle();

    // Metropolis on small totals, with a new LFSR
    quiet_stop();
    write(LFSR, random32() | 32'd1);
    start_engine();
    distance_low = 2.6;
    distance_high = 3.0;
    coulomb_max = 3.0;
    repeat_percent = 0;
    for (int i = 0; i < 4; i++) begin
      traffic_interval(300);
    end
    background_reads = 0;
    settle();
    wait (!host_lock);
    quiet_stop();
    expect_read(DROPPED, 32'(model.dropped), 32'hFFFF_FFFF, "DROPPED");
    expect_read(INTERVAL, 32'(model.interval), 32'hFFFF_FFFF, "INTERVAL");
    expect_read(LFSR, model.lfsr, 32'hFFFF_FFFF, "LFSR");
  endtask

  // TABLE ACCESS, STOP AND QUIET
  task automatic run_tables();
    int replicas [$];
    logic [31:0] data;
    logic [15:0] address;
    response_t response;
    power_up("together");
    traffic_types = '{7, 130};
    type_sigma[7] = 3.0;
    type_sigma[130] = 3.8;

    // six words queued behind a stopped engine before any table is loaded
    queue_word(random_pair_fixed(2, 7), 0);
    queue_word(random_pair_fixed(5, 130), 0);
    queue_word(end_word(), 0);
    queue_word(random_pair_fixed(2, 130), 0);
    queue_word(random_pair_fixed(9, 7), 0);
    queue_word(random_pair_fixed(5, 7), 0);
    wait_sent();
    wait_cycles(20);
    expect_status(QUIET | INITIALIZED | 11'h600, "with six words queued");
    load_type(7, 3.0, 0.4);
    load_type(130, 3.8, 0.9);
    replicas = '{2, 5, 9, 10};
    load_replicas(replicas);
    write(NREP, 32'd10);
    write(LFSR, 32'h1234_5677);
    for (int w = 0; w < 8; w++) begin
      check_table_word(window_address(5, w));
    end
    check_table_word(type_address(130, 1));
    start_engine();
    send_pairs(20);
    send_end();
    settle();
    expect_read(INTERVAL, 32'd2, 32'hFFFF_FFFF, "INTERVAL");

    // register map
    stop_engine();
    wait_quiet();
    check_unmapped(16'h0006);
    check_unmapped(16'h0007);
    check_unmapped(16'h0010);
    check_unmapped(16'h0800);
    check_unmapped(16'h0FFF);
    check_unmapped(16'h1800);
    check_unmapped(16'h1FFF);
    check_unmapped(16'h2800);
    check_unmapped(16'h3000);
    check_unmapped(16'hFFFF);
    write(STATUS, 32'hFFFF_FFFF, EXPECT_ERR);
    write(DROPPED, 32'h1234, EXPECT_ERR);
    write(INTERVAL, 32'h1234, EXPECT_ERR);
    write(LFSR, 32'd0, EXPECT_ERR);
    expect_read(LFSR, model.lfsr, 32'hFFFF_FFFF, "LFSR after a refused write of 0");
    expect_read(INTERVAL, 32'd2, 32'hFFFF_FFFF, "INTERVAL after a refused write");
    expect_read(DROPPED, 32'(model.dropped), 32'hFFFF_FFFF, "DROPPED after a refused write");
    expect_read(NREP, 32'd10, 32'h7F, "NREP");

    // a 32-bit write changes one word of the row in every copy
    address = window_address(9, 3, 2);
    write(address, to_binary32(0.625));
    for (int w = 0; w < 8; w++) begin
      check_table_word(window_address(9, w));
    end
    address = type_address(7, 0, 3);
    write(address, to_binary32(1.0 / 3.1 ** 6));
    type_sigma[7] = 3.1;
    check_table_word(type_address(7, 0));
    check_table_word(type_address(7, 1));

    // writes and table reads while running are refused
    start_engine();
    write(NREP, 32'd7, EXPECT_ERR);
    write(LFSR, 32'd99, EXPECT_ERR);
    write(window_address(2, 0), to_binary32(0.25), EXPECT_ERR);
    write(type_address(7, 1), to_binary32(0.25), EXPECT_ERR);
    read(window_address(2, 0), data, EXPECT_ERR);
    read(type_address(130, 0), data, EXPECT_ERR);
    expect_read(NREP, 32'd10, 32'h7F, "NREP while running");
    expect_read(LFSR, model.lfsr, 32'hFFFF_FFFF, "LFSR while running");
    expect_status(QUIET | RUNNING | INITIALIZED, "running and idle");

    // stop in mid-traffic, then queue an interval end behind the stop
    traffic_replicas = '{2, 5, 9};
    generate_traffic = 1;
    wait_cycles(300);
    credit_reserve = 3;
    wait_cycles(20);
    generate_traffic = 0;
    send_queue.delete();
    stop_engine();
    wait_quiet();
    credit_reserve = 0;
    queue_word(random_pair_fixed(5, 130), 0);
    queue_word(end_word(), 0);
    queue_word(random_pair_fixed(9, 7), 0);
    wait_sent();
    wait_cycles(20);
    read(STATUS, data);
    if (data[10:8] != 3'(in_flight.size()) || !data[0] || data[1] || data[3]) begin
      fail($sformatf("STATUS %h with %0d words queued behind a stop", data, in_flight.size()));
    end
    load_window(5, 0.7, 0.6, 0.8, -0.15, 0.12);
    load_window(9, 0.3, 0.25, 0.35, -0.05, 0.05);
    load_type(130, 3.6, 0.7);
    write(NREP, 32'd6);
    start_engine();
    send_pairs(30);
    send_end();
    settle();

    // stop during a sweep held by the decision link
    write(NREP, 32'd10, EXPECT_ERR);
    stop_engine();
    wait_quiet();
    write(NREP, 32'd64);
    start_engine();
    decision_sink = SINK_HOLD;
    send_pairs(30);
    send_end();
    wait_decision_valid();
    stop_engine();
    write(window_address(5, 6), scale_word(0.2), EXPECT_ERR);
    write(type_address(7, 1), to_binary32(1.0), EXPECT_ERR);
    write(NREP, 32'd12, EXPECT_ERR);
    write(LFSR, 32'h55, EXPECT_ERR);
    read(window_address(5, 6), data, EXPECT_ERR);
    expect_status(SWEEP_STARTED | END_AT_HEAD | INITIALIZED | 11'(in_flight.size() << 8),
                  "with a sweep stalled and the engine stopped");
    decision_sink = SINK_READY;
    wait_quiet();
    wait_drained();
    expect_status(QUIET | INITIALIZED, "after the stalled sweep ended");
    write(window_address(5, 6), scale_word(0.2));
    check_table_word(window_address(5, 6));

    // an interval end at the head while stopped waits for run
    start_engine();
    send_pairs(25);
    wait_sent();
    wait_cycles(10);
    stop_engine();
    wait_quiet();
    send_end();
    send_pairs(2);
    wait_sent();
    wait_cycles(20);
    expect_status(QUIET | INITIALIZED | END_AT_HEAD | 11'h300, "with interval_end at the head while stopped");
    sweep_may_finish = 0;
    wait_cycles(600);
    write(window_address(2, 7), scale_word(-0.3));
    write(LFSR, 32'hCAFE_F00D);
    write(NREP, 32'd9);
    start_engine();
    send_end();
    settle();

    // table and N writes at the moment of a stop
    for (int trial = 0; trial < 4; trial++) begin
      generate_traffic = 1;
      wait_cycles(100 + random_below(100));
      stop_engine();
      address = trial % 2 ? window_address(5, 1) : type_address(130, 1);
      write_reg(address, to_binary32(0.5 + 0.1 * trial), EXPECT_ANY, response);
      write_reg(NREP, 32'(8 + trial), EXPECT_ANY, response);
      generate_traffic = 0;
      wait_quiet();
      check_table_word(address);
      expect_read(NREP, 32'(model.active), 32'h7F, "NREP written at a stop");
      start_engine();
      send_pairs(10);
      send_end();
      settle();
    end
  endtask

  function automatic logic [79:0] random_pair_fixed(int replica, int kind);
    return pair_word(replica, kind, distance_word(type_sigma[kind] * (0.95 + random_unit())),
                     coulomb_word(20.0 * random_unit() - 10.0));
  endfunction

  task automatic check_unmapped(input logic [15:0] address);
    logic [31:0] data;
    read(address, data, EXPECT_ERR);
    write(address, 32'h0000_0001, EXPECT_ERR);
  endtask

  task automatic wait_decision_valid();
    int waited;
    waited = 0;
    while (dec_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        fail("no decision word while the sweep should be running");
        return;
      end
    end
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic wait_reset_done();
    wait_initialized();
    check_reset_status();
  endtask

  task automatic restart_traffic();
    wait_reset_done();
    write(NREP, 32'd64);
    write(LFSR, random32() | 32'd1);
    start_engine();
  endtask

  task automatic run_resets();
    int replicas [$];
    logic [31:0] data;
    response_t response;
    int length;
    logic [15:0] address;
    logic [31:0] old_word;
    length = core_reset_length();
    junk_in_reset = 1;
    power_up(start_mode);
    check_reset_values();
    replicas = '{0, 1, 2, 7, 8, 30, 31, 63};
    load_replicas(replicas);
    load_random_types(5);
    write(LFSR, random32() | 32'd1);
    start_engine();
    stream_sink = SINK_RANDOM;
    stream_percent = 70;
    decision_sink = SINK_RANDOM;
    decision_percent = 70;
    gap_percent = 10;
    end_permille = 3;
    generate_traffic = 1;
    background_reads = 1;

    // reg_rst_n alone in mid-traffic, with status reads going on
    wait_cycles(1500);
    reg_reset(REG_RESET_CYCLES);
    wait_cycles(600);
    reg_reset(REG_RESET_CYCLES);
    wait_cycles(600);

    // an access in the first reg_clk cycle after reg_rst_n ends
    background_reads = 0;
    wait (!host_lock);
    reg_reset(REG_RESET_CYCLES);
    reg_access(1'b0, CTRL, 32'd0, response, data, 0, 1);
    judge_response(response, EXPECT_ACK, "read of CTRL in the first cycle after reg_rst_n");
    if (response == RESPONSE_ACK && data[0] !== 1'b1) begin
      fail("CTRL lost run across reg_rst_n");
    end
    background_reads = 1;
    wait_cycles(1000);
    generate_traffic = 0;
    background_reads = 0;
    wait (!host_lock);
    wait_sent();
    send_end();
    settle();

    // rst_n alone in mid-traffic during a register read
    generate_traffic = 1;
    wait_cycles(800);
    fork
      begin
        reg_access(1'b0, DROPPED, 32'd0, response, data);
      end
      begin
        @(request_raised);
        #(random_unit() * 8.0 * reg_period);
        core_reset(length);
      end
    join
    if (response == RESPONSE_NONE) begin
      fail("read across rst_n got no response");
    end
    wait (!core_reset_active);
    wait_reset_done();

    // write in the first reg_clk cycle after the core reset ends, request held after reg_err
    core_reset(length);
    @(negedge reg_clk);
    write_reg(NREP, 32'd7, EXPECT_ERR, response, 40, 1);
    wait_reset_done();
    expect_read(NREP, 32'd64, 32'h7F, "NREP after a write refused in reset");
    write(NREP, 32'd7);
    expect_read(NREP, 32'd7, 32'h7F, "NREP after a new request");

    // a table write refused the same way must not reach the tables
    address = window_address(8, 1);
    old_word = model.read_table(address);
    core_reset(length);
    @(negedge reg_clk);
    write_reg(address, to_binary32(0.123), EXPECT_ERR, response, 40, 1);
    wait_reset_done();
    check_table_word(address);
    check_reset_values();

    // read at the fourth reg_clk edge after the core reset ends
    // core_reset returns at the delayed reset's end, which is no earlier than
    // the engine's own, so this request must be forwarded.
    core_reset(length);
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_access(1'b0, NREP, 32'd0, response, data, 0, 1);
    judge_response(response, EXPECT_ACK, "read at the fourth reg_clk edge after the core reset ended");
    if (response == RESPONSE_ACK && data[6:0] !== 7'd64) begin
      fail($sformatf("NREP reads %0d at the fourth reg_clk edge after the core reset, expected 64", data[6:0]));
    end

    // stale bank and frame contents after the reset are gone
    restart_traffic();
    generate_traffic = 1;
    end_permille = 0;
    wait_cycles(1200);
    generate_traffic = 0;
    wait_sent();
    send_end();
    settle();

    // rst_n while a sweep is stalled by the decision link
    generate_traffic = 1;
    wait_cycles(500);
    generate_traffic = 0;
    decision_sink = SINK_HOLD;
    wait_sent();
    send_end();
    wait_decision_valid();
    wait_cycles(30);
    core_reset(length);
    if (!entry_decision) begin
      fail("dec_valid was not held when rst_n fell, so its reset latency went unchecked");
    end
    decision_sink = SINK_RANDOM;
    restart_traffic();
    generate_traffic = 1;
    wait_cycles(800);
    generate_traffic = 0;
    wait_sent();
    send_end();
    settle();

    // rst_n during a drain
    stream_sink = SINK_RANDOM;
    stream_percent = 15;
    generate_traffic = 1;
    wait_cycles(500);
    generate_traffic = 0;
    wait_sent();
    send_end();
    for (int waited = 0; current_beats.size() < 6 && waited < 20000; waited++) begin
      @(posedge clk);
    end
    if (current_beats.size() < 6) begin
      fail("no frame started to drain");
    end
    stream_sink = SINK_HOLD;
    wait_cycles(4);
    core_reset(length);
    if (!entry_stream) begin
      fail("axis_tvalid was not held when rst_n fell, so its reset latency went unchecked");
    end
    stream_sink = SINK_RANDOM;
    stream_percent = 70;
    restart_traffic();

    // both resets together in mid-traffic, accesses in the first cycle after each ends
    generate_traffic = 1;
    end_permille = 3;
    wait_cycles(900);
    fork
      core_reset(length);
      reg_reset(REG_RESET_CYCLES);
    join_any
    reg_access(1'b0, INTERVAL, 32'd0, response, data, 0, 1);
    judge_response(response, EXPECT_ERR, "read in the first cycle after reg_rst_n, rst_n still asserted");
    wait (!core_reset_active);
    wait_reset_done();
    fork
      core_reset(length);
      reg_reset(REG_RESET_CYCLES);
    join
    @(negedge reg_clk);
    write_reg(LFSR, 32'h0BAD_0BAD, EXPECT_ERR, response, 0, 1);
    wait_initialized();
    check_reset_values();
    restart_traffic();
    generate_traffic = 1;
    wait_cycles(1200);
    generate_traffic = 0;
    wait_sent();
    send_end();
    settle();
  endtask

  // RESETS ACROSS THE REGISTER HANDSHAKE
  // Each trial starts an access and asserts a reset a given number of
  // reg_clk cycles after reg_req rises.
  int handshake_cycles = 12;

  task automatic handshake_trial(input string kind, input int offset, input int variant);
    response_t response;
    logic [31:0] data;
    logic [31:0] old_lfsr;
    logic [31:0] new_lfsr;
    bit write_access;
    realtime reset_time;
    int length;
    length = core_reset_length();
    old_lfsr = model.lfsr;
    new_lfsr = random32() | 32'd1;
    if (new_lfsr == old_lfsr) begin
      new_lfsr = new_lfsr ^ 32'h100;
    end
    write_access = kind != "core" || variant == 1;
    host_abandon_on_reset = kind != "core" && variant == 1;
    reset_time = 0;
    fork
      begin
        if (write_access) begin
          reg_access(1'b1, LFSR, new_lfsr, response, data, kind == "core" ? 8 : 0);
        end else begin
          reg_access(1'b0, NREP, 32'd0, response, data, 8);
        end
      end
      begin
        @(request_raised);
        repeat (offset) @(negedge reg_clk);
        if (kind == "reg") begin
          reset_time = $realtime;
          reg_reset(REG_RESET_CYCLES, 1);
        end else if (kind == "core") begin
          @(negedge clk);
          reset_time = $realtime + CORE_RESET_DELAY * clk_period;
          core_reset(length, 1);
        end else begin
          reset_time = $realtime;
          fork
            reg_reset(REG_RESET_CYCLES, 1);
            begin
              @(negedge clk);
              core_reset(length, 1);
            end
          join
        end
      end
    join
    host_abandon_on_reset = 0;

    // judge the response
    if (response_time != 0 && response_time < reset_time) begin
      if (response != RESPONSE_ACK) begin
        fail($sformatf("%s reset at offset %0d: %s before the reset", kind, offset, response_name(response)));
      end
    end else if (kind == "core") begin
      if (response == RESPONSE_NONE) begin
        fail($sformatf("core reset at offset %0d: no response", offset));
      end else if (response == RESPONSE_ACK && response_time - reset_time > 4 * reg_period) begin
        fail($sformatf("core reset at offset %0d: reg_ack %0.1f ns after the core reset started", offset,
                       response_time - reset_time));
      end
    end else if (kind == "reg") begin
      if (variant == 0 && response != RESPONSE_ACK) begin
        fail($sformatf("reg reset at offset %0d: held request ended with %s", offset, response_name(response)));
      end
    end else begin
      if (variant == 0 && response != RESPONSE_ERR) begin
        fail($sformatf("both resets at offset %0d: held request ended with %s", offset, response_name(response)));
      end
    end
    if (!write_access && response == RESPONSE_ACK && data[6:0] !== 7'd37) begin
      fail($sformatf("core reset at offset %0d: NREP read returned %0d with reg_ack", offset, data[6:0]));
    end

    // judge the effect
    if (kind == "reg") begin
      read(LFSR, data);
      if (variant == 0 || (response == RESPONSE_ACK && response_time < reset_time)) begin
        if (data !== new_lfsr) begin
          fail($sformatf("reg reset at offset %0d: LFSR %h, the write was lost", offset, data));
        end
      end else if (offset == 0 && data !== old_lfsr) begin
        fail("reg reset with the request: the write took effect");
      end else if (data !== old_lfsr && data !== new_lfsr) begin
        fail($sformatf("reg reset at offset %0d: LFSR %h", offset, data));
      end
      model.lfsr = data;
    end else begin
      wait_initialized();
      expect_read(NREP, 32'd64, 32'h7F, "NREP after reset");
      expect_read(LFSR, 32'd1, 32'hFFFF_FFFF, "LFSR after reset");
      write(NREP, 32'd37);
    end
  endtask

  task automatic run_handshake();
    response_t response;
    logic [31:0] data;
    string kinds [3];
    int replicas [$];
    power_up("together");
    write(NREP, 32'd37);

    // length of an undisturbed handshake
    reg_access(1'b0, NREP, 32'd0, response, data);
    handshake_cycles = int'(response_reg_cycle - request_reg_cycle) + 8;
    $display("undisturbed read answered after %0d reg_clk cycles, offsets 0 to %0d", handshake_cycles - 8, handshake_cycles);
    if (response != RESPONSE_ACK || data[6:0] != 7'd37) begin
      fail("undisturbed read of NREP");
    end
    kinds = '{"core", "reg", "both"};
    for (int kind = 0; kind < 3; kind++) begin
      if (reset_kind != "all" && reset_kind != kinds[kind]) begin
        continue;
      end
      for (int offset = 0; offset <= handshake_cycles; offset++) begin
        for (int variant = 0; variant < 2; variant++) begin
          handshake_trial(kinds[kind], offset, variant);
        end
      end
    end

    // the engine still works
    replicas = '{3, 4};
    load_replicas(replicas);
    load_random_types(2);
    start_engine();
    send_pairs(30);
    send_end();
    settle();
  endtask

  // DRAIN AT FULL RATE
  // One interval and nothing behind its interval_end, so no sweep competes
  // with the drain for the banks and the frame must leave one beat a cycle.
  task automatic run_drain();
    int replicas [$];
    int beats;
    int span;
    int frames_before;
    int interval;
    power_up("together");
    load_type(0, 3.2, 0.3);
    load_type(1, 3.6, 0.7);
    traffic_types = '{0, 1};
    for (int k = 0; k < REPLICAS; k++) begin
      replicas.push_back(k);
    end
    load_replicas(replicas);
    start_engine();

    // ten pairs and one interval end
    timing_watch = 1;
    frames_before = frames_checked;
    interval = model.interval;
    repeat_percent = 0;
    send_pairs(10);
    send_end();
    settle();
    timing_watch = 0;

    // frame timing
    beats = 4 * model.active;
    span = drain_beats > 0 ? int'(drain_last - drain_first) + 1 : 0;
    $display("FIGURE drain_cycles %0d", span);
    if (frames_checked - frames_before != 1) begin
      fail($sformatf("%0d frames checked in the drain run, expected 1", frames_checked - frames_before));
    end
    if (drain_beats != beats || !drain_ended) begin
      fail($sformatf("drain saw %0d beats (axis_tlast %0d), expected %0d", drain_beats, drain_ended, beats));
    end
    if (drain_gaps != 0) begin
      fail($sformatf("axis_tvalid fell in %0d cycles inside the frame, first at cycle %0d", drain_gaps,
                     drain_first_gap));
    end
    if (span != beats) begin
      fail($sformatf("frame of %0d beats took %0d cycles from first beat to last, expected %0d", beats, span,
                     beats));
    end

    // decision spacing
    $display("decision words %0d, spacing %0d to %0d cycles", decision_words, decision_spacing_min,
             decision_spacing_max);
    $display("FIGURE decision_spacing %0d", decision_spacing_max);
    if (decision_words != attempted_pairs(interval, model.active)) begin
      fail($sformatf("%0d decision words in the sweep, expected %0d", decision_words,
                     attempted_pairs(interval, model.active)));
    end else if (decision_spacing_min != DECISION_SPACING || decision_spacing_max != DECISION_SPACING) begin
      fail($sformatf("decision words %0d to %0d cycles apart, expected %0d", decision_spacing_min,
                     decision_spacing_max, DECISION_SPACING));
    end
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pair_valid = 1'b0;
    pair_data = '0;
    axis_tready = 1'b1;
    dec_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("start=%s", start_mode));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    model = new();
    for (int kind = 0; kind < 256; kind++) begin
      type_sigma[kind] = 3.0;
    end
    check_model();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_period * (0.25 + 0.5 * random_unit()));
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      background_reader();
    join_none
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, clk_period, reg_period);
    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "boundary": run_boundary();
      "credits": run_credits();
      "traffic": run_traffic();
      "tables": run_tables();
      "resets": run_resets();
      "handshake": run_handshake();
      "drain": run_drain();
      default: fail({"unknown test ", test_name});
    endcase
    $display("cycles %0d, words %0d, pairs %0d, frames %0d, totals %0d, decisions %0d (%0d accepted), core resets %0d",
             cycle, words_sent, pairs_sent, frames_checked, totals_checked, decisions_checked, accepted_decisions,
             core_resets);
    $display("worst credit latency %0d, worst interval end %0d of %0d timed, worst tolerance use %0.3f",
             max_latency, worst_interval_end, interval_ends_timed, worst_tolerance_use);
    if (frames_checked == 0) begin
      fail("no frame was checked");
    end
    finish_run("");
  end

endmodule
