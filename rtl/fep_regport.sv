// Register port crossing from reg_clk into the core clock, four-phase on both sides.
module fep_regport (
  // REGISTER PORT
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic        core_err,
  input  logic [31:0] core_rdata,

  input  logic        scan_en
);

  typedef enum logic [2:0] {
    HOST_START,
    HOST_SETTLE,
    HOST_IDLE,
    HOST_FORWARD,
    HOST_RESPOND
  } host_state_t;

  host_state_t host_state;
  logic        forward;          // request level into clk
  logic        core_running;     // rst_n seen in reg_clk
  logic        ack_seen;         // ack_level seen in reg_clk
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  logic        request_seen;     // forward seen in clk
  logic        busy;
  logic        ack_level;        // acknowledge level into reg_clk
  logic        result_err;
  logic [31:0] result_rdata;

  // SYNCHRONIZERS
  fep_sync u_core_running_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  fep_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  fep_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (forward),
    .q     (request_seen)
  );

  // REGISTER SIDE CONTROL
  logic accept;
  logic complete;
  logic release_port;

  assign accept = (host_state == HOST_IDLE) & reg_req & core_running & ~ack_seen;
  assign complete = (host_state == HOST_FORWARD) & core_running & ack_seen;
  assign release_port = (host_state == HOST_RESPOND) & ~reg_req;

  // After reg_rst_n the two synchronizers read 0 until they have refilled, so
  // nothing is decided in the first two cycles. A false ack_seen of 0 there
  // could forward a request while the core still holds an old acknowledge.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      host_state <= HOST_START;
      forward <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
    end else begin
      case (host_state)
        HOST_SETTLE: begin
          host_state <= HOST_IDLE;
        end

        HOST_IDLE: begin
          if (reg_req & ~core_running) begin
            reg_err <= 1'b1;
            host_state <= HOST_RESPOND;
          end else if (accept) begin
            forward <= 1'b1;
            host_state <= HOST_FORWARD;
          end
        end

        HOST_FORWARD: begin
          if (~core_running) begin
            forward <= 1'b0;
            reg_err <= 1'b1;
            host_state <= HOST_RESPOND;
          end else if (ack_seen) begin
            forward <= 1'b0;
            reg_ack <= ~result_err;
            reg_err <= result_err;
            host_state <= HOST_RESPOND;
          end
        end

        HOST_RESPOND: begin
          if (~reg_req) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end

        // HOST_START and unused codes
        default: begin
          host_state <= HOST_SETTLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  logic held_clk;

  fep_clock_gate u_held_gate (
    .clk       (reg_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we <= reg_we;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // READ DATA
  logic rdata_clk;

  fep_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (~reg_rst_n | complete | release_port),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (complete & ~held_we & ~result_err) begin
      reg_rdata <= result_rdata;
    end else begin
      reg_rdata <= '0;
    end
  end

  // CORE SIDE CONTROL
  logic take;
  logic finish;

  assign take = request_seen & ~busy & ~ack_level;
  assign finish = busy & core_done;

  // A request withdrawn while the core is busy raises ack_level at once and
  // holds it until core_done. The register side then waits for the access to
  // end before it forwards another one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      busy <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      core_req <= take;

      if (take) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (busy) begin
        ack_level <= ack_level | core_done | ~request_seen;
      end else begin
        ack_level <= ack_level & request_seen;
      end
    end
  end

  // CORE REQUEST CAPTURE
  logic request_clk;

  fep_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    core_we <= held_we;
    core_addr <= held_addr;
    core_wdata <= held_wdata;
  end

  // CORE RESULT CAPTURE
  logic result_clk;

  fep_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_err <= core_err;
    result_rdata <= core_rdata;
  end

endmodule
