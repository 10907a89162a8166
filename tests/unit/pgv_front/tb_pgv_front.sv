// Front end testbench: macro slots, configuration and window signalling

module tb_pgv_front;

  typedef struct {
    logic [7:0]   conn;
    logic [127:0] data;
  } write_t;

  logic         clk = 1'b0;
  logic         rst_n;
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
  logic [127:0] txp_data;
  logic [15:0]  txp_keep;
  logic         txp_first;
  logic         txp_last;
  logic [15:0]  txp_csum;
  logic         cfg_valid;
  logic         cfg_ready;
  logic [1:0]   cfg_op;
  logic [7:0]   cfg_conn;
  logic [63:0]  cfg_data;
  logic         alloc_valid;
  logic [7:0]   alloc_conn;
  logic [31:0]  alloc_seq;
  logic [15:0]  alloc_len;
  logic         last_valid;
  logic         last_rx_error;
  logic         last_length_error;
  logic         ctx_available;
  logic         wb_valid;
  logic [7:0]   wb_conn;
  logic [127:0] wb_data;
  logic         wb_taken;
  logic         cfgw_valid;
  logic [7:0]   cfgw_conn;
  logic         seed_tx_ce;
  logic         seed_tx_we;
  logic [7:0]   seed_tx_addr;
  logic [63:0]  seed_tx_wdata;
  logic         seed_rx_ce;
  logic         seed_rx_we;
  logic [7:0]   seed_rx_addr;
  logic [63:0]  seed_rx_wdata;
  logic         window_ce;
  logic         window_we;
  logic [7:0]   window_addr;
  logic [127:0] window_wdata;

  always #5 clk = ~clk;

  pgv_front dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_last           (rx_last),
    .rx_error          (rx_error),
    .rx_conn           (rx_conn),
    .rx_seq            (rx_seq),
    .rx_len            (rx_len),
    .txd_valid         (txd_valid),
    .txd_ready         (txd_ready),
    .txd_conn          (txd_conn),
    .txd_seq           (txd_seq),
    .txd_len           (txd_len),
    .txp_valid         (txp_valid),
    .txp_ready         (1'b1),
    .txp_data          (txp_data),
    .txp_keep          (txp_keep),
    .txp_first         (txp_first),
    .txp_last          (txp_last),
    .txp_csum          (txp_csum),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_op            (cfg_op),
    .cfg_conn          (cfg_conn),
    .cfg_data          (cfg_data),
    .alloc_valid       (alloc_valid),
    .alloc_conn        (alloc_conn),
    .alloc_seq         (alloc_seq),
    .alloc_len         (alloc_len),
    .last_valid        (last_valid),
    .last_rx_error     (last_rx_error),
    .last_length_error (last_length_error),
    .ctx_available     (ctx_available),
    .wb_valid          (wb_valid),
    .wb_conn           (wb_conn),
    .wb_data           (wb_data),
    .wb_taken          (wb_taken),
    .cfgw_valid        (cfgw_valid),
    .cfgw_conn         (cfgw_conn),
    .ver_valid         (),
    .ver_key           (),
    .ver_index         (),
    .beat_valid        (),
    .beat_first        (),
    .beat_last         (),
    .beat_shift        (),
    .beat_count        (),
    .beat_data         (),
    .gen_enable        (),
    .gen_valid         (),
    .gen_key           (),
    .gen_block         (),
    .gen_words         (128'h0),
    .tx_sum_valid      (),
    .tx_sum_first      (),
    .tx_sum_swap       (),
    .tx_sum_mask       (),
    .tx_sum_next       (16'h0),
    .seed_tx_ce        (seed_tx_ce),
    .seed_tx_we        (seed_tx_we),
    .seed_tx_addr      (seed_tx_addr),
    .seed_tx_wdata     (seed_tx_wdata),
    .seed_tx_rdata     (64'h0),
    .seed_rx_ce        (seed_rx_ce),
    .seed_rx_we        (seed_rx_we),
    .seed_rx_addr      (seed_rx_addr),
    .seed_rx_wdata     (seed_rx_wdata),
    .seed_rx_rdata     (64'h0),
    .window_ce         (window_ce),
    .window_we         (window_we),
    .window_addr       (window_addr),
    .window_wdata      (window_wdata)
  );

  int     cycle;
  bit     traffic_on;
  int     errors_slot;
  int     errors_signal;
  int     errors_ready;
  int     segments_started;
  int     lasts_seen;
  int     writebacks_taken;
  int     configs_applied;
  bit     clear_window [256];
  bit     clear_seed_rx [256];
  bit     clear_seed_tx [256];

  // Model of the segment state and the work due in the current cycle
  bit     in_segment;
  int     beats_in_segment;
  logic [15:0] segment_len;
  bit     expect_read;
  logic [7:0] read_conn;
  bit     expect_alloc;
  bit     header_held;
  bit     request_seen;
  logic [31:0] expect_seq;
  logic [15:0] expect_len;
  bit     expect_last;
  logic   expect_error;
  logic   expect_length_error;
  bit     expect_tx_read;
  logic [7:0] tx_read_conn;
  bit     rx_taken;
  bit     txd_taken;
  bit     cfg_taken;
  bit     wb_was_taken;
  bit     one_beat_taken;
  write_t seed_rx_due [$];
  write_t seed_tx_due [$];
  write_t window_due [$];

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic report(input string name, input bit ok);
    if (ok) $display("PASS %s", name);
    else $display("FAIL %s", name);
  endtask

  task automatic slot_error(input string text);
    errors_slot++;
    if (errors_slot < 10) $display("cycle %0d: %s", cycle, text);
  endtask

  // Drive random beats, descriptors, requests and write-backs at the falling edge
  initial begin
    rx_valid = 1'b0;
    txd_valid = 1'b0;
    cfg_valid = 1'b0;
    wb_valid = 1'b0;
    ctx_available = 1'b0;
    forever begin
      @(negedge clk);
      if (rx_taken) rx_valid = 1'b0;
      if (txd_taken) txd_valid = 1'b0;
      if (cfg_taken) cfg_valid = 1'b0;
      if (wb_was_taken) wb_valid = 1'b0;
      ctx_available = $urandom_range(99) < 85;
      if (traffic_on && !rx_valid && $urandom_range(99) < 70) begin
        int choice;
        choice = $urandom_range(99);
        rx_valid = 1'b1;
        rx_data = {$urandom, $urandom, $urandom, $urandom};
        rx_first = (choice < 50) || (choice >= 95);
        rx_last = $urandom_range(99) < 40;
        rx_error = $urandom_range(99) < 10;
        rx_conn = 8'($urandom);
        rx_seq = $urandom;
        rx_len = 16'($urandom_range(70));
      end
      if (traffic_on && !txd_valid && $urandom_range(99) < 30) begin
        txd_valid = 1'b1;
        txd_conn = 8'($urandom);
        txd_seq = $urandom;
        txd_len = 16'($urandom_range(100));
      end
      if (traffic_on && !cfg_valid && $urandom_range(99) < 20) begin
        cfg_valid = 1'b1;
        cfg_op = 2'($urandom);
        cfg_conn = 8'($urandom);
        cfg_data = {$urandom, $urandom};
      end
      if (traffic_on && !wb_valid && $urandom_range(99) < 40) begin
        wb_valid = 1'b1;
        wb_conn = 8'($urandom);
        wb_data = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Check the cycle that the rising edges before and after enclose, just after the drivers
  initial begin
    forever begin
      @(negedge clk);
      #2;
      if (rst_n) check_cycle();
    end
  end

  task automatic check_cycle();
    bit clearing;
    clearing = dut.clearing;

    // Sweep every address during the clearing
    if (clearing) begin
      if (!(window_ce && window_we && window_wdata == 0 && seed_rx_ce && seed_rx_we && seed_rx_wdata == 0
            && seed_tx_ce && seed_tx_we && seed_tx_wdata == 0)) begin
        slot_error("clearing slot missed");
      end
      clear_window[window_addr] = 1'b1;
      clear_seed_rx[seed_rx_addr] = 1'b1;
      clear_seed_tx[seed_tx_addr] = 1'b1;
      if (rx_ready || txd_ready || cfg_ready) errors_ready++;
    end

    // Hold rx_ready low without a free context and after a one-beat segment
    if (rx_ready && (!ctx_available || one_beat_taken)) errors_ready++;

    // Apply a configuration request in free slots from the cycle it is first offered, before it is taken
    if (cfg_valid && !request_seen && !clearing) begin
      request_seen = 1'b1;
      if (cfg_op == 2'd0) begin
        seed_rx_due.push_back('{conn: cfg_conn, data: {64'h0, cfg_data}});
        seed_tx_due.push_back('{conn: cfg_conn, data: {64'h0, cfg_data}});
      end else if (cfg_op == 2'd1) begin
        window_due.push_back('{conn: cfg_conn, data: {96'h0, cfg_data[31:0]}});
      end
    end
    if (cfg_valid && cfg_ready && (window_due.size() != 0 || seed_rx_due.size() != 0 || seed_tx_due.size() != 0)) begin
      slot_error("configuration request taken before its writes");
    end

    // Read the RX copy and both window macros for a segment start
    if (expect_read) begin
      if (!(window_ce && !window_we && window_addr == read_conn && seed_rx_ce && !seed_rx_we && seed_rx_addr == read_conn)) begin
        slot_error("RX read slot missed");
      end
    end else if (!clearing) begin
      // Write the window: a configuration write first, then a write-back
      if (window_due.size() != 0) begin
        if (!(window_ce && window_we && window_addr == window_due[0].conn && window_wdata == window_due[0].data
              && cfgw_valid && cfgw_conn == window_due[0].conn && !wb_taken)) begin
          slot_error("window configuration write missed");
        end else begin
          void'(window_due.pop_front());
          configs_applied++;
        end
      end else if (wb_valid) begin
        if (!(window_ce && window_we && window_addr == wb_conn && window_wdata == wb_data && wb_taken && !cfgw_valid)) begin
          slot_error("write-back missed");
        end
      end else if (window_ce || wb_taken || cfgw_valid) begin
        slot_error("window used without a request");
      end
      if (seed_rx_due.size() != 0) begin
        if (!(seed_rx_ce && seed_rx_we && seed_rx_addr == seed_rx_due[0].conn && seed_rx_wdata == seed_rx_due[0].data[63:0])) begin
          slot_error("RX seed write missed");
        end else begin
          void'(seed_rx_due.pop_front());
          configs_applied++;
        end
      end else if (seed_rx_ce) begin
        slot_error("RX seed copy used without a request");
      end
    end
    if (expect_read && (wb_taken || cfgw_valid)) slot_error("window write beside the RX read");

    // Read the TX copy in the cycle after a descriptor, and write seeds in the other cycles
    if (expect_tx_read) begin
      if (!(seed_tx_ce && !seed_tx_we && seed_tx_addr == tx_read_conn)) slot_error("TX read slot missed");
    end else if (!clearing) begin
      if (seed_tx_due.size() != 0) begin
        if (!(seed_tx_ce && seed_tx_we && seed_tx_addr == seed_tx_due[0].conn && seed_tx_wdata == seed_tx_due[0].data[63:0])) begin
          slot_error("TX seed write missed");
        end else begin
          void'(seed_tx_due.pop_front());
          configs_applied++;
        end
      end else if (seed_tx_ce) begin
        slot_error("TX seed copy used without a request");
      end
    end

    // Signal allocations and last beats to the window tracker
    if (alloc_valid !== expect_alloc) begin
      errors_signal++;
      $display("cycle %0d: alloc_valid %b, expected %b", cycle, alloc_valid, expect_alloc);
    end else if (expect_alloc && (alloc_conn !== read_conn || alloc_seq !== expect_seq || alloc_len !== expect_len)) begin
      errors_signal++;
    end

    // The window tracker reads the header again in the cycle after the allocation
    if (header_held && (alloc_conn !== read_conn || alloc_seq !== expect_seq || alloc_len !== expect_len)) begin
      errors_signal++;
      $display("cycle %0d: segment header changed in the cycle after its allocation", cycle);
    end
    header_held = expect_alloc;
    if (last_valid !== expect_last) begin
      errors_signal++;
      $display("cycle %0d: last_valid %b, expected %b", cycle, last_valid, expect_last);
    end else if (expect_last && (last_rx_error !== expect_error || last_length_error !== expect_length_error)) begin
      errors_signal++;
      $display("cycle %0d: last flags %b %b, expected %b %b", cycle, last_rx_error, last_length_error,
               expect_error, expect_length_error);
    end
    if (alloc_valid) segments_started++;
    if (last_valid) lasts_seen++;
    if (wb_taken) writebacks_taken++;

    // Take this cycle's transfers into the model for the next cycle
    rx_taken = rx_valid && rx_ready;
    txd_taken = txd_valid && txd_ready;
    cfg_taken = cfg_valid && cfg_ready;
    wb_was_taken = wb_valid && wb_taken;
    expect_read = 1'b0;
    expect_alloc = 1'b0;
    expect_last = 1'b0;
    expect_tx_read = txd_taken;
    tx_read_conn = txd_conn;
    one_beat_taken = rx_taken && rx_first && rx_last;
    if (rx_taken) begin
      if (!in_segment && rx_first) begin
        in_segment = 1'b1;
        beats_in_segment = 0;
        segment_len = rx_len;
        expect_read = 1'b1;
        expect_alloc = 1'b1;
        read_conn = rx_conn;
        expect_seq = rx_seq;
        expect_len = rx_len;
      end
      if (in_segment) begin
        int expected_beats;
        beats_in_segment++;
        expected_beats = (segment_len == 0) ? 1 : (segment_len + 15) / 16;
        if (rx_last) begin
          in_segment = 1'b0;
          expect_last = 1'b1;
          expect_error = rx_error;
          expect_length_error = beats_in_segment != expected_beats;
        end
      end
    end
    if (cfg_taken) begin
      request_seen = 1'b0;
    end
  endtask

  initial begin
    bit all_cleared;

    cycle = 0;
    traffic_on = 1'b0;
    in_segment = 1'b0;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    all_cleared = 1'b1;
    for (int address = 0; address < 256; address++) begin
      if (!clear_window[address] || !clear_seed_rx[address] || !clear_seed_tx[address]) all_cleared = 1'b0;
    end
    report("clearing_sweeps_every_address", all_cleared && errors_slot == 0);
    report("ready_low_while_clearing", errors_ready == 0);

    traffic_on = 1'b1;
    repeat (20000) @(negedge clk);
    traffic_on = 1'b0;
    repeat (50) @(negedge clk);

    $display("segments %0d, last beats %0d, write-backs %0d, configuration writes %0d",
             segments_started, lasts_seen, writebacks_taken, configs_applied);
    report("macro_slot_priority", errors_slot == 0 && writebacks_taken > 1000 && configs_applied > 500);
    report("requests_all_applied", window_due.size() == 0 && seed_rx_due.size() == 0 && seed_tx_due.size() == 0);
    report("alloc_and_last_signalling", errors_signal == 0 && segments_started > 1000 && lasts_seen > 1000);
    report("rx_ready_rules", errors_ready == 0);

    $display("DONE");
    $finish;
  end

endmodule
