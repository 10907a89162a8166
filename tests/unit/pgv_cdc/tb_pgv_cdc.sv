// Crossing testbench

`timescale 1ps/1ps

module tb_pgv_cdc;

  localparam int MAX_REQUESTS = 8192;
  localparam int OP_SEED = 0;
  localparam int OP_WINDOW = 1;
  localparam int OP_READ = 2;
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_DONE = 1;
  localparam int OUTCOME_ERROR = 2;
  localparam int OUTCOME_DROPPED = 3;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_pin;
  logic         fabric_rst_pin;
  logic         top_core_rst_n;
  logic         top_fabric_rst_n;
  logic [3:0]   port_rst_n;

  logic         request_valid;
  logic [1:0]   request_op;
  logic [1:0]   request_port;
  logic [7:0]   request_conn;
  logic [63:0]  request_data;
  logic         request_done;
  logic         request_error;
  logic [127:0] response_data;
  logic         core_ready;
  logic         busy;

  logic         banks_clear;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [1:0]   cfg_op;
  logic [1:0]   cfg_port;
  logic [7:0]   cfg_conn;
  logic [63:0]  cfg_data;
  logic         read_valid;
  logic         read_ready;
  logic [1:0]   read_port;
  logic [7:0]   read_conn;
  logic         read_response_valid;
  logic [127:0] read_response_data;

  pgv_reset u_reset (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_pin),
    .fabric_rst_n     (fabric_rst_pin),
    .top_core_rst_n   (top_core_rst_n),
    .top_fabric_rst_n (top_fabric_rst_n),
    .port_rst_n       (port_rst_n)
  );

  pgv_cdc dut (
    .scan_en             (1'b0),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (top_fabric_rst_n),
    .request_valid       (request_valid),
    .request_op          (request_op),
    .request_port        (request_port),
    .request_conn        (request_conn),
    .request_data        (request_data),
    .request_done        (request_done),
    .request_error       (request_error),
    .response_data       (response_data),
    .core_ready          (core_ready),
    .busy                (busy),
    .core_clk            (core_clk),
    .core_rst_n          (top_core_rst_n),
    .banks_clear         (banks_clear),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_op              (cfg_op),
    .cfg_port            (cfg_port),
    .cfg_conn            (cfg_conn),
    .cfg_data            (cfg_data),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_port           (read_port),
    .read_conn           (read_conn),
    .read_response_valid (read_response_valid),
    .read_response_data  (read_response_data)
  );

  // Clocks, core 941 ps and fabric 2.0 ns, with a random phase
  initial begin
    core_clk = 1'b0;
    #($urandom_range(940, 1));
    forever begin
      #470 core_clk = 1'b1;
      #471 core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #($urandom_range(1999, 1));
    forever begin
      #1000 fabric_clk = 1'b1;
      #1000 fabric_clk = 1'b0;
    end
  end

  // Bookkeeping
  int       issued_op [MAX_REQUESTS];
  int       issued_port [MAX_REQUESTS];
  int       issued_conn [MAX_REQUESTS];
  int       issued_serial [MAX_REQUESTS];
  int       outcome [MAX_REQUESTS];
  int       applied [MAX_REQUESTS];
  int       next_id;
  int       last_applied;
  int       errors;
  int       done_count;
  int       error_count;
  int       dropped_count;
  int       read_serial;
  bit       traffic_on;
  event     request_raised;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // Fabric side driver, like the AHB slave: request held until done or error, dropped by a fabric reset
  int  pending_id;
  bit  pending;
  int  gap;

  initial begin
    request_valid = 1'b0;
    request_op = '0;
    request_port = '0;
    request_conn = '0;
    request_data = '0;
    pending = 1'b0;
    gap = 0;
  end

  always @(negedge fabric_clk) begin
    if (top_fabric_rst_n !== 1'b1) begin
      if (pending) begin
        outcome[pending_id] = OUTCOME_DROPPED;
        dropped_count++;
      end
      pending = 1'b0;
      request_valid = 1'b0;
    end else if (pending) begin
      if (request_done === 1'b1) begin
        if (request_error === 1'b1) begin
          fail("done and error together");
        end
        outcome[pending_id] = OUTCOME_DONE;
        done_count++;
        if (issued_op[pending_id] == OP_READ) begin
          if (response_data[9:8] != issued_port[pending_id][1:0] || response_data[7:0] != issued_conn[pending_id][7:0]) begin
            fail($sformatf("read %0d returned port %0d conn %0d", pending_id, response_data[9:8], response_data[7:0]));
          end
          if (int'(response_data[127:96]) <= issued_serial[pending_id]) begin
            fail($sformatf("read %0d returned a stale response", pending_id));
          end
        end else if (applied[pending_id] != 1) begin
          fail($sformatf("write %0d done but applied %0d times", pending_id, applied[pending_id]));
        end
        pending = 1'b0;
        request_valid = 1'b0;
        gap = $urandom_range(3, 0);
      end else if (request_error === 1'b1) begin
        outcome[pending_id] = OUTCOME_ERROR;
        error_count++;
        pending = 1'b0;
        request_valid = 1'b0;
        gap = $urandom_range(3, 0);
      end
    end else if (gap > 0) begin
      gap--;
    end else if (traffic_on && core_ready === 1'b1 && next_id < MAX_REQUESTS) begin
      pending_id = next_id;
      next_id++;
      issued_op[pending_id] = $urandom_range(2, 0);
      issued_port[pending_id] = $urandom_range(3, 0);
      issued_conn[pending_id] = $urandom_range(255, 0);
      issued_serial[pending_id] = read_serial;
      request_op = issued_op[pending_id][1:0];
      request_port = issued_port[pending_id][1:0];
      request_conn = issued_conn[pending_id][7:0];
      request_data = {32'h5eed_0000, pending_id[31:0]};
      request_valid = 1'b1;
      pending = 1'b1;
      -> request_raised;
    end
  end

  // Core side models: memories clear a while after reset, the configuration path takes writes at random
  int clear_count;

  initial begin
    banks_clear = 1'b0;
    cfg_ready = 1'b0;
    read_ready = 1'b0;
    read_response_valid = 1'b0;
    read_response_data = '0;
    clear_count = 0;
  end

  always @(negedge core_clk) begin
    if (top_core_rst_n !== 1'b1) begin
      clear_count = 0;
      banks_clear = 1'b0;
    end else if (clear_count < 24) begin
      clear_count++;
    end else begin
      banks_clear = 1'b1;
    end
  end

  // A transfer happens at the next rising edge, with the ready chosen here
  always @(negedge core_clk) begin
    if (top_core_rst_n !== 1'b1) begin
      cfg_ready = 1'b0;
    end else begin
      cfg_ready = ($urandom_range(3, 0) != 0);
    end
    if (cfg_valid === 1'b1 && cfg_ready === 1'b1) begin
      int id;
      id = int'(cfg_data[31:0]);
      if (cfg_data[63:32] != 32'h5eed_0000 || id >= next_id) begin
        fail($sformatf("invented write with data %h", cfg_data));
      end else begin
        applied[id]++;
        if (applied[id] > 1) begin
          fail($sformatf("request %0d applied %0d times", id, applied[id]));
        end
        if (id <= last_applied) begin
          fail($sformatf("request %0d applied after %0d", id, last_applied));
        end
        if (issued_op[id] == OP_READ || cfg_op != issued_op[id][1:0] || cfg_port != issued_port[id][1:0]
            || cfg_conn != issued_conn[id][7:0]) begin
          fail($sformatf("request %0d applied with op %0d port %0d conn %0d", id, cfg_op, cfg_port, cfg_conn));
        end
        last_applied = id;
      end
    end
  end

  // Read responder with the bank's latency of three cycles
  logic [3:0]   response_pipe_valid;
  logic [127:0] response_pipe_data [4];

  initial begin
    response_pipe_valid = '0;
  end

  always @(negedge core_clk) begin
    logic [127:0] value;
    logic         accepted;
    if (top_core_rst_n !== 1'b1) begin
      read_ready = 1'b0;
    end else begin
      read_ready = ($urandom_range(1, 0) != 0);
    end
    accepted = (read_valid === 1'b1 && read_ready === 1'b1);
    value = 'x;
    if (accepted) begin
      read_serial++;
      value = {read_serial[31:0], 86'h0, read_port, read_conn};
    end
    read_response_valid = response_pipe_valid[2];
    read_response_data = response_pipe_valid[2] ? response_pipe_data[2] : 128'hx;
    response_pipe_valid = {response_pipe_valid[2:0], accepted};
    response_pipe_data[2] = response_pipe_data[1];
    response_pipe_data[1] = response_pipe_data[0];
    response_pipe_data[0] = value;
    if (top_core_rst_n !== 1'b1) begin
      response_pipe_valid = '0;
      read_response_valid = 1'b0;
    end
  end

  // Scenarios
  int  passed;
  int  failed;
  int  checks_before;

  task automatic pulse_reset(input int kind, input int release_gap);
    if (kind != 1) begin
      core_rst_pin = 1'b0;
    end
    if (kind != 0) begin
      fabric_rst_pin = 1'b0;
    end
    #32000;
    if (kind == 2 && release_gap < 0) begin
      fabric_rst_pin = 1'b1;
      #(-release_gap);
      core_rst_pin = 1'b1;
    end else begin
      core_rst_pin = 1'b1;
      if (kind == 2) begin
        #(release_gap);
      end
      fabric_rst_pin = 1'b1;
    end
  endtask

  task automatic expect_recovery(input string name);
    int target;
    int waited;
    target = done_count + 4;
    waited = 0;
    while (done_count < target && waited < 20000) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (done_count < target) begin
      fail({name, ": no transfer completed after the reset"});
    end
  endtask

  task automatic score(input string name);
    if (errors == checks_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    checks_before = errors;
  endtask

  string kind_name [3];

  initial begin
    int offsets;
    int reads_issued;
    kind_name[0] = "core reset";
    kind_name[1] = "fabric reset";
    kind_name[2] = "both resets";
    if (!$value$plusargs("offsets=%d", offsets)) begin
      offsets = 64;
    end
    next_id = 0;
    last_applied = -1;
    errors = 0;
    checks_before = 0;
    passed = 0;
    failed = 0;
    read_serial = 0;
    traffic_on = 1'b0;
    for (int index = 0; index < MAX_REQUESTS; index++) begin
      applied[index] = 0;
      outcome[index] = OUTCOME_NONE;
    end

    // Power up from whatever state the registers hold
    core_rst_pin = 1'b0;
    fabric_rst_pin = 1'b0;
    #32000;
    if ($urandom_range(1, 0) != 0) begin
      core_rst_pin = 1'b1;
      #($urandom_range(5000, 0));
      fabric_rst_pin = 1'b1;
    end else begin
      fabric_rst_pin = 1'b1;
      #($urandom_range(5000, 0));
      core_rst_pin = 1'b1;
    end
    traffic_on = 1'b1;
    expect_recovery("power-up");
    repeat (400) @(posedge fabric_clk);
    if (busy !== 1'b1 && busy !== 1'b0) begin
      fail("busy unknown");
    end
    $display("power-up: %0d requests done", done_count);
    score("power-up");

    // Each reset alone and both, at the minimum length, from each point of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        int release_gap;
        release_gap = (kind == 2) ? $urandom_range(6000, 0) - 3000 : 0;
        @(request_raised);
        #(offset * 283);
        pulse_reset(kind, release_gap);
        expect_recovery($sformatf("%s at %0d ps", kind_name[kind], offset * 283));
        score($sformatf("%s at %0d ps into a transfer", kind_name[kind], offset * 283));
      end
      $display("%s: %0d offsets, %0d requests issued, %0d done, %0d errors, %0d dropped", kind_name[kind], offsets,
               next_id, done_count, error_count, dropped_count);
    end

    // Settle and check every request once more
    traffic_on = 1'b0;
    repeat (100) @(posedge fabric_clk);
    reads_issued = 0;
    for (int id = 0; id < next_id; id++) begin
      if (issued_op[id] == OP_READ) begin
        reads_issued++;
      end
      if (applied[id] > 1) begin
        fail($sformatf("request %0d applied %0d times", id, applied[id]));
      end
      if (outcome[id] == OUTCOME_DONE && issued_op[id] != OP_READ && applied[id] != 1) begin
        fail($sformatf("write %0d done but applied %0d times", id, applied[id]));
      end
      if (outcome[id] == OUTCOME_NONE && id != pending_id) begin
        fail($sformatf("request %0d has no outcome", id));
      end
    end
    if (read_serial > reads_issued) begin
      fail($sformatf("%0d counter reads reached the banks for %0d issued", read_serial, reads_issued));
    end
    score("final bookkeeping");
    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hang
  initial begin
    #3ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
