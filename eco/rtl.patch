Counter read-and-clear (STATS_CLEAR alias), release 1.3, as an ECO patch to the released RTL.
Apply with patch -p1 in a folder that holds a copy of rtl/.

diff -ru a/rtl/ecru_pgv.sv b/rtl/ecru_pgv.sv
--- a/rtl/ecru_pgv.sv
+++ b/rtl/ecru_pgv.sv
@@ -189,6 +189,7 @@
   logic             read_ready;
   logic [1:0]       read_port;
   logic [7:0]       read_conn;
+  logic             read_clear;
   logic             read_response_valid;
   logic [127:0]     read_response_data;
 
@@ -208,6 +209,7 @@
   logic [3:0]        bank_request_valid;
   logic [3:0]        bank_request_ready;
   logic [3:0]        bank_request_read;
+  logic [3:0]        bank_request_clear;
   logic [3:0][7:0]   bank_request_conn;
   logic [3:0][15:0]  bank_request_new;
   logic [3:0][15:0]  bank_request_retx;
@@ -289,6 +291,7 @@
     .read_ready          (read_ready),
     .read_port           (read_port),
     .read_conn           (read_conn),
+    .read_clear          (read_clear),
     .read_response_valid (read_response_valid),
     .read_response_data  (read_response_data)
   );
@@ -327,11 +330,13 @@
     .read_ready          (read_ready),
     .read_port           (read_port),
     .read_conn           (read_conn),
+    .read_clear          (read_clear),
     .read_response_valid (read_response_valid),
     .read_response_data  (read_response_data),
     .bank_request_valid  (bank_request_valid),
     .bank_request_ready  (bank_request_ready),
     .bank_request_read   (bank_request_read),
+    .bank_request_clear  (bank_request_clear),
     .bank_request_conn   (bank_request_conn),
     .bank_request_new    (bank_request_new),
     .bank_request_retx   (bank_request_retx),
@@ -348,6 +353,7 @@
     .request_valid (bank_request_valid[0]),
     .request_ready (bank_request_ready[0]),
     .request_read  (bank_request_read[0]),
+    .request_clear (bank_request_clear[0]),
     .request_conn  (bank_request_conn[0]),
     .request_new   (bank_request_new[0]),
     .request_retx  (bank_request_retx[0]),
@@ -389,6 +395,7 @@
     .request_valid (bank_request_valid[1]),
     .request_ready (bank_request_ready[1]),
     .request_read  (bank_request_read[1]),
+    .request_clear (bank_request_clear[1]),
     .request_conn  (bank_request_conn[1]),
     .request_new   (bank_request_new[1]),
     .request_retx  (bank_request_retx[1]),
@@ -430,6 +437,7 @@
     .request_valid (bank_request_valid[2]),
     .request_ready (bank_request_ready[2]),
     .request_read  (bank_request_read[2]),
+    .request_clear (bank_request_clear[2]),
     .request_conn  (bank_request_conn[2]),
     .request_new   (bank_request_new[2]),
     .request_retx  (bank_request_retx[2]),
@@ -471,6 +479,7 @@
     .request_valid (bank_request_valid[3]),
     .request_ready (bank_request_ready[3]),
     .request_read  (bank_request_read[3]),
+    .request_clear (bank_request_clear[3]),
     .request_conn  (bank_request_conn[3]),
     .request_new   (bank_request_new[3]),
     .request_retx  (bank_request_retx[3]),
diff -ru a/rtl/pgv_ahb.sv b/rtl/pgv_ahb.sv
--- a/rtl/pgv_ahb.sv
+++ b/rtl/pgv_ahb.sv
@@ -32,6 +32,7 @@
   localparam logic [1:0]  OP_SEED = 2'd0;
   localparam logic [1:0]  OP_WINDOW = 2'd1;
   localparam logic [1:0]  OP_READ = 2'd2;
