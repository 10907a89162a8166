Testbench of release 1.3: the STATS_CLEAR alias in the runs +test=clear and +test=polling_clear, and the register map check brought to the new map.

diff -u a/tb/ecru_pgv_tb.sv b/tb/ecru_pgv_tb.sv
--- a/tb/ecru_pgv_tb.sv
+++ b/tb/ecru_pgv_tb.sv
@@ -313,6 +313,10 @@
   logic [63:0]       tx_seed_used [PORTS][CONNS];
   logic [127:0]      holding_value;
   bit                holding_known;
+  logic [127:0]      clear_holding_value;
+  bit                clear_holding_known;
+  logic [127:0]      records_total [PORTS][CONNS];
+  logic [127:0]      cleared_total [PORTS][CONNS];
   int                core_epoch;
   int                fabric_epoch;
 
@@ -328,6 +332,8 @@
         counter_log[p][c].delete();
         counter_log[p][c].push_back('{time_ps: now_ps(), value: 128'h0});
         counter_touched[p][c] = 0;
+        records_total[p][c] = '0;
+        cleared_total[p][c] = '0;
         rx_seed_used[p][c] = 64'h0;
         tx_seed_used[p][c] = 64'h0;
       end
@@ -834,6 +840,7 @@
     counter_log[p][seen.conn].push_back('{time_ps: now_ps(), value: counter_value[p][seen.conn]});
     while (counter_log[p][seen.conn].size() > 48) void'(counter_log[p][seen.conn].pop_front());
     counter_touched[p][seen.conn] = 1;
+    records_total[p][seen.conn] = counter_add(records_total[p][seen.conn], seen);
     if (verbose) $display("[%0t] verdict %s new %0d retx %0d status %b mismatch %0d offset %0d latency %0d", $realtime, head,
                           seen.new_bytes, seen.retx_bytes, seen.status, seen.mismatch, seen.offset, latency);
   endfunction
@@ -1310,6 +1317,8 @@
       ahb_wait_cycles = 0;
       holding_value = '0;
       holding_known = 1;
+      clear_holding_value = '0;
+      clear_holding_known = 1;
 
       // A transfer offered here is seen first at the edge after the release
       data_phase = ahb_address_item != null;
@@ -2614,7 +2623,7 @@
     bit error;
     AhbTransfer item;
     logic [15:0] address;
-    logic [15:0] unmapped [$] = '{16'h0008, 16'h000c, 16'h0014, 16'h0100, 16'h1ffc, 16'h5000, 16'h6abc, 16'h7ffc, 16'hc000, 16'hfffc};
+    logic [15:0] unmapped [$] = '{16'h0008, 16'h000c, 16'h0014, 16'h0100, 16'h1ffc, 16'h5000, 16'h6abc, 16'h7ffc};
     logic [15:0] unaligned [$] = '{16'h0001, 16'h0012, 16'h2003, 16'h2806, 16'h4002, 16'h8001, 16'hb00e};
 
     phase("config: register map");
