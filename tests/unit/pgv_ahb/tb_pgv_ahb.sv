// AHB slave testbench, through the top with stand-in partitions

`timescale 1ps/1ps

module tb_pgv_ahb;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_pin;
  logic         fabric_rst_pin;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         bus_hready;
  bit           default_ready;
  logic [7:0]   scan_out;

  ecru_pgv dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_pin),
    .fabric_rst_n  (fabric_rst_pin),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (bus_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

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

  // Bus HREADY: the slave's own, or a default slave's while default_ready is set
  assign bus_hready = default_ready | ahb_hreadyout;

  int errors;
  int checks_before;
  int passed;
  int failed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t ps: %s", $time, message);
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

  // Pipelined master: a queue of transfers, each with its address phase in the previous transfer's last data cycle
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  kind;
  } transfer_t;

  typedef struct {
    bit          error;
    bit          error_first;
    logic [31:0] data;
    int          waits;
    int          address_waits;
  } result_t;

  transfer_t pending [$];
  result_t   results [$];
  bit        phase_valid;
  transfer_t phase;
  int        phase_waits;
  int        phase_address_waits;
  int        address_waits;
  bit        phase_error_first;
  bit        offer_in_waits;
  logic      seen_ready;
  logic      seen_slave_reset_n;
  logic      seen_resp;
  logic [31:0] seen_rdata;
  bit        protocol_checked;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    phase_valid = 1'b0;
    address_waits = 0;
    offer_in_waits = 1'b0;
    default_ready = 1'b0;
  end

  // Outputs are registered, so the value at the falling edge is the one the next rising edge sees
  always @(negedge fabric_clk) begin
    seen_ready = bus_hready;
    seen_slave_reset_n = dut.u_ahb.fabric_rst_n;
    seen_resp = ahb_hresp;
    seen_rdata = ahb_hrdata;
  end

  // Check that every edge which finds the slave in reset leaves it idle with HREADYOUT low
  bit watch_reset;

  initial begin
    watch_reset = 1'b0;
  end

  always @(posedge fabric_clk) begin
    #2;
    if (watch_reset && seen_slave_reset_n !== 1'b1) begin
      if (dut.u_ahb.phase !== 3'd0 || dut.u_ahb.request_valid !== 1'b0 || ahb_hreadyout !== 1'b0) begin
        fail($sformatf("edge in reset left phase %0d, request_valid %b, hreadyout %b", dut.u_ahb.phase,
                       dut.u_ahb.request_valid, ahb_hreadyout));
      end
    end
  end

  // Drive the next queued address phase, or an idle bus
  task automatic drive_next();
    if (pending.size() > 0) begin
      transfer_t next;
      next = pending.pop_front();
      ahb_hsel = 1'b1;
      ahb_haddr = next.address;
      ahb_htrans = next.kind;
      ahb_hwrite = next.write;
      ahb_hsize = next.size;
      pending_data = next.data;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 16'hffff;
    end
  endtask

  // With offer_in_waits set, an idle address phase is changed to the next transfer during wait states, as AHB-Lite
  // allows
  always @(posedge fabric_clk) begin
    #1;
    if (ahb_hsel && ahb_htrans[1] && seen_ready !== 1'b1) begin
      address_waits++;
    end
    if (phase_valid && seen_ready !== 1'b1) begin
      phase_waits++;
      phase_error_first = (seen_resp === 1'b1);
    end
    if (seen_ready === 1'b1) begin
      if (phase_valid) begin
        result_t result;
        result.error = (seen_resp === 1'b1);
        result.error_first = phase_error_first;
        result.data = seen_rdata;
        result.waits = phase_waits;
        result.address_waits = phase_address_waits;
        results.push_back(result);
      end
      phase_valid = 1'b0;
      if (ahb_hsel && ahb_htrans[1]) begin
        phase_valid = 1'b1;
        phase.write = ahb_hwrite;
        phase.data = 32'h0;
        phase_waits = 0;
        phase_address_waits = address_waits;
        phase_error_first = 1'b0;
      end
      address_waits = 0;
      if (phase_valid) begin
        ahb_hwdata = pending_data;
      end else begin
        ahb_hwdata = 32'hdead_beef;
      end
      drive_next();
    end else if (offer_in_waits && !(ahb_hsel && ahb_htrans[1]) && pending.size() > 0) begin
      drive_next();
    end
  end

  logic [31:0] pending_data;

  task automatic queue_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [2:0] size = 3'd2, input logic [1:0] kind = 2'b10);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = size;
    item.kind = kind;
    pending.push_back(item);
  endtask

  task automatic collect(input int count);
    int waited;
    waited = 0;
    while (results.size() < count && waited < 100000) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (results.size() < count) begin
      fail($sformatf("%0d of %0d transfers finished", results.size(), count));
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output result_t result, input logic [2:0] size = 3'd2);
    results.delete();
    queue_transfer(write, address, data, size);
    collect(1);
    result = results.pop_front();
  endtask

  task automatic expect_okay(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input logic [31:0] expected = 32'h0, input bit check_data = 1'b0);
    result_t result;
    access(write, address, data, result);
    if (result.error) begin
      fail($sformatf("%s of %h answered ERROR", write ? "write" : "read", address));
    end
    if (check_data && result.data !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, result.data, expected));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size = 3'd2);
    result_t result;
    access(write, address, 32'h1234_5678, result, size);
    if (!result.error || !result.error_first) begin
      fail($sformatf("%s of %h with size %0d: error %0d, first cycle error %0d", write ? "write" : "read", address,
                     size, result.error, result.error_first));
    end
    if (result.data !== 32'h0) begin
      fail($sformatf("read data %h on an ERROR", result.data));
    end
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    result_t result;
    access(1'b0, address, 32'h0, result);
    if (result.error) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
    value = result.data;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_word(16'h0004, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 1000);
    if (status[0] !== 1'b1) begin
      fail("core_ready never rose");
    end
  endtask

  // Expected counters
  logic [127:0] model [4][256];

  function automatic logic [127:0] counted(input logic [127:0] value, input logic [15:0] new_bytes,
                                           input logic [15:0] retx_bytes, input logic [3:0] flags);
    logic [127:0] result;
    result[47:0] = value[47:0] + 48'(new_bytes);
    result[79:48] = value[79:48] + 32'(retx_bytes);
    result[103:80] = value[103:80] + 24'd1;
    result[111:104] = (flags[0] && value[111:104] != 8'hff) ? value[111:104] + 8'd1 : value[111:104];
    result[119:112] = ((flags[1] || flags[2]) && value[119:112] != 8'hff) ? value[119:112] + 8'd1 : value[119:112];
    result[127:120] = (flags[3] && value[127:120] != 8'hff) ? value[127:120] + 8'd1 : value[127:120];
    return result;
  endfunction

  // Queue a record at a stand-in partition
  task automatic send_record(input int port, input logic [7:0] conn, input logic [15:0] new_bytes,
                             input logic [15:0] retx_bytes, input logic [3:0] flags);
    case (port)
      0: begin
        dut.u_port0.plan_conn[dut.u_port0.plan_count] = conn;
        dut.u_port0.plan_new[dut.u_port0.plan_count] = new_bytes;
        dut.u_port0.plan_retx[dut.u_port0.plan_count] = retx_bytes;
        dut.u_port0.plan_flags[dut.u_port0.plan_count] = flags;
        dut.u_port0.plan_count++;
      end
      1: begin
        dut.u_port1.plan_conn[dut.u_port1.plan_count] = conn;
        dut.u_port1.plan_new[dut.u_port1.plan_count] = new_bytes;
        dut.u_port1.plan_retx[dut.u_port1.plan_count] = retx_bytes;
        dut.u_port1.plan_flags[dut.u_port1.plan_count] = flags;
        dut.u_port1.plan_count++;
      end
      2: begin
        dut.u_port2.plan_conn[dut.u_port2.plan_count] = conn;
        dut.u_port2.plan_new[dut.u_port2.plan_count] = new_bytes;
        dut.u_port2.plan_retx[dut.u_port2.plan_count] = retx_bytes;
        dut.u_port2.plan_flags[dut.u_port2.plan_count] = flags;
        dut.u_port2.plan_count++;
      end
      default: begin
        dut.u_port3.plan_conn[dut.u_port3.plan_count] = conn;
        dut.u_port3.plan_new[dut.u_port3.plan_count] = new_bytes;
        dut.u_port3.plan_retx[dut.u_port3.plan_count] = retx_bytes;
        dut.u_port3.plan_flags[dut.u_port3.plan_count] = flags;
        dut.u_port3.plan_count++;
      end
    endcase
    model[port][conn] = counted(model[port][conn], new_bytes, retx_bytes, flags);
  endtask

  function automatic int configured(input int port);
    case (port)
      0: return dut.u_port0.cfg_count;
      1: return dut.u_port1.cfg_count;
      2: return dut.u_port2.cfg_count;
      default: return dut.u_port3.cfg_count;
    endcase
  endfunction

  function automatic logic [73:0] configuration(input int port, input int index);
    case (port)
      0: return {dut.u_port0.cfg_log_op[index], dut.u_port0.cfg_log_conn[index], dut.u_port0.cfg_log_data[index]};
      1: return {dut.u_port1.cfg_log_op[index], dut.u_port1.cfg_log_conn[index], dut.u_port1.cfg_log_data[index]};
      2: return {dut.u_port2.cfg_log_op[index], dut.u_port2.cfg_log_conn[index], dut.u_port2.cfg_log_data[index]};
      default: return {dut.u_port3.cfg_log_op[index], dut.u_port3.cfg_log_conn[index],
                       dut.u_port3.cfg_log_data[index]};
    endcase
  endfunction

  // Expected configuration requests per port, checked against the stand-ins' logs
  logic [73:0] expected_cfg [4][$];
  int          checked_cfg [4];

  task automatic check_configuration(input string name);
    repeat (100) @(posedge core_clk);
    for (int port = 0; port < 4; port++) begin
      if (configured(port) != checked_cfg[port] + expected_cfg[port].size()) begin
        fail($sformatf("%s: port %0d took %0d requests, expected %0d", name, port,
                       configured(port) - checked_cfg[port], expected_cfg[port].size()));
      end
      while (expected_cfg[port].size() > 0 && checked_cfg[port] < configured(port)) begin
        logic [73:0] expected;
        logic [73:0] seen;
        expected = expected_cfg[port].pop_front();
        seen = configuration(port, checked_cfg[port]);
        if (seen !== expected) begin
          fail($sformatf("%s: port %0d request %0d is op %0d conn %0d data %h, expected op %0d conn %0d data %h", name,
                         port, checked_cfg[port], seen[73:72], seen[71:64], seen[63:0], expected[73:72],
                         expected[71:64], expected[63:0]));
        end
        checked_cfg[port]++;
      end
      expected_cfg[port].delete();
      checked_cfg[port] = configured(port);
    end
  endtask

  task automatic check_counter(input int port, input int conn, input string name);
    logic [127:0] value;
    read_word(16'h8000 + 16'(port * 16'h1000) + 16'(conn * 16), value[31:0]);
    read_word(16'h8004 + 16'(port * 16'h1000) + 16'(conn * 16), value[63:32]);
    read_word(16'h8008 + 16'(port * 16'h1000) + 16'(conn * 16), value[95:64]);
    read_word(16'h800c + 16'(port * 16'h1000) + 16'(conn * 16), value[127:96]);
    if (value !== model[port][conn]) begin
      fail($sformatf("%s: port %0d conn %0d reads %h, expected %h", name, port, conn, value, model[port][conn]));
    end
  endtask

  // Core requests as the slave raises them, and clears as the banks take them
  logic [11:0] core_requests [$];
  logic [9:0]  bank_clears [$];
  logic        request_seen;

  always @(negedge fabric_clk) begin
    if (dut.u_ahb.request_valid === 1'b1 && request_seen !== 1'b1) begin
      core_requests.push_back({dut.u_ahb.request_op, dut.u_ahb.request_port, dut.u_ahb.request_conn});
    end
    request_seen = dut.u_ahb.request_valid;
  end

  always @(negedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (dut.bank_request_valid[port] === 1'b1 && dut.bank_request_ready[port] === 1'b1
          && dut.bank_request_clear[port] === 1'b1) begin
        bank_clears.push_back({2'(port), dut.bank_request_conn[port]});
      end
    end
  end

  // Value of the last STATS_CLEAR word 0 read
  logic [127:0] alias_held;

  function automatic logic [15:0] clear_address(input int port, input int conn, input int word);
    return 16'hc000 + 16'(port * 16'h1000) + 16'(conn * 16) + 16'(word * 4);
  endfunction

  // Read and clear a counter through the alias: word 0 must be one request with op 3 to the core and one clear at
  // its bank, words 1 to 3 must stay off the core side
  task automatic clear_counter(input int port, input int conn, input string name);
    logic [127:0] value;
    core_requests.delete();
    bank_clears.delete();
    read_word(clear_address(port, conn, 0), value[31:0]);
    repeat (20) @(posedge core_clk);
    if (core_requests.size() != 1 || core_requests[0] !== {2'd3, 2'(port), 8'(conn)}) begin
      fail($sformatf("%s: word 0 of port %0d conn %0d raised %0d core requests, the first %h", name, port, conn,
                     core_requests.size(), (core_requests.size() > 0) ? core_requests[0] : 12'hxxx));
    end
    if (bank_clears.size() != 1 || bank_clears[0] !== {2'(port), 8'(conn)}) begin
      fail($sformatf("%s: word 0 of port %0d conn %0d reached the banks as %0d clears, the first %h", name, port,
                     conn, bank_clears.size(), (bank_clears.size() > 0) ? bank_clears[0] : 10'hxxx));
    end
    core_requests.delete();
    read_word(clear_address(port, conn, 1), value[63:32]);
    read_word(clear_address(port, conn, 2), value[95:64]);
    read_word(clear_address(port, conn, 3), value[127:96]);
    if (core_requests.size() != 0) begin
      fail($sformatf("%s: words 1 to 3 raised %0d core requests", name, core_requests.size()));
    end
    if (value !== model[port][conn]) begin
      fail($sformatf("%s: clear of port %0d conn %0d returned %h, expected %h", name, port, conn, value,
                     model[port][conn]));
    end
    model[port][conn] = '0;
    alias_held = value;
  endtask

  // Words 1 to 3 of the alias, with any connection's address
  task automatic check_alias_held(input int port, input int conn, input logic [127:0] expected, input string name);
    logic [127:0] value;
    value[31:0] = expected[31:0];
    read_word(clear_address(port, conn, 1), value[63:32]);
    read_word(clear_address(port, conn, 2), value[95:64]);
    read_word(clear_address(port, conn, 3), value[127:96]);
    if (value[127:32] !== expected[127:32]) begin
      fail($sformatf("%s: alias words 1 to 3 read %h, expected %h", name, value[127:32], expected[127:32]));
    end
  endtask

  // Random records on one connection, then time for them to reach the bank
  task automatic load_counter(input int port, input int conn, input int count);
    for (int index = 0; index < count; index++) begin
      send_record(port, 8'(conn), 16'($urandom()), 16'($urandom()), 4'($urandom()));
    end
    repeat (100 + 4 * count) @(posedge core_clk);
  endtask

  task automatic pin_reset(input bit core, input bit fabric, input int length);
    if (core) begin
      core_rst_pin = 1'b0;
    end
    if (fabric) begin
      fabric_rst_pin = 1'b0;
    end
    #(length);
    core_rst_pin = 1'b1;
    fabric_rst_pin = 1'b1;
    if (core) begin
      for (int port = 0; port < 4; port++) begin
        for (int conn = 0; conn < 256; conn++) begin
          model[port][conn] = '0;
        end
      end
    end
  endtask

  // Pull the pins low and offer a SEED_LOW write and a window write on a default slave's HREADY while the slave is in
  // reset, which it must ignore. Then hand HREADY back to the slave and let the master offer transfers in wait states.
  task automatic pins_low_with_noise(input bit core);
    if (core) begin
      core_rst_pin = 1'b0;
      for (int port = 0; port < 4; port++) begin
        for (int conn = 0; conn < 256; conn++) begin
          model[port][conn] = '0;
        end
      end
    end
    fabric_rst_pin = 1'b0;
    repeat (6) @(posedge fabric_clk);
    default_ready = 1'b1;
    results.delete();
    queue_transfer(1'b1, 16'h0010, 32'hbad0_bad0);
    queue_transfer(1'b1, 16'h4000 + 16'd4 * 77, 32'h0000_0077);
    collect(2);
    repeat (12) @(posedge fabric_clk);
    default_ready = 1'b0;
    offer_in_waits = 1'b1;
    watch_reset = 1'b1;
  endtask

  // Release the pins between two fabric edges, after the last edge before the release has driven the first
  // transfer queued next, so it is offered at the first edge after the release
  task automatic release_with_transfers(input bit core, input bit fabric);
    @(posedge fabric_clk);
    results.delete();
    fork
      begin
        #700;
        if (core) begin
          core_rst_pin = 1'b1;
        end
        if (fabric) begin
          fabric_rst_pin = 1'b1;
        end
      end
    join_none
  endtask

  // ID, window write and STATUS in the first cycles after the release
  task automatic check_first_transfers(input int id_index, input int window_index, input int status_index);
    if (results[id_index].error || results[id_index].data !== 32'h5047_5631) begin
      fail($sformatf("ID read in the first cycles after the release: error %0d data %h", results[id_index].error,
                     results[id_index].data));
    end
    if (!results[window_index].error || !results[window_index].error_first) begin
      fail($sformatf("window write in the first cycles after the release: error %0d, first cycle error %0d",
                     results[window_index].error, results[window_index].error_first));
    end
    if (results[status_index].error || results[status_index].data[0] !== 1'b0) begin
      fail($sformatf("STATUS in the first cycles after the release: error %0d data %h", results[status_index].error,
                     results[status_index].data));
    end
  endtask

  // Check that the first transfer after the release waited in its address phase, for the synchronized reset and one
  // cycle more at most
  task automatic check_first_wait(input int index);
    $display("note: the first transfer after the release waited %0d cycles in its address phase",
             results[index].address_waits);
    if (results[index].address_waits == 0) begin
      fail("the first transfer after the release was taken without a wait state");
    end
    if (results[index].address_waits > 5) begin
      fail($sformatf("the first transfer after the release waited %0d cycles", results[index].address_waits));
    end
  endtask

  // SEED_LOW write and its read back in the first cycles after the release
  task automatic check_seed_low(input int write_index, input int read_index, input logic [31:0] expected);
    if (results[write_index].error) begin
      fail("SEED_LOW write in the first cycles after the release answered ERROR");
    end
    if (results[read_index].error || results[read_index].data !== expected) begin
      fail($sformatf("SEED_LOW read %h (error %0d) after its write in the first cycles, expected %h",
                     results[read_index].data, results[read_index].error, expected));
    end
  endtask

  initial begin
    result_t     result;
    logic [31:0] value;
    logic [31:0] seed_low;
    int          taken_count;
    int          ignored_count;
    errors = 0;
    checks_before = 0;
    passed = 0;
    failed = 0;
    for (int port = 0; port < 4; port++) begin
      checked_cfg[port] = 0;
      for (int conn = 0; conn < 256; conn++) begin
        model[port][conn] = '0;
      end
    end
    core_rst_pin = 1'b0;
    fabric_rst_pin = 1'b0;
    #40000;
    core_rst_pin = 1'b1;
    fabric_rst_pin = 1'b1;

    // First fabric cycle after the release: a normal answer, ERROR for the core
    wait (dut.top_fabric_rst_n === 1'b1);
    results.delete();
    queue_transfer(1'b0, 16'h0000, 32'h0);
    queue_transfer(1'b1, 16'h2004, 32'h0);
    queue_transfer(1'b0, 16'h0004, 32'h0);
    collect(3);
    if (results[0].error || results[0].data !== 32'h5047_5631) begin
      fail($sformatf("ID in the first cycle: error %0d data %h", results[0].error, results[0].data));
    end
    if (!results[1].error) begin
      fail("SEED write answered OKAY before core_ready");
    end
    if (results[2].error || results[2].data[0] !== 1'b0) begin
      fail($sformatf("STATUS in the first cycles: error %0d data %h", results[2].error, results[2].data));
    end
    score("first cycle after reset: normal answer, ERROR for the core");

    wait_core_ready();
    expect_okay(1'b0, 16'h0000, 32'h0, 32'h5047_5631, 1'b1);
    expect_okay(1'b0, 16'h0004, 32'h0, 32'h0000_0001, 1'b1);
    expect_okay(1'b1, 16'h0010, 32'hcafe_f00d);
    expect_okay(1'b0, 16'h0010, 32'h0, 32'hcafe_f00d, 1'b1);
    score("ID, STATUS and SEED_LOW");

    // Back to back: a SEED_LOW write, its read, and core writes
    results.delete();
    queue_transfer(1'b1, 16'h0010, 32'h1111_2222);
    queue_transfer(1'b0, 16'h0010, 32'h0);
    queue_transfer(1'b1, 16'h2000 + 16'h0800 * 2 + 16'd8 * 17, 32'h3333_4444);
    queue_transfer(1'b1, 16'h2004 + 16'h0800 * 2 + 16'd8 * 17, 32'h5555_6666);
    queue_transfer(1'b1, 16'h4000 + 16'h0400 * 3 + 16'd4 * 200, 32'h7777_8888);
    queue_transfer(1'b1, 16'h4000 + 16'h0400 * 0 + 16'd4 * 255, 32'h9999_aaaa);
    queue_transfer(1'b0, 16'h0010, 32'h0);
    expected_cfg[2].push_back({2'd0, 8'd17, 64'h5555_6666_3333_4444});
    expected_cfg[3].push_back({2'd1, 8'd200, 64'h7777_8888});
    expected_cfg[0].push_back({2'd1, 8'd255, 64'h9999_aaaa});
    collect(7);
    for (int index = 0; index < 7; index++) begin
      if (results[index].error) begin
        fail($sformatf("back-to-back transfer %0d answered ERROR", index));
      end
    end
    if (results[1].data !== 32'h1111_2222) begin
      fail($sformatf("SEED_LOW read right after its write gave %h", results[1].data));
    end
    if (results[6].data !== 32'h3333_4444) begin
      fail($sformatf("SEED low word did not write SEED_LOW: %h", results[6].data));
    end
    if (results[3].waits == 0 || results[4].waits == 0) begin
      fail("core writes completed without wait states");
    end
    check_configuration("back-to-back");
    score("back-to-back transfers, SEED_LOW forwarding and core writes in order");

    // Every seed and window address of a few connections on each port
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 6; index++) begin
        int          conn;
        logic [31:0] low;
        logic [31:0] high;
        conn = (index == 0) ? 0 : (index == 1) ? 255 : $urandom_range(255, 0);
        low = $urandom();
        high = $urandom();
        expect_okay(1'b1, 16'h2000 + 16'(port * 16'h0800) + 16'(conn * 8), low);
        seed_low = low;
        expect_okay(1'b1, 16'h2004 + 16'(port * 16'h0800) + 16'(conn * 8), high);
        expected_cfg[port].push_back({2'd0, conn[7:0], high, low});
        expect_okay(1'b1, 16'h4000 + 16'(port * 16'h0400) + 16'(conn * 4), high ^ low);
        expected_cfg[port].push_back({2'd1, conn[7:0], 32'h0, high ^ low});
      end
    end
    check_configuration("seed and window map");
    score("SEED and WINDOW addresses reach their port and connection");

    // Errors: size, alignment, holes in the map, access type
    expect_error(1'b0, 16'h0000, 3'd0);
    expect_error(1'b0, 16'h0000, 3'd1);
    expect_error(1'b1, 16'h0010, 3'd3);
    expect_error(1'b0, 16'h0001);
    expect_error(1'b1, 16'h0012);
    expect_error(1'b0, 16'h8002);
    expect_error(1'b0, 16'h0008);
    expect_error(1'b0, 16'h000c);
    expect_error(1'b1, 16'h0014);
    expect_error(1'b0, 16'h1ffc);
    expect_error(1'b1, 16'h5000);
    expect_error(1'b0, 16'h7ffc);
    expect_error(1'b0, 16'h2000);
    expect_error(1'b0, 16'h2004);
    expect_error(1'b0, 16'h4000);
    expect_error(1'b1, 16'h0000);
    expect_error(1'b1, 16'h0004);
    expect_error(1'b1, 16'h8000);
    expect_error(1'b1, 16'h800c);
    check_configuration("errors");
    expect_okay(1'b0, 16'h0010, 32'h0, seed_low, 1'b1);
    score("two-cycle ERROR on size, alignment, holes and access type, with no side effect");

    // IDLE and BUSY get a zero-wait OKAY
    results.delete();
    queue_transfer(1'b0, 16'h0000, 32'h0, 3'd2, 2'b00);
    queue_transfer(1'b0, 16'h0000, 32'h0, 3'd2, 2'b01);
    queue_transfer(1'b0, 16'h0000, 32'h0);
    collect(1);
    if (results[0].error || results[0].waits != 0 || results[0].data !== 32'h5047_5631) begin
      fail("IDLE and BUSY were not answered OKAY with no wait");
    end
    score("IDLE and BUSY transfers");

    // Counters through STATS, and the holding register
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 40; index++) begin
        send_record(port, 8'($urandom_range(3, 0) * 60 + port), 16'($urandom()), 16'($urandom()),
                    4'($urandom()));
      end
    end
    repeat (300) @(posedge core_clk);
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < 4; slot++) begin
        check_counter(port, slot * 60 + port, "records");
      end
      check_counter(port, 255, "untouched");
    end
    read_word(16'h8000 + 16'h1000 * 1 + 16'd16 * 61, value);
    read_word(16'h8000 + 16'h1000 * 2 + 16'd16 * 2, value);
    read_word(16'h8004 + 16'h1000 * 1 + 16'd16 * 61, value);
    if (value !== model[2][2][63:32]) begin
      fail("words 1 to 3 do not follow the last word 0 read");
    end
    score("STATS words and the holding register");

    // A core reset while a write waits: ERROR, then ERROR until core_ready, fabric registers kept
    results.delete();
    queue_transfer(1'b1, 16'h4000 + 16'd4 * 9, 32'h0000_0099);
    #3000;
    fork
      pin_reset(1'b1, 1'b0, 32000);
    join_none
    collect(1);
    if (!results[0].error) begin
      $display("note: the write completed before the core reset reached the crossing");
    end
    #33000;
    expect_error(1'b1, 16'h4000 + 16'd4 * 9);
    expect_error(1'b0, 16'h8000);
    expect_okay(1'b0, 16'h0010, 32'h0, seed_low, 1'b1);
    wait_core_ready();
    for (int port = 0; port < 4; port++) begin
      checked_cfg[port] = configured(port);
    end
    expect_okay(1'b1, 16'h4000 + 16'h0400 + 16'd4 * 10, 32'h0000_0010);
    expected_cfg[1].push_back({2'd1, 8'd10, 64'h10});
    check_configuration("after core reset");
    check_counter(1, 61, "after core reset");
    score("core reset: waiting write ends, core accesses ERROR until ready, fabric registers kept, counters zero");

    // A fabric reset clears SEED_LOW and leaves the core side alone
    send_record(3, 8'd3, 16'd100, 16'd7, 4'b0001);
    repeat (60) @(posedge core_clk);
    pin_reset(1'b0, 1'b1, 32000);
    wait (dut.top_fabric_rst_n === 1'b1);
    results.delete();
    queue_transfer(1'b0, 16'h0010, 32'h0);
    collect(1);
    if (results[0].error || results[0].data !== 32'h0) begin
      fail($sformatf("SEED_LOW after a fabric reset: error %0d data %h", results[0].error, results[0].data));
    end
    wait_core_ready();
    check_counter(3, 3, "after fabric reset");
    score("fabric reset: SEED_LOW cleared, counters kept");

    // Transfers offered from the first cycle after the fabric pin's release, before the synchronized reset has left
    pins_low_with_noise(1'b0);
    release_with_transfers(1'b0, 1'b1);
    queue_transfer(1'b1, 16'h0010, 32'h1234_5678);
    queue_transfer(1'b0, 16'h0004, 32'h0);
    queue_transfer(1'b1, 16'h4000 + 16'd4 * 21, 32'h0000_0021);
    queue_transfer(1'b0, 16'h0010, 32'h0);
    queue_transfer(1'b0, 16'h0000, 32'h0);
    collect(5);
    check_first_wait(0);
    check_seed_low(0, 3, 32'h1234_5678);
    check_first_transfers(4, 2, 1);
    check_configuration("first cycles after the fabric release");
    offer_in_waits = 1'b0;
    wait_core_ready();
    expect_okay(1'b0, 16'h0010, 32'h0, 32'h1234_5678, 1'b1);
    score("fabric reset: a transfer offered in the first cycle after the pin's release waits with hreadyout low, then gets its normal answer; SEED_LOW written then is kept");

    // The same with both resets, a window write first
    pins_low_with_noise(1'b1);
    release_with_transfers(1'b1, 1'b1);
    queue_transfer(1'b1, 16'h4000 + 16'h0400 + 16'd4 * 250, 32'h0000_1234);
    queue_transfer(1'b0, 16'h0010, 32'h0);
    queue_transfer(1'b0, 16'h0000, 32'h0);
    queue_transfer(1'b1, 16'h0010, 32'h8765_4321);
    queue_transfer(1'b0, 16'h0010, 32'h0);
    queue_transfer(1'b0, 16'h0004, 32'h0);
    collect(6);
    check_first_wait(0);
    if (results[1].error || results[1].data !== 32'h0) begin
      fail($sformatf("SEED_LOW right after both resets: error %0d data %h", results[1].error, results[1].data));
    end
    check_seed_low(3, 4, 32'h8765_4321);
    check_first_transfers(2, 0, 5);
    check_configuration("first cycles after both releases");
    offer_in_waits = 1'b0;
    wait_core_ready();
    score("both resets: a window write offered in the first cycle after the pins' release waits, then gets ERROR");

    // SEED high words whose address phases meet the first edges with the fabric pin low. The slave takes those that
    // come before its synchronized reset, and each is applied once or never; it ignores the later ones.
    taken_count = 0;
    ignored_count = 0;
    for (int lead = 0; lead < 4; lead++) begin
      logic [7:0]  conn;
      logic [31:0] low;
      logic [31:0] high;
      bit          offered;
      bit          in_reset;
      bit          taken;
      int          applied;
      conn = 8'd33 + 8'(lead);
      low = 32'h1111_2222 + 32'(lead);
      high = 32'h3333_4444 + 32'(lead);
      expect_okay(1'b1, 16'h0010, low);
      @(posedge fabric_clk);
      results.delete();
      fork
        begin
          #700;
          fabric_rst_pin = 1'b0;
        end
      join_none
      repeat (lead) @(posedge fabric_clk);
      queue_transfer(1'b1, 16'h2004 + 16'd8 * 16'(conn), high);

      // Sample the slave's reset and HREADY before the edge that sees the address phase
      @(negedge fabric_clk);
      offered = (bus_hready === 1'b1);
      in_reset = (dut.u_ahb.fabric_rst_n !== 1'b1);
      @(posedge fabric_clk);
      #2;
      taken = (dut.u_ahb.request_valid === 1'b1);
      repeat (20) @(posedge fabric_clk);
      fabric_rst_pin = 1'b1;
      collect(1);

      repeat (100) @(posedge core_clk);
      applied = configured(0) - checked_cfg[0];
      $display("note: lead %0d: slave in reset %0d, taken %0d, applied %0d", lead, in_reset, taken, applied);
      if (!offered) begin
        fail($sformatf("lead %0d: the address phase met HREADY low", lead));
      end
      if (in_reset && taken) begin
        fail($sformatf("lead %0d: the slave took a transfer in reset", lead));
      end
      if (!in_reset && !taken) begin
        fail($sformatf("lead %0d: the slave took no transfer before its synchronized reset", lead));
      end
      if (applied > 1 || (applied == 1 && !taken)) begin
        fail($sformatf("lead %0d: %0d requests applied, taken %0d", lead, applied, taken));
      end
      if (applied == 1 && configuration(0, checked_cfg[0]) !== {2'd0, conn, high, low}) begin
        fail($sformatf("lead %0d: applied %h, expected %h", lead, configuration(0, checked_cfg[0]),
                       {2'd0, conn, high, low}));
      end
      for (int port = 1; port < 4; port++) begin
        if (configured(port) != checked_cfg[port]) begin
          fail($sformatf("lead %0d: port %0d took a request", lead, port));
        end
      end
      for (int port = 0; port < 4; port++) begin
        checked_cfg[port] = configured(port);
      end
      if (taken) begin
        taken_count++;
      end
      if (in_reset) begin
        ignored_count++;
      end

      wait_core_ready();
      expect_okay(1'b0, 16'h0010, 32'h0, 32'h0, 1'b1);
    end
    if (taken_count == 0 || ignored_count == 0) begin
      fail($sformatf("the leads gave %0d taken and %0d in reset, both expected", taken_count, ignored_count));
    end
    score("fabric reset: a transfer offered before the synchronized reset is taken and applied once or never, and none is taken in reset");

    // STATS_CLEAR of a few connections on each port, then a plain read of each
    for (int port = 0; port < 4; port++) begin
      load_counter(port, 90 + port, 6);
      load_counter(port, 250 + port, 3);
    end
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 2; index++) begin
        int conn;
        conn = (index == 0) ? 90 + port : 250 + port;
        if (model[port][conn] == '0) begin
          fail($sformatf("port %0d conn %0d has no records to clear", port, conn));
        end
        clear_counter(port, conn, "STATS_CLEAR map");
        check_counter(port, conn, "after its clear");
        check_alias_held(port, conn, alias_held, "after a STATS read");
      end
      check_counter(port, 91 + port, "beside a cleared counter");
    end
    check_configuration("STATS_CLEAR map");
    score("STATS_CLEAR word 0 goes to the banks with op 3 and clears the counter, words 1 to 3 read the alias's holding register");

    // The STATS and STATS_CLEAR holding registers are separate
    begin
      logic [127:0] stats_value;
      load_counter(1, 120, 4);
      load_counter(1, 121, 4);
      stats_value = model[1][120];
      read_word(16'h8000 + 16'h1000 + 16'd16 * 120, value);
      clear_counter(1, 121, "between STATS words");
      read_word(16'h8004 + 16'h1000 + 16'd16 * 120, value);
      if (value !== stats_value[63:32]) begin
        fail($sformatf("STATS word 1 read %h after a clear, expected %h", value, stats_value[63:32]));
      end
      read_word(16'h800c + 16'h1000 + 16'd16 * 120, value);
      if (value !== stats_value[127:96]) begin
        fail($sformatf("STATS word 3 read %h after a clear, expected %h", value, stats_value[127:96]));
      end
      check_counter(1, 120, "between alias words");
      check_alias_held(1, 121, alias_held, "after STATS word 0");
    end
    score("STATS and STATS_CLEAR holding registers are separate");

    // STATS_CLEAR errors: size, alignment, writes, with nothing cleared
    load_counter(2, 130, 5);
    core_requests.delete();
    bank_clears.delete();
    expect_error(1'b0, clear_address(2, 130, 0), 3'd0);
    expect_error(1'b0, clear_address(2, 130, 0), 3'd1);
    expect_error(1'b0, clear_address(2, 130, 0), 3'd3);
    expect_error(1'b0, clear_address(2, 130, 0) + 16'd1);
    expect_error(1'b0, clear_address(2, 130, 0) + 16'd2);
    expect_error(1'b0, clear_address(2, 130, 1), 3'd1);
    expect_error(1'b0, clear_address(2, 130, 2) + 16'd2);
    expect_error(1'b1, clear_address(2, 130, 0));
    expect_error(1'b1, clear_address(2, 130, 3));
    expect_error(1'b1, 16'hfffc);
    repeat (50) @(posedge core_clk);
    if (core_requests.size() != 0 || bank_clears.size() != 0) begin
      fail($sformatf("alias errors raised %0d core requests and %0d clears", core_requests.size(),
                     bank_clears.size()));
    end
    check_configuration("STATS_CLEAR errors");
    check_counter(2, 130, "after the alias's errors");
    check_alias_held(2, 130, alias_held, "after the alias's errors");
    score("STATS_CLEAR: two-cycle ERROR on size, alignment and writes, with nothing cleared");

    // STATS_CLEAR across a core reset: word 0 answers ERROR until core_ready, words 1 to 3 keep their value
    load_counter(0, 150, 5);
    clear_counter(0, 150, "before a core reset");
    pin_reset(1'b1, 1'b0, 32000);
    core_requests.delete();
    expect_error(1'b0, clear_address(0, 150, 0));
    check_alias_held(0, 150, alias_held, "in the core's clearing");
    read_word(16'h0004, value);
    if (value[0] !== 1'b0) begin
      fail("core_ready rose before the alias was checked in the core's clearing");
    end
    if (core_requests.size() != 0) begin
      fail($sformatf("the alias raised %0d core requests before core_ready", core_requests.size()));
    end
    wait_core_ready();
    check_alias_held(0, 150, alias_held, "after core_ready");
    check_counter(0, 150, "after a core reset");
    score("STATS_CLEAR across a core reset: word 0 ERROR until core_ready, words 1 to 3 OKAY with the held value");

    // A fabric reset clears the alias's holding register and leaves the counters alone
    load_counter(3, 160, 5);
    clear_counter(3, 160, "before a fabric reset");
    load_counter(3, 161, 5);
    pin_reset(1'b0, 1'b1, 32000);
    wait (dut.top_fabric_rst_n === 1'b1);
    check_alias_held(3, 160, '0, "after a fabric reset");
    wait_core_ready();
    check_counter(3, 160, "after a fabric reset");
    check_counter(3, 161, "after a fabric reset");
    score("fabric reset: alias holding register cleared, counters kept");

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
