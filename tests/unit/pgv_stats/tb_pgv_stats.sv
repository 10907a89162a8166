// Statistics banks and arbiter testbench

`timescale 1ps/1ps

module tb_pgv_stats;

  localparam int MAX_RECORDS = 65536;

  logic              core_clk;
  logic              core_rst_n;
  logic [3:0]        port_rst_n;

  logic [3:0]        stat_valid;
  logic [3:0]        stat_ready;
  logic [3:0][7:0]   stat_conn;
  logic [3:0][15:0]  stat_new;
  logic [3:0][15:0]  stat_retx;
  logic [3:0][3:0]   stat_flags;

  logic              read_valid;
  logic              read_ready;
  logic [1:0]        read_port;
  logic [7:0]        read_conn;
  logic              read_clear;
  logic              read_response_valid;
  logic [127:0]      read_response_data;

  logic [3:0]        bank_request_valid;
  logic [3:0]        bank_request_ready;
  logic [3:0]        bank_request_read;
  logic [3:0]        bank_request_clear;
  logic [3:0][7:0]   bank_request_conn;
  logic [3:0][15:0]  bank_request_new;
  logic [3:0][15:0]  bank_request_retx;
  logic [3:0][3:0]   bank_request_flags;
  logic [3:0]        bank_read_valid;
  logic [3:0][127:0] bank_read_data;
  logic [3:0]        bank_cleared;
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_addr;
  logic [3:0][127:0] sram_wdata;
  logic [3:0][127:0] sram_rdata;

  pgv_verdict_arb u_verdict_arb (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (1'b0),
    .stat_valid          (stat_valid),
    .stat_ready          (stat_ready),
    .stat_conn           (stat_conn),
    .stat_new            (stat_new),
    .stat_retx           (stat_retx),
    .stat_flags          (stat_flags),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_port           (read_port),
    .read_conn           (read_conn),
    .read_clear          (read_clear),
    .read_response_valid (read_response_valid),
    .read_response_data  (read_response_data),
    .bank_request_valid  (bank_request_valid),
    .bank_request_ready  (bank_request_ready),
    .bank_request_read   (bank_request_read),
    .bank_request_clear  (bank_request_clear),
    .bank_request_conn   (bank_request_conn),
    .bank_request_new    (bank_request_new),
    .bank_request_retx   (bank_request_retx),
    .bank_request_flags  (bank_request_flags),
    .bank_read_valid     (bank_read_valid),
    .bank_read_data      (bank_read_data)
  );

  for (genvar port = 0; port < 4; port++) begin : g_bank
    pgv_stats u_stats (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (1'b0),
      .request_valid (bank_request_valid[port]),
      .request_ready (bank_request_ready[port]),
      .request_read  (bank_request_read[port]),
      .request_clear (bank_request_clear[port]),
      .request_conn  (bank_request_conn[port]),
      .request_new   (bank_request_new[port]),
      .request_retx  (bank_request_retx[port]),
      .request_flags (bank_request_flags[port]),
      .read_valid    (bank_read_valid[port]),
      .read_data     (bank_read_data[port]),
      .cleared       (bank_cleared[port]),
      .sram_ce       (sram_ce[port]),
      .sram_we       (sram_we[port]),
      .sram_addr     (sram_addr[port]),
      .sram_wdata    (sram_wdata[port]),
      .sram_rdata    (sram_rdata[port])
    );

    pgv_sram_256x64 u_lo (
      .clk     (core_clk),
      .scan_en (1'b0),
      .ce      (sram_ce[port]),
      .we      (sram_we[port]),
      .addr    (sram_addr[port]),
      .wdata   (sram_wdata[port][63:0]),
      .rdata   (sram_rdata[port][63:0])
    );

    pgv_sram_256x64 u_hi (
      .clk     (core_clk),
      .scan_en (1'b0),
      .ce      (sram_ce[port]),
      .we      (sram_we[port]),
      .addr    (sram_addr[port]),
      .wdata   (sram_wdata[port][127:64]),
      .rdata   (sram_rdata[port][127:64])
    );
  end

  initial begin
    core_clk = 1'b0;
    forever begin
      #470 core_clk = 1'b1;
      #471 core_clk = 1'b0;
    end
  end

  // Reference counters and the history of each counter, one entry per record
  logic [127:0] model [4][256];
  longint       cycle;
  int           errors;
  int           checks_before;
  int           passed;
  int           failed;

  // Per port: every record taken, with its cycle
  int           taken_count [4];
  logic [7:0]   taken_conn [4][MAX_RECORDS];
  logic [127:0] taken_value [4][MAX_RECORDS];
  longint       taken_cycle [4][MAX_RECORDS];
  logic [15:0]  taken_new [4][MAX_RECORDS];
  logic [15:0]  taken_retx [4][MAX_RECORDS];
  logic [3:0]   taken_flags [4][MAX_RECORDS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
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

  // Record sources, one per port, fed from a per-port queue of planned records
  logic [7:0]  plan_conn [4][$];
  logic [15:0] plan_new [4][$];
  logic [15:0] plan_retx [4][$];
  logic [3:0]  plan_flags [4][$];

  initial begin
    stat_valid = '0;
    stat_conn = '0;
    stat_new = '0;
    stat_retx = '0;
    stat_flags = '0;
    cycle = 0;
    reset_seen = '0;
  end

  // Sample at the falling edge; a transfer happens at the next rising edge
  logic [3:0] reset_seen;

  always @(negedge core_clk) begin
    cycle++;
    for (int port = 0; port < 4; port++) begin
      if (stat_valid[port] && stat_ready[port] === 1'b1) begin
        int count;
        count = taken_count[port];
        model[port][stat_conn[port]] = counted(model[port][stat_conn[port]], stat_new[port], stat_retx[port],
                                               stat_flags[port]);
        taken_conn[port][count] = stat_conn[port];
        taken_value[port][count] = model[port][stat_conn[port]];
        taken_cycle[port][count] = cycle;
        taken_new[port][count] = stat_new[port];
        taken_retx[port][count] = stat_retx[port];
        taken_flags[port][count] = stat_flags[port];
        taken_count[port] = count + 1;
        void'(plan_conn[port].pop_front());
        void'(plan_new[port].pop_front());
        void'(plan_retx[port].pop_front());
        void'(plan_flags[port].pop_front());
      end
      if (port_rst_n[port] !== 1'b1) begin
        plan_conn[port].delete();
        plan_new[port].delete();
        plan_retx[port].delete();
        plan_flags[port].delete();
      end
      if (plan_conn[port].size() > 0) begin
        stat_valid[port] = 1'b1;
        stat_conn[port] = plan_conn[port][0];
        stat_new[port] = plan_new[port][0];
        stat_retx[port] = plan_retx[port][0];
        stat_flags[port] = plan_flags[port][0];
      end else begin
        stat_valid[port] = 1'b0;
      end
      if (stat_ready[port] === 1'b1 && reset_seen[port] === 1'b1) begin
        fail($sformatf("port %0d ready in reset", port));
      end
    end
  end

  always @(posedge core_clk) begin
    reset_seen <= ~port_rst_n;
  end

  task automatic plan(input int port, input logic [7:0] conn);
    plan_conn[port].push_back(conn);
    plan_new[port].push_back(16'($urandom_range(1460, 0)));
    plan_retx[port].push_back(16'($urandom_range(1460, 0)));
    plan_flags[port].push_back(4'($urandom_range(15, 0)));
  endtask

  task automatic drain();
    bit busy;
    do begin
      busy = 1'b0;
      @(posedge core_clk);
      for (int port = 0; port < 4; port++) begin
        if (plan_conn[port].size() > 0) begin
          busy = 1'b1;
        end
      end
    end while (busy);
    repeat (80) @(posedge core_clk);
  endtask

  // Counter read like the crossing's: held until taken, then the response
  task automatic read_counter(input int port, input logic [7:0] conn, output logic [127:0] value,
                              output longint issued, output longint answered, input bit clear = 1'b0);
    @(negedge core_clk);
    read_valid = 1'b1;
    read_clear = clear;
    read_port = 2'(port);
    read_conn = conn;
    issued = cycle;
    do begin
      @(posedge core_clk);
    end while (read_ready !== 1'b1);
    #1;
    read_valid = 1'b0;
    read_clear = 1'b0;
    do begin
      @(negedge core_clk);
    end while (read_response_valid !== 1'b1);
    value = read_response_data;
    answered = cycle;
  endtask

  // A read is one snapshot between issue and answer, and holds every record taken 64 cycles before the issue
  task automatic check_snapshot(input int port, input logic [7:0] conn, input logic [127:0] value,
                                input longint issued, input longint answered, input string name);
    logic [127:0] candidate;
    bit           matched;
    bit           floor_passed;
    candidate = snapshot_base[port][conn];
    matched = (value == candidate);
    floor_passed = 1'b0;
    for (int index = first_index[port][conn]; index < taken_count[port]; index++) begin
      if (taken_cycle[port][index] > answered) begin
        break;
      end
      if (taken_conn[port][index] == conn) begin
        if (taken_cycle[port][index] + 64 <= issued) begin
          matched = 1'b0;
        end
        if (value == taken_value[port][index]) begin
          matched = 1'b1;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("%s: port %0d conn %0d read %h, no snapshot matches", name, port, conn, value));
    end
  endtask

  logic [127:0] snapshot_base [4][256];
  int           first_index [4][256];

  // Start a new epoch of the history, from the model's present values
  task automatic restart_history();
    for (int port = 0; port < 4; port++) begin
      taken_count[port] = 0;
      for (int conn = 0; conn < 256; conn++) begin
        snapshot_base[port][conn] = model[port][conn];
        first_index[port][conn] = 0;
      end
    end
  endtask

  // A clear returns one snapshot, as a read does, and the counter then holds exactly the records after that
  // snapshot. Rewrite the history of the connection from there, so later reads and the model start from zero.
  task automatic check_clear(input int port, input logic [7:0] conn, input logic [127:0] value, input longint issued,
                             input longint answered, input string name);
    logic [127:0] running;
    bit           matched;
    int           split;
    int           start;
    matched = (value == snapshot_base[port][conn]);
    split = -1;
    for (int index = first_index[port][conn]; index < taken_count[port]; index++) begin
      if (taken_cycle[port][index] > answered) begin
        break;
      end
      if (taken_conn[port][index] == conn) begin
        if (taken_cycle[port][index] + 64 <= issued) begin
          matched = 1'b0;
        end
        if (value == taken_value[port][index]) begin
          matched = 1'b1;
          split = index;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("%s: port %0d conn %0d clear returned %h, no snapshot matches", name, port, conn, value));
    end

    start = (split < 0) ? first_index[port][conn] : split + 1;
    running = '0;
    for (int index = start; index < taken_count[port]; index++) begin
      if (taken_conn[port][index] == conn) begin
        running = counted(running, taken_new[port][index], taken_retx[port][index], taken_flags[port][index]);
        taken_value[port][index] = running;
      end
    end
    model[port][conn] = running;
    snapshot_base[port][conn] = '0;
    first_index[port][conn] = start;
  endtask

  // Count records that reach a bank's update stage in the slot right behind a clear of their connection
  int behind_clear [4];

  for (genvar port = 0; port < 4; port++) begin : g_watch
    logic [7:0] clear_conn;
    longint     clear_cycle;

    initial begin
      behind_clear[port] = 0;
      clear_cycle = -10;
    end

    always @(posedge core_clk) begin
      if (g_bank[port].u_stats.update_valid === 1'b1) begin
        if (g_bank[port].u_stats.update_read === 1'b1 && g_bank[port].u_stats.update_clear === 1'b1) begin
          clear_conn = g_bank[port].u_stats.update_conn;
          clear_cycle = cycle;
        end else if (g_bank[port].u_stats.update_read === 1'b0 && g_bank[port].u_stats.update_conn == clear_conn
                     && cycle - clear_cycle <= 2) begin
          behind_clear[port]++;
        end
      end
    end
  end

  task automatic apply_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    port_rst_n = '0;
    repeat (36) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int span = 0; span < 4; span++) begin
      @(negedge core_clk);
      port_rst_n[span] = 1'b1;
    end
    for (int port = 0; port < 4; port++) begin
      for (int conn = 0; conn < 256; conn++) begin
        model[port][conn] = '0;
      end
    end
    restart_history();
    while (bank_cleared !== 4'hf) begin
      @(negedge core_clk);
    end
  endtask

  // Load one counter behind the banks' back, to test the limits of its fields
  task automatic preload(input int port, input logic [7:0] conn, input logic [127:0] value);
    case (port)
      0: begin
        g_bank[0].u_lo.u_macro.mem[conn] = value[63:0];
        g_bank[0].u_hi.u_macro.mem[conn] = value[127:64];
      end
      1: begin
        g_bank[1].u_lo.u_macro.mem[conn] = value[63:0];
        g_bank[1].u_hi.u_macro.mem[conn] = value[127:64];
      end
      2: begin
        g_bank[2].u_lo.u_macro.mem[conn] = value[63:0];
        g_bank[2].u_hi.u_macro.mem[conn] = value[127:64];
      end
      default: begin
        g_bank[3].u_lo.u_macro.mem[conn] = value[63:0];
        g_bank[3].u_hi.u_macro.mem[conn] = value[127:64];
      end
    endcase
    model[port][conn] = value;
    snapshot_base[port][conn] = value;
  endtask

  task automatic check_all(input string name);
    logic [127:0] value;
    longint       issued;
    longint       answered;
    for (int port = 0; port < 4; port++) begin
      for (int conn = 0; conn < 256; conn++) begin
        read_counter(port, conn[7:0], value, issued, answered);
        if (value !== model[port][conn]) begin
          fail($sformatf("%s: port %0d conn %0d reads %h, expected %h", name, port, conn, value, model[port][conn]));
        end
      end
    end
  endtask

  initial begin
    logic [127:0] value;
    longint       issued;
    longint       answered;
    int           clear_cycles;
    errors = 0;
    checks_before = 0;
    passed = 0;
    failed = 0;
    read_valid = 1'b0;
    read_clear = 1'b0;
    read_port = '0;
    read_conn = '0;
    core_rst_n = 1'b0;
    port_rst_n = '0;
    for (int port = 0; port < 4; port++) begin
      taken_count[port] = 0;
    end

    // Clearing sweep after reset
    apply_reset();
    clear_cycles = 0;
    check_all("clear after reset");
    score("every counter zero after the clearing sweep");

    // Back-to-back records of one connection, and pairs of connections in turn
    for (int port = 0; port < 4; port++) begin
      repeat (40) plan(port, 8'd5);
      for (int index = 0; index < 40; index++) begin
        plan(port, (index % 2 == 0) ? 8'd7 : 8'd9);
      end
      for (int index = 0; index < 60; index++) begin
        plan(port, 8'(index % 3 + 20));
      end
    end
    drain();
    check_all("back-to-back");
    score("back-to-back records of one connection on every port");

    // A counter read in each cycle of a record stream on the same connection
    for (int offset = 0; offset < 24; offset++) begin
      int port;
      port = offset % 4;
      repeat (30) plan(port, 8'd42);
      repeat (offset) @(negedge core_clk);
      read_counter(port, 8'd42, value, issued, answered);
      check_snapshot(port, 8'd42, value, issued, answered, $sformatf("read %0d cycles into a stream", offset));
      drain();
    end
    check_all("reads under a stream");
    score("a counter read in each cycle of a record stream, no torn counter");

    // Random traffic on every port with reads of busy connections
    for (int round = 0; round < 200; round++) begin
      int port;
      int conn;
      for (int other = 0; other < 4; other++) begin
        repeat ($urandom_range(6, 0)) plan(other, 8'($urandom_range(15, 0)));
      end
      port = $urandom_range(3, 0);
      conn = $urandom_range(15, 0);
      read_counter(port, conn[7:0], value, issued, answered);
      check_snapshot(port, conn[7:0], value, issued, answered, $sformatf("random read %0d", round));
    end
    drain();
    check_all("random traffic");
    score("random records and reads on all ports");

    // Fields at their limits: wrap and saturate. Move each bank's sum register to another connection first, because
    // a sum left on a preloaded connection by the random traffic would be forwarded in place of the preloaded value.
    for (int port = 0; port < 4; port++) begin
      plan(port, 8'd100);
    end
    drain();
    preload(0, 8'd1, {8'hfe, 8'hff, 8'hfe, 24'hffffff, 32'hffff_fff0, 48'hffff_ffff_fff0});
    preload(1, 8'd2, {8'hff, 8'hfe, 8'hff, 24'hfffffe, 32'hffff_ffff, 48'hffff_ffff_ffff});
    preload(2, 8'd3, {8'h00, 8'hff, 8'hff, 24'h000000, 32'h7fff_ffff, 48'h0000_ffff_ffff});
    preload(3, 8'd4, {8'hff, 8'h00, 8'hfe, 24'hffffff, 32'h0000_ffff, 48'h7fff_ffff_ffff});
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < 4; port++) begin
        plan_conn[port].push_back(8'(port + 1));
        plan_new[port].push_back(16'hffff);
        plan_retx[port].push_back(16'hfff0);
        plan_flags[port].push_back(4'hf);
      end
    end
    drain();
    check_all("limits");
    score("fields wrap and saturate at their limits");

    // Reset under traffic clears every counter
    for (int port = 0; port < 4; port++) begin
      repeat (20) plan(port, 8'($urandom_range(255, 0)));
    end
    repeat (7) @(negedge core_clk);
    apply_reset();
    check_all("reset under traffic");
    score("a core reset under traffic clears every counter");

    // A core reset in each cycle of a stream of one connection, then back-to-back records and reads of it: both
    // macros of the counter must carry the same records
    for (int offset = 0; offset < 16; offset++) begin
      int port;
      port = offset % 4;
      repeat (12) plan(port, 8'd41);
      repeat (offset) @(negedge core_clk);
      apply_reset();
      repeat (5) plan(port, 8'd41);
      for (int index = 0; index < 6; index++) begin
        plan(port, (index % 2 == 0) ? 8'd41 : 8'd43);
      end
      repeat (offset) @(negedge core_clk);
      read_counter(port, 8'd41, value, issued, answered);
      check_snapshot(port, 8'd41, value, issued, answered, $sformatf("read after a reset %0d cycles into a stream", offset));
      drain();
      read_counter(port, 8'd41, value, issued, answered);
      if (value !== model[port][41] || value[103:80] !== 24'd8) begin
        fail($sformatf("reset %0d cycles into a stream: port %0d conn 41 reads %h, expected %h with 8 segments", offset,
                       port, value, model[port][41]));
      end
      read_counter(port, 8'd43, value, issued, answered);
      if (value !== model[port][43]) begin
        fail($sformatf("reset %0d cycles into a stream: port %0d conn 43 reads %h, expected %h", offset, port, value,
                       model[port][43]));
      end
    end
    score("records after a core reset in mid-stream count in both halves of the counter");

    // Read-and-clear of counters at rest, one with every field near its limit
    restart_history();
    for (int port = 0; port < 4; port++) begin
      repeat (20) plan(port, 8'(60 + port));
      preload(port, 8'(200 + port), {$urandom(), $urandom(), $urandom(), $urandom()});
    end
    drain();
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < 2; index++) begin
        logic [7:0] conn;
        conn = (index == 0) ? 8'(60 + port) : 8'(200 + port);
        $display("clear at rest: port %0d conn %0d", port, conn);
        read_counter(port, conn, value, issued, answered, 1'b1);
        if (value !== model[port][conn] || value == '0) begin
          fail($sformatf("clear at rest: port %0d conn %0d returned %h, expected %h", port, conn, value,
                         model[port][conn]));
        end
        read_counter(port, conn, value, issued, answered);
        if (value !== '0) begin
          fail($sformatf("clear at rest: port %0d conn %0d reads %h after its clear", port, conn, value));
        end
        read_counter(port, conn, value, issued, answered, 1'b1);
        if (value !== '0) begin
          fail($sformatf("clear at rest: second clear of port %0d conn %0d returned %h", port, conn, value));
        end
        model[port][conn] = '0;
      end
    end
    check_all("clear at rest");
    score("a read with clear returns the counter and leaves it zero, other counters kept");

    // A clear in each cycle of a record stream on the same connection
    restart_history();
    for (int port = 0; port < 4; port++) begin
      behind_clear[port] = 0;
    end
    for (int offset = 0; offset < 24; offset++) begin
      int port;
      port = offset % 4;
      repeat (30) plan(port, 8'd42);
      repeat (offset) @(negedge core_clk);
      read_counter(port, 8'd42, value, issued, answered, 1'b1);
      check_clear(port, 8'd42, value, issued, answered, $sformatf("clear %0d cycles into a stream", offset));
      drain();
      read_counter(port, 8'd42, value, issued, answered);
      if (value !== model[port][42]) begin
        fail($sformatf("clear %0d cycles into a stream: port %0d conn 42 reads %h after it, expected %h", offset, port,
                       value, model[port][42]));
      end
    end
    $display("records right behind a clear of their connection: %0d %0d %0d %0d", behind_clear[0], behind_clear[1],
             behind_clear[2], behind_clear[3]);
    for (int port = 0; port < 4; port++) begin
      if (behind_clear[port] == 0) begin
        fail($sformatf("port %0d: no record came right behind a clear of its connection", port));
      end
    end
    check_all("clears under a stream");
    score("a record right behind a clear of its connection counts once, in the value returned or in the counter after");

    // Random records on every port with clears and reads of busy connections
    restart_history();
    for (int round = 0; round < 200; round++) begin
      int port;
      int conn;
      bit clear;
      for (int other = 0; other < 4; other++) begin
        repeat ($urandom_range(6, 0)) plan(other, 8'($urandom_range(15, 0)));
      end
      port = round % 4;
      conn = $urandom_range(15, 0);
      clear = ($urandom_range(2, 0) != 0);
      read_counter(port, conn[7:0], value, issued, answered, clear);
      if (clear) begin
        check_clear(port, conn[7:0], value, issued, answered, $sformatf("random clear %0d", round));
      end else begin
        check_snapshot(port, conn[7:0], value, issued, answered, $sformatf("random read %0d", round));
      end
    end
    drain();
    check_all("clears under random traffic");
    score("clears and reads under random records on all ports, every record counted once");

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