@@ -2646,6 +2655,8 @@
       expect_read(unmapped[index], 32'h0, 1, "unmapped");
       expect_write(unmapped[index], 32'h5a5a_5a5a, 1, "unmapped");
     end
+    expect_write(16'hc000, 32'h5a5a_5a5a, 1, "read-only STATS_CLEAR");
+    expect_write(16'hfffc, 32'h5a5a_5a5a, 1, "read-only STATS_CLEAR");
     foreach (unaligned[index]) begin
       expect_read(unaligned[index], 32'h0, 1, "unaligned");
       expect_write(unaligned[index], 32'h5a5a_5a5a, 1, "unaligned");
@@ -2960,6 +2971,537 @@
     check_counters(0, 23, PORTS * 23);
   endtask
 
+  // Read-and-clear
+
+  int first_clear_taken;
+  int first_clear_refused;
+
+  function automatic logic [15:0] clear_address(int p, int c, int word);
+    return 16'hc000 + 16'(16'h1000 * p) + 16'(16 * c) + 16'(4 * word);
+  endfunction
+
+  // Add or subtract two counters field by field, each modulo its width. The clear runs keep the saturating
+  // fields below 255, where this matches what the bank counts.
+  function automatic logic [127:0] counter_fields(logic [127:0] first, logic [127:0] second, bit subtract);
+    int lows [6] = '{0, 48, 80, 104, 112, 120};
+    int widths [6] = '{48, 32, 24, 8, 8, 8};
+    logic [127:0] result;
+    result = '0;
+    for (int field = 0; field < 6; field++) begin
+      logic [47:0] mask;
+      logic [47:0] a;
+      logic [47:0] b;
+      logic [47:0] sum;
+      mask = widths[field] == 48 ? 48'hffff_ffff_ffff : (48'h1 << widths[field]) - 48'h1;
+      a = 48'(first >> lows[field]) & mask;
+      b = 48'(second >> lows[field]) & mask;
+      sum = (subtract ? a - b : a + b) & mask;
+      result |= 128'(sum) << lows[field];
+    end
+    return result;
+  endfunction
+
+  // Take a cleared value off the model. The log entries from the one it matched on now hold only what came after it.
+  function automatic void counter_take(int p, int c, logic [127:0] value);
+    int matched;
+    matched = -1;
+    for (int index = 0; index < counter_log[p][c].size(); index++) if (counter_log[p][c][index].value == value) matched = index;
+    if (matched < 0) begin
+      counter_log[p][c].delete();
+      counter_log[p][c].push_back('{time_ps: now_ps(), value: counter_fields(counter_value[p][c], value, 1)});
+    end else begin
+      repeat (matched) void'(counter_log[p][c].pop_front());
+      foreach (counter_log[p][c][index]) counter_log[p][c][index].value = counter_fields(counter_log[p][c][index].value, value, 1);
+    end
+    counter_value[p][c] = counter_fields(counter_value[p][c], value, 1);
+    cleared_total[p][c] = counter_fields(cleared_total[p][c], value, 0);
+  endfunction
+
+  // Clear a counter through the four alias words. With exact set the caller has stopped the connection's traffic,
+  // so word 0 must return the model's value and the model is cleared as soon as word 0 completes. A word 0 cut by
+  // a fabric reset, and words after one, are left to the caller.
+  task automatic counter_clear(int p, int c, output logic [127:0] value, output bit error, input bit exact = 0,
+                               output bit cut, output bit word_error);
+    AhbTransfer words [4];
+    logic [15:0] address;
+    logic [127:0] prior;
+    int epoch;
+    int fabric_epoch_before;
+    epoch = core_epoch;
+    fabric_epoch_before = fabric_epoch;
+    prior = counter_value[p][c];
+    for (int word = 0; word < 4; word++) begin
+      address = clear_address(p, c, word);
+      words[word] = new(address, 0, 32'h0);
+    end
+    @(negedge fabric_clk);
+    for (int word = 0; word < 4; word++) ahb_queue.push_back(words[word]);
+
+    // Word 0
+    while (!words[0].done) @(negedge fabric_clk);
+    cut = words[0].aborted;
+    word_error = words[0].error;
+    error = words[0].error || words[0].aborted;
+    if (!error && exact) begin
+      if (epoch == core_epoch && words[0].rdata !== prior[31:0]) fail($sformatf("port %0d conn %0d: clear word 0 returned %h, expected %h",
+                                                                                  p, c, words[0].rdata, prior[31:0]));
+      clear_holding_value = prior;
+      clear_holding_known = 1;
+      if (epoch == core_epoch) counter_take(p, c, prior);
+    end else if (!error) begin
+      clear_holding_known = 0;
+    end
+
+    // Words 1 to 3
+    while (!words[3].done) @(negedge fabric_clk);
+    value = {words[3].rdata, words[2].rdata, words[1].rdata, words[0].rdata};
+    if (fabric_epoch != fabric_epoch_before) return;
+    for (int word = 1; word < 4; word++) begin
+      if (words[word].error) fail($sformatf("AHB: STATS_CLEAR word %0d of port %0d conn %0d answered ERROR", word, p, c));
+      else if (clear_holding_known && words[word].rdata !== clear_holding_value[32 * word +: 32]) begin
+        fail($sformatf("AHB: STATS_CLEAR word %0d of port %0d conn %0d returned %h, expected %h of the alias's holding register", word, p, c,
+                       words[word].rdata, clear_holding_value[32 * word +: 32]));
+      end
+    end
+    if (!error && !exact) begin
+      clear_holding_value = value;
+      clear_holding_known = 1;
+      if (epoch == core_epoch) begin
+        if (!counter_snapshot_ok(p, c, value, words[0].address_ps, words[3].done_ps)) begin
+          fail($sformatf("port %0d conn %0d: clear returned %h, no snapshot of the verdicts (model %h)", p, c, value, counter_value[p][c]));
+        end
+        counter_take(p, c, value);
+      end
+    end
+  endtask
+
+  task automatic must_clear(int p, int c, bit exact = 0);
+    logic [127:0] value;
+    bit error;
+    bit cut;
+    bit word_error;
+    counter_clear(p, c, value, error, exact, cut, word_error);
+    if (error) fail($sformatf("AHB: STATS_CLEAR of port %0d conn %0d answered ERROR", p, c));
+  endtask
+
+  // Every record since the core reset is counted once, in the values the clears took or in the counter now
+  task automatic clear_totals_check(int first_conn, int count);
+    logic [127:0] value;
+    bit error;
+    int checked;
+    checked = 0;
+    core_cycles(SETTLE_CYCLES + 8);
+    for (int p = 0; p < PORTS; p++) begin
+      for (int c = first_conn; c < first_conn + count; c++) begin
+        if (counter_touched[p][c]) begin
+          counter_read(p, c, value, error);
+          checked++;
+          if (error) fail($sformatf("AHB: counter read of port %0d conn %0d answered ERROR", p, c));
+          else if (counter_fields(cleared_total[p][c], value, 0) !== records_total[p][c]) begin
+            fail($sformatf("port %0d conn %0d: clears took %h and the counter holds %h, but the records add up to %h", p, c,
+                           cleared_total[p][c], value, records_total[p][c]));
+          end
+        end
+      end
+    end
+    phase($sformatf("clear: %0d counters hold every record once, in a clear or in the counter", checked));
+  endtask
+
+  // Clears with no traffic, then under traffic, on every port
+  task automatic clear_every_port();
+    logic [127:0] value;
+    bit error;
+    bit cut;
+    bit word_error;
+
+    phase("clear: every counter of conns 0 to 7 on every port, after traffic");
+    for (int p = 0; p < PORTS; p++) begin
+      for (int c = 0; c < 8; c++) begin
+        logic [31:0] seq;
+        int len;
+        next_stream_segment(p, c, seq, len);
+        queue_segment(p, 8'(c), seq, len);
+      end
+      plan_random_traffic(p, 0, 8, 300, 0, 0);
+    end
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+    for (int p = 0; p < PORTS; p++) begin
+      for (int c = 0; c < 8; c++) begin
+        if (counter_value[p][c] === '0) fail($sformatf("port %0d conn %0d: no traffic reached the counter to be cleared", p, c));
+        must_clear(p, c, 1);
+      end
+    end
+    for (int p = 0; p < PORTS; p++) begin
+      counter_check(p, 0);
+      counter_clear(p, 7, value, error, 1, cut, word_error);
+      if (error || value !== '0) fail($sformatf("port %0d conn 7: second clear answered %s with %h, expected OKAY with zero", p,
+                                                error ? "ERROR" : "OKAY", value));
+    end
+
+    phase("clear: clears of every port under traffic");
+    for (int p = 0; p < PORTS; p++) plan_random_traffic(p, 0, 8, 600, 0, 0);
+    for (int index = 0; index < 48; index++) must_clear(index % PORTS, (index / PORTS) % 8);
+    drain();
+    clear_totals_check(0, 8);
+  endtask
+
+  // Write, wrong size, misaligned and idle accesses to the alias change neither the counter nor the alias's holding register
+  task automatic clear_refused();
+    AhbTransfer item;
+    logic [15:0] address;
+    logic [127:0] held;
+    int offsets [5] = '{1, 2, 3, 6, 15};
+
+    phase("clear: refused accesses to the alias clear nothing");
+    for (int p = 0; p < PORTS; p++) queue_segment(p, 8'd9, traffic_window(p, 9).inorder_edge, 40);
+    queue_segment(1, 8'd10, traffic_window(1, 10).inorder_edge, 40);
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+    must_clear(1, 10, 1);
+    held = clear_holding_value;
+    for (int p = 0; p < PORTS; p++) begin
+      for (int word = 0; word < 4; word++) expect_write(clear_address(p, 9, word), 32'hffff_ffff, 1, "read-only STATS_CLEAR");
+    end
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        address = clear_address(2, 9, 0);
+        item = new(address, 0, 32'h0, 3'(size));
+        ahb_run(item);
+        if (!item.error || item.rdata !== 32'h0) fail($sformatf("AHB: STATS_CLEAR word 0 with hsize %0d answered %s with %h", size,
+                                                                item.error ? "ERROR" : "OKAY", item.rdata));
+        address = clear_address(2, 9, 1);
+        item = new(address, 0, 32'h0, 3'(size));
+        ahb_run(item);
+        if (!item.error) fail($sformatf("AHB: STATS_CLEAR word 1 with hsize %0d answered OKAY", size));
+      end
+    end
+    foreach (offsets[index]) expect_read(clear_address(3, 9, 0) + 16'(offsets[index]), 32'h0, 1, "misaligned STATS_CLEAR");
+    for (int trans = 0; trans < 2; trans++) begin
+      address = clear_address(0, 9, 0);
+      item = new(address, 0, 32'h0, 3'd2, 2'(trans));
+      ahb_run(item);
+    end
+    for (int word = 1; word < 4; word++) expect_read(clear_address(0, 9, word), held[32 * word +: 32], 0, "alias holding register after refused accesses");
+    for (int p = 0; p < PORTS; p++) counter_check(p, 9);
+  endtask
+
+  // Records of one connection in consecutive bank slots, with a clear landing in each cycle among them
+  task automatic clear_among_records();
+    phase("clear: clears landing in each cycle of a connection's back-to-back records, on ports 0 and 3");
+    for (int p = 0; p < PORTS; p += 3) begin
+      start_streams(p, 22, 1, traffic_window(p, 22).inorder_edge);
+      for (int shift = 0; shift < 16; shift++) begin
+        for (int index = 0; index < 24; index++) begin
+          int len;
+          len = port_random[p].range(17, 32);
+          queue_segment(p, 8'd22, stream_front[p][22], len);
+          stream_front[p][22] += 32'(len);
+        end
+        core_cycles(10 + shift);
+        must_clear(p, 22);
+        if (shift % 4 == 3) must_clear(p, 22);
+        drain();
+      end
+    end
+    clear_totals_check(22, 1);
+  endtask
+
+  // The alias's holding register and that of STATS are separate
+  task automatic clear_and_stats_interleaved();
+    AhbTransfer items [8];
+    logic [15:0] address;
+    logic [127:0] cleared;
+    logic [127:0] other;
+    logic [127:0] stats_held;
+
+    phase("clear: STATS reads between a clear's word 0 and word 3, and a clear between STATS words 0 and 3");
+    for (int round = 0; round < 2; round++) begin
+      queue_segment(2, 8'd11, traffic_window(2, 11).inorder_edge + 32'(round * 100), 50);
+      queue_segment(2, 8'd12, traffic_window(2, 12).inorder_edge + 32'(round * 100), 60);
+      drain();
+      core_cycles(SETTLE_CYCLES + 8);
+      cleared = counter_value[2][11];
+      other = round == 0 ? counter_value[2][12] : '0;
+
+      // Round 0 reads another connection, round 1 the cleared one, which must then read zero
+      for (int word = 0; word < 4; word++) begin
+        address = clear_address(2, 11, word);
+        items[2 * word] = new(address, 0, 32'h0);
+        address = stats_address(2, round == 0 ? 12 : 11, word);
+        items[2 * word + 1] = new(address, 0, 32'h0);
+      end
+      @(negedge fabric_clk);
+      foreach (items[index]) ahb_queue.push_back(items[index]);
+      while (!items[7].done) @(negedge fabric_clk);
+      for (int word = 0; word < 4; word++) begin
+        if (items[2 * word].error || items[2 * word].rdata !== cleared[32 * word +: 32]) begin
+          fail($sformatf("AHB: STATS_CLEAR word %0d between STATS reads answered %s with %h, expected %h", word,
+                         items[2 * word].error ? "ERROR" : "OKAY", items[2 * word].rdata, cleared[32 * word +: 32]));
+        end
+        if (items[2 * word + 1].error || items[2 * word + 1].rdata !== other[32 * word +: 32]) begin
+          fail($sformatf("AHB: STATS word %0d between clear words answered %s with %h, expected %h", word,
+                         items[2 * word + 1].error ? "ERROR" : "OKAY", items[2 * word + 1].rdata, other[32 * word +: 32]));
+        end
+      end
+      counter_take(2, 11, cleared);
+      clear_holding_value = cleared;
+      clear_holding_known = 1;
+      holding_value = other;
+      holding_known = 1;
+    end
+
+    // A whole clear between STATS word 0 and its words 1 to 3
+    queue_segment(2, 8'd11, traffic_window(2, 11).inorder_edge + 32'h300, 70);
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+    counter_check(2, 12);
+    stats_held = counter_value[2][12];
+    must_clear(2, 11, 1);
+    for (int word = 1; word < 4; word++) expect_read(stats_address(3, 0, word), stats_held[32 * word +: 32], 0, "STATS holding register after a clear");
+    counter_check(2, 11);
+  endtask
+
+  // Resets that fall between a clear's word 0 and its later words
+  task automatic clear_word_resets();
+    AhbTransfer word_zero;
+    logic [15:0] address;
+    logic [127:0] cleared;
+
+    phase("clear: a core reset between a clear's word 0 and word 1");
+    queue_segment(3, 8'd13, traffic_window(3, 13).inorder_edge, 90);
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+    cleared = counter_value[3][13];
+    address = clear_address(3, 13, 0);
+    expect_read(address, cleared[31:0], 0, "STATS_CLEAR word 0");
+    reset_pulse(1, 0);
+    for (int word = 1; word < 4; word++) expect_read(clear_address(3, 13, word), cleared[32 * word +: 32], 0, "STATS_CLEAR while clearing");
+    expect_read(address, 32'h0, 1, "STATS_CLEAR word 0 while clearing");
+    for (int word = 1; word < 4; word++) expect_read(clear_address(1, 200, word), cleared[32 * word +: 32], 0, "STATS_CLEAR after a refused word 0");
+    wait_core_ready();
+    clear_holding_value = cleared;
+    clear_holding_known = 1;
+
+    phase("clear: a fabric reset between a clear's word 0 and word 3");
+    for (int split = 1; split < 4; split++) begin
+      queue_segment(3, 8'd13, traffic_window(3, 13).inorder_edge + 32'(split * 200), 90);
+      drain();
+      core_cycles(SETTLE_CYCLES + 8);
+      cleared = counter_value[3][13];
+      for (int word = 0; word < split; word++) expect_read(clear_address(3, 13, word), cleared[32 * word +: 32], 0, "STATS_CLEAR before a fabric reset");
+      counter_take(3, 13, cleared);
+      reset_pulse(0, 1);
+      fabric_cycles(8);
+      for (int word = 1; word < 4; word++) expect_read(clear_address(3, 13, word), 32'h0, 0, "STATS_CLEAR after a fabric reset");
+      counter_check(3, 13);
+    end
+  endtask
+
+  // Reset pulse with a clear offered in the first cycle after the release
+  task automatic reset_with_first_clear(bit core, bit fabric, int c, int random_delay_ps);
+    AhbTransfer words [4];
+    logic [15:0] address;
+    logic [127:0] prior;
+    logic [127:0] held;
+    bit known;
+    prior = counter_value[1][c];
+    for (int word = 0; word < 4; word++) begin
+      address = clear_address(1, c, word);
+      words[word] = new(address, 0, 32'h0);
+    end
+    #(random_delay_ps * 1ps);
+    fork
+      reset_pulse(core, fabric);
+      begin
+        #20;
+        for (int word = 3; word >= 0; word--) ahb_queue.push_front(words[word]);
+      end
+    join
+    while (!words[3].done) fabric_cycles(1);
+    if (words[0].aborted) begin
+      fail("AHB: STATS_CLEAR in the first cycle after the reset was dropped");
+      return;
+    end
+
+    // Word 0 needs the core: ERROR after a core reset, and either answer after a fabric reset alone
+    if (core && !words[0].error) fail("AHB: STATS_CLEAR word 0 in the first cycle after a core reset answered OKAY, expected ERROR");
+    if (!words[0].error) begin
+      if (words[0].rdata !== prior[31:0]) fail($sformatf("AHB: STATS_CLEAR word 0 in the first cycle after the reset returned %h, expected %h",
+                                                          words[0].rdata, prior[31:0]));
+      counter_take(1, c, prior);
+      clear_holding_value = prior;
+      clear_holding_known = 1;
+      first_clear_taken++;
+    end else begin
+      first_clear_refused++;
+    end
+    held = clear_holding_value;
+    known = clear_holding_known;
+    for (int word = 1; word < 4; word++) begin
+      if (words[word].error) fail($sformatf("AHB: STATS_CLEAR word %0d in the first cycles after the reset answered ERROR", word));
+      else if (known && words[word].rdata !== held[32 * word +: 32]) begin
+        fail($sformatf("AHB: STATS_CLEAR word %0d in the first cycles after the reset returned %h, expected %h", word, words[word].rdata,
+                       held[32 * word +: 32]));
+      end
+    end
+    wait_core_ready();
+  endtask
+
+  // A reset starting in a given cycle of a clear's word 0, then a clear in the first cycle after it
+  task automatic clear_sweep_step(int kind, int offset, ref int kept, ref int lost);
+    bit core;
+    bit fabric;
+    int target;
+    int first;
+    logic [127:0] prior;
+    logic [127:0] value;
+    logic [127:0] seen;
+    bit error;
+    bit cut;
+    bit word_error;
+    core = kind != 1;
+    fabric = kind != 0;
+    target = 40 + offset % 6;
+    first = 60 + offset % 4;
+    queue_segment(0, 8'(target), traffic_window(0, target).inorder_edge, test_random.range(1, 40));
+    queue_segment(1, 8'(first), traffic_window(1, first).inorder_edge, test_random.range(1, 40));
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+    prior = counter_value[0][target];
+    fork
+      counter_clear(0, target, value, error, 1, cut, word_error);
+      begin
+        wait_address_phase(clear_address(0, target, 0));
+        fabric_cycles(offset);
+        reset_with_first_clear(core, fabric, first, test_random.range(0, 1900));
+      end
+    join
+
+    // A clear cut by a fabric reset alone is applied whole or not at all
+    core_cycles(SETTLE_CYCLES);
+    if (kind == 1 && (cut || word_error)) begin
+      logic [31:0] low;
+      bit read_error;
+      ahb_read(stats_address(0, target, 0), low, read_error);
+      if (read_error) fail("AHB: counter read after a cut clear answered ERROR");
+      else if (low === prior[31:0]) kept++;
+      else if (low === 32'h0) begin
+        counter_take(0, target, prior);
+        lost++;
+      end else fail($sformatf("port 0 conn %0d: counter word 0 %h after a cut clear, expected %h or zero", target, low, prior[31:0]));
+    end
+    queue_segment(0, 8'(target), traffic_window(0, target).inorder_edge, test_random.range(1, 40));
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+    counter_check(0, target);
+    counter_check(1, first);
+  endtask
+
+  task automatic clear_reset_sweep(bit short_sweep);
+    AhbTransfer item;
+    logic [15:0] address;
+    logic [127:0] prior;
+    int cycles;
+    int kept;
+    int lost;
+    int sweep_kinds [3] = '{1, 0, 2};
+    set_sinks(100, 100);
+    queue_segment(0, 8'd47, traffic_window(0, 47).inorder_edge, 20);
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+    prior = counter_value[0][47];
+    address = clear_address(0, 47, 0);
+    item = new(address, 0, 32'h0);
+    ahb_run(item);
+    cycles = int'(item.done_edge - item.address_edge);
+    if (item.error || item.rdata !== prior[31:0]) fail($sformatf("AHB: STATS_CLEAR word 0 answered %s with %h, expected %h",
+                                                                  item.error ? "ERROR" : "OKAY", item.rdata, prior[31:0]));
+    counter_take(0, 47, prior);
+    clear_holding_value = prior;
+    clear_holding_known = 1;
+    first_clear_taken = 0;
+    first_clear_refused = 0;
+    foreach (sweep_kinds[order]) begin
+      int kind;
+      kind = sweep_kinds[order];
+      kept = 0;
+      lost = 0;
+      phase($sformatf("clear: %s reset in each of %0d cycles of a clear's word 0", kind == 0 ? "core" : (kind == 1 ? "fabric" : "core and fabric"),
+                      cycles + 2));
+      for (int offset = 0; offset <= cycles + 1; offset++) begin
+        if (!short_sweep || offset % 3 == kind) clear_sweep_step(kind, offset, kept, lost);
+      end
+      if (kind == 1) begin
+        phase($sformatf("clear: fabric resets left the counter whole %0d times and cleared %0d times", kept, lost));
+        if (!short_sweep && (kept == 0 || lost == 0)) fail("clear: the fabric reset sweep never cut a clear before or after the core side took it");
+      end
+    end
+    phase($sformatf("clear: a clear in the first cycle after a reset was taken %0d times and refused %0d times", first_clear_taken,
+                    first_clear_refused));
+  endtask
+
+  task automatic test_clear(bit short_sweep);
+    phase("clear: configuring");
+    configure_streams(0, 8, 8);
+    set_sinks(100, 100);
+    latency_exact = 0;
+    clear_every_port();
+    clear_refused();
+    clear_among_records();
+    clear_and_stats_interleaved();
+    clear_word_resets();
+    clear_reset_sweep(short_sweep);
+    check_counters(0, CONNS, PORTS * CONNS);
+    clear_totals_check(0, CONNS);
+  endtask
+
+  // Polling at the maximum segment rate on every port, with plain reads, clears and plain reads again. How many
+  // polls the record queue absorbs before the first stall moves by up to ten between runs of either kind (18 to 21
+  // in a port's first run, 6 to 14 later), so only the cost per poll after that is held to the read runs on either side.
+  task automatic test_polling_clear();
+    int reads;
+    int absorbed;
+    int cost [3];
+    int free_reads [3];
+    logic [127:0] value;
+    bit error;
+    bit cut;
+    bit word_error;
+
+    phase("polling_clear: configuring");
+    configure_streams(0, 8, 8);
+    set_sinks(100, 100);
+    latency_exact = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      for (int run = 0; run < 3; run++) begin
+        for (int c = 0; c < 8; c++) stream_front[p][c] = traffic_window(p, c).inorder_edge;
+        max_rate_traffic(p, 600, 0);
+        measure = 1;
+        reads = 0;
+        absorbed = 0;
+        while (rx_plan[p].size() > 0) begin
+          if (run == 1) counter_clear(p, reads % 8, value, error, 0, cut, word_error);
+          else counter_read(p, reads % 8, value, error);
+          if (error) fail($sformatf("AHB: %s poll answered ERROR", run == 1 ? "clear" : "counter"));
+          reads++;
+          if (rx_stall_cycles[p] == 0) absorbed = reads;
+        end
+        drain();
+        measure = 0;
+        cost[run] = int'((rx_stall_cycles[p] + (reads - absorbed) / 2) / (reads > absorbed ? reads - absorbed : 1));
+        free_reads[run] = absorbed;
+        phase($sformatf("polling_clear: %0d %s cost port %0d %0d RX cycles, the first %0d for free", reads, run == 1 ? "clears" : "counter reads",
+                        p, rx_stall_cycles[p], absorbed));
+      end
+      if (cost[1] != cost[0] || cost[1] != cost[2] || free_reads[1] == 0) begin
+        fail($sformatf("port %0d: a clear costs %0d RX cycles after %0d free, a read %0d after %0d and %0d after %0d", p, cost[1], free_reads[1],
+                       cost[0], free_reads[0], cost[2], free_reads[2]));
+      end
+    end
+    clear_totals_check(0, 8);
+  endtask
+
   // Main
 
   initial begin
@@ -3014,6 +3556,7 @@
     fabric_release_edge = 0;
     core_release_plan = 0;
     holding_known = 0;
+    clear_holding_known = 0;
     for (int p = 0; p < PORTS; p++) begin
       rx_valid[p] = 0;
       rx_data[p] = '0;
@@ -3088,6 +3631,8 @@
       "limits": test_limits();
       "directed": test_directed();
       "config": test_config();
+      "clear": test_clear($test$plusargs("short"));
+      "polling_clear": test_polling_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
