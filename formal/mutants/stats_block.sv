// Statistics side of the top

module stats_block (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [3:0]        port_rst_n,
  input  logic              scan_en,
  input  logic [3:0]        stat_valid,
  output logic [3:0]        stat_ready,
  input  logic [3:0][7:0]   stat_conn,
  input  logic [3:0][15:0]  stat_new,
  input  logic [3:0][15:0]  stat_retx,
  input  logic [3:0][3:0]   stat_flags,
  input  logic              read_valid,
  output logic              read_ready,
  input  logic [1:0]        read_port,
  input  logic [7:0]        read_conn,
  input  logic              read_clear,
  output logic              read_response_valid,
  output logic [127:0]      read_response_data,
  output logic [3:0]        bank_cleared,
  output logic [3:0]        sram_ce,
  output logic [3:0]        sram_we,
  output logic [3:0][7:0]   sram_addr,
  output logic [3:0][127:0] sram_wdata,
  input  logic [3:0][127:0] sram_rdata,
  output logic [3:0][3:0][87:0]  slice_seen,
  output logic [3:0][15:0][43:0] entry_seen,
  output logic [3:0][410:0]      bank_seen,
  output logic [3:0][3:0]        queue_held
);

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

  // Connected as in rtl/ecru_pgv.sv
  pgv_verdict_arb u_verdict_arb (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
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

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pgv_stats u_stats (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .request_valid (bank_request_valid[bank]),
      .request_ready (bank_request_ready[bank]),
      .request_read  (bank_request_read[bank]),
      .request_clear (bank_request_clear[bank]),
      .request_conn  (bank_request_conn[bank]),
      .request_new   (bank_request_new[bank]),
      .request_retx  (bank_request_retx[bank]),
      .request_flags (bank_request_flags[bank]),
      .read_valid    (bank_read_valid[bank]),
      .read_data     (bank_read_data[bank]),
      .cleared       (bank_cleared[bank]),
      .sram_ce       (sram_ce[bank]),
      .sram_we       (sram_we[bank]),
      .sram_addr     (sram_addr[bank]),
      .sram_wdata    (sram_wdata[bank]),
      .sram_rdata    (sram_rdata[bank])
    );
  end

  // Register data as far as it can matter: a slice's registers, a queue entry and a bank stage only while
  // valid, and a stage's record fields only for a record, since a read carries the queue head's stale fields
  // along. The proofs compare these between the two copies, which makes the comparison inductive.
  for (genvar port = 0; port < 4; port++) begin : g_seen
    for (genvar span = 0; span < 4; span++) begin : g_span
      if (span <= port) begin : g_slice
        assign slice_seen[port][span] = {
          u_verdict_arb.g_port[port].g_span[span].u_slice.main_valid ? u_verdict_arb.g_port[port].g_span[span].u_slice.main_data : 44'h0,
          u_verdict_arb.g_port[port].g_span[span].u_slice.skid_valid ? u_verdict_arb.g_port[port].g_span[span].u_slice.skid_data : 44'h0};
      end else begin : g_none
        assign slice_seen[port][span] = '0;
      end
    end

    // Count each entry from the head, which must agree with the pointers and flags
    logic [3:0] read_pointer;
    logic [3:0] write_pointer;
    logic [4:0] count;

    assign read_pointer = u_verdict_arb.g_port[port].u_queue.read_pointer;
    assign write_pointer = u_verdict_arb.g_port[port].u_queue.write_pointer;
    assign count = u_verdict_arb.g_port[port].u_queue.count;

    for (genvar index = 0; index < 16; index++) begin : g_entry
      logic [3:0] place;
      assign place = 4'(index) - read_pointer;
      assign entry_seen[port][index] = ({1'b0, place} < count) ? u_verdict_arb.g_port[port].u_queue.entry[index] : 44'h0;
    end

    assign queue_held[port] = {
      u_verdict_arb.g_port[port].u_queue.out_valid == (count != 5'd0),
      !u_verdict_arb.g_port[port].u_queue.in_ready || count != 5'd16,
      count <= 5'd16,
      write_pointer - read_pointer == count[3:0]};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_seen
    logic [45:0]  issue;
    logic [45:0]  fetch;
    logic [174:0] update;
    logic [135:0] sum;
    logic [7:0]   write;

    assign issue = !g_bank[bank].u_stats.issue_valid ? 46'h0 :
                   {g_bank[bank].u_stats.issue_read, g_bank[bank].u_stats.issue_clear, g_bank[bank].u_stats.issue_conn,
                    g_bank[bank].u_stats.issue_read ? 36'h0 :
                    {g_bank[bank].u_stats.issue_new, g_bank[bank].u_stats.issue_retx, g_bank[bank].u_stats.issue_flags}};
    assign fetch = !g_bank[bank].u_stats.fetch_valid ? 46'h0 :
                   {g_bank[bank].u_stats.fetch_read, g_bank[bank].u_stats.fetch_clear, g_bank[bank].u_stats.fetch_conn,
                    g_bank[bank].u_stats.fetch_read ? 36'h0 :
                    {g_bank[bank].u_stats.fetch_new, g_bank[bank].u_stats.fetch_retx, g_bank[bank].u_stats.fetch_flags}};
    assign update = !g_bank[bank].u_stats.update_valid ? 175'h0 :
                    {g_bank[bank].u_stats.update_read, g_bank[bank].u_stats.update_clear, g_bank[bank].u_stats.update_conn,
                     g_bank[bank].u_stats.update_read ? 36'h0 :
                     {g_bank[bank].u_stats.update_new, g_bank[bank].u_stats.update_retx, g_bank[bank].u_stats.update_flags},
                     g_bank[bank].u_stats.forward, g_bank[bank].u_stats.counter};
    assign sum = !g_bank[bank].u_stats.sum_valid ? 136'h0 : {g_bank[bank].u_stats.sum_conn, g_bank[bank].u_stats.sum};
    assign write = !g_bank[bank].u_stats.write_valid ? 8'h0 : g_bank[bank].u_stats.write_conn;
    assign bank_seen[bank] = {issue, fetch, update, sum, write};
  end

endmodule
