// Partition testbench

module tb_pgv_port;
  import pgv_content_pkg::*;

  typedef struct {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic         error;
    logic [7:0]   conn;
    logic [31:0]  seq;
    logic [15:0]  len;
    bit           ends_segment;
  } rx_beat_t;

  typedef struct {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [1:0]  status;
    logic        mismatch;
    logic [15:0] offset;
    logic [15:0] csum;
    bit          check_counts;
    logic [15:0] fresh;
    logic [15:0] retx;
  } verdict_t;

  typedef struct {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
  } descriptor_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         first;
    logic         last;
    logic [15:0]  csum;
  } tx_beat_t;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         rx_valid;
  logic         rx_ready;
  logic [127:0] rx_data;
  logic         rx_first;
  logic         rx_last;
  logic         rx_error;
  logic [7:0]   rx_conn;
  logic [31:0]  rx_seq;
  logic [15:0]  rx_len;
  logic         txd_valid;
  logic         txd_ready;
  logic [7:0]   txd_conn;
  logic [31:0]  txd_seq;
  logic [15:0]  txd_len;
  logic         txp_valid;
  logic         txp_ready;
  logic [127:0] txp_data;
  logic [15:0]  txp_keep;
  logic         txp_first;
  logic         txp_last;
  logic [15:0]  txp_csum;
  logic         vrd_valid;
  logic         vrd_ready;
  logic [7:0]   vrd_conn;
  logic [31:0]  vrd_seq;
  logic [15:0]  vrd_len;
  logic [15:0]  vrd_new;
  logic [15:0]  vrd_retx;
  logic [2:0]   vrd_status;
  logic         vrd_mismatch;
  logic [15:0]  vrd_offset;
  logic [15:0]  vrd_csum;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [1:0]   cfg_op;
  logic [7:0]   cfg_conn;
  logic [63:0]  cfg_data;
  logic         stat_valid;
  logic         stat_ready;
  logic [7:0]   stat_conn;
  logic [15:0]  stat_new;
  logic [15:0]  stat_retx;
  logic [3:0]   stat_flags;

  always #5 core_clk = ~core_clk;

  pgv_port dut (.*);

  // Model state and scoreboards
  logic [63:0]  seeds [256];
  rx_beat_t     rx_queue [$];
  verdict_t     verdicts_expected [$];
  verdict_t     records_expected [$];
  int           last_accept_edges [$];
  descriptor_t  txd_queue [$];
  tx_beat_t     tx_expected [$];
  int           txd_accept_edges [$];

  int           cycle;
  int           rx_gap_pct;
  int           txd_gap_pct;
  int           txp_ready_pct;
  int           vrd_ready_pct;
  bit           check_rx_latency;
  bit           drivers_on;

  int           rx_errors;
  int           rx_latency_errors;
  int           rx_rule_errors;
  int           rx_accepted;
  int           rx_stalls;
  int           verdicts_seen;
  int           records_seen;
  int           record_errors;
  int           tx_errors;
  int           tx_rule_errors;
  int           tx_beats_seen;
  int           tx_worst_latency;
  int           tx_idle_cycles;
  bit           tx_count_idle;
  bit           vrd_presented;
  bit           rx_accept_one_beat;
  bit           txd_accepted;
  bit           rx_taken;
  bit           txd_taken;
  bit           rx_current_ends;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  // Collect the TX outputs and every ready and valid; verdict and record fields may wait for their valid
  function automatic logic [183:0] outputs();
    return {rx_ready, txd_ready, txp_valid, txp_data, txp_keep, txp_first, txp_last, txp_csum,
            vrd_valid, cfg_ready, stat_valid, scan_out};
  endfunction

  task automatic report(input string name, input bit ok);
    if (ok) $display("PASS %s", name);
    else $display("FAIL %s", name);
  endtask

  //--------------------------------------------------------------------------
  // Drivers, acting at the falling edge
  //--------------------------------------------------------------------------

  // Drive RX beats with random gaps, holding each until the monitor saw it taken
  initial begin
    rx_valid = 1'b0;
    forever begin
      @(negedge core_clk);
      if (rx_valid && rx_taken) begin
        rx_valid = 1'b0;
      end
      if (!rx_valid && drivers_on && rx_queue.size() != 0 && $urandom_range(99) >= rx_gap_pct) begin
        rx_beat_t beat;
        beat = rx_queue.pop_front();
        rx_data = beat.data;
        rx_first = beat.first;
        rx_last = beat.last;
        rx_error = beat.error;
        rx_conn = beat.conn;
        rx_seq = beat.seq;
        rx_len = beat.len;
        rx_valid = 1'b1;
        rx_current_ends = beat.ends_segment;
      end
    end
  end

  initial begin
    txd_valid = 1'b0;
    forever begin
      @(negedge core_clk);
      if (txd_valid && txd_taken) begin
        txd_valid = 1'b0;
      end
      if (!txd_valid && drivers_on && txd_queue.size() != 0 && $urandom_range(99) >= txd_gap_pct) begin
        descriptor_t descriptor;
        descriptor = txd_queue.pop_front();
        txd_conn = descriptor.conn;
        txd_seq = descriptor.seq;
        txd_len = descriptor.len;
        txd_valid = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      txp_ready = $urandom_range(99) < txp_ready_pct;
      vrd_ready = $urandom_range(99) < vrd_ready_pct;
      stat_ready = $urandom_range(99) < vrd_ready_pct;
    end
  end

  //--------------------------------------------------------------------------
  // Monitors, acting just after the drivers; a transfer seen here happens at edge cycle + 1
  //--------------------------------------------------------------------------

  initial begin
    forever begin
      @(negedge core_clk);
      #2;
      if (core_rst_n) begin
        monitor_rx();
        monitor_verdicts();
        monitor_txd();
        monitor_txp();
      end
    end
  end

  task automatic monitor_rx();
    // Check the one-cycle gap after a one-beat segment
    if (rx_accept_one_beat && rx_ready) begin
      rx_rule_errors++;
      $display("rx_ready high after a one-beat segment at edge %0d", cycle);
    end
    rx_accept_one_beat = 1'b0;
    if (rx_valid && !rx_ready) rx_stalls++;
    rx_taken = rx_valid && rx_ready;
    if (rx_taken) begin
      rx_accepted++;
      if (rx_current_ends) last_accept_edges.push_back(cycle + 1);
      rx_accept_one_beat = rx_first && rx_last;
    end
  endtask

  task automatic monitor_verdicts();
    if (vrd_valid && !vrd_presented) begin
      int accept_edge;
      accept_edge = last_accept_edges.size() != 0 ? last_accept_edges[0] : -1000;
      if (check_rx_latency && cycle - accept_edge != 8) begin
        rx_latency_errors++;
        $display("verdict %0d cycles after its last beat", cycle - accept_edge);
      end
    end
    vrd_presented = vrd_valid && !vrd_ready;
    if (vrd_valid && vrd_ready) begin
      verdict_t want;
      void'(last_accept_edges.pop_front());
      verdicts_seen++;
      want = verdicts_expected.pop_front();
      if (vrd_conn !== want.conn || vrd_seq !== want.seq || vrd_len !== want.len
          || vrd_status[1:0] !== want.status || vrd_mismatch !== want.mismatch
          || vrd_offset !== want.offset || vrd_csum !== want.csum
          || (want.status != 0 && (vrd_new !== 0 || vrd_retx !== 0 || vrd_status[2] !== 1'b0))
          || (want.status == 0 && vrd_new + vrd_retx !== 32'(want.len))
          || (want.check_counts && (vrd_new !== want.fresh || vrd_retx !== want.retx || vrd_status[2] !== 1'b0))) begin
        rx_errors++;
        if (rx_errors < 10) begin
          $display("verdict conn %0d seq %h len %0d status %b mismatch %b offset %0d csum %h new %0d retx %0d",
                   vrd_conn, vrd_seq, vrd_len, vrd_status, vrd_mismatch, vrd_offset, vrd_csum, vrd_new, vrd_retx);
          $display("   want conn %0d seq %h len %0d status %b mismatch %b offset %0d csum %h",
                   want.conn, want.seq, want.len, want.status, want.mismatch, want.offset, want.csum);
        end
      end
    end
    if (stat_valid && stat_ready) begin
      verdict_t want;
      records_seen++;
      if (records_expected.size() == 0) begin
        record_errors++;
      end else begin
        want = records_expected.pop_front();
        if (stat_conn !== want.conn || stat_flags[2:0] !== {want.status, want.mismatch}
            || (want.status != 0 && (stat_new !== 0 || stat_retx !== 0))
            || (want.status == 0 && stat_new + stat_retx !== 32'(want.len))) begin
          record_errors++;
        end
      end
    end
  endtask

  task automatic monitor_txd();
    if (txd_accepted && txd_ready) begin
      tx_rule_errors++;
      $display("txd_ready high in the cycle after an accept");
    end
    txd_accepted = 1'b0;
    txd_taken = txd_valid && txd_ready;
    if (txd_taken) begin
      txd_accepted = 1'b1;
      expect_descriptor(txd_conn, txd_seq, txd_len);
      txd_accept_edges.push_back(cycle + 1);
    end
  endtask

  task automatic monitor_txp();
    if (tx_count_idle && !txp_valid) tx_idle_cycles++;
    if (txp_valid && txp_ready) begin
      tx_beat_t want;
      tx_beats_seen++;
      want = tx_expected.pop_front();
      if (txp_first) begin
        int latency;
        latency = cycle + 1 - txd_accept_edges.pop_front();
        if (latency > tx_worst_latency) tx_worst_latency = latency;
      end
      if (txp_data !== want.data || txp_keep !== want.keep || txp_first !== want.first
          || txp_last !== want.last || txp_csum !== want.csum) begin
        tx_errors++;
        if (tx_errors < 10) begin
          $display("txp data %h keep %h first %b last %b csum %h", txp_data, txp_keep, txp_first, txp_last, txp_csum);
          $display("   want %h keep %h first %b last %b csum %h", want.data, want.keep, want.first, want.last, want.csum);
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Models
  //--------------------------------------------------------------------------

  // Expect the stream-aligned beats of one descriptor
  function automatic void expect_descriptor(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len);
    int         low;
    int         beats;
    logic [7:0] payload [$];
    low = seq[3:0];
    beats = (low + len == 0) ? 1 : (low + len + 15) / 16;
    for (int offset = 0; offset < len; offset++) begin
      payload.push_back(content_byte(seeds[conn], seq + 32'(offset)));
    end
    for (int beat = 0; beat < beats; beat++) begin
      tx_beat_t item;
      for (int lane = 0; lane < 16; lane++) begin
        int offset;
        offset = 16 * beat + lane - low;
        item.keep[lane] = offset >= 0 && offset < len;
        item.data[8*lane +: 8] = item.keep[lane] ? payload[offset] : 8'h00;
      end
      item.first = beat == 0;
      item.last = beat == beats - 1;
      item.csum = item.last ? stream_checksum(payload) : 16'h0000;
      tx_expected.push_back(item);
    end
  endfunction

  // Queue a segment as packed beats, with corrupt bytes and optional beat count faults
  task automatic queue_segment(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len,
                               input int corrupt_permille, input bit error, input int beat_change);
    int          beats;
    int          sent;
    logic [7:0]  payload [$];
    verdict_t    verdict;
    beats = (len == 0) ? 1 : (len + 15) / 16;
    if (beats + beat_change < 1) beat_change = 1;
    sent = beats + beat_change;
    verdict.conn = conn;
    verdict.seq = seq;
    verdict.len = len;
    verdict.mismatch = 1'b0;
    verdict.offset = '0;
    verdict.check_counts = 1'b0;
    verdict.fresh = '0;
    verdict.retx = '0;
    for (int beat = 0; beat < sent; beat++) begin
      rx_beat_t item;
      for (int lane = 0; lane < 16; lane++) begin
        int         offset;
        logic [7:0] value;
        offset = 16 * beat + lane;
        value = content_byte(seeds[conn], seq + 32'(offset));
        if (offset >= len) value = 8'($urandom);
        if ($urandom_range(999) < corrupt_permille) value = value ^ 8'($urandom_range(255, 1));
        if (offset < len) begin
          payload.push_back(value);
          if (value !== content_byte(seeds[conn], seq + 32'(offset)) && !verdict.mismatch) begin
            verdict.mismatch = 1'b1;
            verdict.offset = 16'(offset);
          end
        end
        item.data[8*lane +: 8] = value;
      end
      item.first = beat == 0;
      item.last = beat == sent - 1;
      item.error = item.last ? error : 1'($urandom);
      item.conn = (beat == 0) ? conn : 8'($urandom);
      item.seq = (beat == 0) ? seq : $urandom;
      item.len = (beat == 0) ? len : 16'($urandom);
      item.ends_segment = item.last;
      rx_queue.push_back(item);
    end
    verdict.csum = stream_checksum(payload);
    verdict.status = {beat_change != 0, error};
    if (verdict.status != 0) begin
      verdict.mismatch = 1'b0;
      verdict.offset = '0;
      verdict.csum = '0;
    end
    verdicts_expected.push_back(verdict);
    records_expected.push_back(verdict);
  endtask

  // Queue a clean segment whose new and retransmitted counts are known
  task automatic queue_counted(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len,
                               input logic [15:0] fresh, input logic [15:0] retx);
    queue_segment(conn, seq, len, 0, 1'b0, 0);
    verdicts_expected[$].check_counts = 1'b1;
    verdicts_expected[$].fresh = fresh;
    verdicts_expected[$].retx = retx;
  endtask

  // Queue a beat that the partition must drop
  task automatic queue_junk(input bit first, input bit last);
    rx_beat_t item;
    item.data = {$urandom, $urandom, $urandom, $urandom};
    item.first = first;
    item.last = last;
    item.error = 1'b0;
    item.conn = 8'($urandom);
    item.seq = $urandom;
    item.len = 16'($urandom);
    item.ends_segment = 1'b0;
    rx_queue.push_back(item);
  endtask

  task automatic configure(input logic [1:0] op, input logic [7:0] conn, input logic [63:0] data);
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_op = op;
    cfg_conn = conn;
    cfg_data = data;
    #1;
    for (int count = 0; count < 1000 && !cfg_ready; count++) begin
      @(negedge core_clk);
      #1;
    end
    if (!cfg_ready) begin
      rx_errors++;
      $display("configuration request not taken");
    end
    if (op == 2'd0) seeds[conn] = data;
    @(negedge core_clk);
    cfg_valid = 1'b0;
  endtask

  // Wait until every queued item has left and been checked
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((rx_queue.size() != 0 || verdicts_expected.size() != 0 || txd_queue.size() != 0
            || tx_expected.size() != 0 || rx_valid || txd_valid) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    repeat (20) @(negedge core_clk);
  endtask

  //--------------------------------------------------------------------------
  // Test sequence
  //--------------------------------------------------------------------------

  initial begin
    int  ready_edge;
    int  config_edge;
    bit  cleared;
    int  earlier;

    cycle = 0;
    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cfg_valid = 1'b0;
    cfg_op = '0;
    cfg_conn = '0;
    cfg_data = '0;
    rx_gap_pct = 0;
    txd_gap_pct = 0;
    txp_ready_pct = 100;
    vrd_ready_pct = 100;
    txp_ready = 1'b1;
    vrd_ready = 1'b1;
    stat_ready = 1'b1;
    check_rx_latency = 1'b0;
    drivers_on = 1'b0;
    tx_worst_latency = 0;
    for (int conn = 0; conn < 256; conn++) seeds[conn] = '0;

    // Hold reset, then see every ready low until the memories are clear
    repeat (40) @(negedge core_clk);
    report("outputs_known_in_reset", !$isunknown(outputs()) && !rx_ready && !txd_ready && !cfg_ready
                                     && !txp_valid && !vrd_valid && !stat_valid);
    // Offer an ignored configuration request from the release; it is taken only once the memories are clear
    cfg_valid = 1'b1;
    cfg_op = 2'd2;
    core_rst_n = 1'b1;
    ready_edge = -1;
    config_edge = -1;
    for (int count = 0; count < 400 && (ready_edge < 0 || config_edge < 0); count++) begin
      @(negedge core_clk);
      if ((rx_ready || txd_ready) && ready_edge < 0) ready_edge = count;
      if (cfg_ready && config_edge < 0) begin
        config_edge = count;
        @(posedge core_clk);
        #1;
        cfg_valid = 1'b0;
      end
    end
    #1;
    report("ready_after_clearing", ready_edge >= 256 && ready_edge < 300 && rx_ready && txd_ready);
    report("configuration_taken_after_clearing", config_edge >= 256 && config_edge < 300 && !cfg_ready);
    cleared = 1'b1;
    for (int address = 0; address < 256; address++) begin
      if (dut.u_seed_tx.u_macro.mem[address] !== 64'h0 || dut.u_seed_rx.u_macro.mem[address] !== 64'h0
          || dut.u_window_lo.u_macro.mem[address] !== 64'h0 || dut.u_window_hi.u_macro.mem[address] !== 64'h0) begin
        cleared = 1'b0;
      end
    end
    report("macros_cleared", cleared);
    report("outputs_known_after_clearing", !$isunknown(outputs()));
    drivers_on = 1'b1;

    // Generate with the cleared seed, then with written seeds
    for (int length = 0; length < 20; length++) txd_queue.push_back('{conn: 8'd9, seq: 32'h7 + 32'(length), len: 16'(length)});
    wait_idle(2000);
    report("tx_cleared_seed", tx_errors == 0 && tx_beats_seen != 0);

    for (int conn = 0; conn < 8; conn++) configure(2'd0, 8'(conn), {$urandom, $urandom});
    configure(2'd2, 8'd1, 64'h1);
    configure(2'd1, 8'd4, 64'h12345678);
    repeat (4) @(negedge core_clk);
    report("window_write_landed", dut.u_window_lo.u_macro.mem[4] === 64'h12345678
                                  && dut.u_window_hi.u_macro.mem[4] === 64'h0);
    report("seed_written_to_both_copies", dut.u_seed_tx.u_macro.mem[7] === seeds[7]
                                          && dut.u_seed_rx.u_macro.mem[7] === seeds[7]);

    // Generate every length up to three beats at every alignment, zero lengths included
    for (int low = 0; low < 16; low++) begin
      for (int length = 0; length <= 40; length++) begin
        txd_queue.push_back('{conn: 8'($urandom_range(7)), seq: {$urandom} & 32'hfffffff0 | 32'(low), len: 16'(length)});
      end
    end
    wait_idle(20000);
    report("tx_every_alignment", tx_errors == 0 && tx_expected.size() == 0);
    report("tx_ready_rule", tx_rule_errors == 0);

    // Keep txp_valid high for descriptors of two or more beats
    repeat (20) @(negedge core_clk);
    tx_idle_cycles = 0;
    tx_worst_latency = 0;
    for (int count = 0; count < 60; count++) begin
      logic [31:0] seq;
      logic [15:0] len;
      seq = $urandom;
      len = 16'($urandom_range(1460, 17 - seq[3:0]));
      txd_queue.push_back('{conn: 8'($urandom_range(7)), seq: seq, len: len});
    end
    for (int count = 0; count < 100 && !txp_valid; count++) @(negedge core_clk);
    @(negedge core_clk);
    tx_count_idle = 1'b1;
    for (int count = 0; count < 2000 && (txd_queue.size() != 0 || txd_valid || tx_expected.size() > 1); count++) begin
      @(negedge core_clk);
    end
    tx_count_idle = 1'b0;
    wait_idle(2000);
    report("tx_one_beat_per_cycle", tx_idle_cycles == 0 && tx_errors == 0);
    $display("tx first beat at most %0d cycles after the accept under load", tx_worst_latency);
    report("tx_first_beat_within_12_under_load", tx_worst_latency > 0 && tx_worst_latency <= 12);

    // Time a lone descriptor from accept to its first beat
    tx_worst_latency = 0;
    txd_queue.push_back('{conn: 8'd3, seq: 32'h100, len: 16'd64});
    wait_idle(200);
    $display("tx first beat %0d cycles after the accept", tx_worst_latency);
    report("tx_first_beat_within_12", tx_worst_latency > 0 && tx_worst_latency <= 12);

    // Hold the payload back at random
    txp_ready_pct = 40;
    txd_gap_pct = 50;
    for (int count = 0; count < 300; count++) begin
      txd_queue.push_back('{conn: 8'($urandom_range(7)), seq: $urandom, len: 16'($urandom_range(100))});
    end
    wait_idle(40000);
    report("tx_backpressure", tx_errors == 0 && tx_expected.size() == 0);
    txp_ready_pct = 100;
    txd_gap_pct = 0;

    // Drop beats until a first beat, after reset and after a missing rx_first
    check_rx_latency = 1'b1;
    queue_junk(1'b0, 1'b0);
    queue_junk(1'b0, 1'b1);
    queue_segment(8'd1, 32'h1000, 16'd40, 0, 1'b0, 0);
    queue_junk(1'b0, 1'b0);
    queue_segment(8'd2, 32'h2001, 16'd5, 0, 1'b0, 0);
    wait_idle(500);
    report("rx_hunting", rx_errors == 0 && verdicts_seen == 2 && verdicts_expected.size() == 0);

    // Verify every length up to three beats at every offset
    for (int low = 0; low < 16; low++) begin
      for (int length = 0; length <= 48; length++) begin
        queue_segment(8'($urandom_range(7)), $urandom & 32'hfffffff0 | 32'(low), 16'(length), 0, 1'b0, 0);
      end
    end
    wait_idle(20000);
    report("rx_every_offset", rx_errors == 0 && verdicts_expected.size() == 0);
    report("rx_latency_8", rx_latency_errors == 0);
    report("rx_gap_after_one_beat", rx_rule_errors == 0);

    // Stream two-beat segments back to back at every offset
    repeat (10) @(negedge core_clk);
    rx_stalls = 0;
    for (int count = 0; count < 200; count++) begin
      logic [31:0] seq;
      seq = $urandom & 32'hfffffffc | 32'(count % 4);
      queue_segment(8'($urandom_range(7)), seq, 16'($urandom_range(32, 17)), 0, 1'b0, 0);
    end
    wait_idle(2000);
    report("rx_one_beat_per_cycle", rx_stalls == 0 && rx_errors == 0 && rx_latency_errors == 0);

    // Find corrupt bytes, and flag errors and wrong beat counts
    for (int count = 0; count < 300; count++) begin
      int choice;
      choice = $urandom_range(9);
      queue_segment(8'($urandom_range(7)), $urandom, 16'($urandom_range(200)), $urandom_range(1) ? 3 : 0,
                    choice == 0, (choice == 1) ? 1 : (choice == 2) ? -1 : 0);
    end
    wait_idle(20000);
    report("rx_mismatch_and_dead_segments", rx_errors == 0 && verdicts_expected.size() == 0 && rx_latency_errors == 0);

    // Take a first beat inside a segment as part of it
    earlier = rx_errors;
    queue_segment(8'd5, 32'h5000, 16'd40, 0, 1'b0, 0);
    void'(verdicts_expected.pop_back());
    void'(records_expected.pop_back());
    void'(rx_queue.pop_back());
    queue_segment(8'd6, 32'h6000, 16'd20, 0, 1'b0, 0);
    void'(verdicts_expected.pop_back());
    void'(records_expected.pop_back());
    verdicts_expected.push_back('{conn: 8'd5, seq: 32'h5000, len: 16'd40, status: 2'b10, mismatch: 1'b0,
                                  offset: 16'h0, csum: 16'h0, check_counts: 1'b1, fresh: 16'h0, retx: 16'h0});
    records_expected.push_back(verdicts_expected[$]);
    wait_idle(500);
    report("rx_first_inside_segment", rx_errors == earlier && verdicts_expected.size() == 0);

`ifdef PGV_REAL_WINDOW
    // Classify in-order, retransmitted and out-of-order segments of one connection back to back
    earlier = rx_errors;
    configure(2'd1, 8'd20, 64'h10000000);
    repeat (4) @(negedge core_clk);
    queue_counted(8'd20, 32'h10000000, 16'd100, 16'd100, 16'd0);
    queue_counted(8'd20, 32'h10000064, 16'd50, 16'd50, 16'd0);
    queue_counted(8'd20, 32'h10000000, 16'd100, 16'd0, 16'd100);
    queue_counted(8'd20, 32'h1000012c, 16'd40, 16'd40, 16'd0);
    queue_counted(8'd20, 32'h1000012c, 16'd40, 16'd0, 16'd40);
    queue_counted(8'd20, 32'h10000096, 16'd150, 16'd150, 16'd0);
    queue_counted(8'd20, 32'h10000140, 16'd40, 16'd20, 16'd20);
    queue_counted(8'd20, 32'h10000000, 16'd0, 16'd0, 16'd0);
    wait_idle(500);
    report("rx_window_classification", rx_errors == earlier && verdicts_expected.size() == 0);
`endif

    // Run both directions at once with gaps, stalls and configuration writes
    check_rx_latency = 1'b0;
    rx_gap_pct = 20;
    txd_gap_pct = 30;
    txp_ready_pct = 70;
    vrd_ready_pct = 70;
    for (int count = 0; count < 400; count++) begin
      queue_segment(8'($urandom_range(7)), $urandom, 16'($urandom_range(100)), 1, 1'b0, 0);
      txd_queue.push_back('{conn: 8'($urandom_range(7)), seq: $urandom, len: 16'($urandom_range(100))});
    end
    fork
      for (int count = 0; count < 40; count++) begin
        repeat ($urandom_range(30)) @(negedge core_clk);
        configure(2'($urandom_range(1)), 8'($urandom_range(255, 200)), {$urandom, $urandom});
      end
      wait_idle(40000);
    join
    wait_idle(40000);
    report("both_directions_with_configuration", rx_errors == 0 && tx_errors == 0
                                                 && verdicts_expected.size() == 0 && tx_expected.size() == 0);
    report("records_follow_verdicts", record_errors == 0 && records_seen == verdicts_seen);
    report("scan_out_tied_low", scan_out === 16'h0000);

    $display("rx beats %0d, verdicts %0d, tx beats %0d", rx_accepted, verdicts_seen, tx_beats_seen);
    $display("DONE");
    $finish;
  end

endmodule
