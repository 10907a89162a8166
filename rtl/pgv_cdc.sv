// Fabric to core crossing

module pgv_cdc (
  input  logic         scan_en,

  // Fabric half
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         request_valid,
  input  logic [1:0]   request_op,
  input  logic [1:0]   request_port,
  input  logic [7:0]   request_conn,
  input  logic [63:0]  request_data,
  output logic         request_done,
  output logic         request_error,
  output logic [127:0] response_data,
  output logic         core_ready,
  output logic         busy,

  // Core half
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         banks_clear,
  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic [1:0]   cfg_op,
  output logic [1:0]   cfg_port,
  output logic [7:0]   cfg_conn,
  output logic [63:0]  cfg_data,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [1:0]   read_port,
  output logic [7:0]   read_conn,
  output logic         read_clear,
  input  logic         read_response_valid,
  input  logic [127:0] read_response_data
);

  typedef enum logic [1:0] {
    FABRIC_RESET,
    FABRIC_IDLE,
    FABRIC_REQUEST,
    FABRIC_RELEASE
  } fabric_state_t;

  typedef enum logic [2:0] {
    CORE_RESET,
    CORE_IDLE,
    CORE_WRITE,
    CORE_READ,
    CORE_WAIT,
    CORE_DONE
  } core_state_t;

  fabric_state_t fabric_state;
  logic          fabric_hold;
  logic          fabric_held;
  logic          fabric_confirmed;
  logic          request_level;
  logic          request_load;
  logic          request_clk;
  logic [1:0]    held_op;
  logic [1:0]    held_port;
  logic [7:0]    held_conn;
  logic [63:0]   held_data;
  logic          core_reset_seen_n;
  logic          core_held_seen;
  logic          acknowledge_seen;
  logic          core_ready_seen;

  core_state_t   core_state;
  logic          core_hold;
  logic          core_held;
  logic          core_confirmed;
  logic          acknowledge_level;
  logic          core_ready_level;
  logic          response_load;
  logic          response_clk;
  logic [127:0]  response_held;
  logic          fabric_reset_seen_n;
  logic          fabric_held_seen;
  logic          request_seen;

  // Core signals into the fabric domain
  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_reset_seen_n)
  );

  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_held_sync (
    .clk (fabric_clk),
    .d   (core_held),
    .q   (core_held_seen)
  );

  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_ready_sync (
    .clk (fabric_clk),
    .d   (core_ready_level),
    .q   (core_ready_seen)
  );

  // Fabric signals into the core domain
  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_reset_sync (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_reset_seen_n)
  );

  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_held_sync (
    .clk (core_clk),
    .d   (fabric_held),
    .q   (fabric_held_seen)
  );

  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // Fabric half
  // The half stays held while either reset is asserted. It lowers its request only once the core half reports
  // that it is held too, and it leaves reset only after the core half has left with its acknowledge low, so a
  // stale level on either side can never pass for a fresh one.
  assign fabric_hold = ~fabric_rst_n | ~core_reset_seen_n;
  assign request_load = (fabric_state == FABRIC_IDLE) & request_valid & ~fabric_hold;

  always_ff @(posedge fabric_clk) begin
    fabric_held <= (fabric_state == FABRIC_RESET) | fabric_hold;
    if (fabric_hold) begin
      fabric_state <= FABRIC_RESET;
    end else begin
      case (fabric_state)
        FABRIC_RESET: begin
          if (fabric_confirmed & ~core_held_seen & ~acknowledge_seen & ~request_level) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
        FABRIC_IDLE: begin
          if (request_valid) begin
            fabric_state <= FABRIC_REQUEST;
          end
        end
        FABRIC_REQUEST: begin
          if (acknowledge_seen) begin
            fabric_state <= FABRIC_RELEASE;
          end
        end
        default: begin
          if (~acknowledge_seen) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_hold | (fabric_state == FABRIC_RESET)) begin
      if (core_held_seen) begin
        request_level <= 1'b0;
        fabric_confirmed <= 1'b1;
      end
    end else begin
      fabric_confirmed <= 1'b0;
      if (request_load) begin
        request_level <= 1'b1;
      end else if ((fabric_state == FABRIC_REQUEST) & acknowledge_seen) begin
        request_level <= 1'b0;
      end
    end
  end

  // Request held stable while it crosses
  pgv_clock_gate u_request_gate (
    .clk        (fabric_clk),
    .enable     (request_load),
    .force_open (~fabric_rst_n),
    .scan_en    (scan_en),
    .gclk       (request_clk)
  );

  // The gate opens during reset, so qualify the load: a core half still applying the request must see it unchanged
  always_ff @(posedge request_clk) begin
    if (request_load) begin
      held_op <= request_op;
      held_port <= request_port;
      held_conn <= request_conn;
      held_data <= request_data;
    end
  end

  assign request_done = (fabric_state == FABRIC_REQUEST) & acknowledge_seen & ~fabric_hold;
  assign request_error = request_valid & ((fabric_state == FABRIC_RESET) | fabric_hold);
  assign response_data = response_held;
  assign core_ready = core_ready_seen & (fabric_state != FABRIC_RESET);
  assign busy = (fabric_state == FABRIC_REQUEST) | (fabric_state == FABRIC_RELEASE);

  // Core half
  // Mirror of the fabric half: it lowers its acknowledge only once the fabric half is held, and it leaves reset
  // only on a low request, so the first request it takes is a rising level seen after the reset.
  assign core_hold = ~core_rst_n | ~fabric_reset_seen_n;
  assign response_load = (core_state == CORE_WAIT) & read_response_valid & ~core_hold;

  always_ff @(posedge core_clk) begin
    core_held <= (core_state == CORE_RESET) | core_hold;
    if (core_hold) begin
      core_state <= CORE_RESET;
    end else begin
      case (core_state)
        CORE_RESET: begin
          if (core_confirmed & ~request_seen & ~acknowledge_level) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_seen) begin
            if (held_op[1]) begin
              core_state <= CORE_READ;
            end else begin
              core_state <= CORE_WRITE;
            end
          end
        end
        CORE_WRITE: begin
          if (cfg_ready) begin
            core_state <= CORE_DONE;
          end
        end
        CORE_READ: begin
          if (read_ready) begin
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (read_response_valid) begin
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (~request_seen) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold | (core_state == CORE_RESET)) begin
      if (fabric_held_seen) begin
        acknowledge_level <= 1'b0;
        core_confirmed <= 1'b1;
      end
    end else begin
      core_confirmed <= 1'b0;
      if (((core_state == CORE_WRITE) & cfg_ready) | response_load) begin
        acknowledge_level <= 1'b1;
      end else if ((core_state == CORE_DONE) & ~request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready_level <= 1'b0;
    end else begin
      core_ready_level <= banks_clear;
    end
  end

  // Counter response held stable while it crosses
  pgv_clock_gate u_response_gate (
    .clk        (core_clk),
    .enable     (response_load),
    .force_open (~core_rst_n),
    .scan_en    (scan_en),
    .gclk       (response_clk)
  );

  // Qualified for the same reason: the fabric half may still take the response after the core reset began
  always_ff @(posedge response_clk) begin
    if (response_load) begin
      response_held <= read_response_data;
    end
  end

  // Requests to the core units, straight from the held fabric registers
  assign cfg_valid = (core_state == CORE_WRITE) & ~core_hold;
  assign cfg_op = held_op;
  assign cfg_port = held_port;
  assign cfg_conn = held_conn;
  assign cfg_data = held_data;
  assign read_valid = (core_state == CORE_READ) & ~core_hold;
  assign read_port = held_port;
  assign read_conn = held_conn;
  assign read_clear = held_op[0];

endmodule
