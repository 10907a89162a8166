Privileged writes and STATUS.denied and revision (release 1.5), as an ECO patch to the released RTL.
Apply with patch -p1 in a folder that holds a copy of rtl/.

diff -ru a/rtl/ecru_pgv.sv b/rtl/ecru_pgv.sv
--- a/rtl/ecru_pgv.sv
+++ b/rtl/ecru_pgv.sv
@@ -247,6 +247,7 @@
     .ahb_htrans    (ahb_htrans),
     .ahb_hwrite    (ahb_hwrite),
     .ahb_hsize     (ahb_hsize),
+    .ahb_privileged (ahb_hprot[1]),
     .ahb_hwdata    (ahb_hwdata),
     .ahb_hready    (ahb_hready),
     .ahb_hrdata    (ahb_hrdata),
diff -ru a/rtl/pgv_ahb.sv b/rtl/pgv_ahb.sv
--- a/rtl/pgv_ahb.sv
+++ b/rtl/pgv_ahb.sv
@@ -10,6 +10,7 @@
   input  logic [1:0]   ahb_htrans,
   input  logic         ahb_hwrite,
   input  logic [2:0]   ahb_hsize,
+  input  logic         ahb_privileged,
   input  logic [31:0]  ahb_hwdata,
   input  logic         ahb_hready,
   output logic [31:0]  ahb_hrdata,
@@ -69,6 +70,9 @@
   logic         clear_holding_load;
   logic         clear_holding_clk;
   logic [127:0] clear_holding;
+  logic         refused;
+  logic         take;
+  logic         denied;
   logic [1:0]   access_op;
   logic [1:0]   access_port;
   logic [7:0]   access_conn;
@@ -93,8 +97,12 @@
   assign clear_read = ~ahb_hwrite & is_clear & (ahb_haddr[3:2] == 2'd0);
   assign clear_holding_read = ~ahb_hwrite & is_clear & (ahb_haddr[3:2] != 2'd0);
 
+  // A user transfer (HPROT[1] low) may not write, nor read any word of STATS_CLEAR
+  assign refused = ~ahb_privileged & (ahb_hwrite | is_clear);
+
   assign needs_core = seed_high_write | window_write | counter_read | clear_read;
-  assign legal = (ahb_hsize == 3'd2)
+  assign legal = ~refused
+               & (ahb_hsize == 3'd2)
                & (ahb_haddr[1:0] == 2'd0)
                & (seed_low_write | seed_high_write | window_write | counter_read
                   | id_read | status_read | seed_low_read | holding_read
@@ -124,7 +132,7 @@
       read_value = ID_VALUE;
     end
     if (status_read) begin
-      read_value = {30'h0, busy, core_ready};
+      read_value = {20'h0, 4'h1, 5'h0, denied, busy, core_ready};
     end
     // Take a SEED_LOW write still in its data phase
     if (seed_low_read) begin
@@ -201,6 +209,20 @@
     end
   end
 
+  // STATUS.denied: set by every refused transfer, cleared by a privileged STATUS read answered OKAY and by a fabric
+  // reset; the core reset does not reach it
+  assign take = transfer & (phase != PHASE_CORE) & (phase != PHASE_ERROR);
+
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_rst_n) begin
+      denied <= 1'b0;
+    end else if (take & refused) begin
+      denied <= 1'b1;
+    end else if (take & status_read & ahb_privileged & legal) begin
+      denied <= 1'b0;
+    end
+  end
+
   // Core request, raised for the whole data phase of a core access
   always_ff @(posedge fabric_clk) begin
     if (transfer & (phase != PHASE_CORE) & (phase != PHASE_ERROR)) begin