+  localparam logic [1:0]  OP_READ_CLEAR = 2'd3;
 
   typedef enum logic [2:0] {
     PHASE_IDLE,
@@ -51,17 +52,23 @@
   logic         status_read;
   logic         seed_low_read;
   logic         holding_read;
+  logic         clear_read;
+  logic         clear_holding_read;
   logic         needs_core;
   logic         legal;
   logic         is_seed;
   logic         is_window;
   logic         is_counter;
+  logic         is_clear;
   logic         is_seed_low;
   logic [31:0]  seed_low;
   logic [31:0]  read_value;
   logic         holding_load;
   logic         holding_clk;
   logic [127:0] holding;
+  logic         clear_holding_load;
+  logic         clear_holding_clk;
+  logic [127:0] clear_holding;
   logic [1:0]   access_op;
   logic [1:0]   access_port;
   logic [7:0]   access_conn;
@@ -73,6 +80,7 @@
   assign is_seed = (ahb_haddr[15:13] == 3'b001);
   assign is_window = (ahb_haddr[15:12] == 4'b0100);
   assign is_counter = (ahb_haddr[15:14] == 2'b10);
+  assign is_clear = (ahb_haddr[15:14] == 2'b11);
 
   assign seed_low_write = ahb_hwrite & (is_seed_low | (is_seed & ~ahb_haddr[2]));
   assign seed_high_write = ahb_hwrite & is_seed & ahb_haddr[2];
@@ -82,12 +90,15 @@
   assign status_read = ~ahb_hwrite & (ahb_haddr[15:2] == 14'h0001);
   assign seed_low_read = ~ahb_hwrite & is_seed_low;
   assign holding_read = ~ahb_hwrite & is_counter & (ahb_haddr[3:2] != 2'd0);
+  assign clear_read = ~ahb_hwrite & is_clear & (ahb_haddr[3:2] == 2'd0);
+  assign clear_holding_read = ~ahb_hwrite & is_clear & (ahb_haddr[3:2] != 2'd0);
 
-  assign needs_core = seed_high_write | window_write | counter_read;
+  assign needs_core = seed_high_write | window_write | counter_read | clear_read;
   assign legal = (ahb_hsize == 3'd2)
                & (ahb_haddr[1:0] == 2'd0)
                & (seed_low_write | seed_high_write | window_write | counter_read
-                  | id_read | status_read | seed_low_read | holding_read)
+                  | id_read | status_read | seed_low_read | holding_read
+                  | clear_read | clear_holding_read)
                & (~needs_core | core_ready);
 
   always_comb begin
@@ -102,6 +113,8 @@
       access_op = OP_WINDOW;
       access_port = ahb_haddr[11:10];
       access_conn = ahb_haddr[9:2];
+    end else if (is_clear) begin
+      access_op = OP_READ_CLEAR;
     end
   end
 
@@ -124,6 +137,9 @@
     if (holding_read) begin
       read_value = holding[32*ahb_haddr[3:2] +: 32];
     end
+    if (clear_holding_read) begin
+      read_value = clear_holding[32*ahb_haddr[3:2] +: 32];
+    end
   end
 
   // Transfer phases
@@ -146,7 +162,7 @@
           end else if (request_done) begin
             phase <= PHASE_IDLE;
             ahb_hreadyout <= 1'b1;
-            if (request_op == OP_READ) begin
+            if (request_op[1]) begin
               ahb_hrdata <= response_data[31:0];
             end
           end
@@ -231,4 +247,23 @@
     end
   end
 
+  // Read-and-clear holding register, apart from the STATS one
+  assign clear_holding_load = (phase == PHASE_CORE) & request_done & ~request_error & (request_op == OP_READ_CLEAR);
+
+  pgv_clock_gate u_clear_holding_gate (
+    .clk        (fabric_clk),
+    .enable     (clear_holding_load),
+    .force_open (~fabric_rst_n),
+    .scan_en    (scan_en),
+    .gclk       (clear_holding_clk)
+  );
+
+  always_ff @(posedge clear_holding_clk) begin
+    if (!fabric_rst_n) begin
+      clear_holding <= 128'h0;
+    end else begin
+      clear_holding <= response_data;
+    end
+  end
+
 endmodule
diff -ru a/rtl/pgv_cdc.sv b/rtl/pgv_cdc.sv
--- a/rtl/pgv_cdc.sv
+++ b/rtl/pgv_cdc.sv
@@ -31,12 +31,11 @@
   input  logic         read_ready,
   output logic [1:0]   read_port,
   output logic [7:0]   read_conn,
+  output logic         read_clear,
   input  logic         read_response_valid,
   input  logic [127:0] read_response_data
 );
 
-  localparam logic [1:0] OP_READ = 2'd2;
-
   typedef enum logic [1:0] {
     FABRIC_RESET,
     FABRIC_IDLE,
@@ -244,7 +243,7 @@
         end
         CORE_IDLE: begin
           if (request_seen) begin
-            if (held_op == OP_READ) begin
+            if (held_op[1]) begin
               core_state <= CORE_READ;
             end else begin
               core_state <= CORE_WRITE;
@@ -324,5 +323,6 @@
   assign read_valid = (core_state == CORE_READ) & ~core_hold;
   assign read_port = held_port;
   assign read_conn = held_conn;
+  assign read_clear = held_op[0];
 
 endmodule
diff -ru a/rtl/pgv_stats.sv b/rtl/pgv_stats.sv
--- a/rtl/pgv_stats.sv
+++ b/rtl/pgv_stats.sv
@@ -8,6 +8,7 @@
   input  logic         request_valid,
   output logic         request_ready,
   input  logic         request_read,
+  input  logic         request_clear,
   input  logic [7:0]   request_conn,
   input  logic [15:0]  request_new,
   input  logic [15:0]  request_retx,
@@ -30,6 +31,7 @@
 
   logic         issue_valid;
   logic         issue_read;
+  logic         issue_clear;
   logic [7:0]   issue_conn;
   logic [15:0]  issue_new;
   logic [15:0]  issue_retx;
@@ -37,6 +39,7 @@
 
   logic         fetch_valid;
   logic         fetch_read;
+  logic         fetch_clear;
   logic [7:0]   fetch_conn;
   logic [15:0]  fetch_new;
   logic [15:0]  fetch_retx;
@@ -44,6 +47,7 @@
 
   logic         update_valid;
   logic         update_read;
+  logic         update_clear;
   logic [7:0]   update_conn;
   logic [15:0]  update_new;
   logic [15:0]  update_retx;
@@ -102,7 +106,7 @@
       issue_valid <= request_valid & request_ready;
       fetch_valid <= issue_valid;
       update_valid <= fetch_valid;
-      write_valid <= update_valid & ~update_read;
+      write_valid <= update_valid & (~update_read | update_clear);
       if (sum_load) begin
         sum_valid <= 1'b1;
       end
@@ -120,6 +124,7 @@
 
   always_ff @(posedge issue_clk) begin
     issue_read <= request_read;
+    issue_clear <= request_clear;
     issue_conn <= request_conn;
     issue_new <= request_new;
     issue_retx <= request_retx;
@@ -136,6 +141,7 @@
 
   always_ff @(posedge fetch_clk) begin
     fetch_read <= issue_read;
+    fetch_clear <= issue_clear;
     fetch_conn <= issue_conn;
     fetch_new <= issue_new;
     fetch_retx <= issue_retx;
@@ -163,6 +169,7 @@
     fetched <= sram_rdata;
     forward <= forward_next;
     update_read <= fetch_read;
+    update_clear <= fetch_clear;
     update_conn <= fetch_conn;
     update_new <= fetch_new;
     update_retx <= fetch_retx;
@@ -213,7 +220,8 @@
     end
   end
 
-  assign sum_load = update_valid & ~update_read;
+  // Load the sum on a record, and zero on a read-and-clear, which takes the write slot a read leaves empty
+  assign sum_load = update_valid & (~update_read | update_clear);
 
   pgv_clock_gate u_sum_gate (
     .clk        (core_clk),
@@ -224,7 +232,7 @@
   );
 
   always_ff @(posedge sum_clk) begin
-    sum <= counter_next;
+    sum <= update_clear ? 128'h0 : counter_next;
     sum_conn <= update_conn;
   end
 
diff -ru a/rtl/pgv_verdict_arb.sv b/rtl/pgv_verdict_arb.sv
--- a/rtl/pgv_verdict_arb.sv
+++ b/rtl/pgv_verdict_arb.sv
@@ -19,6 +19,7 @@
   output logic             read_ready,
   input  logic [1:0]       read_port,
   input  logic [7:0]       read_conn,
+  input  logic             read_clear,
   output logic             read_response_valid,
   output logic [127:0]     read_response_data,
 
@@ -26,6 +27,7 @@
   output logic [3:0]        bank_request_valid,
   input  logic [3:0]        bank_request_ready,
   output logic [3:0]        bank_request_read,
+  output logic [3:0]        bank_request_clear,
   output logic [3:0][7:0]   bank_request_conn,
   output logic [3:0][15:0]  bank_request_new,
   output logic [3:0][15:0]  bank_request_retx,
@@ -89,6 +91,7 @@
 
     assign bank_request_valid[port] = read_pending[port] | head_valid;
     assign bank_request_read[port] = read_pending[port];
+    assign bank_request_clear[port] = read_pending[port] & read_clear;
     assign bank_request_conn[port] = read_pending[port] ? read_conn : head_data[43:36];
     assign bank_request_new[port] = head_data[35:20];
     assign bank_request_retx[port] = head_data[19:4];
