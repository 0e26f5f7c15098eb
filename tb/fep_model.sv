package fep_model;

  import fep_pkg::SIG_W;

  // FIXED POINT
  localparam real Q32 = 4294967296.0;
  localparam logic [63:0] SATURATED = 64'h7FFF_FFFF_FFFF_FFFF;  // 2^31 - 2^-32 in Q32.32
  localparam real SATURATION = 2147483648.0;

  // BINARY32
  function automatic real from_binary32(logic [31:0] bits);
    int exponent;
    real significand;
    if (bits[30:23] == 8'd0) begin
      return 0.0;
    end
    exponent = int'(bits[30:23]) - 127;
    significand = 1.0 + real'(bits[22:0]) / 8388608.0;
    return significand * (2.0 ** exponent);
  endfunction

  function automatic logic [31:0] to_binary32(real value);
    int exponent;
    real significand;
    longint fraction;
    if (value <= 0.0) begin
      return 32'd0;
    end
    exponent = 0;
    significand = value;
    while (significand >= 2.0) begin
      significand = significand / 2.0;
      exponent++;
    end
    while (significand < 1.0) begin
      significand = significand * 2.0;
      exponent--;
    end
    fraction = longint'($floor((significand - 1.0) * 8388608.0 + 0.5));
    if (fraction >= 64'd8388608) begin
      fraction = 0;
      exponent++;
    end
    if (exponent < -126 || exponent > 127) begin
      return 32'd0;
    end
    return {1'b0, 8'(exponent + 127), fraction[22:0]};
  endfunction

  function automatic bit legal_binary32(logic [31:0] bits);
    if (bits[31] || bits[30:23] == 8'hFF) begin
      return 0;
    end
    return bits[30:23] != 8'd0 || bits[22:0] == 23'd0;
  endfunction

  function automatic real signed_q32(logic [63:0] raw);
    return real'($signed(raw)) / Q32;
  endfunction

  // WINDOW ENERGY
  // A window result that is certain to saturate is held as an exact Q32.32
  // value with no error bound, because the relative bound would be useless.
  function automatic void window_energy(input logic [31:0] r2, input logic [31:0] sigma6,
                                        input logic [31:0] epsilon4, input logic [31:0] shift,
                                        input logic [31:0] coupling, output real energy,
                                        output real bound, output bit saturated,
                                        output logic [63:0] exact);
    real distance2;
    real u;
    real x;
    real s;
    real scale;
    distance2 = real'(r2) / 65536.0;
    u = distance2 * distance2 * distance2 * from_binary32(sigma6);
    x = from_binary32(shift) + u;
    scale = from_binary32(epsilon4) * from_binary32(coupling);
    energy = 0.0;
    bound = 0.0;
    saturated = 0;
    exact = 64'd0;
    if (x == 0.0) begin
      saturated = 1;
      exact = SATURATED;
      return;
    end
    s = 1.0 / x;
    energy = scale * (s * s - s);
    bound = (2.0 ** (6 - SIG_W)) * scale * (s * s + s) + 1.0 / (2.0 ** 31);
    if (energy >= SATURATION * 1.00390625) begin
      saturated = 1;
      exact = SATURATED;
      energy = 0.0;
      bound = 0.0;
    end else if (energy <= -SATURATION * 1.00390625) begin
      saturated = 1;
      exact = -SATURATED;
      energy = 0.0;
      bound = 0.0;
    end else if (energy > SATURATION) begin
      energy = SATURATION;
    end else if (energy < -SATURATION) begin
      energy = -SATURATION;
    end
  endfunction

  // COULOMB TERM
  function automatic logic [63:0] coulomb_term(logic [63:0] sum, logic [31:0] scale);
    logic signed [95:0] wide_sum;
    logic signed [95:0] wide_scale;
    logic signed [95:0] product;
    wide_sum = {{32{sum[63]}}, sum};
    wide_scale = {{64{scale[31]}}, scale};
    product = wide_sum * wide_scale;
    return product[81:18];
  endfunction

  // METROPOLIS
  function automatic logic [31:0] exp_table(int j);
    case (j)
      0:  return 32'hFFFFFFFF;
      1:  return 32'hF5257D15;
      2:  return 32'hEAC0C6E8;
      3:  return 32'hE0CCDEEC;
      4:  return 32'hD744FCCB;
      5:  return 32'hCE248C15;
      6:  return 32'hC5672A11;
      7:  return 32'hBD08A39F;
      8:  return 32'hB504F334;
      9:  return 32'hAD583EEA;
      10: return 32'hA5FED6AA;
      11: return 32'h9EF53261;
      12: return 32'h9837F052;
      13: return 32'h91C3D374;
      14: return 32'h8B95C1E4;
      15: return 32'h85AAC368;
      default: return 32'h80000000;
    endcase
  endfunction

  // Threshold p for a positive delta, Q32.32 in, 32-bit probability out.
  function automatic logic [31:0] acceptance_threshold(logic [63:0] delta);
    logic [63:0] d;
    logic [63:0] t;
    logic [63:0] n;
    logic [63:0] f;
    logic [63:0] j;
    logic [63:0] g;
    logic [63:0] upper;
    logic [63:0] lower;
    logic [63:0] m;
    d = delta >> 16;
    if (d > 64'hFF_FFFF) begin
      d = 64'hFF_FFFF;
    end
    t = (d * 64'd94548) >> 16;
    n = t >> 16;
    f = t & 64'hFFFF;
    if (n >= 64'd32) begin
      return 32'd0;
    end
    j = f >> 12;
    g = f & 64'hFFF;
    upper = 64'(exp_table(int'(j)));
    lower = 64'(exp_table(int'(j) + 1));
    m = upper - (((upper - lower) * g) >> 12);
    return 32'(m >> n);
  endfunction

  function automatic bit exchange_accepted(logic [63:0] delta, logic [31:0] lfsr);
    if ($signed(delta) <= 0) begin
      return 1;
    end
    return lfsr < acceptance_threshold(delta);
  endfunction

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h80200003 : 32'd0);
  endfunction

  function automatic int attempted_pairs(int interval, int active);
    int count;
    count = 0;
    for (int k = interval % 2; k + 1 < active; k += 2) begin
      count++;
    end
    return count;
  endfunction

  function automatic bit pair_attempted(int interval, int active, int k);
    return k >= 0 && k % 2 == interval % 2 && k + 1 < active;
  endfunction

  // BANK TOTAL
  class bank_total;
    real sum;             // windows that did not saturate, kT
    real bound;           // allowed error, kT
    logic [63:0] exact;   // saturated windows, Q32.32
    int windows;

    function new();
      clear();
    endfunction

    function void clear();
      sum = 0.0;
      bound = 0.0;
      exact = 64'd0;
      windows = 0;
    endfunction

    function void add(real energy, real window_bound, bit saturated, logic [63:0] raw, bit negate);
      windows++;
      if (saturated) begin
        exact = negate ? exact - raw : exact + raw;
      end else begin
        sum = negate ? sum - energy : sum + energy;
        bound = bound + window_bound;
      end
    endfunction

    function bank_total copy();
      bank_total other = new();
      other.sum = sum;
      other.bound = bound;
      other.exact = exact;
      other.windows = windows;
      return other;
    endfunction

    // Error of a reported total once the exact Coulomb term is taken out.
    function real error(logic [63:0] reported, logic [63:0] coulomb);
      return signed_q32(reported - coulomb - exact) - sum;
    endfunction
  endclass

  // FRAME EXPECTATION
  class frame_expectation;
    int interval;
    int active;
    logic [31:0] lfsr_start;
    bank_total lower [64];
    bank_total upper [64];
    logic [63:0] coulomb_sum [64];
    logic [63:0] coulomb_lower [64];
    logic [63:0] coulomb_upper [64];
    int pairs [64];
  endclass

  // REFERENCE MODEL
  class fep_reference;
    logic [31:0] type_table [256][2];
    bit type_known [256][2];
    logic [31:0] window_table [64][8];
    bit window_known [64][8];
    int active;
    logic [31:0] lfsr;
    int interval;
    longint unsigned dropped;
    bank_total lower [64];
    bank_total upper [64];
    logic [63:0] coulomb_sum [64];
    int pairs [64];
    string problem;       // bench misuse, reported by the testbench

    function new();
      for (int t = 0; t < 256; t++) begin
        for (int w = 0; w < 2; w++) begin
          type_table[t][w] = 32'd0;
          type_known[t][w] = 0;
        end
      end
      for (int k = 0; k < 64; k++) begin
        for (int w = 0; w < 8; w++) begin
          window_table[k][w] = 32'd0;
          window_known[k][w] = 0;
        end
        lower[k] = new();
        upper[k] = new();
      end
      problem = "";
      core_reset();
    endfunction

    // Tables survive a core reset, everything else returns to its reset value.
    function void core_reset();
      active = 64;
      lfsr = 32'd1;
      interval = 0;
      dropped = 0;
      clear_interval();
    endfunction

    function void clear_interval();
      for (int k = 0; k < 64; k++) begin
        lower[k].clear();
        upper[k].clear();
        coulomb_sum[k] = 64'd0;
        pairs[k] = 0;
      end
    endfunction

    function bit table_address(logic [15:0] address);
      return address[15:11] == 5'b00010 || address[15:11] == 5'b00100;
    endfunction

    function void write_table(logic [15:0] address, logic [31:0] data);
      if (address[15:11] == 5'b00010) begin
        type_table[address[8:1]][address[0]] = data;
        type_known[address[8:1]][address[0]] = 1;
      end else begin
        window_table[address[8:3]][address[2:0]] = data;
        window_known[address[8:3]][address[2:0]] = 1;
      end
    endfunction

    function void forget_table(logic [15:0] address);
      if (address[15:11] == 5'b00010) begin
        type_known[address[8:1]][address[0]] = 0;
      end else begin
        window_known[address[8:3]][address[2:0]] = 0;
      end
    endfunction

    function bit table_known(logic [15:0] address);
      if (address[15:11] == 5'b00010) begin
        return type_known[address[8:1]][address[0]];
      end
      return window_known[address[8:3]][address[2:0]];
    endfunction

    function logic [31:0] read_table(logic [15:0] address);
      if (address[15:11] == 5'b00010) begin
        return type_table[address[8:1]][address[0]];
      end
      return window_table[address[8:3]][address[2:0]];
    endfunction

    // A pair as it leaves the queue, with the tables and N of that moment.
    function void dispatch(logic [79:0] word);
      int replica;
      int kind;
      real energy [3];
      real bound [3];
      bit saturated [3];
      logic [63:0] exact [3];
      bit no_lower;
      bit no_upper;
      replica = int'(word[45:40]);
      kind = int'(word[39:32]);
      if (replica >= active) begin
        if (dropped != 64'hFFFF_FFFF) begin
          dropped++;
        end
        return;
      end
      if (!type_known[kind][0] || !type_known[kind][1]) begin
        problem = $sformatf("pair uses type-pair row %0d, which was never written", kind);
      end
      for (int w = 0; w < 8; w++) begin
        if (!window_known[replica][w]) begin
          problem = $sformatf("pair uses window row %0d, which was never written", replica);
        end
      end
      coulomb_sum[replica] = coulomb_sum[replica] + {{32{word[77]}}, word[77:46]};
      pairs[replica]++;
      for (int w = 0; w < 3; w++) begin
        window_energy(word[31:0], type_table[kind][0], type_table[kind][1],
                      window_table[replica][2 * w], window_table[replica][2 * w + 1],
                      energy[w], bound[w], saturated[w], exact[w]);
      end
      no_lower = replica == 0;
      no_upper = replica == active - 1;
      if (!no_lower) begin
        lower[replica].add(energy[0], bound[0], saturated[0], exact[0], 1);
        lower[replica].add(energy[1], bound[1], saturated[1], exact[1], 0);
      end
      if (!no_upper) begin
        upper[replica].add(energy[0], bound[0], saturated[0], exact[0], 1);
        upper[replica].add(energy[2], bound[2], saturated[2], exact[2], 0);
      end
    endfunction

    // The interval end as its word leaves the queue, after its sweep.
    function frame_expectation close_interval();
      frame_expectation frame = new();
      frame.interval = interval;
      frame.active = active;
      frame.lfsr_start = lfsr;
      for (int k = 0; k < 64; k++) begin
        frame.lower[k] = lower[k].copy();
        frame.upper[k] = upper[k].copy();
        frame.coulomb_sum[k] = coulomb_sum[k];
        frame.pairs[k] = pairs[k];
        if (coulomb_sum[k] != 64'd0 && (!window_known[k][6] || !window_known[k][7])) begin
          problem = $sformatf("sweep scales replica %0d by a window row that was never written", k);
        end
        frame.coulomb_lower[k] = coulomb_term(coulomb_sum[k], window_table[k][6]);
        frame.coulomb_upper[k] = coulomb_term(coulomb_sum[k], window_table[k][7]);
      end
      for (int n = attempted_pairs(interval, active); n > 0; n--) begin
        lfsr = lfsr_next(lfsr);
      end
      interval++;
      clear_interval();
      return frame;
    endfunction
  endclass

endpackage
