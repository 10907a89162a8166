Testbench of release 1.5: HPROT on every transfer, the privilege rule predicted and checked at every transfer, and the run +test=privilege. Apply with patch -p1 in a folder that holds a copy of tb/.

diff -ru a/tb/ecru_pgv_tb.sv b/tb/ecru_pgv_tb.sv
--- a/tb/ecru_pgv_tb.sv
+++ b/tb/ecru_pgv_tb.sv
@@ -315,6 +315,11 @@
   bit                holding_known;
   logic [127:0]      clear_holding_value;
   bit                clear_holding_known;
+  logic [31:0]       seed_low_value;
+  bit                seed_low_known;
+  bit                status_denied;
+  bit                status_denied_known;
+  int                refusals;
   logic [127:0]      records_total [PORTS][CONNS];
   logic [127:0]      cleared_total [PORTS][CONNS];
   int                core_epoch;
@@ -1279,12 +1284,51 @@
     ahb_completed++;
   endfunction
 
+  // Apply the privilege rule at the edge that takes a transfer. A refusal sets STATUS.denied, and a privileged
+  // STATUS read returns the bit and clears it at the same edge.
+  function automatic void ahb_taken(AhbTransfer item);
+    item.refused = !item.prot[1] && (item.write || item.address[15:14] == 2'b11);
+    item.status_read = !item.write && item.address == 16'h0004 && item.size == 3'd2;
+    item.denied_known = status_denied_known;
+    item.denied_before = status_denied;
+    if (item.refused) begin
+      status_denied = 1;
+      refusals++;
+    end else if (item.status_read && item.prot[1]) begin
+      status_denied = 0;
+    end
+  endfunction
+
+  // Check a refusal's answer and every STATUS word, and follow SEED_LOW
+  function automatic void ahb_answered(AhbTransfer item, bit response, logic [31:0] rdata);
+    string who;
+    who = item.prot[1] ? "privileged" : "user";
+    if (item.refused && !response) fail($sformatf("AHB: user %s at %h answered OKAY, expected a refusal", item.write ? "write" : "read",
+                                                  item.address));
+    if (item.refused && response && item.done_edge - item.address_edge != 2) begin
+      fail($sformatf("AHB: refusal of the user %s at %h answered in %0d cycles, expected 2", item.write ? "write" : "read", item.address,
+                     item.done_edge - item.address_edge));
+    end
+    if (item.status_read && response) fail($sformatf("AHB: %s STATUS read answered ERROR", who));
+    if (item.status_read && !response) begin
+      if (rdata[11:8] !== 4'h1) fail($sformatf("AHB: STATUS %h has revision %0d, expected 1", rdata, rdata[11:8]));
+      if (rdata[31:12] !== 20'h0 || rdata[7:3] !== 5'h0) fail($sformatf("AHB: STATUS %h sets a bit that reads 0", rdata));
+      if (item.denied_known && rdata[2] !== item.denied_before) begin
+        fail($sformatf("AHB: %s STATUS read returned denied %b, expected %b after %0d refusals", who, rdata[2], item.denied_before, refusals));
+      end
+    end
+    if (!response && item.write && (item.address == 16'h0010 || (item.address[15:13] == 3'b001 && item.address[2:0] == 3'b000))) begin
+      seed_low_value = item.wdata;
+    end
+  endfunction
+
   always @(posedge fabric_clk) begin
     bit ready;
     bit response;
     bit data_phase;
     bit present;
     logic [31:0] rdata;
+    logic [3:0] drawn_prot;
     ready = ahb_hreadyout === 1'b1;
     response = ahb_hresp === 1'b1;
     rdata = ahb_hrdata;
@@ -1319,6 +1363,10 @@
       holding_known = 1;
       clear_holding_value = '0;
       clear_holding_known = 1;
+      seed_low_value = '0;
+      seed_low_known = 1;
+      status_denied = 0;
+      status_denied_known = 1;
 
       // A transfer offered here is seen first at the edge after the release
       data_phase = ahb_address_item != null;
@@ -1348,6 +1396,7 @@
           if (response && !ahb_data_item.write && rdata !== 32'h0) fail($sformatf("AHB: read data %h on an ERROR at %h", rdata, ahb_data_item.address));
           if (!response && !ahb_data_item.write && $isunknown(rdata)) fail($sformatf("AHB: unknown read data at %h", ahb_data_item.address));
           ahb_finish(ahb_data_item, response, rdata, 0);
+          ahb_answered(ahb_data_item, response, rdata);
         end else if (ahb_data_idle) begin
           if (response) fail("AHB: IDLE or BUSY transfer answered with ERROR");
         end else if (response && known_fabric) begin
@@ -1362,6 +1411,7 @@
           if (ahb_address_item.trans[1]) begin
             ahb_data_item = ahb_address_item;
             ahb_hwdata <= ahb_address_item.wdata;
+            ahb_taken(ahb_address_item);
           end else begin
             ahb_data_idle = 1;
             ahb_finish(ahb_address_item, 0, 0, 0);
@@ -1399,7 +1449,9 @@
       ahb_hwrite <= ahb_address_item.write;
       ahb_hsize <= ahb_address_item.size;
       ahb_hburst <= 3'(ahb_random.next());
-      ahb_hprot <= 4'(ahb_random.next());
+      drawn_prot = 4'(ahb_random.next());
+      if (ahb_address_item.prot_random) ahb_address_item.prot = drawn_prot;
+      ahb_hprot <= ahb_address_item.prot;
     end
   end
 
@@ -1430,10 +1482,11 @@
   endtask
 
   // A transfer cut short by a fabric reset is neither answer
-  task automatic expect_write(logic [15:0] address, logic [31:0] data, bit want_error, string what);
+  task automatic expect_write(logic [15:0] address, logic [31:0] data, bit want_error, string what, bit any_prot = 0);
     AhbTransfer item;
     bit error;
     item = new(address, 1, data);
+    item.prot_random = any_prot;
     ahb_run(item);
     if (item.aborted) return;
     error = item.error;
@@ -1441,11 +1494,13 @@
                                              want_error ? "ERROR" : "OKAY"));
   endtask
 
-  task automatic expect_read(logic [15:0] address, logic [31:0] want, bit want_error, string what, bit check_data = 1);
+  task automatic expect_read(logic [15:0] address, logic [31:0] want, bit want_error, string what, bit check_data = 1,
+                            bit any_prot = 0);
     AhbTransfer item;
     bit error;
     logic [31:0] data;
     item = new(address, 0, 32'h0);
+    item.prot_random = any_prot;
     ahb_run(item);
     if (item.aborted) return;
     error = item.error;
@@ -2623,6 +2678,7 @@
     bit error;
     AhbTransfer item;
     logic [15:0] address;
+    int refusals_before;
     logic [15:0] unmapped [$] = '{16'h0008, 16'h000c, 16'h0014, 16'h0100, 16'h1ffc, 16'h5000, 16'h6abc, 16'h7ffc};
     logic [15:0] unaligned [$] = '{16'h0001, 16'h0012, 16'h2003, 16'h2806, 16'h4002, 16'h8001, 16'hb00e};
 
@@ -2644,37 +2700,43 @@
     if (item.error) fail("AHB: SEED high word answered ERROR");
     else seed_log_add(3, 77, 64'h7777_0003_0bad_cafe, item.address_ps, item.done_ps);
 
+    // Error cases and idle transfers keep a random HPROT, so about half of the writes among them are refused
     phase("config: every error case of the slave");
-    expect_read(seed_address(0, 9, 0), 32'h0, 1, "write-only SEED low word");
-    expect_read(seed_address(0, 9, 1), 32'h0, 1, "write-only SEED high word");
-    expect_read(window_address(0, 9), 32'h0, 1, "write-only WINDOW");
-    expect_write(16'h0000, 32'h1, 1, "read-only ID");
-    expect_write(16'h0004, 32'h1, 1, "read-only STATUS");
-    for (int word = 0; word < 4; word++) expect_write(stats_address(0, 9, word), 32'h1, 1, "read-only STATS");
+    refusals_before = refusals;
+    expect_read(seed_address(0, 9, 0), 32'h0, 1, "write-only SEED low word", 1, 1);
+    expect_read(seed_address(0, 9, 1), 32'h0, 1, "write-only SEED high word", 1, 1);
+    expect_read(window_address(0, 9), 32'h0, 1, "write-only WINDOW", 1, 1);
+    expect_write(16'h0000, 32'h1, 1, "read-only ID", 1);
+    expect_write(16'h0004, 32'h1, 1, "read-only STATUS", 1);
+    for (int word = 0; word < 4; word++) expect_write(stats_address(0, 9, word), 32'h1, 1, "read-only STATS", 1);
     foreach (unmapped[index]) begin
-      expect_read(unmapped[index], 32'h0, 1, "unmapped");
-      expect_write(unmapped[index], 32'h5a5a_5a5a, 1, "unmapped");
+      expect_read(unmapped[index], 32'h0, 1, "unmapped", 1, 1);
+      expect_write(unmapped[index], 32'h5a5a_5a5a, 1, "unmapped", 1);
     end
-    expect_write(16'hc000, 32'h5a5a_5a5a, 1, "read-only STATS_CLEAR");
-    expect_write(16'hfffc, 32'h5a5a_5a5a, 1, "read-only STATS_CLEAR");
+    expect_write(16'hc000, 32'h5a5a_5a5a, 1, "read-only STATS_CLEAR", 1);
+    expect_write(16'hfffc, 32'h5a5a_5a5a, 1, "read-only STATS_CLEAR", 1);
     foreach (unaligned[index]) begin
-      expect_read(unaligned[index], 32'h0, 1, "unaligned");
-      expect_write(unaligned[index], 32'h5a5a_5a5a, 1, "unaligned");
+      expect_read(unaligned[index], 32'h0, 1, "unaligned", 1, 1);
+      expect_write(unaligned[index], 32'h5a5a_5a5a, 1, "unaligned", 1);
     end
     for (int size = 0; size < 8; size++) begin
       if (size != 2) begin
         item = new(16'h0010, 1, 32'hdead_beef, 3'(size));
+        item.prot_random = 1;
         ahb_run(item);
         if (!item.error) fail($sformatf("AHB: SEED_LOW write with hsize %0d answered OKAY", size));
         item = new(16'h0000, 0, 32'h0, 3'(size));
+        item.prot_random = 1;
         ahb_run(item);
         if (!item.error) fail($sformatf("AHB: ID read with hsize %0d answered OKAY", size));
         address = seed_address(0, 9, 1);
         item = new(address, 1, 32'hdead_beef, 3'(size));
+        item.prot_random = 1;
         ahb_run(item);
         if (!item.error) fail($sformatf("AHB: SEED high word with hsize %0d answered OKAY", size));
         address = window_address(0, 9);
         item = new(address, 1, 32'hdead_beef, 3'(size));
+        item.prot_random = 1;
         ahb_run(item);
         if (!item.error) fail($sformatf("AHB: WINDOW write with hsize %0d answered OKAY", size));
       end
@@ -2684,12 +2746,16 @@
     // IDLE and BUSY transfers with the slave selected
     for (int trans = 0; trans < 2; trans++) begin
       item = new(16'h0010, 1, 32'h1111_1111, 3'd2, 2'(trans));
+      item.prot_random = 1;
       ahb_run(item);
       address = window_address(0, 9);
       item = new(address, 1, 32'h1111_1111, 3'd2, 2'(trans));
+      item.prot_random = 1;
       ahb_run(item);
     end
     expect_read(16'h0010, 32'h0bad_cafe, 0, "SEED_LOW after IDLE and BUSY transfers");
+    expect_read(16'h0004, 32'h0, 0, "STATUS after the error cases", 0);
+    phase($sformatf("config: %0d of the error cases were user transfers, each refused", refusals - refusals_before));
 
     // Refused and idle accesses changed no seed or window
     for (int p = 0; p < PORTS; p++) begin
@@ -3162,25 +3228,28 @@
     must_clear(1, 10, 1);
     held = clear_holding_value;
     for (int p = 0; p < PORTS; p++) begin
-      for (int word = 0; word < 4; word++) expect_write(clear_address(p, 9, word), 32'hffff_ffff, 1, "read-only STATS_CLEAR");
+      for (int word = 0; word < 4; word++) expect_write(clear_address(p, 9, word), 32'hffff_ffff, 1, "read-only STATS_CLEAR", 1);
     end
     for (int size = 0; size < 8; size++) begin
       if (size != 2) begin
         address = clear_address(2, 9, 0);
         item = new(address, 0, 32'h0, 3'(size));
+        item.prot_random = 1;
         ahb_run(item);
         if (!item.error || item.rdata !== 32'h0) fail($sformatf("AHB: STATS_CLEAR word 0 with hsize %0d answered %s with %h", size,
                                                                 item.error ? "ERROR" : "OKAY", item.rdata));
         address = clear_address(2, 9, 1);
         item = new(address, 0, 32'h0, 3'(size));
+        item.prot_random = 1;
         ahb_run(item);
         if (!item.error) fail($sformatf("AHB: STATS_CLEAR word 1 with hsize %0d answered OKAY", size));
       end
     end
-    foreach (offsets[index]) expect_read(clear_address(3, 9, 0) + 16'(offsets[index]), 32'h0, 1, "misaligned STATS_CLEAR");
+    foreach (offsets[index]) expect_read(clear_address(3, 9, 0) + 16'(offsets[index]), 32'h0, 1, "misaligned STATS_CLEAR", 1, 1);
     for (int trans = 0; trans < 2; trans++) begin
       address = clear_address(0, 9, 0);
       item = new(address, 0, 32'h0, 3'd2, 2'(trans));
+      item.prot_random = 1;
       ahb_run(item);
     end
     for (int word = 1; word < 4; word++) expect_read(clear_address(0, 9, word), held[32 * word +: 32], 0, "alias holding register after refused accesses");
@@ -3519,6 +3588,426 @@
     clear_totals_check(0, 8);
   endtask
 
+  // Privilege
+
+  localparam int REGISTER_CLASSES = 16;
+  localparam int RANDOM_TRANSFERS = 160;
+
+  int privilege_checked;
+
+  // A transfer with HPROT bit 1 as asked and the ignored bits at random. Every argument of the constructor is a
+  // variable, because Verilator passed zero for a function's result given to it directly.
+  function automatic AhbTransfer prot_transfer(logic [15:0] address, bit write, logic [2:0] size, bit privileged);
+    AhbTransfer item;
+    logic [31:0] wdata;
+    logic [3:0] prot;
+    wdata = test_random.next();
+    prot = 4'(test_random.next());
+    prot[1] = privileged;
+    item = new(address, write, wdata, size, 2'b10, prot);
+    return item;
+  endfunction
+
+  function automatic string transfer_text(AhbTransfer item);
+    return $sformatf("%s %s at %h (hprot %b, hsize %0d)", item.prot[1] ? "privileged" : "user", item.write ? "write" : "read", item.address,
+                     item.prot, item.size);
+  endfunction
+
+  // One address of each register class for a connection
+  function automatic void register_class(int index, int p, int c, output logic [15:0] address, output string name);
+    case (index)
+      0: begin address = 16'h0000; name = "ID"; end
+      1: begin address = 16'h0004; name = "STATUS"; end
+      2: begin address = 16'h0010; name = "SEED_LOW"; end
+      3: begin address = seed_address(p, c, 0); name = "SEED low word"; end
+      4: begin address = seed_address(p, c, 1); name = "SEED high word"; end
+      5: begin address = window_address(p, c); name = "WINDOW"; end
+      6, 7, 8, 9: begin address = stats_address(p, c, index - 6); name = $sformatf("STATS word %0d", index - 6); end
+      10, 11, 12, 13: begin address = clear_address(p, c, index - 10); name = $sformatf("STATS_CLEAR word %0d", index - 10); end
+      14: begin address = 16'h0008; name = "unmapped"; end
+      default: begin address = 16'h5000; name = "unmapped"; end
+    endcase
+  endfunction
+
+  // Answer to one transfer with no other transfer or traffic in flight: the privilege rule first, then the released
+  // map. core_low says that STATUS.core_ready stays low for the whole transfer.
+  function automatic void predict_transfer(AhbTransfer item, bit core_low, output bit want_error, output bit check_data,
+                                           output logic [31:0] want);
+    int p;
+    int c;
+    int word;
+    want_error = 1;
+    check_data = 0;
+    want = 32'h0;
+    if (!item.prot[1] && (item.write || item.address[15:14] == 2'b11)) return;
+    if (item.size != 3'd2 || item.address[1:0] != 2'b00) return;
+    p = int'(item.address[13:12]);
+    c = int'(item.address[11:4]);
+    word = int'(item.address[3:2]);
+    if (item.address == 16'h0000) begin
+      want_error = item.write;
+      want = ID_VALUE;
+      check_data = 1;
+    end else if (item.address == 16'h0004) begin
+      want_error = item.write;
+    end else if (item.address == 16'h0010) begin
+      want_error = 0;
+      want = seed_low_value;
+      check_data = seed_low_known;
+    end else if (item.address[15:13] == 3'b001) begin
+      want_error = !item.write || (item.address[2] && core_low);
+    end else if (item.address[15:12] == 4'b0100) begin
+      want_error = !item.write || core_low;
+    end else if (item.address[15]) begin
+      want_error = item.write || (word == 0 && core_low);
+      if (word == 0) begin
+        want = counter_value[p][c][31:0];
+        check_data = 1;
+      end else if (item.address[14]) begin
+        want = clear_holding_value[32 * word +: 32];
+        check_data = clear_holding_known;
+      end else begin
+        want = holding_value[32 * word +: 32];
+        check_data = holding_known;
+      end
+    end
+  endfunction
+
+  // Carry an answered transfer into the bench's models
+  function automatic void apply_transfer(AhbTransfer item);
+    int p;
+    int c;
+    if (!item.write && item.address[15] && item.address[3:2] == 2'd0) begin
+      p = int'(item.address[13:12]);
+      c = int'(item.address[11:4]);
+      if (item.address[14]) begin
+        clear_holding_value = counter_value[p][c];
+        clear_holding_known = 1;
+        counter_take(p, c, counter_value[p][c]);
+      end else begin
+        holding_value = counter_value[p][c];
+        holding_known = 1;
+      end
+    end else if (item.write && item.address[15:13] == 3'b001 && item.address[2]) begin
+      seed_log_add(int'(item.address[12:11]), int'(item.address[10:3]), {item.wdata, seed_low_value}, item.address_ps, item.done_ps);
+    end else if (item.write && item.address[15:12] == 4'b0100) begin
+      window_pending[item.address[11:10]][item.address[9:2]].push_back('{valid: 1'b1, inorder_edge: item.wdata, issue_ps: item.address_ps,
+                                                                          complete_ps: item.done_ps});
+    end
+  endfunction
+
+  task automatic checked_transfer(AhbTransfer item, bit core_low, string what);
+    bit want_error;
+    bit check_data;
+    logic [31:0] want;
+    predict_transfer(item, core_low, want_error, check_data, want);
+    ahb_run(item);
+    privilege_checked++;
+    if (item.aborted) begin
+      fail($sformatf("AHB: %s, %s, cut short", what, transfer_text(item)));
+    end else if (item.error !== want_error) begin
+      fail($sformatf("AHB: %s, %s, answered %s, expected %s", what, transfer_text(item), item.error ? "ERROR" : "OKAY",
+                     want_error ? "ERROR" : "OKAY"));
+    end else if (!item.error && !item.write && check_data && item.rdata !== want) begin
+      fail($sformatf("AHB: %s, %s, returned %h, expected %h", what, transfer_text(item), item.rdata, want));
+    end else if (!item.error) begin
+      apply_transfer(item);
+    end
+  endtask
+
+  task automatic user_write(logic [15:0] address, string what, bit core_low = 0);
+    AhbTransfer item;
+    item = prot_transfer(address, 1, 3'd2, 0);
+    checked_transfer(item, core_low, what);
+  endtask
+
+  task automatic checked_read(logic [15:0] address, bit user, string what, bit core_low = 0);
+    AhbTransfer item;
+    item = prot_transfer(address, 0, 3'd2, !user);
+    checked_transfer(item, core_low, what);
+  endtask
+
+  // Read STATUS and compare the whole word. Busy may still be high just after a write to the core, so it is held
+  // low only where idle is set.
+  task automatic expect_status(bit user, bit denied, bit core_ready, string when, bit idle = 0);
+    AhbTransfer item;
+    logic [31:0] want;
+    item = prot_transfer(16'h0004, 0, 3'd2, !user);
+    ahb_run(item);
+    want = {20'h0, 4'h1, 5'h0, denied, idle ? 1'b0 : item.rdata[1], core_ready};
+    if (item.aborted || item.error || item.rdata !== want) begin
+      fail($sformatf("AHB: %s STATUS read %s answered %s with %h, expected %h", user ? "user" : "privileged", when,
+                     item.error ? "ERROR" : "OKAY", item.rdata, want));
+    end
+  endtask
+
+  // A set denied bit survives a user read and is cleared by a privileged one
+  task automatic denied_read_out(string when, bit core_ready = 1);
+    expect_status(1, 1, core_ready, when);
+    expect_status(1, 1, core_ready, {"again ", when});
+    expect_status(0, 1, core_ready, when);
+    expect_status(1, 0, core_ready, {"after a privileged read ", when});
+  endtask
+
+  // Segments and descriptors of connections 4 and 5 on every port show which seeds and windows hold
+  task automatic privilege_probe();
+    core_cycles(SETTLE_CYCLES + 8);
+    for (int p = 0; p < PORTS; p++) begin
+      for (int c = 4; c < 6; c++) begin
+        queue_segment(p, 8'(c), traffic_window(p, c).inorder_edge, test_random.range(1, 40));
+        queue_segment(p, 8'(c), traffic_window(p, c).inorder_edge - 32'(test_random.range(1, 20)), 30);
+        queue_descriptor(p, 8'(c), test_random.next(), test_random.range(1, 40));
+      end
+    end
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+  endtask
+
+  task automatic class_sweep();
+    logic [15:0] address;
+    string name;
+    AhbTransfer item;
+    bit refused;
+    phase("privilege: user and privileged reads and writes of every register class");
+    for (int index = 0; index < REGISTER_CLASSES; index++) begin
+      register_class(index, 1, 5, address, name);
+      for (int kind = 0; kind < 4; kind++) begin
+        bit user;
+        bit write;
+        user = kind < 2;
+        write = kind % 2 == 1;
+        item = prot_transfer(address, write, 3'd2, !user);
+        refused = user && (write || address[15:14] == 2'b11);
+        checked_transfer(item, 0, name);
+        if (refused) denied_read_out({"after a refused ", name, write ? " write" : " read"});
+      end
+      expect_status(1, 0, 1, {"after the transfers to ", name});
+    end
+    privilege_probe();
+    check_counters(4, 2);
+  endtask
+
+  // Refusals that another rule refuses too. The addresses are set one by one, because Verilator gave zero for a
+  // function's result inside an assignment pattern.
+  function automatic void refusal_case(int index, output logic [15:0] address, output bit write, output logic [2:0] size,
+                                       output string name);
+    write = 0;
+    size = 3'd2;
+    case (index)
+      0: begin address = 16'h0010; write = 1; size = 3'd0; name = "byte SEED_LOW write"; end
+      1: begin address = 16'h0010; write = 1; size = 3'd1; name = "halfword SEED_LOW write"; end
+      2: begin address = clear_address(1, 5, 0); size = 3'd1; name = "halfword STATS_CLEAR word 0 read"; end
+      3: begin address = clear_address(1, 5, 2); size = 3'd0; name = "byte STATS_CLEAR word 2 read"; end
+      4: begin address = 16'h0012; write = 1; name = "misaligned SEED_LOW write"; end
+      5: begin address = clear_address(1, 5, 0) + 16'h1; name = "misaligned STATS_CLEAR word 0 read"; end
+      6: begin address = clear_address(1, 5, 1) + 16'h2; name = "misaligned STATS_CLEAR word 1 read"; end
+      default: begin address = stats_address(1, 5, 0) + 16'h3; write = 1; name = "misaligned STATS word 0 write"; end
+    endcase
+  endfunction
+
+  task automatic refusal_causes();
+    AhbTransfer item;
+    logic [15:0] address;
+    bit write;
+    logic [2:0] size;
+    string name;
+    phase("privilege: refusals that another rule refuses too, and the same transfers privileged");
+    for (int index = 0; index < 8; index++) begin
+      refusal_case(index, address, write, size, name);
+      item = prot_transfer(address, write, size, 0);
+      checked_transfer(item, 0, name);
+      denied_read_out({"after a refused ", name});
+      item = prot_transfer(address, write, size, 1);
+      checked_transfer(item, 0, name);
+      expect_status(1, 0, 1, {"after a privileged ", name});
+    end
+    expect_read(16'h0010, seed_low_value, 0, "SEED_LOW after refused writes");
+
+    // STATUS accesses answered ERROR leave denied as it is
+    phase("privilege: byte and halfword STATUS reads and a privileged STATUS write with denied set");
+    user_write(16'h0004, "STATUS");
+    for (int narrow = 0; narrow < 2; narrow++) begin
+      for (int user = 0; user < 2; user++) begin
+        item = prot_transfer(16'h0004, 0, 3'(narrow), user == 0);
+        checked_transfer(item, 0, "narrow STATUS");
+      end
+    end
+    item = prot_transfer(16'h0004, 1, 3'd2, 1);
+    checked_transfer(item, 0, "STATUS");
+    denied_read_out("after narrow STATUS reads and a privileged STATUS write");
+    item = prot_transfer(16'h0004, 0, 3'd0, 1);
+    checked_transfer(item, 0, "byte STATUS with denied clear");
+    expect_status(1, 0, 1, "after a byte STATUS read with denied clear");
+  endtask
+
+  // Refused transfers between a privileged clear's word 0 and its word 3 leave the alias's holding register
+  task automatic refusals_inside_clear();
+    AhbTransfer items [7];
+    logic [15:0] address;
+    logic [127:0] cleared;
+    phase("privilege: refused transfers between a clear's word 0 and its word 3");
+    queue_segment(1, 8'd5, traffic_window(1, 5).inorder_edge, 60);
+    queue_segment(1, 8'd5, traffic_window(1, 5).inorder_edge - 32'd20, 40);
+    queue_segment(2, 8'd4, traffic_window(2, 4).inorder_edge, 50);
+    drain();
+    core_cycles(SETTLE_CYCLES + 8);
+    cleared = counter_value[1][5];
+    address = clear_address(1, 5, 0);
+    items[0] = new(address, 0, 32'h0);
+    address = clear_address(1, 5, 1);
+    items[1] = prot_transfer(address, 0, 3'd2, 0);
+    address = clear_address(2, 4, 0);
+    items[2] = prot_transfer(address, 0, 3'd2, 0);
+    address = window_address(1, 5);
+    items[3] = prot_transfer(address, 1, 3'd2, 0);
+    for (int word = 1; word < 4; word++) begin
+      address = clear_address(1, 5, word);
+      items[3 + word] = new(address, 0, 32'h0);
+    end
+    @(negedge fabric_clk);
+    foreach (items[index]) ahb_queue.push_back(items[index]);
+    while (!items[6].done) @(negedge fabric_clk);
+    privilege_checked += 7;
+    if (items[0].error || items[0].rdata !== cleared[31:0]) fail($sformatf("AHB: STATS_CLEAR word 0 answered %s with %h, expected %h",
+                                                                            items[0].error ? "ERROR" : "OKAY", items[0].rdata, cleared[31:0]));
+    for (int index = 1; index < 4; index++) begin
+      if (!items[index].error) fail($sformatf("AHB: %s inside a clear answered OKAY", transfer_text(items[index])));
+    end
+    for (int word = 1; word < 4; word++) begin
+      if (items[3 + word].error || items[3 + word].rdata !== cleared[32 * word +: 32]) begin
+        fail($sformatf("AHB: STATS_CLEAR word %0d behind refused transfers answered %s with %h, expected %h", word,
+                       items[3 + word].error ? "ERROR" : "OKAY", items[3 + word].rdata, cleared[32 * word +: 32]));
+      end
+    end
+    counter_take(1, 5, cleared);
+    clear_holding_value = cleared;
+    clear_holding_known = 1;
+    denied_read_out("after refusals inside a clear");
+    counter_check(2, 4);
+    privilege_probe();
+  endtask
+
+  // Random transfers with a random HPROT to connections 4 and 5 of every port, each predicted
+  task automatic random_transfers();
+    AhbTransfer item;
+    logic [15:0] address;
+    string name;
+    logic [2:0] size;
+    bit write;
+    logic [31:0] wdata;
+    logic [3:0] prot;
+    int refusals_before;
+    phase($sformatf("privilege: %0d random transfers with a random HPROT", RANDOM_TRANSFERS));
+    refusals_before = refusals;
+    for (int index = 0; index < RANDOM_TRANSFERS; index++) begin
+      register_class(test_random.range(0, REGISTER_CLASSES - 1), test_random.range(0, PORTS - 1), test_random.range(4, 5), address, name);
+      if (test_random.chance(8)) address += 16'(test_random.range(1, 3));
+      size = test_random.chance(10) ? 3'(test_random.range(3, 9)) : 3'd2;
+      write = test_random.chance(50);
+      wdata = test_random.next();
+      prot = 4'(test_random.next());
+      item = new(address, write, wdata, size, 2'b10, prot);
+      checked_transfer(item, 0, {"random ", name});
+    end
+    phase($sformatf("privilege: %0d of them refused", refusals - refusals_before));
+    expect_status(1, status_denied, 1, "after the random transfers");
+    expect_status(0, status_denied, 1, "after the random transfers");
+    privilege_probe();
+    check_counters(4, 2);
+  endtask
+
+  // Each reset alone with denied set
+  task automatic resets_with_denied();
+    phase("privilege: a core reset alone keeps denied, and refusals while core_ready is low");
+    user_write(16'h0010, "SEED_LOW");
+    reset_pulse(1, 0);
+    expect_status(1, 1, 0, "after a core reset");
+    user_write(window_address(1, 5), "WINDOW", 1);
+    user_write(seed_address(1, 5, 1), "SEED high word", 1);
+    checked_read(clear_address(1, 5, 0), 1, "STATS_CLEAR word 0", 1);
+    checked_read(stats_address(1, 5, 0), 1, "STATS word 0", 1);
+    checked_read(stats_address(1, 5, 2), 1, "STATS word 2", 1);
+    checked_read(clear_address(1, 5, 3), 0, "STATS_CLEAR word 3", 1);
+    expect_status(1, 1, 0, "while the memories clear");
+    wait_core_ready();
+    expect_status(1, 0, 1, "after the clearing");
+
+    phase("privilege: a fabric reset alone clears denied");
+    user_write(16'h4000, "WINDOW");
+    expect_status(1, 1, 1, "before a fabric reset");
+    reset_pulse(0, 1);
+    fabric_cycles(12);
+    expect_status(1, 0, 1, "after a fabric reset");
+    checked_read(16'h0010, 1, "SEED_LOW");
+  endtask
+
+  // A user transfer offered in the first cycle after a reset, with denied set before the reset
+  task automatic reset_with_user_transfer(bit core, bit fabric);
+    AhbTransfer items [5];
+    logic [15:0] address;
+    bit write;
+    bit kept;
+    string what;
+    what = core ? (fabric ? "core and fabric" : "core") : "fabric";
+    phase($sformatf("privilege: a user transfer in the first cycle after the %s reset", what));
+    user_write(16'h0000, "ID");
+    address = core ? (fabric ? 16'h0010 : window_address(1, 5)) : clear_address(1, 5, 0);
+    write = core;
+    items[0] = prot_transfer(16'h0004, 0, 3'd2, 0);
+    items[1] = prot_transfer(address, write, 3'd2, 0);
+    items[2] = prot_transfer(16'h0004, 0, 3'd2, 0);
+    items[3] = prot_transfer(16'h0004, 0, 3'd2, 1);
+    items[4] = prot_transfer(16'h0004, 0, 3'd2, 0);
+    fork
+      reset_pulse(core, fabric);
+      begin
+        #20;
+        for (int index = 4; index >= 0; index--) ahb_queue.push_front(items[index]);
+      end
+    join
+    while (!items[4].done) fabric_cycles(1);
+    privilege_checked += 5;
+    kept = core && !fabric;
+    foreach (items[index]) begin
+      if (items[index].aborted) fail($sformatf("AHB: %s in the first cycles after the %s reset was dropped", transfer_text(items[index]), what));
+    end
+    if (fabric && items[0].address_edge - fabric_release_edge > RELEASE_EDGES + 1) begin
+      fail($sformatf("AHB: user STATUS read offered in the first cycle after the %s reset taken %0d edges after the release", what,
+                     items[0].address_edge - fabric_release_edge + 1));
+    end
+    if (items[0].error || items[0].rdata[2] !== kept) fail($sformatf("AHB: first STATUS read after the %s reset answered %s with %h, expected denied %0d",
+                                                                     what, items[0].error ? "ERROR" : "OKAY", items[0].rdata, kept));
+    if (!items[1].error) fail($sformatf("AHB: %s right after the %s reset answered OKAY, expected a refusal", transfer_text(items[1]), what));
+    if (items[2].rdata[2] !== 1'b1 || items[3].rdata[2] !== 1'b1 || items[4].rdata[2] !== 1'b0) begin
+      fail($sformatf("AHB: STATUS after a refusal that followed the %s reset read denied %b, %b and %b, expected 1, 1 and 0", what,
+                     items[2].rdata[2], items[3].rdata[2], items[4].rdata[2]));
+    end
+    wait_core_ready();
+  endtask
+
+  task automatic test_privilege();
+    phase("privilege: configuring");
+    configure_streams(4, 2, 2);
+    set_sinks(100, 100);
+    latency_exact = 0;
+    expect_status(1, 0, 1, "after the reset", 1);
+    expect_status(0, 0, 1, "after the reset", 1);
+    privilege_probe();
+    counter_check(1, 5);
+    must_clear(2, 5, 1);
+
+    class_sweep();
+    refusal_causes();
+    refusals_inside_clear();
+    random_transfers();
+    resets_with_denied();
+    reset_with_user_transfer(1, 0);
+    reset_with_user_transfer(0, 1);
+    reset_with_user_transfer(1, 1);
+    privilege_probe();
+    phase($sformatf("privilege: %0d transfers checked against the rule, %0d refusals in all", privilege_checked, refusals));
+  endtask
+
   // Main
 
   initial begin
@@ -3574,6 +4063,11 @@
     core_release_plan = 0;
     holding_known = 0;
     clear_holding_known = 0;
+    seed_low_known = 0;
+    status_denied = 0;
+    status_denied_known = 0;
+    refusals = 0;
+    privilege_checked = 0;
     for (int p = 0; p < PORTS; p++) begin
       rx_valid[p] = 0;
       rx_data[p] = '0;
@@ -3654,6 +4148,7 @@
         test_clear($test$plusargs("short"));
         test_polling_clear();
       end
+      "privilege": test_privilege();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/pgv_tb_pkg.sv b/tb/pgv_tb_pkg.sv
--- a/tb/pgv_tb_pkg.sv
+++ b/tb/pgv_tb_pkg.sv
@@ -287,6 +287,12 @@
     logic [31:0] wdata;
     logic [2:0]  size;
     logic [1:0]  trans;
+    logic [3:0]  prot;
+    bit          prot_random;
+    bit          refused;
+    bit          status_read;
+    bit          denied_known;
+    bit          denied_before;
     bit          done;
     bit          error;
     bit          aborted;
@@ -296,12 +302,15 @@
     longint      done_ps;
     longint      done_edge;
 
-    function new(logic [15:0] address, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
+    // HPROT 4'b0011 is what a master without protection signals drives: a privileged data access
+    function new(logic [15:0] address, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
+                 logic [3:0] prot = 4'b0011);
       this.address = address;
       this.write = write;
       this.wdata = wdata;
       this.size = size;
       this.trans = trans;
+      this.prot = prot;
     endfunction
   endclass
 
