// Ecru-PGV block testbench

`timescale 1ns/1ps

module ecru_pgv_tb;

  import pgv_tb_pkg::*;

  localparam int CORE_GRACE = 16;
  localparam int RESET_REACH = 4;
  localparam int FABRIC_GRACE = 6;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_WITHIN = 300;
  localparam int RX_LATENCY = 8;
  localparam int TX_FIRST_WITHIN = 12;
  localparam int SETTLE_CYCLES = 64;
  localparam int MOST_OUTSTANDING = 20;
  localparam int AHB_WAIT_LIMIT = 3000;
  localparam int RELEASE_EDGES = 3;
  localparam logic [31:0] ID_VALUE = 32'h5047_5631;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Clocks and resets

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real core_period;
  longint core_period_ps;
  longint core_cycle;
  longint fabric_cycle;

  // Design ports

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  logic         rx_valid [PORTS];
  logic         rx_ready [PORTS];
  logic [127:0] rx_data [PORTS];
  logic         rx_first [PORTS];
  logic         rx_last [PORTS];
  logic         rx_error [PORTS];
  logic [7:0]   rx_conn [PORTS];
  logic [31:0]  rx_seq [PORTS];
  logic [15:0]  rx_len [PORTS];
  logic         txd_valid [PORTS];
  logic         txd_ready [PORTS];
  logic [7:0]   txd_conn [PORTS];
  logic [31:0]  txd_seq [PORTS];
  logic [15:0]  txd_len [PORTS];
  logic         txp_valid [PORTS];
  logic         txp_ready [PORTS];
  logic [127:0] txp_data [PORTS];
  logic [15:0]  txp_keep [PORTS];
  logic         txp_first [PORTS];
  logic         txp_last [PORTS];
  logic [15:0]  txp_csum [PORTS];
  logic         vrd_valid [PORTS];
  logic         vrd_ready [PORTS];
  logic [7:0]   vrd_conn [PORTS];
  logic [31:0]  vrd_seq [PORTS];
  logic [15:0]  vrd_len [PORTS];
  logic [15:0]  vrd_new [PORTS];
  logic [15:0]  vrd_retx [PORTS];
  logic [2:0]   vrd_status [PORTS];
  logic         vrd_mismatch [PORTS];
  logic [15:0]  vrd_offset [PORTS];
  logic [15:0]  vrd_csum [PORTS];
  logic [15:0]  scan_in_port [PORTS];
  logic [15:0]  scan_out_port [PORTS];

  assign ahb_hready = ahb_hreadyout;

  ecru_pgv dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rx_p0_valid       (rx_valid[0]),
    .rx_p0_ready       (rx_ready[0]),
    .rx_p0_data        (rx_data[0]),
    .rx_p0_first       (rx_first[0]),
    .rx_p0_last        (rx_last[0]),
    .rx_p0_error       (rx_error[0]),
    .rx_p0_conn        (rx_conn[0]),
    .rx_p0_seq         (rx_seq[0]),
    .rx_p0_len         (rx_len[0]),
    .txd_p0_valid      (txd_valid[0]),
    .txd_p0_ready      (txd_ready[0]),
    .txd_p0_conn       (txd_conn[0]),
    .txd_p0_seq        (txd_seq[0]),
    .txd_p0_len        (txd_len[0]),
    .txp_p0_valid      (txp_valid[0]),
    .txp_p0_ready      (txp_ready[0]),
    .txp_p0_data       (txp_data[0]),
    .txp_p0_keep       (txp_keep[0]),
    .txp_p0_first      (txp_first[0]),
    .txp_p0_last       (txp_last[0]),
    .txp_p0_csum       (txp_csum[0]),
    .vrd_p0_valid      (vrd_valid[0]),
    .vrd_p0_ready      (vrd_ready[0]),
    .vrd_p0_conn       (vrd_conn[0]),
    .vrd_p0_seq        (vrd_seq[0]),
    .vrd_p0_len        (vrd_len[0]),
    .vrd_p0_new        (vrd_new[0]),
    .vrd_p0_retx       (vrd_retx[0]),
    .vrd_p0_status     (vrd_status[0]),
    .vrd_p0_mismatch   (vrd_mismatch[0]),
    .vrd_p0_offset     (vrd_offset[0]),
    .vrd_p0_csum       (vrd_csum[0]),
    .scan_p0_in        (scan_in_port[0]),
    .scan_p0_out       (scan_out_port[0]),
    .rx_p1_valid       (rx_valid[1]),
    .rx_p1_ready       (rx_ready[1]),
    .rx_p1_data        (rx_data[1]),
    .rx_p1_first       (rx_first[1]),
    .rx_p1_last        (rx_last[1]),
    .rx_p1_error       (rx_error[1]),
    .rx_p1_conn        (rx_conn[1]),
    .rx_p1_seq         (rx_seq[1]),
    .rx_p1_len         (rx_len[1]),
    .txd_p1_valid      (txd_valid[1]),
    .txd_p1_ready      (txd_ready[1]),
    .txd_p1_conn       (txd_conn[1]),
    .txd_p1_seq        (txd_seq[1]),
    .txd_p1_len        (txd_len[1]),
    .txp_p1_valid      (txp_valid[1]),
    .txp_p1_ready      (txp_ready[1]),
    .txp_p1_data       (txp_data[1]),
    .txp_p1_keep       (txp_keep[1]),
    .txp_p1_first      (txp_first[1]),
    .txp_p1_last       (txp_last[1]),
    .txp_p1_csum       (txp_csum[1]),
    .vrd_p1_valid      (vrd_valid[1]),
    .vrd_p1_ready      (vrd_ready[1]),
    .vrd_p1_conn       (vrd_conn[1]),
    .vrd_p1_seq        (vrd_seq[1]),
    .vrd_p1_len        (vrd_len[1]),
    .vrd_p1_new        (vrd_new[1]),
    .vrd_p1_retx       (vrd_retx[1]),
    .vrd_p1_status     (vrd_status[1]),
    .vrd_p1_mismatch   (vrd_mismatch[1]),
    .vrd_p1_offset     (vrd_offset[1]),
    .vrd_p1_csum       (vrd_csum[1]),
    .scan_p1_in        (scan_in_port[1]),
    .scan_p1_out       (scan_out_port[1]),
    .rx_p2_valid       (rx_valid[2]),
    .rx_p2_ready       (rx_ready[2]),
    .rx_p2_data        (rx_data[2]),
    .rx_p2_first       (rx_first[2]),
    .rx_p2_last        (rx_last[2]),
    .rx_p2_error       (rx_error[2]),
    .rx_p2_conn        (rx_conn[2]),
    .rx_p2_seq         (rx_seq[2]),
    .rx_p2_len         (rx_len[2]),
    .txd_p2_valid      (txd_valid[2]),
    .txd_p2_ready      (txd_ready[2]),
    .txd_p2_conn       (txd_conn[2]),
    .txd_p2_seq        (txd_seq[2]),
    .txd_p2_len        (txd_len[2]),
    .txp_p2_valid      (txp_valid[2]),
    .txp_p2_ready      (txp_ready[2]),
    .txp_p2_data       (txp_data[2]),
    .txp_p2_keep       (txp_keep[2]),
    .txp_p2_first      (txp_first[2]),
    .txp_p2_last       (txp_last[2]),
    .txp_p2_csum       (txp_csum[2]),
    .vrd_p2_valid      (vrd_valid[2]),
    .vrd_p2_ready      (vrd_ready[2]),
    .vrd_p2_conn       (vrd_conn[2]),
    .vrd_p2_seq        (vrd_seq[2]),
    .vrd_p2_len        (vrd_len[2]),
    .vrd_p2_new        (vrd_new[2]),
    .vrd_p2_retx       (vrd_retx[2]),
    .vrd_p2_status     (vrd_status[2]),
    .vrd_p2_mismatch   (vrd_mismatch[2]),
    .vrd_p2_offset     (vrd_offset[2]),
    .vrd_p2_csum       (vrd_csum[2]),
    .scan_p2_in        (scan_in_port[2]),
    .scan_p2_out       (scan_out_port[2]),
    .rx_p3_valid       (rx_valid[3]),
    .rx_p3_ready       (rx_ready[3]),
    .rx_p3_data        (rx_data[3]),
    .rx_p3_first       (rx_first[3]),
    .rx_p3_last        (rx_last[3]),
    .rx_p3_error       (rx_error[3]),
    .rx_p3_conn        (rx_conn[3]),
    .rx_p3_seq         (rx_seq[3]),
    .rx_p3_len         (rx_len[3]),
    .txd_p3_valid      (txd_valid[3]),
    .txd_p3_ready      (txd_ready[3]),
    .txd_p3_conn       (txd_conn[3]),
    .txd_p3_seq        (txd_seq[3]),
    .txd_p3_len        (txd_len[3]),
    .txp_p3_valid      (txp_valid[3]),
    .txp_p3_ready      (txp_ready[3]),
    .txp_p3_data       (txp_data[3]),
    .txp_p3_keep       (txp_keep[3]),
    .txp_p3_first      (txp_first[3]),
    .txp_p3_last       (txp_last[3]),
    .txp_p3_csum       (txp_csum[3]),
    .vrd_p3_valid      (vrd_valid[3]),
    .vrd_p3_ready      (vrd_ready[3]),
    .vrd_p3_conn       (vrd_conn[3]),
    .vrd_p3_seq        (vrd_seq[3]),
    .vrd_p3_len        (vrd_len[3]),
    .vrd_p3_new        (vrd_new[3]),
    .vrd_p3_retx       (vrd_retx[3]),
    .vrd_p3_status     (vrd_status[3]),
    .vrd_p3_mismatch   (vrd_mismatch[3]),
    .vrd_p3_offset     (vrd_offset[3]),
    .vrd_p3_csum       (vrd_csum[3]),
    .scan_p3_in        (scan_in_port[3]),
    .scan_p3_out       (scan_out_port[3])
  );

  // Run control and reporting

  string  test_name;
  int     run_seed;
  int     errors;
  int     error_limit;
  bit     verbose;
  bit     finished;
  Random  test_random;
  Random  port_random [PORTS];
  Random  sink_random;
  Random  ahb_random;

  // Take the time through a variable, because the simulator rounds $realtime to whole units inside a product
  function automatic longint now_ps();
    real time_ns;
    time_ns = $realtime;
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void phase(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // Models of the design's state

  typedef struct packed {
    logic [63:0] seed;
    longint      issue_ps;
    longint      complete_ps;
  } seed_entry_t;

  typedef struct packed {
    window_t state;
    int      landed;
  } window_candidate_t;

  typedef struct packed {
    bit          valid;
    logic [31:0] inorder_edge;
    longint      issue_ps;
    longint      complete_ps;
  } window_write_t;

  typedef struct packed {
    longint       time_ps;
    logic [127:0] value;
  } counter_entry_t;

  seed_entry_t       seed_log [PORTS][CONNS][$];
  window_candidate_t window_candidates [PORTS][CONNS][$];
  window_write_t     window_pending [PORTS][CONNS][$];
  logic [127:0]      counter_value [PORTS][CONNS];
  counter_entry_t    counter_log [PORTS][CONNS][$];
  bit                counter_touched [PORTS][CONNS];
  logic [63:0]       rx_seed_used [PORTS][CONNS];
  logic [63:0]       tx_seed_used [PORTS][CONNS];
  logic [127:0]      holding_value;
  bit                holding_known;
  logic [127:0]      clear_holding_value;
  bit                clear_holding_known;
  logic [127:0]      records_total [PORTS][CONNS];
  logic [127:0]      cleared_total [PORTS][CONNS];
  int                core_epoch;
  int                fabric_epoch;

  function automatic void reset_core_models();
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CONNS; c++) begin
        seed_log[p][c].delete();
        seed_log[p][c].push_back('{seed: 64'h0, issue_ps: 0, complete_ps: 0});
        window_candidates[p][c].delete();
        window_candidates[p][c].push_back('{state: window_empty(32'h0), landed: 0});
        window_pending[p][c].delete();
        counter_value[p][c] = '0;
        counter_log[p][c].delete();
        counter_log[p][c].push_back('{time_ps: now_ps(), value: 128'h0});
        counter_touched[p][c] = 0;
        records_total[p][c] = '0;
        cleared_total[p][c] = '0;
        rx_seed_used[p][c] = 64'h0;
        tx_seed_used[p][c] = 64'h0;
      end
    end
  endfunction

  // Seed the bench believes the design uses for new traffic
  function automatic logic [63:0] traffic_seed(int p, int c);
    return seed_log[p][c][seed_log[p][c].size() - 1].seed;
  endfunction

  function automatic window_t traffic_window(int p, int c);
    if (window_pending[p][c].size() > 0) return window_empty(window_pending[p][c][window_pending[p][c].size() - 1].inorder_edge);
    return window_candidates[p][c][window_candidates[p][c].size() - 1].state;
  endfunction

  // Seeds a segment or descriptor accepted at time_ps may use
  function automatic void seed_choices(int p, int c, longint time_ps, output logic [63:0] choices [$]);
    longint settle;
    bit allowed;
    settle = SETTLE_CYCLES * core_period_ps;
    choices.delete();
    for (int index = 0; index < seed_log[p][c].size(); index++) begin
      allowed = index == 0 || seed_log[p][c][index].issue_ps <= time_ps;
      for (int later = index + 1; later < seed_log[p][c].size(); later++) begin
        if (seed_log[p][c][later].complete_ps != NEVER && time_ps >= seed_log[p][c][later].complete_ps + settle) allowed = 0;
      end
      if (allowed) choices.push_back(seed_log[p][c][index].seed);
    end
  endfunction

  function automatic void seed_log_add(int p, int c, logic [63:0] seed, longint issue_ps, longint complete_ps);
    seed_log[p][c].push_back('{seed: seed, issue_ps: issue_ps, complete_ps: complete_ps});
    while (seed_log[p][c].size() > 6) void'(seed_log[p][c].pop_front());
  endfunction

  function automatic logic [127:0] counter_add(logic [127:0] value, verdict_t verdict);
    logic [47:0] new_total;
    logic [31:0] retx_total;
    logic [23:0] segments;
    logic [7:0]  mismatches;
    logic [7:0]  dead;
    logic [7:0]  lost;
    new_total = value[47:0] + {32'h0, verdict.new_bytes};
    retx_total = value[79:48] + {16'h0, verdict.retx_bytes};
    segments = value[103:80] + 24'd1;
    mismatches = value[111:104];
    dead = value[119:112];
    lost = value[127:120];
    if (verdict.mismatch && mismatches != 8'hff) mismatches++;
    if (verdict.status[1:0] != 0 && dead != 8'hff) dead++;
    if (verdict.status[2] && lost != 8'hff) lost++;
    return {lost, dead, mismatches, segments, retx_total, new_total};
  endfunction

  // A counter read must return the running total after some verdict that left between
  // SETTLE_CYCLES before its address phase and its completion.
  function automatic bit counter_snapshot_ok(int p, int c, logic [127:0] value, longint address_ps, longint done_ps);
    longint settle;
    int oldest;
    settle = SETTLE_CYCLES * core_period_ps;
    oldest = 0;
    for (int index = 0; index < counter_log[p][c].size(); index++) begin
      if (counter_log[p][c][index].time_ps <= address_ps - settle) oldest = index;
    end
    for (int index = oldest; index < counter_log[p][c].size(); index++) begin
      if (counter_log[p][c][index].time_ps > done_ps) break;
      if (counter_log[p][c][index].value == value) return 1;
    end
    return 0;
  endfunction

  // Vector checks of the bench's own functions

  string vector_folder;

  function automatic int count_vector_lines(string path);
    int handle;
    int count;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    count = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() >= 2 && line.substr(0, 1) != "//" && line[0] != "\n" && line[0] != " ") count++;
    end
    $fclose(handle);
    return count;
  endfunction

  logic [127:0] content_vectors [256];
  logic [255:0] csum_vectors [128];
  logic [511:0] window_vectors [512];

  task automatic check_vectors();
    int lines;
    int bad;
    window_t state_before;
    window_t expected_after;
    window_result_t result;
    string path;

    // Worked examples of the specification
    if (content_word(64'h0123456789abcdef, 32'h0) != 32'h28e04055 ||
        content_word(64'h0123456789abcdef, 32'h1) != 32'h125d6cec ||
        content_word(64'h0123456789abcdef, 32'h3fffffff) != 32'h28366202) begin
      fail("content function disagrees with the specification's examples");
    end

    // Content words
    path = {vector_folder, "/content_vectors.hex"};
    lines = count_vector_lines(path);
    if (lines != 256) fail($sformatf("%s holds %0d entries, expected 256", path, lines));
    else begin
      $readmemh(path, content_vectors);
      bad = 0;
      for (int index = 0; index < 256; index++) begin
        if (content_word(content_vectors[index][127:64], content_vectors[index][63:32]) !== content_vectors[index][31:0]) begin
          bad++;
          if (bad <= 3) fail($sformatf("content vector %0d: seed %h index %h gives %h, vector %h", index, content_vectors[index][127:64],
                                       content_vectors[index][63:32], content_word(content_vectors[index][127:64], content_vectors[index][63:32]),
                                       content_vectors[index][31:0]));
        end
      end
      phase($sformatf("vectors: 256 content words checked, %0d wrong", bad));
    end

    // Checksums
    path = {vector_folder, "/csum_vectors.hex"};
    lines = count_vector_lines(path);
    if (lines != 128) fail($sformatf("%s holds %0d entries, expected 128", path, lines));
    else begin
      $readmemh(path, csum_vectors);
      bad = 0;
      for (int index = 0; index < 128; index++) begin
        logic [15:0] sum;
        sum = content_checksum(csum_vectors[index][255:192], csum_vectors[index][191:160], int'(csum_vectors[index][159:144]));
        if (sum !== csum_vectors[index][143:128] || csum_vectors[index][127:0] !== 128'h0) begin
          bad++;
          if (bad <= 3) fail($sformatf("checksum vector %0d: seed %h seq %h len %0d gives %h, vector %h", index, csum_vectors[index][255:192],
                                       csum_vectors[index][191:160], csum_vectors[index][159:144], sum, csum_vectors[index][143:128]));
        end
      end
      phase($sformatf("vectors: 128 checksums checked, %0d wrong", bad));
    end

    // Window updates
    path = {vector_folder, "/window_vectors.hex"};
    lines = count_vector_lines(path);
    if (lines != 512) fail($sformatf("%s holds %0d entries, expected 512", path, lines));
    else begin
      $readmemh(path, window_vectors);
      bad = 0;
      for (int index = 0; index < 512; index++) begin
        logic [511:0] vector;
        vector = window_vectors[index];
        state_before = vector[511:352];
        expected_after = vector[287:128];
        result = window_apply(state_before, vector[351:320], vector[319:304]);
        if (result.state !== expected_after || result.new_bytes !== vector[127:112] || result.retx_bytes !== vector[111:96] ||
            {31'h0, result.not_recorded} !== vector[95:64] || vector[303:288] !== 16'h0 || vector[63:0] !== 64'h0) begin
          bad++;
          if (bad <= 3) fail($sformatf("window vector %0d: %s s %h len %0d gives %s new %0d retx %0d lost %0d, vector %s new %0d retx %0d lost %0d",
                                       index, window_text(state_before), vector[351:320], vector[319:304], window_text(result.state),
                                       result.new_bytes, result.retx_bytes, result.not_recorded, window_text(expected_after),
                                       vector[127:112], vector[111:96], vector[95:64]));
        end
      end
      phase($sformatf("vectors: 512 window updates checked, %0d wrong", bad));
    end
  endtask

  // Stimulus plans

  typedef struct packed {
    logic [127:0] data;
    logic         first;
    logic         last;
    logic         error;
    logic [7:0]   conn;
    logic [31:0]  seq;
    logic [15:0]  len;
    logic [15:0]  gap;
  } rx_beat_t;

  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] gap;
  } tx_plan_t;

  rx_beat_t rx_plan [PORTS][$];
  tx_plan_t tx_plan [PORTS][$];
  int       rx_gap_done [PORTS];
  int       tx_gap_done [PORTS];
  bit       rx_plan_single [PORTS];
  bit       idle_noise;
  int       txp_ready_percent [PORTS];
  int       vrd_ready_percent [PORTS];

  // Scoreboard state

  RxSegment    rx_expect [PORTS][$];
  RxSegment    rx_current [PORTS];
  TxDescriptor tx_expect [PORTS][$];
  bit          rx_in_segment [PORTS];
  longint      rx_start_edge [PORTS];
  longint      rx_single_edge [PORTS];
  longint      rx_dropped [PORTS];
  bit          vrd_was_valid [PORTS];
  bit          vrd_was_taken [PORTS];
  verdict_t    vrd_was [PORTS];
  longint      vrd_shown_edge [PORTS];
  longint      vrd_last_taken_edge [PORTS];
  bit          txp_was_valid [PORTS];
  bit          txp_was_taken [PORTS];
  logic [179:0] txp_was [PORTS];
  longint      txp_ready_low_edge [PORTS];
  bit          latency_exact;
  int          worst_rx_latency;
  int          worst_tx_first;
  longint      verdicts_checked;
  longint      beats_checked;
  longint      descriptors_checked;

  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] csum;
  } loop_check_t;

  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] new_bytes;
    logic [15:0] retx_bytes;
    logic [2:0]  status;
  } pinned_t;

  pinned_t pinned [PORTS][$];

  loop_check_t loop_expect [PORTS][$];
  bit          loopback [PORTS];
  logic [7:0]  loop_bytes [PORTS][$];
  int          loop_checked;

  // Throughput measurement
  bit     measure;
  longint rx_valid_cycles [PORTS];
  longint rx_taken_beats [PORTS];
  longint tx_beats_seen [PORTS];
  longint tx_first_beat_edge [PORTS];
  longint tx_last_stream_edge [PORTS];
  longint rx_stall_cycles [PORTS];

  // Reset tracking
  longint core_low_edge;
  longint core_release_edge;
  bit     core_flushed;
  bit     port_quiet [PORTS];
  longint ready_block_until;
  longint ready_due_edge;
  bit     rx_ready_seen [PORTS];
  bit     txd_ready_seen [PORTS];
  bit     port_judged [PORTS];
  bit     known_fabric;
  longint fabric_low_edge;
  longint fabric_release_edge;
  bit     background_stop;
  bit     background_running;
  bit     traffic_hold;
  longint core_release_plan;

  // Segment building

  function automatic void queue_segment(int p, logic [7:0] conn, logic [31:0] seq, int len, int gap = 0, int corrupt = -1,
                                        bit error = 0, int beat_delta = 0, int inner_gap = 0, bit keep_gap = 0,
                                        bit use_seed = 0, logic [63:0] seed = 64'h0);
    int beats;
    rx_beat_t beat;
    logic [63:0] content_seed;
    Random random;
    random = port_random[p];
    content_seed = use_seed ? seed : traffic_seed(p, conn);
    beats = rx_beats(len) + beat_delta;
    if (beats < 1) beats = 1;
    if (rx_plan_single[p] && !keep_gap && gap < 1) gap = 1;
    for (int index = 0; index < beats; index++) begin
      beat.data = {random.next(), random.next(), random.next(), random.next()};
      for (int lane = 0; lane < 16; lane++) begin
        int offset;
        offset = 16 * index + lane;
        if (offset < len) begin
          beat.data[8 * lane +: 8] = content_byte(content_seed, seq + offset);
          if (offset == corrupt) beat.data[8 * lane +: 8] ^= 8'(random.range(1, 255));
        end
      end
      beat.first = index == 0;
      beat.last = index == beats - 1;
      beat.error = beat.last ? error : random.chance(20);
      if (index == 0) begin
        beat.conn = conn;
        beat.seq = seq;
        beat.len = 16'(len);
        beat.gap = 16'(gap);
      end else begin
        beat.conn = 8'(random.next());
        beat.seq = random.next();
        beat.len = 16'(random.next());
        beat.gap = 16'(inner_gap > 0 ? random.range(0, inner_gap) : 0);
      end
      rx_plan[p].push_back(beat);
    end
    rx_plan_single[p] = beats == 1;
  endfunction

  // Beats chosen by hand, for hunting and odd framing
  function automatic void queue_raw_beat(int p, logic [127:0] data, bit first, bit last, bit error, logic [7:0] conn,
                                         logic [31:0] seq, int len, int gap = 0);
    rx_beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.error = error;
    beat.conn = conn;
    beat.seq = seq;
    beat.len = 16'(len);
    beat.gap = 16'(gap);
    rx_plan[p].push_back(beat);
    rx_plan_single[p] = 0;
  endfunction

  function automatic void queue_descriptor(int p, logic [7:0] conn, logic [31:0] seq, int len, int gap = 0);
    tx_plan[p].push_back('{conn: conn, seq: seq, len: 16'(len), gap: 16'(gap)});
  endfunction

  // Verdict scoreboard

  function automatic void check_verdict(int p, verdict_t seen);
    RxSegment segment;
    verdict_t expected;
    logic [63:0] seeds [$];
    window_candidate_t candidates [$];
    window_candidate_t survivors [$];
    window_result_t result;
    window_write_t pending;
    bit dead;
    bit seed_match;
    bit window_match;
    int latency;
    longint settle;
    string head;

    settle = SETTLE_CYCLES * core_period_ps;
    if (rx_expect[p].size() == 0) begin
      fail($sformatf("port %0d: verdict conn %0d seq %h len %0d with no segment outstanding", p, seen.conn, seen.seq, seen.len));
      return;
    end
    segment = rx_expect[p].pop_front();
    verdicts_checked++;
    head = $sformatf("port %0d conn %0d seq %h len %0d", p, segment.conn, segment.seq, segment.len);

    if (seen.conn !== segment.conn || seen.seq !== segment.seq || seen.len !== segment.len) begin
      fail($sformatf("%s: verdict out of order, saw conn %0d seq %h len %0d", head, seen.conn, seen.seq, seen.len));
      return;
    end

    // Latency from the last beat, when nothing was queued ahead
    latency = int'(vrd_shown_edge[p] - segment.last_edge);
    if (latency < RX_LATENCY) fail($sformatf("%s: verdict %0d cycles after its last beat, before the pipeline allows", head, latency));
    if (vrd_last_taken_edge[p] <= segment.last_edge + RX_LATENCY && latency_exact) begin
      if (latency != RX_LATENCY) fail($sformatf("%s: RX latency %0d cycles with nothing queued ahead, expected %0d", head, latency, RX_LATENCY));
      if (latency > worst_rx_latency) worst_rx_latency = latency;
    end
    vrd_last_taken_edge[p] = core_cycle;

    // Loopback segments carry the checksum that TX gave their bytes
    if (loop_expect[p].size() > 0 && loop_expect[p][0].conn == segment.conn && loop_expect[p][0].seq == segment.seq) begin
      loop_check_t loop;
      loop = loop_expect[p].pop_front();
      loop_checked++;
      if (seen.csum !== loop.csum) fail($sformatf("%s: loopback vrd_csum %h differs from txp_csum %h", head, seen.csum, loop.csum));
    end

    expected = seen;
    dead = segment.rx_error || segment.length_error;
    if (dead) begin
      expected.new_bytes = 0;
      expected.retx_bytes = 0;
      expected.status = {1'b0, segment.length_error, segment.rx_error};
      expected.mismatch = 0;
      expected.offset = 0;
      expected.csum = 0;
      if (seen !== expected) begin
        fail($sformatf("%s: dead segment verdict new %0d retx %0d status %b mismatch %0d offset %0d csum %h, expected status %b and zeros",
                       head, seen.new_bytes, seen.retx_bytes, seen.status, seen.mismatch, seen.offset, seen.csum, expected.status));
      end
    end else begin
      expected.csum = checksum_bytes(segment.bytes);
      if (seen.csum !== expected.csum) fail($sformatf("%s: vrd_csum %h, expected %h", head, seen.csum, expected.csum));
      if (seen.status[1:0] !== 2'b00) fail($sformatf("%s: live segment has status %b", head, seen.status));

      // Content against every seed the segment may use
      seed_choices(p, segment.conn, segment.first_ps, seeds);
      seed_match = 0;
      foreach (seeds[index]) begin
        bit mismatch;
        int offset;
        mismatch = 0;
        offset = 0;
        for (int byte_index = 0; byte_index < segment.len; byte_index++) begin
          if (segment.bytes[byte_index] != content_byte(seeds[index], segment.seq + byte_index)) begin
            mismatch = 1;
            offset = byte_index;
            break;
          end
        end
        if (index == 0) begin
          expected.mismatch = mismatch;
          expected.offset = 16'(offset);
        end
        if (seen.mismatch === mismatch && seen.offset === 16'(offset)) begin
          seed_match = 1;
          rx_seed_used[p][segment.conn] = seeds[index];
        end
      end
      if (!seed_match) fail($sformatf("%s: vrd_mismatch %0d vrd_offset %0d, expected %0d %0d (seed %h of %0d allowed)", head, seen.mismatch,
                                      seen.offset, expected.mismatch, expected.offset, seeds[0], seeds.size()));

      // Window classification against every state the segment may see
      // A candidate's landed count says how many of the pending writes, oldest first, it has seen land
      candidates = window_candidates[p][segment.conn];
      for (int write = 0; write < window_pending[p][segment.conn].size(); write++) begin
        pending = window_pending[p][segment.conn][write];
        if (segment.first_ps >= pending.issue_ps) begin
          int count;
          bit have;
          count = candidates.size();
          have = 0;
          for (int index = 0; index < count; index++) begin
            if (candidates[index].landed <= write) have = 1;
          end
          if (have) candidates.push_back('{state: window_empty(pending.inorder_edge), landed: write + 1});
          if (pending.complete_ps != NEVER && segment.first_ps >= pending.complete_ps + settle) begin
            for (int index = candidates.size() - 1; index >= 0; index--) begin
              if (candidates[index].landed <= write) candidates.delete(index);
            end
          end
        end
      end
      window_match = 0;
      foreach (candidates[index]) begin
        result = window_apply(candidates[index].state, segment.seq, segment.len);
        if (index == 0) begin
          expected.new_bytes = result.new_bytes;
          expected.retx_bytes = result.retx_bytes;
          expected.status = {result.not_recorded, 2'b00};
        end
        if (seen.new_bytes === result.new_bytes && seen.retx_bytes === result.retx_bytes && seen.status[2] === result.not_recorded) begin
          bit known;
          known = 0;
          foreach (survivors[other]) if (survivors[other].state == result.state && survivors[other].landed == candidates[index].landed) known = 1;
          if (!known) survivors.push_back('{state: result.state, landed: candidates[index].landed});
          window_match = 1;
        end
      end
      if (!window_match) begin
        fail($sformatf("%s: vrd_new %0d vrd_retx %0d not-recorded %0d, expected %0d %0d %0d against %s (%0d states allowed)", head,
                       seen.new_bytes, seen.retx_bytes, seen.status[2], expected.new_bytes, expected.retx_bytes, expected.status[2],
                       window_text(candidates.size() > 0 ? candidates[0].state : window_empty(0)), candidates.size()));
      end else begin
        window_candidates[p][segment.conn] = survivors;

        // Retire writes that every candidate has seen land
        while (window_pending[p][segment.conn].size() > 0) begin
          bit all_landed;
          all_landed = 1;
          for (int index = 0; index < window_candidates[p][segment.conn].size(); index++) begin
            if (window_candidates[p][segment.conn][index].landed == 0) all_landed = 0;
          end
          if (!all_landed) break;
          void'(window_pending[p][segment.conn].pop_front());
          for (int index = 0; index < window_candidates[p][segment.conn].size(); index++) window_candidates[p][segment.conn][index].landed--;
        end
      end
    end

    // Cases written out in the specification's model records
    if (pinned[p].size() > 0 && pinned[p][0].conn == seen.conn && pinned[p][0].seq == seen.seq && pinned[p][0].len == seen.len) begin
      pinned_t want;
      want = pinned[p].pop_front();
      if (seen.new_bytes !== want.new_bytes || seen.retx_bytes !== want.retx_bytes || seen.status !== want.status) begin
        fail($sformatf("%s: vrd_new %0d vrd_retx %0d status %b, the case's record gives %0d %0d %b", head, seen.new_bytes, seen.retx_bytes,
                       seen.status, want.new_bytes, want.retx_bytes, want.status));
      end
    end

    // Statistics follow the verdicts
    counter_value[p][seen.conn] = counter_add(counter_value[p][seen.conn], seen);
    counter_log[p][seen.conn].push_back('{time_ps: now_ps(), value: counter_value[p][seen.conn]});
    while (counter_log[p][seen.conn].size() > 48) void'(counter_log[p][seen.conn].pop_front());
    counter_touched[p][seen.conn] = 1;
    records_total[p][seen.conn] = counter_add(records_total[p][seen.conn], seen);
    if (verbose) $display("[%0t] verdict %s new %0d retx %0d status %b mismatch %0d offset %0d latency %0d", $realtime, head,
                          seen.new_bytes, seen.retx_bytes, seen.status, seen.mismatch, seen.offset, latency);
  endfunction

  // Payload scoreboard

  function automatic logic [127:0] expected_lanes(logic [63:0] seed, logic [31:0] seq, int len, int beat, output logic [15:0] keep);
    logic [127:0] data;
    logic [31:0] base;
    data = '0;
    keep = '0;
    base = {seq[31:4], 4'h0} + 32'(16 * beat);
    for (int lane = 0; lane < 16; lane++) begin
      logic [31:0] distance;
      distance = base + 32'(lane) - seq;
      if (distance < 32'(len)) begin
        keep[lane] = 1;
        data[8 * lane +: 8] = content_byte(seed, base + 32'(lane));
      end
    end
    return data;
  endfunction

  function automatic void check_payload(int p, logic [127:0] data, logic [15:0] keep, bit first, bit last, logic [15:0] csum);
    TxDescriptor descriptor;
    bit any_alive;
    logic [127:0] want_data;
    logic [15:0] want_keep;
    logic [15:0] want_csum;
    bit want_first;
    bit want_last;
    string head;

    if (tx_expect[p].size() == 0) begin
      fail($sformatf("port %0d: payload beat with no descriptor outstanding", p));
      return;
    end
    descriptor = tx_expect[p][0];
    beats_checked++;
    head = $sformatf("port %0d descriptor conn %0d seq %h len %0d beat %0d", p, descriptor.conn, descriptor.seq, descriptor.len,
                     descriptor.beat_index);

    if (descriptor.beat_index == 0) begin
      seed_choices(p, descriptor.conn, descriptor.accept_ps, descriptor.seeds);
      foreach (descriptor.seeds[index]) begin
        descriptor.alive.push_back(1);
        descriptor.sums.push_back(content_checksum(descriptor.seeds[index], descriptor.seq, descriptor.len));
      end
      // Hold every descriptor to the limit while txp_ready stays high, also behind a long one, because
      // the backlog rule on txd_ready is what keeps a queued descriptor's first beat within it
      if (txp_ready_low_edge[p] < descriptor.accept_edge) begin
        int delay;
        delay = int'(core_cycle - descriptor.accept_edge);
        if (delay > worst_tx_first) worst_tx_first = delay;
        if (delay > TX_FIRST_WITHIN) fail($sformatf("%s: first beat %0d cycles after the descriptor, limit %0d", head, delay, TX_FIRST_WITHIN));
      end
    end

    want_first = descriptor.beat_index == 0;
    want_last = descriptor.beat_index == descriptor.beats - 1;
    any_alive = 0;
    foreach (descriptor.seeds[index]) begin
      if (descriptor.alive[index]) begin
        logic [127:0] lanes;
        logic [15:0] lane_keep;
        lanes = expected_lanes(descriptor.seeds[index], descriptor.seq, descriptor.len, descriptor.beat_index, lane_keep);
        if (!any_alive) begin
          want_data = lanes;
          want_keep = lane_keep;
          want_csum = want_last ? descriptor.sums[index] : 16'h0;
        end
        if (data === lanes && keep === lane_keep && csum === (want_last ? descriptor.sums[index] : 16'h0)) begin
          any_alive = 1;
          if (want_last) tx_seed_used[p][descriptor.conn] = descriptor.seeds[index];
        end else begin
          descriptor.alive[index] = 0;
        end
      end
    end
    if (first !== want_first || last !== want_last) begin
      fail($sformatf("%s: txp_first %0d txp_last %0d, expected %0d %0d", head, first, last, want_first, want_last));
    end
    if (!any_alive) begin
      string allowed;
      allowed = "";
      foreach (descriptor.seeds[index]) allowed = {allowed, $sformatf(" %h", descriptor.seeds[index])};
      fail($sformatf("%s: beat data %h keep %h csum %h, expected %h keep %h csum %h (seeds allowed:%s)", head, data, keep, csum,
                     want_data, want_keep, want_csum, allowed));
      foreach (descriptor.alive[index]) descriptor.alive[index] = 1;
    end

    // Loopback keeps the payload bytes for an RX segment
    if (loopback[p]) begin
      if (want_first) loop_bytes[p].delete();
      for (int lane = 0; lane < 16; lane++) if (keep[lane]) loop_bytes[p].push_back(data[8 * lane +: 8]);
    end

    descriptor.beat_index++;
    if (want_last || descriptor.beat_index >= descriptor.beats) begin
      void'(tx_expect[p].pop_front());
      descriptors_checked++;
      if (loopback[p]) begin
        loop_expect[p].push_back('{conn: descriptor.conn, seq: descriptor.seq, csum: csum});
        queue_loopback_segment(p, descriptor.conn, descriptor.seq);
      end
    end
  endfunction

  function automatic void queue_loopback_segment(int p, logic [7:0] conn, logic [31:0] seq);
    int len;
    rx_beat_t beat;
    len = loop_bytes[p].size();
    for (int index = 0; index < rx_beats(len); index++) begin
      beat = '0;
      for (int lane = 0; lane < 16; lane++) begin
        if (16 * index + lane < len) beat.data[8 * lane +: 8] = loop_bytes[p][16 * index + lane];
      end
      beat.first = index == 0;
      beat.last = index == rx_beats(len) - 1;
      beat.conn = conn;
      beat.seq = seq;
      beat.len = 16'(len);
      beat.gap = (index == 0 && rx_plan_single[p]) ? 16'd1 : 16'd0;
      rx_plan[p].push_back(beat);
    end
    rx_plan_single[p] = rx_beats(len) == 1;
  endfunction

  // Flush what a core reset loses

  function automatic void flush_core();
    for (int p = 0; p < PORTS; p++) begin
      rx_expect[p].delete();
      tx_expect[p].delete();
      loop_expect[p].delete();
      pinned[p].delete();
      rx_in_segment[p] = 0;
      rx_start_edge[p] = -10;
      rx_single_edge[p] = -10;
      vrd_was_valid[p] = 0;
      vrd_was_taken[p] = 0;
      txp_was_valid[p] = 0;
      txp_was_taken[p] = 0;
      vrd_last_taken_edge[p] = -100;
      rx_ready_seen[p] = 0;
      txd_ready_seen[p] = 0;
    end
    reset_core_models();
    core_epoch++;
  endfunction

  // Clocks

  initial begin
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ps = $rtoi(core_period * 1000.0 + 0.5);
    core_clk = 0;
    #0.137;
    forever begin
      core_clk = 1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 0;
      #((core_period_ps - core_period_ps / 2) * 1ps);
    end
  end

  initial begin
    fabric_clk = 0;
    #0.611;
    forever begin
      fabric_clk = 1;
      #1.0;
      fabric_clk = 0;
      #1.0;
    end
  end

  // Core side: drivers, sinks, monitors and checks of every port

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;

    // Release held traffic at the last edge before a planned core release
    if (traffic_hold && core_release_plan > now_ps() && core_release_plan <= now_ps() + core_period_ps) traffic_hold = 0;

    // Reset windows
    if (!core_rst_n) begin
      if (core_low_edge < 0) core_low_edge = core_cycle;

      // Judge port p, and hold it quiet, from the edge by which its reset must have arrived.
      // The partition's reset falls p + 3 edges after the pin (two synchronizer stages and p + 1 strip stages),
      // RESET_REACH adds one edge for a late synchronizer, and until then the partition may show its power-up state.
      for (int p = 0; p < PORTS; p++) begin
        if (core_cycle - core_low_edge >= RESET_REACH + p) begin
          port_judged[p] = 1;
          port_quiet[p] = 1;
        end
      end

      if (core_cycle - core_low_edge >= CORE_GRACE) begin
        if (!core_flushed) begin
          flush_core();
          core_flushed = 1;
        end
        ready_block_until = NEVER;
      end
    end else begin
      if (core_low_edge >= 0) begin
        core_release_edge = core_cycle - 1;
        ready_block_until = core_cycle - 1 + CLEAR_CYCLES;
        ready_due_edge = core_cycle - 1 + READY_WITHIN;
        core_low_edge = -1;
        for (int p = 0; p < PORTS; p++) port_quiet[p] = 0;
      end
      core_flushed = 0;
    end

    for (int p = 0; p < PORTS; p++) begin
      bit rx_taken;
      bit txd_taken;
      bit txp_taken;
      bit vrd_taken;
      verdict_t verdict;
      logic [179:0] payload;

      // Unknown control outputs after reset
      if (port_judged[p]) begin
        if ($isunknown({rx_ready[p], txd_ready[p], txp_valid[p], vrd_valid[p]})) begin
          fail($sformatf("port %0d: unknown control output rx_ready %b txd_ready %b txp_valid %b vrd_valid %b", p, rx_ready[p],
                         txd_ready[p], txp_valid[p], vrd_valid[p]));
        end
        if (txp_valid[p] === 1'b1 && $isunknown({txp_data[p], txp_keep[p], txp_first[p], txp_last[p], txp_csum[p]}))
          fail($sformatf("port %0d: unknown payload beat while txp_valid is high", p));
        if (vrd_valid[p] === 1'b1 && $isunknown({vrd_conn[p], vrd_seq[p], vrd_len[p], vrd_new[p], vrd_retx[p], vrd_status[p],
                                                  vrd_mismatch[p], vrd_offset[p], vrd_csum[p]}))
          fail($sformatf("port %0d: unknown verdict field while vrd_valid is high", p));
      end

      // Take no transfer of a port before its first reset has reached it
      rx_taken = port_judged[p] && rx_valid[p] === 1'b1 && rx_ready[p] === 1'b1;
      txd_taken = port_judged[p] && txd_valid[p] === 1'b1 && txd_ready[p] === 1'b1;
      txp_taken = port_judged[p] && txp_valid[p] === 1'b1 && txp_ready[p] === 1'b1;
      vrd_taken = port_judged[p] && vrd_valid[p] === 1'b1 && vrd_ready[p] === 1'b1;

      // Readiness around resets
      if (port_judged[p]) begin
        if (port_quiet[p] && (rx_ready[p] !== 1'b0 || txd_ready[p] !== 1'b0 || txp_valid[p] !== 1'b0 || vrd_valid[p] !== 1'b0)) begin
          fail($sformatf("port %0d: activity during core reset: rx_ready %b txd_ready %b txp_valid %b vrd_valid %b", p, rx_ready[p],
                         txd_ready[p], txp_valid[p], vrd_valid[p]));
        end
        if (core_cycle <= ready_block_until && (rx_ready[p] === 1'b1 || txd_ready[p] === 1'b1)) begin
          fail($sformatf("port %0d: ready %0d cycles after the core reset, before the memories can be clear", p,
                         core_cycle - core_release_edge));
        end
        if (rx_ready[p] === 1'b1) rx_ready_seen[p] = 1;
        if (txd_ready[p] === 1'b1) txd_ready_seen[p] = 1;
        if (core_cycle == ready_due_edge && (!rx_ready_seen[p] || !txd_ready_seen[p])) begin
          fail($sformatf("port %0d: rx_ready %0d txd_ready %0d not yet high %0d cycles after the core reset", p, rx_ready_seen[p],
                         txd_ready_seen[p], READY_WITHIN));
        end
      end

      // RX monitor and front-end parse
      if (measure && rx_valid[p] === 1'b1) begin
        rx_valid_cycles[p]++;
        if (!rx_taken) rx_stall_cycles[p]++;
      end
      if (port_judged[p] && rx_single_edge[p] == core_cycle - 1 && rx_ready[p] === 1'b1) begin
        fail($sformatf("port %0d: rx_ready high in the cycle after a one-beat segment", p));
      end
      if (rx_taken) begin
        if (measure) rx_taken_beats[p]++;
        if (!rx_in_segment[p]) begin
          if (rx_first[p]) begin
            if (rx_start_edge[p] == core_cycle - 1) fail($sformatf("port %0d: first beats accepted in consecutive cycles", p));
            rx_start_edge[p] = core_cycle;
            rx_current[p] = new;
            rx_current[p].conn = rx_conn[p];
            rx_current[p].seq = rx_seq[p];
            rx_current[p].len = rx_len[p];
            rx_current[p].beats = 0;
            rx_current[p].first_edge = core_cycle;
            rx_current[p].first_ps = now_ps();
            rx_in_segment[p] = 1;
          end else begin
            rx_dropped[p]++;
          end
        end
        if (rx_in_segment[p]) begin
          rx_current[p].beats++;
          if (rx_current[p].bytes.size() < 65552) begin
            for (int lane = 0; lane < 16; lane++) rx_current[p].bytes.push_back(rx_data[p][8 * lane +: 8]);
          end
          if (rx_last[p]) begin
            rx_current[p].rx_error = rx_error[p];
            rx_current[p].length_error = rx_current[p].beats != rx_beats(rx_current[p].len);
            while (rx_current[p].bytes.size() > rx_current[p].len) void'(rx_current[p].bytes.pop_back());
            rx_current[p].last_edge = core_cycle;
            rx_current[p].last_ps = now_ps();
            rx_expect[p].push_back(rx_current[p]);
            rx_in_segment[p] = 0;
            if (rx_current[p].beats == 1) rx_single_edge[p] = core_cycle;
            if (rx_expect[p].size() > MOST_OUTSTANDING) fail($sformatf("port %0d: %0d segments outstanding, more than the contexts hold", p,
                                                                        rx_expect[p].size()));
          end
        end
      end

      // RX driver
      if (rx_valid[p] !== 1'b1 || rx_taken) begin
        if (!traffic_hold && rx_plan[p].size() > 0 && rx_gap_done[p] >= rx_plan[p][0].gap) begin
          rx_beat_t beat;
          beat = rx_plan[p].pop_front();
          rx_gap_done[p] = 0;
          rx_valid[p] <= 1;
          rx_data[p] <= beat.data;
          rx_first[p] <= beat.first;
          rx_last[p] <= beat.last;
          rx_error[p] <= beat.error;
          rx_conn[p] <= beat.conn;
          rx_seq[p] <= beat.seq;
          rx_len[p] <= beat.len;
        end else begin
          if (!traffic_hold && rx_plan[p].size() > 0) rx_gap_done[p]++;
          rx_valid[p] <= 0;
          if (idle_noise) begin
            rx_data[p] <= {port_random[p].next(), port_random[p].next(), port_random[p].next(), port_random[p].next()};
            rx_first[p] <= port_random[p].chance(50);
            rx_last[p] <= port_random[p].chance(50);
            rx_error[p] <= port_random[p].chance(50);
            rx_conn[p] <= 8'(port_random[p].next());
            rx_seq[p] <= port_random[p].next();
            rx_len[p] <= 16'(port_random[p].next());
          end
        end
      end

      // TX descriptor monitor and driver
      if (txd_taken) begin
        TxDescriptor descriptor;
        descriptor = new;
        descriptor.conn = txd_conn[p];
        descriptor.seq = txd_seq[p];
        descriptor.len = txd_len[p];
        descriptor.accept_edge = core_cycle;
        descriptor.accept_ps = now_ps();
        descriptor.beats = tx_beats(txd_seq[p], txd_len[p]);
        descriptor.beat_index = 0;
        tx_expect[p].push_back(descriptor);
      end
      if (txd_valid[p] !== 1'b1 || txd_taken) begin
        if (!traffic_hold && tx_plan[p].size() > 0 && tx_gap_done[p] >= tx_plan[p][0].gap) begin
          tx_plan_t item;
          item = tx_plan[p].pop_front();
          tx_gap_done[p] = 0;
          txd_valid[p] <= 1;
          txd_conn[p] <= item.conn;
          txd_seq[p] <= item.seq;
          txd_len[p] <= item.len;
        end else begin
          if (!traffic_hold && tx_plan[p].size() > 0) tx_gap_done[p]++;
          txd_valid[p] <= 0;
          if (idle_noise) begin
            txd_conn[p] <= 8'(port_random[p].next());
            txd_seq[p] <= port_random[p].next();
            txd_len[p] <= 16'(port_random[p].next());
          end
        end
      end

      // TX payload monitor
      payload = {txp_data[p], txp_keep[p], txp_first[p], txp_last[p], txp_csum[p], 2'b00};
      if (txp_was_valid[p] && !txp_was_taken[p] && core_low_edge < 0) begin
        if (txp_valid[p] !== 1'b1 || payload !== txp_was[p]) fail($sformatf("port %0d: TX payload beat dropped or changed before txp_ready", p));
      end
      if (txp_ready[p] !== 1'b1) txp_ready_low_edge[p] = core_cycle;
      if (txp_taken) begin
        check_payload(p, txp_data[p], txp_keep[p], txp_first[p], txp_last[p], txp_csum[p]);
        if (measure) begin
          if (tx_beats_seen[p] == 0) tx_first_beat_edge[p] = core_cycle;
          tx_beats_seen[p]++;
          tx_last_stream_edge[p] = core_cycle;
        end
      end
      txp_was_valid[p] = port_judged[p] && txp_valid[p] === 1'b1;
      txp_was_taken[p] = txp_taken;
      txp_was[p] = payload;
      txp_ready[p] <= sink_random.chance(txp_ready_percent[p]);

      // Verdict monitor
      verdict = '{conn: vrd_conn[p], seq: vrd_seq[p], len: vrd_len[p], new_bytes: vrd_new[p], retx_bytes: vrd_retx[p], status: vrd_status[p],
                  mismatch: vrd_mismatch[p], offset: vrd_offset[p], csum: vrd_csum[p]};
      if (vrd_was_valid[p] && !vrd_was_taken[p] && core_low_edge < 0) begin
        if (vrd_valid[p] !== 1'b1 || verdict !== vrd_was[p]) fail($sformatf("port %0d: verdict dropped or changed before vrd_ready", p));
      end
      if (port_judged[p] && vrd_valid[p] === 1'b1 && (!vrd_was_valid[p] || vrd_was_taken[p])) vrd_shown_edge[p] = core_cycle - 1;
      if (vrd_taken) check_verdict(p, verdict);
      vrd_was_valid[p] = port_judged[p] && vrd_valid[p] === 1'b1;
      vrd_was_taken[p] = vrd_taken;
      vrd_was[p] = verdict;
      vrd_ready[p] <= sink_random.chance(vrd_ready_percent[p]);
    end
  end

  // AHB-Lite master

  AhbTransfer ahb_queue [$];
  AhbTransfer ahb_address_item;
  AhbTransfer ahb_data_item;
  bit         ahb_data_idle;
  bit         ahb_error_first;
  int         ahb_wait_cycles;
  bit         ahb_reset_noise;
  bit         ahb_hold;
  longint     ahb_release_plan;
  longint     ahb_completed;

  function automatic void ahb_drive_idle();
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 16'(ahb_random.next());
    ahb_hwrite <= ahb_random.chance(50);
    ahb_hsize <= 3'd2;
    ahb_hburst <= 3'(ahb_random.next());
    ahb_hprot <= 4'(ahb_random.next());
  endfunction

  function automatic void ahb_finish(AhbTransfer item, bit error, logic [31:0] rdata, bit aborted);
    item.done = 1;
    item.error = error;
    item.rdata = rdata;
    item.aborted = aborted;
    item.done_ps = now_ps();
    item.done_edge = fabric_cycle;
    ahb_completed++;
  endfunction

  always @(posedge fabric_clk) begin
    bit ready;
    bit response;
    bit data_phase;
    bit present;
    logic [31:0] rdata;
    ready = ahb_hreadyout === 1'b1;
    response = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    fabric_cycle <= fabric_cycle + 1;
    if (verbose && ahb_hsel) $display("[%0t] ahb sel %b trans %b addr %h write %b ready %b resp %b rdata %h", $realtime, ahb_hsel, ahb_htrans,
                                      ahb_haddr, ahb_hwrite, ahb_hreadyout, ahb_hresp, ahb_hrdata);

    // Release held transfers at the last edge before a planned reset release
    if (ahb_hold && ahb_release_plan > now_ps() && ahb_release_plan <= now_ps() + 2000) ahb_hold = 0;
    present = 0;

    if (!fabric_rst_n) begin
      fabric_release_edge = fabric_cycle + 1;
      if (fabric_low_edge < 0) begin
        fabric_low_edge = fabric_cycle;
        fabric_epoch++;

        // The slave may still take an address phase at this edge, so its write data follows as usual
        if (ahb_address_item != null) begin
          if (ready) ahb_hwdata <= ahb_address_item.wdata;
          ahb_finish(ahb_address_item, 0, 0, 1);
        end
        if (ahb_data_item != null) ahb_finish(ahb_data_item, 0, 0, 1);
        ahb_address_item = null;
        ahb_data_item = null;
      end
      if (fabric_cycle - fabric_low_edge >= FABRIC_GRACE) known_fabric = 1;
      ahb_data_idle = 0;
      ahb_error_first = 0;
      ahb_wait_cycles = 0;
      holding_value = '0;
      holding_known = 1;
      clear_holding_value = '0;
      clear_holding_known = 1;

      // A transfer offered here is seen first at the edge after the release
      data_phase = ahb_address_item != null;
      if (!ahb_hold && ahb_queue.size() > 0 && !data_phase) present = 1;
      else if (fabric_cycle - fabric_low_edge < FABRIC_GRACE) begin
        // Go idle but hold the write data, as a master whose own reset is still on its way would
        ahb_hsel <= 0;
        ahb_htrans <= 2'b00;
      end else if (ahb_reset_noise) begin
        ahb_hsel <= 1;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= 1;
        ahb_hsize <= 3'd2;
        ahb_haddr <= ahb_random.chance(50) ? 16'h0010 : 16'h4000 + 16'(4 * ahb_random.range(200, 203));
        ahb_hwdata <= ahb_random.next();
      end else if (!data_phase) begin
        ahb_drive_idle();
      end
    end else begin
      fabric_low_edge = -1;
      if (known_fabric && $isunknown({ahb_hreadyout, ahb_hresp})) fail("AHB: unknown hreadyout or hresp");
      if (known_fabric && fabric_cycle == fabric_release_edge && ahb_hreadyout !== 1'b0) fail("AHB: hreadyout high in the first cycle after the fabric reset");
      if (ready) begin
        if (ahb_data_item != null) begin
          if (response && !ahb_error_first) fail($sformatf("AHB: ERROR at %h without its first cycle", ahb_data_item.address));
          if (!response && ahb_error_first) fail($sformatf("AHB: ERROR at %h not held for its second cycle", ahb_data_item.address));
          if (response && !ahb_data_item.write && rdata !== 32'h0) fail($sformatf("AHB: read data %h on an ERROR at %h", rdata, ahb_data_item.address));
          if (!response && !ahb_data_item.write && $isunknown(rdata)) fail($sformatf("AHB: unknown read data at %h", ahb_data_item.address));
          ahb_finish(ahb_data_item, response, rdata, 0);
        end else if (ahb_data_idle) begin
          if (response) fail("AHB: IDLE or BUSY transfer answered with ERROR");
        end else if (response && known_fabric) begin
          fail("AHB: hresp high with no transfer");
        end
        ahb_data_item = null;
        ahb_data_idle = 0;
        ahb_wait_cycles = 0;
        if (ahb_address_item != null) begin
          ahb_address_item.address_ps = now_ps();
          ahb_address_item.address_edge = fabric_cycle;
          if (ahb_address_item.trans[1]) begin
            ahb_data_item = ahb_address_item;
            ahb_hwdata <= ahb_address_item.wdata;
          end else begin
            ahb_data_idle = 1;
            ahb_finish(ahb_address_item, 0, 0, 0);
            ahb_hwdata <= ahb_random.next();
          end
        end else begin
          ahb_hwdata <= ahb_random.next();
        end
        ahb_address_item = null;
        if (!ahb_hold && ahb_queue.size() > 0) present = 1;
        else ahb_drive_idle();
      end else begin
        // A comparison with null inside a longer condition is avoided, because the simulator's C++ gets it wrong
        data_phase = ahb_data_item != null;
        // The slave leaves its reset at the fourth or fifth edge after the release, with hreadyout low until then
        if (known_fabric && ahb_hreadyout === 1'b0 && !data_phase && fabric_cycle - fabric_release_edge > RELEASE_EDGES) begin
          if (ahb_data_idle) fail("AHB: wait state on an IDLE or BUSY transfer");
          else fail("AHB: hreadyout low with no transfer in its data phase");
        end
        if (response && ahb_error_first) fail("AHB: first ERROR cycle repeated");
        ahb_wait_cycles++;
        if (ahb_wait_cycles == AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB: transfer still waiting after %0d cycles", AHB_WAIT_LIMIT));
          if (data_phase) ahb_finish(ahb_data_item, 1, 0, 1);
        end
      end
      ahb_error_first = !ready && response;
    end

    if (present) begin
      ahb_address_item = ahb_queue.pop_front();
      ahb_hsel <= 1;
      ahb_htrans <= ahb_address_item.trans;
      ahb_haddr <= ahb_address_item.address;
      ahb_hwrite <= ahb_address_item.write;
      ahb_hsize <= ahb_address_item.size;
      ahb_hburst <= 3'(ahb_random.next());
      ahb_hprot <= 4'(ahb_random.next());
    end
  end

  // Waits

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // AHB transfers

  task automatic ahb_run(AhbTransfer item);
    @(negedge fabric_clk);
    ahb_queue.push_back(item);
    while (!item.done) @(negedge fabric_clk);
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, output bit error);
    AhbTransfer item;
    item = new(address, 0, 32'h0);
    ahb_run(item);
    data = item.rdata;
    error = item.error || item.aborted;
  endtask

  // A transfer cut short by a fabric reset is neither answer
  task automatic expect_write(logic [15:0] address, logic [31:0] data, bit want_error, string what);
    AhbTransfer item;
    bit error;
    item = new(address, 1, data);
    ahb_run(item);
    if (item.aborted) return;
    error = item.error;
    if (error !== want_error) fail($sformatf("AHB: %s write at %h answered %s, expected %s", what, address, error ? "ERROR" : "OKAY",
                                             want_error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] want, bit want_error, string what, bit check_data = 1);
    AhbTransfer item;
    bit error;
    logic [31:0] data;
    item = new(address, 0, 32'h0);
    ahb_run(item);
    if (item.aborted) return;
    error = item.error;
    data = item.rdata;
    if (error !== want_error) fail($sformatf("AHB: %s read at %h answered %s, expected %s", what, address, error ? "ERROR" : "OKAY",
                                             want_error ? "ERROR" : "OKAY"));
    else if (!error && check_data && data !== want) fail($sformatf("AHB: %s read at %h returned %h, expected %h", what, address, data, want));
  endtask

  function automatic logic [15:0] seed_address(int p, int c, bit high);
    return 16'h2000 + 16'(16'h800 * p) + 16'(8 * c) + (high ? 16'h4 : 16'h0);
  endfunction

  function automatic logic [15:0] window_address(int p, int c);
    return 16'h4000 + 16'(16'h400 * p) + 16'(4 * c);
  endfunction

  function automatic logic [15:0] stats_address(int p, int c, int word);
    return 16'h8000 + 16'(16'h1000 * p) + 16'(16 * c) + 16'(4 * word);
  endfunction

  // Seed write through SEED_LOW or the connection's low word, then the high word
  task automatic seed_write(int p, int c, logic [63:0] seed, output bit error);
    AhbTransfer high;
    logic [15:0] address;
    int epoch;
    expect_write(ahb_random.chance(50) ? 16'h0010 : seed_address(p, c, 0), seed[31:0], 0, "seed low");
    epoch = core_epoch;
    address = seed_address(p, c, 1);
    high = new(address, 1, seed[63:32]);
    ahb_run(high);
    error = high.error || high.aborted;
    if (high.aborted) seed_log_add(p, c, seed, high.address_ps, NEVER);
    else if (!high.error && epoch == core_epoch && core_rst_n) seed_log_add(p, c, seed, high.address_ps, high.done_ps);
  endtask

  task automatic window_write(int p, int c, logic [31:0] inorder_edge, output bit error);
    AhbTransfer item;
    logic [15:0] address;
    int epoch;
    epoch = core_epoch;
    address = window_address(p, c);
    item = new(address, 1, inorder_edge);
    ahb_run(item);
    error = item.error || item.aborted;
    if (!item.error && epoch == core_epoch && core_rst_n) begin
      window_pending[p][c].push_back('{valid: 1'b1, inorder_edge: inorder_edge, issue_ps: item.address_ps,
                                       complete_ps: item.aborted ? NEVER : item.done_ps});
    end
  endtask

  task automatic must_seed(int p, int c, logic [63:0] seed);
    bit error;
    seed_write(p, c, seed, error);
    if (error) fail($sformatf("AHB: seed write to port %0d conn %0d answered ERROR", p, c));
  endtask

  task automatic must_window(int p, int c, logic [31:0] inorder_edge);
    bit error;
    window_write(p, c, inorder_edge, error);
    if (error) fail($sformatf("AHB: window write to port %0d conn %0d answered ERROR", p, c));
  endtask

  // Read all four words of a counter and hold them to the snapshot rule
  task automatic counter_read(int p, int c, output logic [127:0] value, output bit error);
    AhbTransfer words [4];
    logic [15:0] address;
    int epoch;
    int fabric_epoch_before;
    epoch = core_epoch;
    fabric_epoch_before = fabric_epoch;
    for (int word = 0; word < 4; word++) begin
      address = stats_address(p, c, word);
      words[word] = new(address, 0, 32'h0);
    end
    @(negedge fabric_clk);
    for (int word = 0; word < 4; word++) ahb_queue.push_back(words[word]);
    while (!words[3].done) @(negedge fabric_clk);
    value = {words[3].rdata, words[2].rdata, words[1].rdata, words[0].rdata};
    error = words[0].error || words[0].aborted;
    if (fabric_epoch != fabric_epoch_before) begin
      holding_known = 0;
      return;
    end
    if (words[0].error) holding_known = 0;
    else begin
      holding_value = value;
      holding_known = 1;
      if (epoch == core_epoch && !counter_snapshot_ok(p, c, value, words[0].address_ps, words[3].done_ps)) begin
        fail($sformatf("port %0d conn %0d: counter read %h is no snapshot of the verdicts (model %h)", p, c, value, counter_value[p][c]));
      end
    end
    for (int word = 1; word < 4; word++) begin
      if (words[word].error) fail($sformatf("AHB: holding register word %0d of port %0d conn %0d answered ERROR %0d cycles after the fabric reset",
                                            word, p, c, words[word].address_edge - fabric_release_edge));
    end
  endtask

  task automatic counter_check(int p, int c);
    logic [127:0] value;
    bit error;
    counter_read(p, c, value, error);
    if (error) fail($sformatf("AHB: counter read of port %0d conn %0d answered ERROR", p, c));
    else if (value !== counter_value[p][c]) fail($sformatf("port %0d conn %0d: counter %h, expected %h", p, c, value, counter_value[p][c]));
  endtask

  task automatic wait_core_ready(int limit = 2000);
    logic [31:0] status;
    bit error;
    for (int tries = 0; tries < limit; tries++) begin
      ahb_read(16'h0004, status, error);
      if (!error && status[0]) return;
    end
    fail("STATUS.core_ready never rose");
  endtask

  // Wait for every planned beat and descriptor to be taken and answered
  task automatic drain(int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      core_cycles(1);
      waited++;
      busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (rx_plan[p].size() > 0 || tx_plan[p].size() > 0 || rx_valid[p] || txd_valid[p] || rx_in_segment[p] ||
            rx_expect[p].size() > 0 || tx_expect[p].size() > 0) busy = 1;
      end
    end while (busy && waited < limit);
    if (busy) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rx_expect[p].size() > 0) fail($sformatf("port %0d: %0d verdicts missing, first conn %0d seq %h len %0d", p, rx_expect[p].size(),
                                                   rx_expect[p][0].conn, rx_expect[p][0].seq, rx_expect[p][0].len));
        if (tx_expect[p].size() > 0) fail($sformatf("port %0d: payload of %0d descriptors missing, first conn %0d seq %h len %0d", p,
                                                   tx_expect[p].size(), tx_expect[p][0].conn, tx_expect[p][0].seq, tx_expect[p][0].len));
        if (rx_plan[p].size() > 0 || rx_valid[p]) fail($sformatf("port %0d: RX beats never taken (rx_ready %b, %0d planned%s)", p, rx_ready[p],
                                                            rx_plan[p].size(), traffic_hold ? ", traffic held" : ""));
        if (tx_plan[p].size() > 0 || txd_valid[p]) fail($sformatf("port %0d: descriptors never taken", p));
        if (rx_in_segment[p]) fail($sformatf("port %0d: segment left open by the bench", p));
      end
    end
  endtask

  task automatic set_sinks(int txp_percent, int vrd_percent);
    for (int p = 0; p < PORTS; p++) begin
      txp_ready_percent[p] = txp_percent;
      vrd_ready_percent[p] = vrd_percent;
    end
  endtask

  // Traffic generation

  logic [31:0] stream_front [PORTS][CONNS];
  logic [31:0] hole_start [PORTS][CONNS][$];
  logic [31:0] hole_end [PORTS][CONNS][$];

  function automatic int pick_length(Random random);
    int choice;
    choice = random.range(0, 99);
    if (choice < 30) return random.range(17, 32);
    if (choice < 40) return random.range(0, 16);
    if (choice < 50) return 1460;
    return random.range(33, 800);
  endfunction

  // One segment of a connection's stream: in order, ahead of a hole, filling a hole or repeating old data
  function automatic void next_stream_segment(int p, int c, output logic [31:0] seq, output int len);
    Random random;
    int action;
    random = port_random[p];
    len = pick_length(random);
    action = random.range(0, 99);
    if (action < 15 && hole_start[p][c].size() < 3) begin
      logic [31:0] gap;
      gap = 32'(random.range(1, 4000));
      hole_start[p][c].push_back(stream_front[p][c]);
      hole_end[p][c].push_back(stream_front[p][c] + gap);
      seq = stream_front[p][c] + gap;
      stream_front[p][c] = seq + 32'(len);
    end else if (action < 40 && hole_start[p][c].size() > 0) begin
      int index;
      logic [31:0] size;
      index = random.range(0, hole_start[p][c].size() - 1);
      seq = hole_start[p][c][index];
      size = hole_end[p][c][index] - seq;
      if (32'(len) > size && random.chance(70)) len = int'(size);
      hole_start[p][c][index] = seq + 32'(len);
      if (!seq_before(hole_start[p][c][index], hole_end[p][c][index])) begin
        hole_start[p][c].delete(index);
        hole_end[p][c].delete(index);
      end
    end else if (action < 55) begin
      seq = stream_front[p][c] - 32'(random.range(0, 3000));
    end else begin
      seq = stream_front[p][c];
      stream_front[p][c] = seq + 32'(len);
    end
  endfunction

  function automatic void start_streams(int p, int first_conn, int count, logic [31:0] base);
    for (int c = first_conn; c < first_conn + count; c++) begin
      stream_front[p][c] = base;
      hole_start[p][c].delete();
      hole_end[p][c].delete();
    end
  endfunction

  // Connections with their seeds and edges written
  task automatic configure_streams(int first_conn, int count, int seeded);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = first_conn; c < first_conn + count; c++) begin
        logic [31:0] inorder_edge;
        inorder_edge = (c == first_conn) ? 32'hffff_f000 - 32'(test_random.range(0, 4000)) : test_random.next();
        if (c < first_conn + seeded) must_seed(p, c, test_random.next64());
        must_window(p, c, inorder_edge);
        start_streams(p, c, 1, inorder_edge);
      end
    end
    core_cycles(SETTLE_CYCLES + 8);
  endtask

  function automatic void plan_random_traffic(int p, int first_conn, int count, int rx_beats_wanted, int tx_beats_wanted,
                                              bit long_descriptors, int inner_gap = 0, int error_percent = 0);
    int planned;
    planned = 0;
    while (planned < rx_beats_wanted) begin
      int c;
      int len;
      logic [31:0] seq;
      c = first_conn + port_random[p].range(0, count - 1);
      next_stream_segment(p, c, seq, len);
      if (error_percent > 0 && port_random[p].chance(error_percent)) begin
        int kind;
        kind = port_random[p].range(0, 2);
        queue_segment(p, 8'(c), seq, len, 0, -1, kind == 0, kind == 1 ? 1 : (kind == 2 && rx_beats(len) > 1 ? -1 : 0), inner_gap);
      end else begin
        queue_segment(p, 8'(c), seq, len, 0, port_random[p].chance(3) ? port_random[p].range(0, len) : -1, 0, 0, inner_gap);
      end
      planned += rx_beats(len);
    end
    planned = 0;
    while (planned < tx_beats_wanted) begin
      int c;
      int len;
      logic [31:0] seq;
      c = first_conn + port_random[p].range(0, count - 1);
      seq = port_random[p].next();
      if (long_descriptors) begin
        len = port_random[p].chance(40) ? 17 - int'(seq[3:0]) + port_random[p].range(0, 15) : port_random[p].range(17, 1460);
      end else begin
        len = port_random[p].chance(30) ? port_random[p].range(0, 16) : port_random[p].range(0, 1460);
      end
      queue_descriptor(p, 8'(c), seq, len);
      planned += tx_beats(seq, len);
    end
  endfunction

  task automatic check_counters(int first_conn, int count, int limit = 64);
    int checked;
    checked = 0;
    core_cycles(SETTLE_CYCLES + 8);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = first_conn; c < first_conn + count && checked < limit; c++) begin
        if (counter_touched[p][c]) begin
          counter_check(p, c);
          checked++;
        end
      end
    end
    phase($sformatf("counters: %0d read back and matched", checked));
  endtask

  // Sustained workload

  task automatic test_workload();
    longint start_edge;
    int worst_rx_percent;
    int worst_tx_percent;
    phase("workload: configuring 16 connections per port");
    configure_streams(0, 16, 8);
    set_sinks(100, 100);
    latency_exact = 1;

    phase("workload: four ports at one beat per cycle per direction");
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      rx_valid_cycles[p] = 0;
      rx_taken_beats[p] = 0;
      tx_beats_seen[p] = 0;
      plan_random_traffic(p, 0, 16, 3000, 3000, 1);
    end
    measure = 1;
    start_edge = core_cycle;
    drain();
    measure = 0;
    phase($sformatf("workload: %0d cycles, %0d verdicts and %0d payload beats checked", core_cycle - start_edge, verdicts_checked, beats_checked));

    worst_rx_percent = 100;
    worst_tx_percent = 100;
    for (int p = 0; p < PORTS; p++) begin
      int rx_percent;
      int tx_percent;
      rx_percent = rx_valid_cycles[p] > 0 ? int'((100 * rx_taken_beats[p]) / rx_valid_cycles[p]) : 0;
      tx_percent = tx_beats_seen[p] > 0 ? int'((100 * tx_beats_seen[p]) / (tx_last_stream_edge[p] - tx_first_beat_edge[p] + 1)) : 0;
      phase($sformatf("workload: port %0d RX %0d beats in %0d valid cycles, TX %0d beats in %0d cycles", p, rx_taken_beats[p],
                      rx_valid_cycles[p], tx_beats_seen[p], tx_last_stream_edge[p] - tx_first_beat_edge[p] + 1));
      if (rx_percent < worst_rx_percent) worst_rx_percent = rx_percent;
      if (tx_percent < worst_tx_percent) worst_tx_percent = tx_percent;
    end
    $display("FIGURE rx_latency_cycles %0d", worst_rx_latency);
    $display("FIGURE rx_beat_pct %0d", worst_rx_percent);
    $display("FIGURE tx_beat_pct %0d", worst_tx_percent);
    $display("FIGURE tx_first_beat_cycles %0d", worst_tx_first);
    if (worst_rx_percent < 100) fail($sformatf("RX took %0d%% of offered beats on its worst port", worst_rx_percent));
    if (worst_tx_percent < 100) fail($sformatf("TX gave a beat in %0d%% of cycles on its worst port", worst_tx_percent));
    check_counters(0, 16);
  endtask

  // Resets

  function automatic bit near_edge(longint time_ps);
    longint core_phase;
    longint fabric_phase;
    longint half;
    half = core_period_ps / 2;
    core_phase = (time_ps - 137) % core_period_ps;
    fabric_phase = (time_ps - 611) % 1000;
    if (core_phase < 15 || core_phase > core_period_ps - 15 || (core_phase > half - 15 && core_phase < half + 15)) return 1;
    return fabric_phase < 15 || fabric_phase > 985;
  endfunction

  // Hold both pins for length_ps, starting and ending away from every clock edge.
  // New traffic and AHB transfers wait, and are offered at the last edge before the release.
  task automatic reset_pulse(bit core, bit fabric, longint length_ps = 32000);
    while (near_edge(now_ps()) || near_edge(now_ps() + length_ps)) #0.007;
    if (core) begin
      core_release_plan = now_ps() + length_ps;
      traffic_hold = 1;
    end
    ahb_hold = 1;
    ahb_release_plan = now_ps() + length_ps;
    if (core) core_rst_n = 0;
    if (fabric) fabric_rst_n = 0;
    #(length_ps * 1ps);
    if (core) core_rst_n = 1;
    if (fabric) fabric_rst_n = 1;
  endtask

  // Wait for an AHB address phase at address, seen from the negedge after it is driven
  task automatic wait_address_phase(logic [15:0] address);
    bit seen;
    seen = 0;
    while (!seen) begin
      @(negedge fabric_clk);
      if (ahb_address_item != null) begin
        if (ahb_address_item.address == address) seen = 1;
      end
    end
  endtask

  // Reset pulse with an AHB access, an RX segment and a descriptor offered in the first cycle after the release
  task automatic reset_with_first_access(bit core, bit fabric, int random_delay_ps = 0);
    AhbTransfer first_access;
    AhbTransfer second_access;
    AhbTransfer third_access;
    logic [15:0] address;
    logic [31:0] status;
    bit error;
    address = core ? window_address(0, 250) : 16'h0000;
    first_access = new(address, core, 32'h0000_1234);
    second_access = new(16'h0010, 0, 32'h0);
    address = stats_address(3, 17, 1);
    third_access = new(address, 0, 32'h0);
    #(random_delay_ps * 1ps);
    fork
      reset_pulse(core, fabric);
      begin
        #20;
        if (fabric) ahb_queue.push_front(third_access);
        if (fabric) ahb_queue.push_front(second_access);
        ahb_queue.push_front(first_access);
        if (core) begin
          for (int p = 0; p < PORTS; p++) begin
            queue_segment(p, 8'(250 + p), traffic_window(p, 250 + p).inorder_edge, port_random[p].range(0, 40));
            queue_descriptor(p, 8'(250 + p), port_random[p].next(), port_random[p].range(0, 60));
          end
        end
      end
    join
    while (!first_access.done) fabric_cycles(1);
    if (first_access.aborted) begin
      fail("AHB: access in the first cycle after the reset was dropped");
    end else if (core) begin
      if (!first_access.error) begin
        fail($sformatf("AHB: window write in the first cycle after the %s reset answered OKAY after %0d cycles, expected ERROR",
                       fabric ? "core and fabric" : "core", first_access.done_edge - first_access.address_edge));
      end
    end else if (first_access.address_edge - fabric_release_edge > RELEASE_EDGES + 1) begin
      fail($sformatf("AHB: transfer offered in the first cycle after the fabric reset taken %0d edges after the release",
                     first_access.address_edge - fabric_release_edge + 1));
    end else if (first_access.error || first_access.rdata !== ID_VALUE) begin
      fail($sformatf("AHB: ID read in the first cycle after the fabric reset answered %s with %h", first_access.error ? "ERROR" : "OKAY",
                     first_access.rdata));
    end
    if (fabric) begin
      while (!second_access.done) fabric_cycles(1);
      if (second_access.error || second_access.rdata !== 32'h0) begin
        fail($sformatf("AHB: SEED_LOW read after the fabric reset answered %s with %h, expected OKAY with zero",
                       second_access.error ? "ERROR" : "OKAY", second_access.rdata));
      end
      while (!third_access.done) fabric_cycles(1);
      if (third_access.error || third_access.rdata !== 32'h0) begin
        fail($sformatf("AHB: holding register read after the fabric reset answered %s with %h, expected OKAY with zero",
                       third_access.error ? "ERROR" : "OKAY", third_access.rdata));
      end
    end
    if (core) begin
      ahb_read(16'h0004, status, error);
      if (error || status[0] !== 1'b0) fail($sformatf("AHB: STATUS %h (error %0d) during the clearing, expected core_ready low", status, error));
      expect_read(stats_address(1, 3, 0), 32'h0, 1, "counter while clearing");
      if (!background_running) expect_read(stats_address(2, 9, 2), holding_value[95:64], 0, "holding register while clearing", holding_known);
    end

    wait_core_ready();
  endtask

  task automatic set_sentinels();
    for (int p = 0; p < PORTS; p++) begin
      must_seed(p, 0, test_random.next64());
      must_window(p, 0, test_random.next());
    end
    core_cycles(SETTLE_CYCLES + 8);
  endtask

  // Segments at the sentinels show that no request was replayed or invented
  function automatic void probe_sentinels();
    for (int p = 0; p < PORTS; p++) queue_segment(p, 8'h0, traffic_window(p, 0).inorder_edge, port_random[p].range(1, 32));
  endfunction


  task automatic background_ahb();
    logic [127:0] value;
    bit error;
    int index;
    index = 0;
    background_running = 1;
    while (!background_stop) begin
      if (index % 2 == 0) begin
        seed_write(1, 30 + index % 4, test_random.next64(), error);
      end else begin
        counter_read(1, 30 + index % 4, value, error);
      end
      index++;
    end
    background_running = 0;
  endtask

  task automatic mid_traffic_reset(bit core, bit fabric, string what);
    phase($sformatf("resets: %s in mid-traffic", what));
    set_sinks(80, 80);
    for (int p = 0; p < PORTS; p++) plan_random_traffic(p, 16, 8, 500, 500, 0, 1, 5);
    background_stop = 0;
    fork
      background_ahb();
      begin
        core_cycles(test_random.range(150, 300));
        reset_with_first_access(core, fabric, test_random.range(0, 2000));
        background_stop = 1;
      end
    join
    drain();
    probe_sentinels();
    drain();
    if (core) begin
      for (int p = 0; p < PORTS; p++) start_streams(p, 16, 8, traffic_window(p, 16).inorder_edge);
    end
  endtask

  // Fabric cycles from a transfer's address phase to its completion, with no reset
  task automatic transfer_cycles(int transfer, output int cycles);
    AhbTransfer item;
    logic [15:0] address;
    address = transfer == 0 ? seed_address(0, 47, 1) : stats_address(0, 47, 0);
    expect_write(16'h0010, 32'h0, 0, "seed low");
    item = new(address, transfer == 0, 32'h0);
    ahb_run(item);
    cycles = int'(item.done_edge - item.address_edge);
    seed_log_add(0, 47, 64'h0, item.address_ps, item.done_ps);
  endtask

  // A reset starting in a given cycle of a seed write or counter read that crosses to the core
  task automatic sweep_step(int kind, int transfer, int offset);
    bit core;
    bit fabric;
    int target;
    logic [15:0] address;
    logic [127:0] value;
    bit error;
    core = kind != 1;
    fabric = kind != 0;
    target = 40 + offset % 6;
    must_seed(0, target, test_random.next64());
    if (transfer == 1) begin
      queue_segment(0, 8'(target), traffic_window(0, target).inorder_edge, test_random.range(1, 40));
      drain();
    end
    address = transfer == 0 ? seed_address(0, target, 1) : stats_address(0, target, 0);
    fork
      begin
        if (transfer == 0) seed_write(0, target, test_random.next64(), error);
        else counter_read(0, target, value, error);
      end
      begin
        wait_address_phase(address);
        fabric_cycles(offset);
        reset_with_first_access(core, fabric, test_random.range(0, 1900));
      end
    join

    // Probe the sentinels, the target's seed in both copies and its counter
    core_cycles(SETTLE_CYCLES);
    probe_sentinels();
    queue_segment(0, 8'(target), traffic_window(0, target).inorder_edge, test_random.range(1, 40));
    queue_descriptor(0, 8'(target), test_random.next(), test_random.range(1, 40));
    drain();
    if (rx_seed_used[0][target] !== tx_seed_used[0][target]) begin
      fail($sformatf("reset at cycle %0d of a seed write: RX copy uses %h, TX copy %h", offset, rx_seed_used[0][target], tx_seed_used[0][target]));
    end
    if (transfer == 1) begin
      core_cycles(SETTLE_CYCLES + 8);
      counter_check(0, target);
    end
    if (core && !fabric) begin
      for (int p = 0; p < PORTS; p++) start_streams(p, 16, 8, traffic_window(p, 16).inorder_edge);
    end
  endtask

  // What no port shows while each reset is held for its 32 ns minimum with both clocks running.
  // Each half of the crossing is held while either reset is asserted, and their confirmation exchange
  // ends well inside the minimum, so the core half never waits in CORE_RESET once its hold has ended (the
  // else arm of its exit test in pgv_cdc). Only a power-up state, before the first reset has acted, gets there.
  // For the same reason a synchronizer of fabric_held with one stage, or stuck high (u_cdc.u_fabric_held_sync),
  // only lets the core half confirm and drop its acknowledge a few cycles earlier at the start of a hold.
  // The fabric half sees the acknowledge fall no earlier than it sees the reset, which already holds it.
  // A slice whose data clock gate stays shut in reset (u_verdict_arb.g_port[1].g_span[0]) keeps old data in
  // registers that are invalid then and are loaded again before their valid rises.
  // Sign-off's mutants of these three kinds survive, and no test is written for them.
  task automatic test_resets(bit short_sweep);
    int cycles;
    int sweep_kinds [3] = '{1, 0, 2};
    phase("resets: configuring");
    configure_streams(16, 8, 4);
    set_sentinels();
    ahb_reset_noise = 1;
    idle_noise = 1;

    mid_traffic_reset(0, 1, "fabric reset alone");
    mid_traffic_reset(1, 0, "core reset alone");
    set_sentinels();
    mid_traffic_reset(1, 1, "both resets together");
    set_sentinels();
    set_sinks(100, 100);

    // Fabric resets first, while the sentinels still hold their written values
    foreach (sweep_kinds[order]) begin
      int kind;
      kind = sweep_kinds[order];
      for (int transfer = 0; transfer < 2; transfer++) begin
        transfer_cycles(transfer, cycles);
        phase($sformatf("resets: %s reset in each of %0d cycles of a %s", kind == 0 ? "core" : (kind == 1 ? "fabric" : "core and fabric"),
                        cycles + 2, transfer == 0 ? "seed write" : "counter read"));
        for (int offset = 0; offset <= cycles + 1; offset++) begin
          if (!short_sweep || offset % 3 == kind) sweep_step(kind, transfer, offset);
        end
      end
    end
  endtask

  // Limits, errors and backpressure

  // Segments given as offsets from a connection's edge
  task automatic offset_segments(int p, int c, logic [31:0] base, int offsets [], int lengths [], int gap = 2);
    foreach (offsets[index]) queue_segment(p, 8'(c), base + 32'(offsets[index]), lengths[index], gap);
  endtask

  task automatic test_limits();
    logic [31:0] base;
    logic [127:0] value;
    bit error;

    phase("limits: configuring");
    configure_streams(0, 8, 4);

    // Random traffic with errors, gaps inside segments and backpressure on both sinks
    phase("limits: random traffic with backpressure on txp_ready and vrd_ready");
    idle_noise = 1;
    set_sinks(55, 45);
    for (int p = 0; p < PORTS; p++) plan_random_traffic(p, 0, 8, 900, 900, 0, 2, 10);
    drain();
    set_sinks(15, 100);
    for (int p = 0; p < PORTS; p++) plan_random_traffic(p, 0, 8, 300, 600, 0);
    drain();

    // Held verdicts fill every context
    phase("limits: verdicts held back until every context is busy");
    set_sinks(100, 0);
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 40; index++) begin
        int c;
        int len;
        logic [31:0] seq;
        c = port_random[p].range(0, 7);
        next_stream_segment(p, c, seq, len);
        queue_segment(p, 8'(c), seq, port_random[p].range(17, 32));
      end
    end
    core_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_plan[p].size() == 0) fail($sformatf("port %0d: rx_ready stayed high with verdicts held for 300 cycles", p));
      phase($sformatf("limits: port %0d held %0d segments with vrd_ready low", p, rx_expect[p].size()));
    end
    set_sinks(100, 100);
    drain();

    // Sequence wrap
    phase("limits: sequence wrap across 2^32");
    for (int p = 0; p < PORTS; p++) must_window(p, 8, 32'hffff_ff00 + 32'(p));
    core_cycles(SETTLE_CYCLES + 8);
    for (int p = 0; p < PORTS; p++) begin
      base = 32'hffff_ff00 + 32'(p);
      offset_segments(p, 8, base, '{0, 100, 700, 400, 150, 0, 1000}, '{100, 300, 100, 200, 600, 1100, 40});
      queue_descriptor(p, 8, 32'hffff_fff0, 100);
      queue_descriptor(p, 8, 32'hffff_ffff, 1);
      queue_descriptor(p, 8, 32'hffff_fffe, 2);
      queue_descriptor(p, 8, 32'hffff_fa00 + 32'(p * 3), 1460);
    end
    drain();

    // Both out-of-order ranges, every branch of the update
    phase("limits: out-of-order ranges full, overflow and merges");
    for (int p = 0; p < PORTS; p++) must_window(p, 9, 32'h1000_0000 * (p + 1));
    core_cycles(SETTLE_CYCLES + 8);
    for (int p = 0; p < PORTS; p++) begin
      base = 32'h1000_0000 * (p + 1);
      offset_segments(p, 9, base,
                      '{1000, 3000, 5000, 2000, 10, 110, 1100, 4000, 3900, 0, 1150, 2550, 100, 5000, 6000, 4100, 7000, 5500, 6750, 9000,
                        9500, 8050},
                      '{100, 100, 100, 100, 100, 890, 50, 100, 100, 10, 1400, 1400, 200, 100, 100, 1400, 100, 1300, 1300, 100, 100,
                        1460},
                      p);
    end
    drain();

    // A lost segment, then more than 2^16 bytes in order behind it, then the hole filled
    phase("limits: 24-bit reach, 56 segments of 1,460 bytes behind a hole");
    base = traffic_window(0, 10).inorder_edge;
    for (int index = 1; index <= 56; index++) queue_segment(0, 8'd10, base + 32'(1460 * index), 1460);
    queue_segment(0, 8'd10, base, 1460);
    queue_segment(0, 8'd10, base + 32'(1460 * 57), 1460);
    queue_segment(0, 8'd10, base + 32'(1460 * 20), 1460);
    queue_segment(0, 8'd10, base + 32'(1460 * 58) + 32'h00ff_ffff - 100, 100);
    queue_segment(0, 8'd10, base + 32'(1460 * 58) + 32'h00ff_ffff - 99, 100);
    queue_segment(0, 8'd10, base + 32'h0200_0000, 64);
    drain();

    // Dead segments leave the window alone
    phase("limits: rx_error, short and long segments");
    for (int p = 0; p < PORTS; p++) begin
      base = traffic_window(p, 11).inorder_edge;
      queue_segment(p, 8'd11, base, 100, 0, -1, 1);
      queue_segment(p, 8'd11, base, 100, 0, 3);
      queue_segment(p, 8'd11, base + 100, 48, 0, -1, 0, -1);
      queue_segment(p, 8'd11, base + 100, 20, 0, -1, 0, 1);
      queue_segment(p, 8'd11, base + 100, 16, 0, -1, 0, 1);
      queue_segment(p, 8'd11, base + 100, 0, 0, -1, 0, 2);
      queue_segment(p, 8'd11, base + 100, 1460, 0, -1, 0, -3);
      queue_segment(p, 8'd11, base + 100, 1460, 0, -1, 1, 0);
      queue_segment(p, 8'd11, base + 100, 1, 0, -1, 1);
      queue_segment(p, 8'd11, base + 100, 40, 0, -1, 0, 0);
      queue_segment(p, 8'd11, base + 140, 40, 0, -1, 1, 1);
      queue_segment(p, 8'd11, base + 140, 40, 0, -1, 0, 0);
    end
    drain();

    // Zero-length and one-byte segments and descriptors at every alignment
    phase("limits: zero-length and one-byte segments and descriptors at every alignment");
    for (int p = 0; p < PORTS; p++) begin
      base = traffic_window(p, 12).inorder_edge;
      for (int align = 0; align < 16; align++) begin
        logic [31:0] start;
        start = {base[31:4], 4'h0} + 32'h10 + 32'(align);
        queue_segment(p, 8'd12, start, 0);
        queue_segment(p, 8'd12, start, 1);
        queue_segment(p, 8'd12, start - 32'h10, 1);
        queue_descriptor(p, 8'd12, start, 0);
        queue_descriptor(p, 8'd12, start, 1);
        queue_descriptor(p, 8'd12, start, 16 - align);
        queue_descriptor(p, 8'd12, start, 17 - align);
      end
    end
    drain();

    // Framing faults
    phase("limits: stray beats without rx_first and a first beat inside a segment");
    for (int p = 0; p < PORTS; p++) begin
      base = traffic_window(p, 13).inorder_edge;
      queue_raw_beat(p, {port_random[p].next64(), port_random[p].next64()}, 0, 1, 0, 8'd13, base, 16, 1);
      queue_raw_beat(p, {port_random[p].next64(), port_random[p].next64()}, 0, 0, 0, 8'd13, base, 16);
      queue_raw_beat(p, {port_random[p].next64(), port_random[p].next64()}, 0, 0, 1, 8'd13, base, 16);
      queue_segment(p, 8'd13, base, 30, 1);
      queue_raw_beat(p, {port_random[p].next64(), port_random[p].next64()}, 1, 0, 0, 8'd13, base + 30, 64, 1);
      queue_segment(p, 8'd13, base + 30, 32, 0, -1, 0, 0, 0, 1);
      queue_segment(p, 8'd13, base + 30, 20, 1);
    end
    drain();

    // A core reset inside a long segment and a long descriptor
    phase("limits: core reset in mid-segment and mid-descriptor");
    set_sinks(100, 100);
    for (int p = 0; p < PORTS; p++) begin
      queue_segment(p, 8'd14, traffic_window(p, 14).inorder_edge, 1460, 0, -1, 0, 0, 1);
      queue_descriptor(p, 8'd14, port_random[p].next(), 1460);
      queue_descriptor(p, 8'd14, port_random[p].next(), 1460);
    end
    core_cycles(40 + test_random.range(0, 20));
    reset_pulse(1, 0);
    for (int p = 0; p < PORTS; p++) begin
      queue_segment(p, 8'd14, 32'h0, 100);
      queue_descriptor(p, 8'd14, 32'h5, 100);
    end
    core_cycles(20);
    wait_core_ready();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      if (rx_dropped[p] < 20) fail($sformatf("port %0d: only %0d beats dropped while hunting after the reset", p, rx_dropped[p]));
    end

    // Saturating counters
    phase("limits: counters saturate at 255");
    must_seed(0, 15, test_random.next64());
    core_cycles(SETTLE_CYCLES + 8);
    for (int index = 0; index < 270; index++) queue_segment(0, 8'd15, 32'h0300_0000 + 32'(index), 1, 0, 0);
    for (int index = 0; index < 265; index++) queue_segment(0, 8'd15, 32'h0000_0100, 2, 0, -1, index % 2 == 0, index % 2);
    drain();
    core_cycles(SETTLE_CYCLES + 8);
    counter_read(0, 15, value, error);
    if (error || value[127:104] !== 24'hffffff || value[103:80] !== 24'd535) begin
      fail($sformatf("port 0 conn 15: counter %h (error %0d), expected 255 in every saturating field and 535 segments", value, error));
    end
    check_counters(0, 16);
  endtask

  // Cases from the window protocol models' counterexamples

  function automatic void pin(int p, int c, logic [31:0] seq, int len, int new_bytes, int retx_bytes, logic [2:0] status);
    pinned[p].push_back('{conn: 8'(c), seq: seq, len: 16'(len), new_bytes: 16'(new_bytes), retx_bytes: 16'(retx_bytes), status: status});
  endfunction

  // Set a connection's edge on every port and let the write settle
  task automatic window_at(int c, logic [31:0] inorder_edge);
    for (int p = 0; p < PORTS; p++) must_window(p, c, inorder_edge);
    core_cycles(SETTLE_CYCLES + 8);
  endtask

  task automatic pinned_drain();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      if (pinned[p].size() > 0) fail($sformatf("port %0d: %0d pinned verdicts never seen", p, pinned[p].size()));
      pinned[p].delete();
    end
  endtask

  // Two-beat segment A of connection 5 whose last beat is taken late cycles after its first, then B and C
  // kind: 0 rx_error on the last beat, 1 a third beat (length error), 2 clean
  function automatic void late_last_beat(int p, int kind, int late);
    logic [31:0] base;
    base = traffic_window(p, 5).inorder_edge;
    queue_segment(p, 8'd5, base, 32, 0, -1, kind == 0, kind == 1 ? 1 : 0);
    rx_plan[p][rx_plan[p].size() - 1].gap = 16'(kind == 1 ? late - 2 : late - 1);
    if (kind < 2) begin
      pin(p, 5, base, 32, 0, 0, kind == 0 ? 3'b001 : 3'b010);
      queue_segment(p, 8'd5, base, 16, 0, -1, 0, 0, 0, 1);
      pin(p, 5, base, 16, 16, 0, 0);
      queue_segment(p, 8'd5, base + 16, 16, 20, -1, 0, 0, 0, 1);
      pin(p, 5, base + 16, 16, 16, 0, 0);
    end else begin
      pin(p, 5, base, 32, 32, 0, 0);
      queue_segment(p, 8'd5, base + 16, 16, 0, -1, 0, 0, 0, 1);
      pin(p, 5, base + 16, 16, 0, 16, 0);
      queue_segment(p, 8'd5, base + 32, 16, 20, -1, 0, 0, 0, 1);
      pin(p, 5, base + 32, 16, 16, 0, 0);
    end
  endfunction

  task automatic murphi_cases();
    phase("directed: dead segments never forward");
    for (int variant = 0; variant < 4; variant++) begin
      bit length_error;
      length_error = variant >= 2;
      window_at(5, 1000);
      for (int p = 0; p < PORTS; p++) begin
        if (variant % 2 == 0) begin
          queue_segment(p, 8'd5, 1000, 16);
          pin(p, 5, 1000, 16, 16, 0, 0);
          if (length_error) queue_segment(p, 8'd5, 1016, 32, 1, -1, 0, -1, 0, 1);
          else queue_segment(p, 8'd5, 1016, 32, 1, -1, 1, 0, 0, 1);
          pin(p, 5, 1016, 32, 0, 0, length_error ? 3'b010 : 3'b001);
          queue_segment(p, 8'd5, 1016, 16, length_error ? 1 : 0, -1, 0, 0, 0, 1);
          pin(p, 5, 1016, 16, 16, 0, 0);
        end else begin
          if (length_error) queue_segment(p, 8'd5, 1000, 32, 0, -1, 0, -1);
          else queue_segment(p, 8'd5, 1000, 32, 0, -1, 1);
          pin(p, 5, 1000, 32, 0, 0, length_error ? 3'b010 : 3'b001);
          queue_segment(p, 8'd5, 1000, 16, length_error ? 1 : 0, -1, 0, 0, 0, 1);
          pin(p, 5, 1000, 16, 16, 0, 0);
        end
      end
      pinned_drain();
    end

    phase("directed: U2 bypass, a second segment two to four cycles behind");
    for (int spacing = 2; spacing <= 4; spacing++) begin
      window_at(5, 1000);
      for (int p = 0; p < PORTS; p++) begin
        queue_segment(p, 8'd5, 1000, 16);
        pin(p, 5, 1000, 16, 16, 0, 0);
        queue_segment(p, 8'd5, 1000, 16, spacing - 1, -1, 0, 0, 0, 1);
        pin(p, 5, 1000, 16, 0, 16, 0);
      end
      pinned_drain();
    end

    phase("directed: write-back hold, a read of the connection 2 to 14 cycles behind");
    for (int spacing = 2; spacing <= 14; spacing++) begin
      window_at(5, 1000);
      for (int p = 0; p < PORTS; p++) begin
        queue_segment(p, 8'd5, 1000, 16);
        pin(p, 5, 1000, 16, 16, 0, 0);
        queue_segment(p, 8'd5, 1000, 16, spacing - 1, -1, 0, 0, 0, 1);
        pin(p, 5, 1000, 16, 0, 16, 0);
        queue_segment(p, 8'd5, 1016, 16, 19 - spacing, -1, 0, 0, 0, 1);
        pin(p, 5, 1016, 16, 16, 0, 0);
      end
      pinned_drain();
    end

    // A dead segment's update has been in its context since U2, long before a late last beat kills it, so
    // a context that wrote back as soon as its results were in would hand B a state that no live segment left
    phase("directed: write-back before a late last beat, the last beat 2 to 14 cycles behind the first");
    for (int kind = 0; kind < 3; kind++) begin
      for (int late = 2; late <= 14; late++) begin
        for (int p = 0; p < PORTS; p++) late_last_beat(p, kind, late);
        pinned_drain();
      end
    end

    phase("directed: a replaced R2 and a segment starting at B1");
    window_at(5, 1000);
    window_at(6, 1000);
    for (int p = 0; p < PORTS; p++) begin
      queue_segment(p, 8'd5, 1300, 100, 20);
      pin(p, 5, 1300, 100, 100, 0, 0);
      queue_segment(p, 8'd5, 1500, 100, 20);
      pin(p, 5, 1500, 100, 100, 0, 0);
      queue_segment(p, 8'd5, 1100, 100, 20);
      pin(p, 5, 1100, 100, 100, 0, 3'b100);
      queue_segment(p, 8'd5, 1500, 100, 20);
      pin(p, 5, 1500, 100, 100, 0, 3'b100);
      for (int index = 0; index < 3; index++) begin
        queue_segment(p, 8'd6, 32'(1100 + 100 * index), 100, 20);
        pin(p, 6, 32'(1100 + 100 * index), 100, 100, 0, 0);
      end
      queue_segment(p, 8'd6, 1000, 100, 20);
      pin(p, 6, 1000, 100, 100, 0, 0);
      queue_segment(p, 8'd6, 1400, 16, 20);
      pin(p, 6, 1400, 16, 16, 0, 0);
    end
    pinned_drain();
  endtask

  // The window write cases, with the AHB write started over a range of cycles around the first segment
  task automatic murphi_window_cases();
    phase("config: window write superseding a live context, landing in each cycle of its life");
    // The AHB write starts on a fabric edge, so the segments move by single core cycles against it
    for (int shape = 0; shape < 2; shape++) begin
      for (int step = 0; step < 26; step++) begin
        window_at(5, 1000);
        fork
          begin
            core_cycles(step % 13);
            for (int p = 0; p < 2; p++) begin
              queue_segment(p, 8'd5, 1000, 16);
              if (shape == 0) queue_segment(p, 8'd5, 4990, 16, 1, -1, 0, 0, 0, 1);
              queue_segment(p, 8'd5, shape == 0 ? 5006 : 4990, 16, shape == 0 ? 17 : 19, -1, 0, 0, 0, 1);
            end
          end
          begin
            core_cycles(step < 13 ? 0 : 12);
            must_window(0, 5, 5000);
            must_window(1, 5, 5000);
          end
        join
        core_cycles(SETTLE_CYCLES + 8);
        for (int p = 0; p < 2; p++) queue_segment(p, 8'd5, 4980, 60);
        drain();
      end
    end

    phase("config: write-backs of one connection waiting together behind a window write");
    for (int step = 0; step < 26; step++) begin
      window_at(5, 1000);
      window_at(6, 1000);
      fork
        begin
          core_cycles(step % 13);
          queue_segment(0, 8'd5, 1000, 16);
          pin(0, 5, 1000, 16, 16, 0, 0);
          queue_segment(0, 8'd5, 1016, 16, 1, -1, 0, 0, 0, 1);
          pin(0, 5, 1016, 16, 16, 0, 0);
          queue_segment(0, 8'd6, 1000, 16, 5, -1, 0, 0, 0, 1);
          queue_segment(0, 8'd5, 1016, 16, 21, -1, 0, 0, 0, 1);
          pin(0, 5, 1016, 16, 0, 16, 0);
        end
        begin
          core_cycles(step < 13 ? 0 : 12);
          must_window(0, 6, 1000);
        end
      join
      pinned_drain();
    end

    // Hold A's verdict so that its written-back context stays live, then let the window write land on it.
    // B is taken 64 cycles after the write, when only the written state is allowed, and a context left out
    // of the supersede would hand B its own older state.
    phase("config: window write landing between a context's write-back and its retire");
    for (int shape = 0; shape < 4; shape++) begin
      int length;
      length = shape % 2 == 0 ? 16 : 32;
      window_at(5, 1000);
      set_sinks(100, 0);
      for (int p = 0; p < PORTS; p++) begin
        queue_segment(p, 8'd5, 1000, length);
        pin(p, 5, 1000, length, length, 0, 0);
      end
      core_cycles(shape < 2 ? 12 : 40);
      for (int p = 0; p < PORTS; p++) must_window(p, 5, 5000);
      core_cycles(SETTLE_CYCLES + 8);
      for (int p = 0; p < PORTS; p++) begin
        queue_segment(p, 8'd5, 4990, 16);
        pin(p, 5, 4990, 16, 6, 10, 0);
      end
      core_cycles(30);
      for (int p = 0; p < PORTS; p++) begin
        if (rx_expect[p].size() != 2 || rx_in_segment[p] || rx_plan[p].size() > 0)
          fail($sformatf("port %0d: %0d segments waiting with vrd_ready low, the case needs A and B", p, rx_expect[p].size()));
      end
      set_sinks(100, 100);
      for (int p = 0; p < PORTS; p++) begin
        queue_segment(p, 8'd5, 5006, 16, 20);
        pin(p, 5, 5006, 16, 16, 0, 0);
      end
      pinned_drain();
    end
  endtask

  // One-beat segments Y X X Y X of connections 24 (Y) and 25 (X) at the maximum rate, so the last X matches
  // two older live contexts. Each round moves the pattern five contexts on, so over eight rounds it starts at
  // every context, and in one of them the ring wraps between the second X and the last, where both older
  // contexts lie above the new one and only the younger may be picked. The first X ends at an odd sequence
  // number and the second adds one byte, so no mix of the two edges equals the younger.
  task automatic youngest_context_cases();
    logic [31:0] x_edge;
    logic [31:0] y_edge;
    int first_len;
    phase("directed: the youngest of two live contexts of a connection, with the pattern at every context");
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        x_edge = traffic_window(p, 25).inorder_edge;
        y_edge = traffic_window(p, 24).inorder_edge;
        first_len = x_edge[0] ? 16 : 15;
        queue_segment(p, 8'd24, y_edge, 16);
        pin(p, 24, y_edge, 16, 16, 0, 0);
        queue_segment(p, 8'd25, x_edge, first_len);
        pin(p, 25, x_edge, first_len, first_len, 0, 0);
        queue_segment(p, 8'd25, x_edge + 32'(first_len), 1);
        pin(p, 25, x_edge + 32'(first_len), 1, 1, 0, 0);
        queue_segment(p, 8'd24, y_edge + 16, 16);
        pin(p, 24, y_edge + 16, 16, 16, 0, 0);
        queue_segment(p, 8'd25, x_edge + 32'(first_len + 1), 16);
        pin(p, 25, x_edge + 32'(first_len + 1), 16, 16, 0, 0);
      end
      pinned_drain();
    end
  endtask

  // Connections c and c + 128 of a port, which differ only in the top address bit of every macro
  task automatic upper_half_cases();
    int low_conn [PORTS];
    int high_conn [PORTS];
    logic [31:0] low_edge [PORTS];
    logic [31:0] high_edge [PORTS];

    phase("directed: connections c and c + 128 with their own seeds, windows and counters");
    for (int p = 0; p < PORTS; p++) begin
      low_conn[p] = 37 + 27 * p;
      high_conn[p] = low_conn[p] + 128;
      low_edge[p] = test_random.next();
      high_edge[p] = low_edge[p] + 32'h0002_0000 + 32'(test_random.range(0, 4000));
      must_seed(p, low_conn[p], test_random.next64());
      must_window(p, low_conn[p], low_edge[p]);
      must_seed(p, high_conn[p], test_random.next64());
      must_window(p, high_conn[p], high_edge[p]);
    end
    core_cycles(SETTLE_CYCLES + 8);

    // Give each connection of a pair its own ranges, edge moves and retransmissions, next to the other's segments
    for (int step = 0; step < 4; step++) begin
      for (int p = 0; p < PORTS; p++) begin
        case (step)
          0: begin
            queue_segment(p, 8'(low_conn[p]), low_edge[p], 100);
            queue_segment(p, 8'(high_conn[p]), high_edge[p] + 1000, 80);
            queue_descriptor(p, 8'(low_conn[p]), low_edge[p] + 3, 70);
            queue_descriptor(p, 8'(high_conn[p]), high_edge[p] + 5, 90);
          end
          1: begin
            queue_segment(p, 8'(low_conn[p]), low_edge[p] + 300, 50);
            queue_segment(p, 8'(high_conn[p]), high_edge[p], 40);
            queue_descriptor(p, 8'(high_conn[p]), test_random.next(), 33);
            queue_descriptor(p, 8'(low_conn[p]), test_random.next(), 1);
          end
          2: begin
            queue_segment(p, 8'(low_conn[p]), low_edge[p] + 100, 200);
            queue_segment(p, 8'(high_conn[p]), high_edge[p], 40);
            queue_segment(p, 8'(high_conn[p]), high_edge[p] + 1000, 80);
          end
          default: begin
            queue_segment(p, 8'(high_conn[p]), high_edge[p] + 1040, 60);
            queue_segment(p, 8'(low_conn[p]), low_edge[p] + 340, 20);
            queue_segment(p, 8'(low_conn[p]), low_edge[p] + 500, 20, 0, 7);
          end
        endcase
      end
      drain();
    end

    // Read both counters of every pair
    core_cycles(SETTLE_CYCLES + 8);
    for (int p = 0; p < PORTS; p++) begin
      counter_check(p, low_conn[p]);
      counter_check(p, high_conn[p]);
    end
    phase($sformatf("directed: counters of %0d pairs read back", PORTS));
  endtask

  // Directed cases at the maximum rate

  task automatic test_directed();
    logic [31:0] base;
    logic [31:0] seq;

    phase("directed: configuring");
    configure_streams(0, 8, 8);
    set_sinks(100, 100);
    latency_exact = 1;

    // Two-beat segments back to back at each seq mod 4, to one connection and alternating
    for (int residue = 0; residue < 4; residue++) begin
      phase($sformatf("directed: back-to-back two-beat segments at seq mod 4 = %0d", residue));
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        rx_valid_cycles[p] = 0;
        rx_taken_beats[p] = 0;
        rx_stall_cycles[p] = 0;
        for (int c = 0; c < 2; c++) begin
          stream_front[p][c] = traffic_window(p, c).inorder_edge;
          stream_front[p][c] = {stream_front[p][c][31:2], 2'(residue)};
        end
        for (int index = 0; index < 48; index++) begin
          int c;
          int len;
          c = index < 24 ? 0 : index % 2;
          len = 4 * port_random[p].range(5, 8);
          queue_segment(p, 8'(c), stream_front[p][c], len);
          stream_front[p][c] += 32'(len);
        end
      end
      measure = 1;
      drain();
      measure = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (rx_stall_cycles[p] != 0) fail($sformatf("port %0d: rx_ready low in %0d cycles of back-to-back two-beat segments", p, rx_stall_cycles[p]));
      end
    end

    murphi_cases();

    // One- and two-beat segments mixed at the maximum rate
    phase("directed: one- and two-beat segments mixed at the maximum rate");
    for (int p = 0; p < PORTS; p++) begin
      for (int index = 0; index < 60; index++) begin
        int c;
        int len;
        c = port_random[p].range(0, 2);
        len = port_random[p].chance(50) ? port_random[p].range(1, 16) : port_random[p].range(17, 32);
        queue_segment(p, 8'(c), stream_front[p][c], len);
        stream_front[p][c] += 32'(len);
      end
    end
    drain();

    // TX payload fed back as RX segments
    phase("directed: loopback of TX descriptors into RX segments at every alignment");
    for (int p = 0; p < PORTS; p++) begin
      loopback[p] = 1;
      for (int align = 0; align < 16; align++) begin
        int lengths [6] = '{1, 2, 15, 17, 100, 333};
        foreach (lengths[index]) begin
          seq = port_random[p].next();
          queue_descriptor(p, 8'(index % 8), {seq[31:4], 4'(align)}, lengths[index] + (align == 5 && index == 5 ? 1127 : 0));
        end
      end
    end
    drain();
    for (int p = 0; p < PORTS; p++) loopback[p] = 0;

    // One corrupted byte at every position, and beyond the length in the last beat
    phase("directed: single-byte corruption at every byte position");
    for (int p = 0; p < PORTS; p++) begin
      base = traffic_window(p, 2).inorder_edge;
      base = {base[31:2], 2'd3};
      for (int position = 0; position < 48; position++) queue_segment(p, 8'd2, base + 32'(p), 40, 0, position);
      queue_segment(p, 8'd3, traffic_window(p, 3).inorder_edge, 1460, 0, 0);
      queue_segment(p, 8'd3, traffic_window(p, 3).inorder_edge, 1460, 0, 777);
      queue_segment(p, 8'd3, traffic_window(p, 3).inorder_edge, 1460, 0, 1459);
    end
    drain();

    // Two segments of one connection at every first-beat spacing from 2 to 14 cycles
    phase("directed: gaps of 2 to 14 cycles between two segments of one connection");
    for (int spacing = 2; spacing <= 14; spacing++) begin
      for (int shape = 0; shape < 4; shape++) begin
        int first_len;
        first_len = shape % 2 == 0 ? 12 : 28;
        for (int p = 0; p < PORTS; p++) begin
          base = traffic_window(p, 4).inorder_edge;
          queue_segment(p, 8'd4, base, first_len);
          if (shape < 2) queue_segment(p, 8'd4, base + 32'(first_len), 24, spacing - rx_beats(first_len), -1, 0, 0, 0, 1);
          else queue_segment(p, 8'd4, base + 32'(first_len / 2), first_len, spacing - rx_beats(first_len), -1, 0, 0, 0, 1);
        end
        drain();
      end
    end

    // A one-beat segment and its duplicate offered in the next cycle
    phase("directed: one-beat segment followed by its duplicate in the next cycle");
    for (int index = 0; index < 8; index++) begin
      for (int p = 0; p < PORTS; p++) begin
        base = traffic_window(p, 5).inorder_edge + 32'(index * 20);
        queue_segment(p, 8'd5, base, 1 + index);
        queue_segment(p, 8'd5, base, 1 + index, 0, -1, 0, 0, 0, 1);
      end
    end
    drain();
    upper_half_cases();
    youngest_context_cases();
    check_counters(0, 8);
  endtask

  // Configuration, register map and counters

  task automatic register_map();
    logic [31:0] data;
    bit error;
    AhbTransfer item;
    logic [15:0] address;
    logic [15:0] unmapped [$] = '{16'h0008, 16'h000c, 16'h0014, 16'h0100, 16'h1ffc, 16'h5000, 16'h6abc, 16'h7ffc};
    logic [15:0] unaligned [$] = '{16'h0001, 16'h0012, 16'h2003, 16'h2806, 16'h4002, 16'h8001, 16'hb00e};

    phase("config: register map");
    expect_read(16'h0000, ID_VALUE, 0, "ID");
    expect_read(16'h0004, 32'h1, 0, "STATUS", 0);
    ahb_read(16'h0004, data, error);
    if (error || data[1:0] !== 2'b01) fail($sformatf("AHB: STATUS %h when idle, expected core_ready high and busy low", data));
    expect_write(16'h0010, 32'hcafe_f00d, 0, "SEED_LOW");
    expect_read(16'h0010, 32'hcafe_f00d, 0, "SEED_LOW");
    expect_write(seed_address(2, 77, 0), 32'h1357_9bdf, 0, "SEED low word");
    expect_read(16'h0010, 32'h1357_9bdf, 0, "SEED_LOW after a SEED low word");

    // A seed written high word last, with the low word through SEED_LOW
    expect_write(16'h0010, 32'h0bad_cafe, 0, "SEED_LOW");
    address = seed_address(3, 77, 1);
    item = new(address, 1, 32'h7777_0003);
    ahb_run(item);
    if (item.error) fail("AHB: SEED high word answered ERROR");
    else seed_log_add(3, 77, 64'h7777_0003_0bad_cafe, item.address_ps, item.done_ps);

    phase("config: every error case of the slave");
    expect_read(seed_address(0, 9, 0), 32'h0, 1, "write-only SEED low word");
    expect_read(seed_address(0, 9, 1), 32'h0, 1, "write-only SEED high word");
    expect_read(window_address(0, 9), 32'h0, 1, "write-only WINDOW");
    expect_write(16'h0000, 32'h1, 1, "read-only ID");
    expect_write(16'h0004, 32'h1, 1, "read-only STATUS");
    for (int word = 0; word < 4; word++) expect_write(stats_address(0, 9, word), 32'h1, 1, "read-only STATS");
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, 1, "unmapped");
      expect_write(unmapped[index], 32'h5a5a_5a5a, 1, "unmapped");
    end
    expect_write(16'hc000, 32'h5a5a_5a5a, 1, "read-only STATS_CLEAR");
    expect_write(16'hfffc, 32'h5a5a_5a5a, 1, "read-only STATS_CLEAR");
    foreach (unaligned[index]) begin
      expect_read(unaligned[index], 32'h0, 1, "unaligned");
      expect_write(unaligned[index], 32'h5a5a_5a5a, 1, "unaligned");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        item = new(16'h0010, 1, 32'hdead_beef, 3'(size));
        ahb_run(item);
        if (!item.error) fail($sformatf("AHB: SEED_LOW write with hsize %0d answered OKAY", size));
        item = new(16'h0000, 0, 32'h0, 3'(size));
        ahb_run(item);
        if (!item.error) fail($sformatf("AHB: ID read with hsize %0d answered OKAY", size));
        address = seed_address(0, 9, 1);
        item = new(address, 1, 32'hdead_beef, 3'(size));
        ahb_run(item);
        if (!item.error) fail($sformatf("AHB: SEED high word with hsize %0d answered OKAY", size));
        address = window_address(0, 9);
        item = new(address, 1, 32'hdead_beef, 3'(size));
        ahb_run(item);
        if (!item.error) fail($sformatf("AHB: WINDOW write with hsize %0d answered OKAY", size));
      end
    end
    expect_read(16'h0010, 32'h0bad_cafe, 0, "SEED_LOW after refused writes");

    // IDLE and BUSY transfers with the slave selected
    for (int trans = 0; trans < 2; trans++) begin
      item = new(16'h0010, 1, 32'h1111_1111, 3'd2, 2'(trans));
      ahb_run(item);
      address = window_address(0, 9);
      item = new(address, 1, 32'h1111_1111, 3'd2, 2'(trans));
      ahb_run(item);
    end
    expect_read(16'h0010, 32'h0bad_cafe, 0, "SEED_LOW after IDLE and BUSY transfers");

    // Refused and idle accesses changed no seed or window
    for (int p = 0; p < PORTS; p++) begin
      queue_segment(p, 8'd9, traffic_window(p, 9).inorder_edge, 40);
      queue_descriptor(p, 8'd9, 32'h100, 40);
      queue_segment(3, 8'd77, traffic_window(3, 77).inorder_edge + 32'(p * 64), 40);
      queue_descriptor(3, 8'd77, 32'h200, 40);
    end
    drain();
  endtask

  // Neither AHB-Lite nor the interface specification defines ahb_hrdata while hreadyout is low, so the bench
  // leaves it unchecked. The surviving mutant that loads the crossing's held response into it during a counter
  // read's wait states (u_ahb.ahb_hrdata) changes nothing else, and is left without a test.

  // Transfers queued together, so each address phase falls in the data phase of the one before
  task automatic pipelined_transfers();
    AhbTransfer items [6];
    logic [63:0] seed;
    logic [15:0] address;

    phase("config: SEED_LOW read in the data phase of its own write, and a seed written in two back-to-back words");
    seed = test_random.next64();
    address = seed_address(1, 200, 0);
    items[0] = new(16'h0010, 1, 32'h2468_ace1);
    items[1] = new(16'h0010, 0, 32'h0);
    items[2] = new(address, 1, 32'h1357_0246);
    items[3] = new(16'h0010, 0, 32'h0);
    address = seed_address(2, 78, 0);
    items[4] = new(address, 1, seed[31:0]);
    address = seed_address(2, 78, 1);
    items[5] = new(address, 1, seed[63:32]);
    @(negedge fabric_clk);
    foreach (items[index]) ahb_queue.push_back(items[index]);
    while (!items[5].done) @(negedge fabric_clk);
    if (items[1].error || items[1].rdata !== 32'h2468_ace1)
      fail($sformatf("AHB: SEED_LOW read behind its write answered %s with %h, expected 2468ace1", items[1].error ? "ERROR" : "OKAY", items[1].rdata));
    if (items[3].error || items[3].rdata !== 32'h1357_0246)
      fail($sformatf("AHB: SEED_LOW read behind a SEED low word answered %s with %h, expected 13570246", items[3].error ? "ERROR" : "OKAY",
                     items[3].rdata));
    foreach (items[index]) begin
      if (items[index].write && items[index].error) fail($sformatf("AHB: pipelined write at %h answered ERROR", items[index].address));
    end
    if (!items[5].error) seed_log_add(2, 78, seed, items[5].address_ps, items[5].done_ps);

    // Both seed copies must hold the seed of the two words
    core_cycles(SETTLE_CYCLES + 4);
    queue_segment(2, 8'd78, traffic_window(2, 78).inorder_edge, 64);
    queue_descriptor(2, 8'd78, test_random.next(), 64);
    drain();
    if (rx_seed_used[2][78] !== seed || tx_seed_used[2][78] !== seed) begin
      fail($sformatf("seed written in back-to-back words: RX uses %h and TX %h, expected %h", rx_seed_used[2][78], tx_seed_used[2][78], seed));
    end
  endtask

  // A window write landing in each cycle of a segment's life
  task automatic window_write_sweep();
    logic [31:0] old_edge;
    logic [31:0] written;
    phase("config: window writes landing in each cycle of a live context of the connection");
    for (int delay = -16; delay <= 40; delay++) begin
      for (int p = 0; p < (delay % 4 == 0 ? 2 : 1); p++) begin
        old_edge = traffic_window(p, 20).inorder_edge;
        written = old_edge + 32'h0001_0000 + 32'(test_random.range(0, 4000));
        fork
          begin
            if (delay > 0) core_cycles(delay);
            queue_segment(p, 8'd20, old_edge, test_random.range(17, 60));
          end
          begin
            if (delay < 0) core_cycles(-delay);
            must_window(p, 20, written);
          end
        join
        core_cycles(SETTLE_CYCLES + 4);
        queue_segment(p, 8'd20, written, 30);
        queue_segment(p, 8'd20, written + 10, 30);
        drain();
      end
    end
  endtask

  // The crossing lets one request into the configuration path at a time, and the next follows only after
  // the acknowledge and the falling request level have crossed both ways, more than ten core cycles later.
  // No partition holds a request for more than three, so slice 0 always has room and the core half never
  // offers a write that the path refuses (the else arm of cfg_ready in pgv_cdc). A partition that takes a seed
  // write a cycle late (the surviving mutant of write_waiting in u_port3) only empties its own slice later,
  // which no port shows, because the AHB write completes when slice 0 takes the request.

  // Seed writes with segments and descriptors of the connection in flight
  task automatic seed_write_sweep();
    logic [63:0] seed;
    bit error;
    phase("config: seed writes with segments and descriptors in flight");
    for (int delay = -12; delay <= 36; delay += 2) begin
      seed = test_random.next64();
      fork
        begin
          if (delay > 0) core_cycles(delay);
          queue_segment(0, 8'd21, traffic_window(0, 21).inorder_edge, test_random.range(17, 200));
          queue_descriptor(0, 8'd21, test_random.next(), test_random.range(17, 200));
        end
        begin
          if (delay < 0) core_cycles(-delay);
          seed_write(0, 21, seed, error);
          if (error) fail("AHB: seed write answered ERROR");
        end
      join
      core_cycles(SETTLE_CYCLES + 4);
      queue_segment(0, 8'd21, traffic_window(0, 21).inorder_edge + 32'h100, 64);
      queue_descriptor(0, 8'd21, test_random.next(), 64);
      drain();
      if (rx_seed_used[0][21] !== seed || tx_seed_used[0][21] !== seed) begin
        fail($sformatf("seed write: RX uses %h and TX %h 64 cycles after it completed, expected %h", rx_seed_used[0][21], tx_seed_used[0][21], seed));
      end
    end
  endtask

  // Two-beat segments back to back on one port, count cycles in which rx_ready held a beat back
  task automatic max_rate_traffic(int p, int segments, int first_conn);
    @(negedge core_clk);
    rx_stall_cycles[p] = 0;
    for (int index = 0; index < segments; index++) begin
      int c;
      int len;
      c = first_conn + index % 8;
      len = port_random[p].range(17, 32);
      queue_segment(p, 8'(c), stream_front[p][c], len);
      stream_front[p][c] += 32'(len);
    end
  endtask

  task automatic counter_read_sweep();
    logic [127:0] value;
    bit error;
    logic [31:0] word;
    phase("config: counter reads while records of the connection arrive in each cycle of the read");
    latency_exact = 0;
    for (int shift = 0; shift < 12; shift++) begin
      for (int index = 0; index < 24; index++) begin
        int len;
        len = port_random[0].range(17, 32);
        queue_segment(0, 8'd22, stream_front[0][22], len);
        stream_front[0][22] += 32'(len);
      end
      core_cycles(10 + shift);
      counter_read(0, 22, value, error);
      if (error) fail("AHB: counter read under traffic answered ERROR");
      drain();
    end

    // Words 1 to 3 come from whichever counter word 0 read last
    core_cycles(SETTLE_CYCLES + 8);
    counter_check(0, 22);
    for (int word_index = 1; word_index < 4; word_index++) begin
      ahb_read(stats_address(2, 200, word_index), word, error);
      if (error || word !== counter_value[0][22][32 * word_index +: 32]) begin
        fail($sformatf("AHB: holding register word %0d read %h through another counter, expected %h", word_index, word,
                       counter_value[0][22][32 * word_index +: 32]));
      end
    end
    for (int index = 0; index < 20; index++) queue_segment(0, 8'd22, stream_front[0][22] - 32'(index * 7), 20);
    drain();
    for (int word_index = 1; word_index < 4; word_index++) begin
      ahb_read(stats_address(0, 22, word_index), word, error);
      if (error || word !== holding_value[32 * word_index +: 32]) fail($sformatf("AHB: holding register word %0d changed to %h", word_index, word));
    end
  endtask

  // Cost of counter polling and of configuration writes at the maximum segment rate
  task automatic cost_runs();
    int reads;
    int absorbed;
    int writes;
    int port_writes [PORTS];
    bit waiting;
    longint baseline;
    logic [31:0] history_start [PORTS][8];
    logic [127:0] value;
    bit error;

    phase("config: port 0 at the maximum segment rate with no AHB traffic");
    for (int c = 0; c < 8; c++) stream_front[0][c] = traffic_window(0, c).inorder_edge;
    max_rate_traffic(0, 400, 0);
    measure = 1;
    drain();
    measure = 0;
    baseline = rx_stall_cycles[0];
    if (baseline != 0) fail($sformatf("port 0: rx_ready low in %0d cycles at the maximum segment rate with no AHB traffic", baseline));

    // Poll each port in turn until its record queue is full, so records wait in every span of its path
    for (int p = 0; p < PORTS; p++) begin
      phase($sformatf("config: counter polling of port %0d at the maximum segment rate", p));
      for (int c = 0; c < 8; c++) stream_front[p][c] = traffic_window(p, c).inorder_edge;
      max_rate_traffic(p, 600, 0);
      measure = 1;
      reads = 0;
      absorbed = 0;
      while (rx_plan[p].size() > 0) begin
        counter_read(p, reads % 8, value, error);
        if (error) fail("AHB: counter poll answered ERROR");
        reads++;
        if (rx_stall_cycles[p] == 0) absorbed = reads;
      end
      drain();
      measure = 0;

      // Report the cost per read once the record queue is full, and how many reads it absorbed before that
      phase($sformatf("config: %0d counter reads cost port %0d %0d RX cycles, the first %0d for free", reads, p, rx_stall_cycles[p], absorbed));
      if (p == 0) begin
        $display("FIGURE poll_cost_cycles %0d", (rx_stall_cycles[0] + (reads - absorbed) / 2) / (reads > absorbed ? reads - absorbed : 1));
        $display("FIGURE poll_absorbed_reads %0d", absorbed);
      end
    end

    // Window writes to other connections take the window slots that write-backs wait for, on every port
    phase("config: window writes at the maximum segment rate on every port");
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++) begin
        stream_front[p][c] = traffic_window(p, c).inorder_edge;
        history_start[p][c] = stream_front[p][c];
      end
      max_rate_traffic(p, 600, 0);
      port_writes[p] = 0;
    end
    measure = 1;
    writes = 0;
    waiting = 1;
    while (waiting && writes < PORTS * 100) begin
      must_window(writes % PORTS, 100 + writes / PORTS, test_random.next());
      port_writes[writes % PORTS]++;
      writes++;
      waiting = 0;
      for (int p = 0; p < PORTS; p++) if (rx_plan[p].size() > 0) waiting = 1;
    end
    drain();
    measure = 0;
    for (int p = 0; p < PORTS; p++) begin
      phase($sformatf("config: %0d window writes cost port %0d %0d RX cycles", port_writes[p], p, rx_stall_cycles[p]));
      if (rx_stall_cycles[p] > port_writes[p]) fail($sformatf("port %0d: window writes cost %0d RX cycles for %0d writes, more than one each", p,
                                                              rx_stall_cycles[p], port_writes[p]));
    end
    $display("FIGURE cfg_write_cost_cycles %0d", (rx_stall_cycles[0] + port_writes[0] / 2) / (port_writes[0] > 0 ? port_writes[0] : 1));

    // Send each connection's stream of that run again: every byte must count as retransmitted, so a
    // write-back lost behind a window write shows as new bytes
    phase("config: the streams of the window write run sent again");
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++) begin
        logic [31:0] seq;
        seq = history_start[p][c];
        while (seq_before(seq, stream_front[p][c])) begin
          int len;
          len = int'(stream_front[p][c] - seq);
          if (len > 1400) len = 1400;
          queue_segment(p, 8'(c), seq, len);
          seq += 32'(len);
        end
      end
    end
    drain();
    latency_exact = 1;
  endtask

  task automatic test_config();
    phase("config: configuring");
    configure_streams(0, 8, 8);
    configure_streams(20, 3, 3);
    for (int p = 0; p < PORTS; p++) start_streams(p, 22, 1, traffic_window(p, 22).inorder_edge);
    set_sinks(100, 100);
    latency_exact = 1;
    register_map();
    pipelined_transfers();
    window_write_sweep();
    seed_write_sweep();
    murphi_window_cases();
    counter_read_sweep();
    cost_runs();
    check_counters(0, 23, PORTS * 23);
  endtask

  // Read-and-clear

  int first_clear_taken;
  int first_clear_refused;

  function automatic logic [15:0] clear_address(int p, int c, int word);
    return 16'hc000 + 16'(16'h1000 * p) + 16'(16 * c) + 16'(4 * word);
  endfunction

  // Add or subtract two counters field by field, each modulo its width. The clear runs keep the saturating
  // fields below 255, where this matches what the bank counts.
  function automatic logic [127:0] counter_fields(logic [127:0] first, logic [127:0] second, bit subtract);
    int lows [6] = '{0, 48, 80, 104, 112, 120};
    int widths [6] = '{48, 32, 24, 8, 8, 8};
    logic [127:0] result;
    result = '0;
    for (int field = 0; field < 6; field++) begin
      logic [47:0] mask;
      logic [47:0] a;
      logic [47:0] b;
      logic [47:0] sum;
      mask = widths[field] == 48 ? 48'hffff_ffff_ffff : (48'h1 << widths[field]) - 48'h1;
      a = 48'(first >> lows[field]) & mask;
      b = 48'(second >> lows[field]) & mask;
      sum = (subtract ? a - b : a + b) & mask;
      result |= 128'(sum) << lows[field];
    end
    return result;
  endfunction

  // Take a cleared value off the model. The log entries from the one it matched on now hold only what came after it.
  function automatic void counter_take(int p, int c, logic [127:0] value);
    int matched;
    matched = -1;
    for (int index = 0; index < counter_log[p][c].size(); index++) if (counter_log[p][c][index].value == value) matched = index;
    if (matched < 0) begin
      counter_log[p][c].delete();
      counter_log[p][c].push_back('{time_ps: now_ps(), value: counter_fields(counter_value[p][c], value, 1)});
    end else begin
      repeat (matched) void'(counter_log[p][c].pop_front());
      for (int index = 0; index < counter_log[p][c].size(); index++)
        counter_log[p][c][index].value = counter_fields(counter_log[p][c][index].value, value, 1);
    end
    counter_value[p][c] = counter_fields(counter_value[p][c], value, 1);
    cleared_total[p][c] = counter_fields(cleared_total[p][c], value, 0);
  endfunction

  // Clear a counter through the four alias words. With exact set the caller has stopped the connection's traffic,
  // so word 0 must return the model's value and the model is cleared as soon as word 0 completes. A word 0 cut by
  // a fabric reset, and words after one, are left to the caller.
  task automatic counter_clear(int p, int c, output logic [127:0] value, output bit error, input bit exact = 0,
                               output bit cut, output bit word_error);
    AhbTransfer words [4];
    logic [15:0] address;
    logic [127:0] prior;
    int epoch;
    int fabric_epoch_before;
    epoch = core_epoch;
    fabric_epoch_before = fabric_epoch;
    prior = counter_value[p][c];
    for (int word = 0; word < 4; word++) begin
      address = clear_address(p, c, word);
      words[word] = new(address, 0, 32'h0);
    end
    @(negedge fabric_clk);
    for (int word = 0; word < 4; word++) ahb_queue.push_back(words[word]);

    // Word 0
    while (!words[0].done) @(negedge fabric_clk);
    cut = words[0].aborted;
    word_error = words[0].error;
    error = words[0].error || words[0].aborted;
    if (!error && exact) begin
      if (epoch == core_epoch && words[0].rdata !== prior[31:0]) fail($sformatf("port %0d conn %0d: clear word 0 returned %h, expected %h",
                                                                                  p, c, words[0].rdata, prior[31:0]));
      clear_holding_value = prior;
      clear_holding_known = 1;
      if (epoch == core_epoch) counter_take(p, c, prior);
    end else if (!error) begin
      clear_holding_known = 0;
    end

    // Words 1 to 3
    while (!words[3].done) @(negedge fabric_clk);
    value = {words[3].rdata, words[2].rdata, words[1].rdata, words[0].rdata};
    if (fabric_epoch != fabric_epoch_before) return;
    for (int word = 1; word < 4; word++) begin
      if (words[word].error) fail($sformatf("AHB: STATS_CLEAR word %0d of port %0d conn %0d answered ERROR", word, p, c));
      else if (clear_holding_known && words[word].rdata !== clear_holding_value[32 * word +: 32]) begin
        fail($sformatf("AHB: STATS_CLEAR word %0d of port %0d conn %0d returned %h, expected %h of the alias's holding register", word, p, c,
                       words[word].rdata, clear_holding_value[32 * word +: 32]));
      end
    end
    if (!error && !exact) begin
      clear_holding_value = value;
      clear_holding_known = 1;
      if (epoch == core_epoch) begin
        if (!counter_snapshot_ok(p, c, value, words[0].address_ps, words[3].done_ps)) begin
          fail($sformatf("port %0d conn %0d: clear returned %h, no snapshot of the verdicts (model %h)", p, c, value, counter_value[p][c]));
        end
        counter_take(p, c, value);
      end
    end
  endtask

  task automatic must_clear(int p, int c, bit exact = 0);
    logic [127:0] value;
    bit error;
    bit cut;
    bit word_error;
    counter_clear(p, c, value, error, exact, cut, word_error);
    if (error) fail($sformatf("AHB: STATS_CLEAR of port %0d conn %0d answered ERROR", p, c));
  endtask

  // Every record since the core reset is counted once, in the values the clears took or in the counter now
  task automatic clear_totals_check(int first_conn, int count);
    logic [127:0] value;
    bit error;
    int checked;
    checked = 0;
    core_cycles(SETTLE_CYCLES + 8);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = first_conn; c < first_conn + count; c++) begin
        if (counter_touched[p][c]) begin
          counter_read(p, c, value, error);
          checked++;
          if (error) fail($sformatf("AHB: counter read of port %0d conn %0d answered ERROR", p, c));
          else if (counter_fields(cleared_total[p][c], value, 0) !== records_total[p][c]) begin
            fail($sformatf("port %0d conn %0d: clears took %h and the counter holds %h, but the records add up to %h", p, c,
                           cleared_total[p][c], value, records_total[p][c]));
          end
        end
      end
    end
    phase($sformatf("clear: %0d counters hold every record once, in a clear or in the counter", checked));
  endtask

  // Clears with no traffic, then under traffic, on every port
  task automatic clear_every_port();
    logic [127:0] value;
    bit error;
    bit cut;
    bit word_error;

    phase("clear: every counter of conns 0 to 7 on every port, after traffic");
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++) begin
        logic [31:0] seq;
        int len;
        next_stream_segment(p, c, seq, len);
        queue_segment(p, 8'(c), seq, len);
      end
      plan_random_traffic(p, 0, 8, 300, 0, 0);
    end
    drain();
    core_cycles(SETTLE_CYCLES + 8);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 8; c++) begin
        if (counter_value[p][c] === '0) fail($sformatf("port %0d conn %0d: no traffic reached the counter to be cleared", p, c));
        must_clear(p, c, 1);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      counter_check(p, 0);
      counter_clear(p, 7, value, error, 1, cut, word_error);
      if (error || value !== '0) fail($sformatf("port %0d conn 7: second clear answered %s with %h, expected OKAY with zero", p,
                                                error ? "ERROR" : "OKAY", value));
    end

    phase("clear: clears of every port under traffic");
    for (int p = 0; p < PORTS; p++) plan_random_traffic(p, 0, 8, 600, 0, 0);
    for (int index = 0; index < 48; index++) must_clear(index % PORTS, (index / PORTS) % 8);
    drain();
    clear_totals_check(0, 8);
  endtask

  // Write, wrong size, misaligned and idle accesses to the alias change neither the counter nor the alias's holding register
  task automatic clear_refused();
    AhbTransfer item;
    logic [15:0] address;
    logic [127:0] held;
    int offsets [5] = '{1, 2, 3, 6, 15};

    phase("clear: refused accesses to the alias clear nothing");
    for (int p = 0; p < PORTS; p++) queue_segment(p, 8'd9, traffic_window(p, 9).inorder_edge, 40);
    queue_segment(1, 8'd10, traffic_window(1, 10).inorder_edge, 40);
    drain();
    core_cycles(SETTLE_CYCLES + 8);
    must_clear(1, 10, 1);
    held = clear_holding_value;
    for (int p = 0; p < PORTS; p++) begin
      for (int word = 0; word < 4; word++) expect_write(clear_address(p, 9, word), 32'hffff_ffff, 1, "read-only STATS_CLEAR");
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        address = clear_address(2, 9, 0);
        item = new(address, 0, 32'h0, 3'(size));
        ahb_run(item);
        if (!item.error || item.rdata !== 32'h0) fail($sformatf("AHB: STATS_CLEAR word 0 with hsize %0d answered %s with %h", size,
                                                                item.error ? "ERROR" : "OKAY", item.rdata));
        address = clear_address(2, 9, 1);
        item = new(address, 0, 32'h0, 3'(size));
        ahb_run(item);
        if (!item.error) fail($sformatf("AHB: STATS_CLEAR word 1 with hsize %0d answered OKAY", size));
      end
    end
    foreach (offsets[index]) expect_read(clear_address(3, 9, 0) + 16'(offsets[index]), 32'h0, 1, "misaligned STATS_CLEAR");
    for (int trans = 0; trans < 2; trans++) begin
      address = clear_address(0, 9, 0);
      item = new(address, 0, 32'h0, 3'd2, 2'(trans));
      ahb_run(item);
    end
    for (int word = 1; word < 4; word++) expect_read(clear_address(0, 9, word), held[32 * word +: 32], 0, "alias holding register after refused accesses");
    for (int p = 0; p < PORTS; p++) counter_check(p, 9);
  endtask

  // Records of one connection in consecutive bank slots, with a clear landing in each cycle among them
  task automatic clear_among_records();
    phase("clear: clears landing in each cycle of a connection's back-to-back records, on ports 0 and 3");
    for (int p = 0; p < PORTS; p += 3) begin
      start_streams(p, 22, 1, traffic_window(p, 22).inorder_edge);
      for (int shift = 0; shift < 16; shift++) begin
        for (int index = 0; index < 24; index++) begin
          int len;
          len = port_random[p].range(17, 32);
          queue_segment(p, 8'd22, stream_front[p][22], len);
          stream_front[p][22] += 32'(len);
        end
        core_cycles(10 + shift);
        must_clear(p, 22);
        if (shift % 4 == 3) must_clear(p, 22);
        drain();
      end
    end
    clear_totals_check(22, 1);
  endtask

  // The alias's holding register and that of STATS are separate
  task automatic clear_and_stats_interleaved();
    AhbTransfer items [8];
    logic [15:0] address;
    logic [127:0] cleared;
    logic [127:0] other;
    logic [127:0] stats_held;

    phase("clear: STATS reads between a clear's word 0 and word 3, and a clear between STATS words 0 and 3");
    for (int round = 0; round < 2; round++) begin
      queue_segment(2, 8'd11, traffic_window(2, 11).inorder_edge + 32'(round * 100), 50);
      queue_segment(2, 8'd12, traffic_window(2, 12).inorder_edge + 32'(round * 100), 60);
      drain();
      core_cycles(SETTLE_CYCLES + 8);
      cleared = counter_value[2][11];
      other = round == 0 ? counter_value[2][12] : '0;

      // Round 0 reads another connection, round 1 the cleared one, which must then read zero
      for (int word = 0; word < 4; word++) begin
        address = clear_address(2, 11, word);
        items[2 * word] = new(address, 0, 32'h0);
        address = stats_address(2, round == 0 ? 12 : 11, word);
        items[2 * word + 1] = new(address, 0, 32'h0);
      end
      @(negedge fabric_clk);
      foreach (items[index]) ahb_queue.push_back(items[index]);
      while (!items[7].done) @(negedge fabric_clk);
      for (int word = 0; word < 4; word++) begin
        if (items[2 * word].error || items[2 * word].rdata !== cleared[32 * word +: 32]) begin
          fail($sformatf("AHB: STATS_CLEAR word %0d between STATS reads answered %s with %h, expected %h", word,
                         items[2 * word].error ? "ERROR" : "OKAY", items[2 * word].rdata, cleared[32 * word +: 32]));
        end
        if (items[2 * word + 1].error || items[2 * word + 1].rdata !== other[32 * word +: 32]) begin
          fail($sformatf("AHB: STATS word %0d between clear words answered %s with %h, expected %h", word,
                         items[2 * word + 1].error ? "ERROR" : "OKAY", items[2 * word + 1].rdata, other[32 * word +: 32]));
        end
      end
      counter_take(2, 11, cleared);
      clear_holding_value = cleared;
      clear_holding_known = 1;
      holding_value = other;
      holding_known = 1;
    end

    // A whole clear between STATS word 0 and its words 1 to 3
    queue_segment(2, 8'd11, traffic_window(2, 11).inorder_edge + 32'h300, 70);
    drain();
    core_cycles(SETTLE_CYCLES + 8);
    counter_check(2, 12);
    stats_held = counter_value[2][12];
    must_clear(2, 11, 1);
    for (int word = 1; word < 4; word++) expect_read(stats_address(3, 0, word), stats_held[32 * word +: 32], 0, "STATS holding register after a clear");
    counter_check(2, 11);
  endtask

  // Resets that fall between a clear's word 0 and its later words
  task automatic clear_word_resets();
    AhbTransfer word_zero;
    logic [15:0] address;
    logic [127:0] cleared;

    phase("clear: a core reset between a clear's word 0 and word 1");
    queue_segment(3, 8'd13, traffic_window(3, 13).inorder_edge, 90);
    drain();
    core_cycles(SETTLE_CYCLES + 8);
    cleared = counter_value[3][13];
    address = clear_address(3, 13, 0);
    expect_read(address, cleared[31:0], 0, "STATS_CLEAR word 0");
    reset_pulse(1, 0);
    for (int word = 1; word < 4; word++) expect_read(clear_address(3, 13, word), cleared[32 * word +: 32], 0, "STATS_CLEAR while clearing");
    expect_read(address, 32'h0, 1, "STATS_CLEAR word 0 while clearing");
    for (int word = 1; word < 4; word++) expect_read(clear_address(1, 200, word), cleared[32 * word +: 32], 0, "STATS_CLEAR after a refused word 0");
    wait_core_ready();
    clear_holding_value = cleared;
    clear_holding_known = 1;

    phase("clear: a fabric reset between a clear's word 0 and word 3");
    for (int split = 1; split < 4; split++) begin
      queue_segment(3, 8'd13, traffic_window(3, 13).inorder_edge + 32'(split * 200), 90);
      drain();
      core_cycles(SETTLE_CYCLES + 8);
      cleared = counter_value[3][13];
      for (int word = 0; word < split; word++) expect_read(clear_address(3, 13, word), cleared[32 * word +: 32], 0, "STATS_CLEAR before a fabric reset");
      counter_take(3, 13, cleared);
      reset_pulse(0, 1);
      fabric_cycles(8);
      for (int word = 1; word < 4; word++) expect_read(clear_address(3, 13, word), 32'h0, 0, "STATS_CLEAR after a fabric reset");
      counter_check(3, 13);
    end
  endtask

  // Reset pulse with a clear offered in the first cycle after the release
  task automatic reset_with_first_clear(bit core, bit fabric, int c, int random_delay_ps);
    AhbTransfer words [4];
    logic [15:0] address;
    logic [127:0] prior;
    logic [127:0] held;
    bit known;
    string what;
    prior = counter_value[1][c];
    for (int word = 0; word < 4; word++) begin
      address = clear_address(1, c, word);
      words[word] = new(address, 0, 32'h0);
    end
    #(random_delay_ps * 1ps);
    fork
      reset_pulse(core, fabric);
      begin
        #20;
        for (int word = 3; word >= 0; word--) ahb_queue.push_front(words[word]);
      end
    join
    while (!words[3].done) fabric_cycles(1);
    if (words[0].aborted) begin
      fail("AHB: STATS_CLEAR in the first cycle after the reset was dropped");
      return;
    end

    // Word 0 needs the core, so it answers ERROR after every reset. After a core reset the memories are still
    // clearing. After a fabric reset the slave takes word 0 at the fifth fabric_clk edge after the release,
    // and the crossing leaves its own reset two edges after that at the earliest, since the core half must
    // first confirm through two synchronizers that it has left its reset too.
    what = core ? (fabric ? "core and fabric" : "core") : "fabric";
    if (fabric && words[0].address_edge - fabric_release_edge != RELEASE_EDGES + 1) begin
      fail($sformatf("AHB: STATS_CLEAR offered in the first cycle after the %s reset taken %0d edges after the release, expected %0d", what,
                     words[0].address_edge - fabric_release_edge + 1, RELEASE_EDGES + 2));
    end
    if (!words[0].error) fail($sformatf("AHB: STATS_CLEAR word 0 in the first cycle after the %s reset answered OKAY, expected ERROR", what));
    if (!words[0].error) begin
      if (words[0].rdata !== prior[31:0]) fail($sformatf("AHB: STATS_CLEAR word 0 in the first cycle after the reset returned %h, expected %h",
                                                          words[0].rdata, prior[31:0]));
      counter_take(1, c, prior);
      clear_holding_value = prior;
      clear_holding_known = 1;
      first_clear_taken++;
    end else begin
      first_clear_refused++;
    end
    held = clear_holding_value;
    known = clear_holding_known;
    for (int word = 1; word < 4; word++) begin
      if (words[word].error) fail($sformatf("AHB: STATS_CLEAR word %0d in the first cycles after the reset answered ERROR", word));
      else if (known && words[word].rdata !== held[32 * word +: 32]) begin
        fail($sformatf("AHB: STATS_CLEAR word %0d in the first cycles after the reset returned %h, expected %h", word, words[word].rdata,
                       held[32 * word +: 32]));
      end
    end
    expect_read(stats_address(1, c, 1), holding_value[63:32], 0, "STATS holding register after a clear in the first cycle", holding_known);
    wait_core_ready();
  endtask

  // A reset starting in a given cycle of a clear's word 0, then a clear in the first cycle after it.
  // A negative delay_ps draws the pulse's delay at random.
  task automatic clear_sweep_step(int kind, int offset, ref int kept, ref int lost, input int delay_ps = -1);
    bit core;
    bit fabric;
    int target;
    int first;
    logic [127:0] prior;
    logic [127:0] value;
    logic [127:0] seen;
    bit error;
    bit cut;
    bit word_error;
    core = kind != 1;
    fabric = kind != 0;
    target = 40 + offset % 6;
    first = 60 + offset % 4;
    queue_segment(0, 8'(target), traffic_window(0, target).inorder_edge, test_random.range(1, 40));
    queue_segment(1, 8'(first), traffic_window(1, first).inorder_edge, test_random.range(1, 40));
    drain();
    core_cycles(SETTLE_CYCLES + 8);
    prior = counter_value[0][target];
    fork
      counter_clear(0, target, value, error, 1, cut, word_error);
      begin
        wait_address_phase(clear_address(0, target, 0));
        fabric_cycles(offset);
        reset_with_first_clear(core, fabric, first, delay_ps < 0 ? test_random.range(0, 1900) : delay_ps);
      end
    join

    // A clear cut by a fabric reset alone is applied whole or not at all
    core_cycles(SETTLE_CYCLES);
    if (kind == 1 && (cut || word_error)) begin
      logic [31:0] low;
      bit read_error;
      ahb_read(stats_address(0, target, 0), low, read_error);
      if (read_error) fail("AHB: counter read after a cut clear answered ERROR");
      else if (low === prior[31:0]) kept++;
      else if (low === 32'h0) begin
        counter_take(0, target, prior);
        lost++;
      end else fail($sformatf("port 0 conn %0d: counter word 0 %h after a cut clear, expected %h or zero", target, low, prior[31:0]));
    end
    queue_segment(0, 8'(target), traffic_window(0, target).inorder_edge, test_random.range(1, 40));
    drain();
    core_cycles(SETTLE_CYCLES + 8);
    counter_check(0, target);
    counter_check(1, first);
  endtask

  task automatic clear_reset_sweep(bit short_sweep);
    AhbTransfer item;
    logic [15:0] address;
    logic [127:0] prior;
    int cycles;
    int kept;
    int lost;
    int sweep_kinds [3] = '{1, 0, 2};
    set_sinks(100, 100);
    queue_segment(0, 8'd47, traffic_window(0, 47).inorder_edge, 20);
    drain();
    core_cycles(SETTLE_CYCLES + 8);
    prior = counter_value[0][47];
    address = clear_address(0, 47, 0);
    item = new(address, 0, 32'h0);
    ahb_run(item);
    cycles = int'(item.done_edge - item.address_edge);
    if (item.error || item.rdata !== prior[31:0]) fail($sformatf("AHB: STATS_CLEAR word 0 answered %s with %h, expected %h",
                                                                  item.error ? "ERROR" : "OKAY", item.rdata, prior[31:0]));
    counter_take(0, 47, prior);
    clear_holding_value = prior;
    clear_holding_known = 1;
    first_clear_taken = 0;
    first_clear_refused = 0;
    foreach (sweep_kinds[order]) begin
      int kind;
      kind = sweep_kinds[order];
      kept = 0;
      lost = 0;
      phase($sformatf("clear: %s reset in each of %0d cycles of a clear's word 0", kind == 0 ? "core" : (kind == 1 ? "fabric" : "core and fabric"),
                      cycles + 2));
      // Steps before offset 0 drop the fabric pin just before the slave takes word 0, until one reset keeps the
      // counter. Whether the crossing holds the core side before it takes the clear depends on the phase of
      // core_clk, which moves between tries, and the random delays of the sweep may not reach that case at all.
      for (int step = kind == 1 ? -8 : 0; step <= cycles + 1; step++) begin
        bit run;
        run = step < 0 ? kept == 0 : !short_sweep || step % 3 == kind;
        if (run) clear_sweep_step(kind, step < 0 ? 0 : step, kept, lost, step < 0 ? 0 : -1);
      end
      if (kind == 1) begin
        phase($sformatf("clear: fabric resets left the counter whole %0d times and cleared %0d times", kept, lost));
        if (kept == 0 || lost == 0) fail("clear: the fabric reset sweep never cut a clear before or after the core side took it");
      end
    end
    phase($sformatf("clear: a clear in the first cycle after a reset was taken %0d times and refused %0d times", first_clear_taken,
                    first_clear_refused));
  endtask

  task automatic test_clear(bit short_sweep);
    phase("clear: configuring");
    configure_streams(0, 8, 8);
    set_sinks(100, 100);
    latency_exact = 0;
    clear_every_port();
    clear_refused();
    clear_among_records();
    clear_and_stats_interleaved();
    clear_word_resets();
    clear_reset_sweep(short_sweep);
    check_counters(0, CONNS, PORTS * CONNS);
    clear_totals_check(0, CONNS);
  endtask

  // Polling at the maximum segment rate on every port, with plain reads, clears and plain reads again. How many
  // polls the record queue absorbs before the first stall moves by up to ten between runs of either kind (18 to 21
  // in a port's first run, 6 to 14 later), so only the cost per poll after that is held to the read runs on either side.
  task automatic test_polling_clear();
    int reads;
    int absorbed;
    int cost [3];
    int free_reads [3];
    logic [127:0] value;
    bit error;
    bit cut;
    bit word_error;

    phase("polling_clear: configuring");
    configure_streams(0, 8, 8);
    set_sinks(100, 100);
    latency_exact = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int run = 0; run < 3; run++) begin
        for (int c = 0; c < 8; c++) stream_front[p][c] = traffic_window(p, c).inorder_edge;
        max_rate_traffic(p, 600, 0);
        measure = 1;
        reads = 0;
        absorbed = 0;
        while (rx_plan[p].size() > 0) begin
          if (run == 1) counter_clear(p, reads % 8, value, error, 0, cut, word_error);
          else counter_read(p, reads % 8, value, error);
          if (error) fail($sformatf("AHB: %s poll answered ERROR", run == 1 ? "clear" : "counter"));
          reads++;
          if (rx_stall_cycles[p] == 0) absorbed = reads;
        end
        drain();
        measure = 0;
        cost[run] = int'((rx_stall_cycles[p] + (reads - absorbed) / 2) / (reads > absorbed ? reads - absorbed : 1));
        free_reads[run] = absorbed;
        phase($sformatf("polling_clear: %0d %s cost port %0d %0d RX cycles, the first %0d for free", reads, run == 1 ? "clears" : "counter reads",
                        p, rx_stall_cycles[p], absorbed));
      end
      if (cost[1] != cost[0] || cost[1] != cost[2] || free_reads[1] == 0) begin
        fail($sformatf("port %0d: a clear costs %0d RX cycles after %0d free, a read %0d after %0d and %0d after %0d", p, cost[1], free_reads[1],
                       cost[0], free_reads[0], cost[2], free_reads[2]));
      end
    end
    clear_totals_check(0, 8);
  endtask

  // Main

  initial begin
    // Start values, also under a random start state
    errors = 0;
    error_limit = 20;
    finished = 0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    scan_en = 0;
    scan_in = '0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    ahb_address_item = null;
    ahb_data_item = null;
    ahb_data_idle = 0;
    ahb_error_first = 0;
    ahb_wait_cycles = 0;
    ahb_reset_noise = 0;
    ahb_hold = 0;
    ahb_release_plan = 0;
    ahb_completed = 0;
    idle_noise = 0;
    measure = 0;
    latency_exact = 0;
    worst_rx_latency = 0;
    worst_tx_first = 0;
    verdicts_checked = 0;
    beats_checked = 0;
    descriptors_checked = 0;
    loop_checked = 0;
    core_low_edge = -1;
    core_release_edge = -1;
    core_flushed = 0;
    ready_block_until = -1;
    ready_due_edge = -1;
    known_fabric = 0;
    fabric_low_edge = -1;
    core_epoch = 0;
    fabric_epoch = 0;
    background_running = 0;
    background_stop = 0;
    traffic_hold = 0;
    fabric_release_edge = 0;
    core_release_plan = 0;
    holding_known = 0;
    clear_holding_known = 0;
    for (int p = 0; p < PORTS; p++) begin
      rx_valid[p] = 0;
      rx_data[p] = '0;
      rx_first[p] = 0;
      rx_last[p] = 0;
      rx_error[p] = 0;
      rx_conn[p] = '0;
      rx_seq[p] = '0;
      rx_len[p] = '0;
      txd_valid[p] = 0;
      txd_conn[p] = '0;
      txd_seq[p] = '0;
      txd_len[p] = '0;
      txp_ready[p] = 0;
      vrd_ready[p] = 0;
      scan_in_port[p] = '0;
      rx_gap_done[p] = 0;
      tx_gap_done[p] = 0;
      rx_plan_single[p] = 0;
      rx_in_segment[p] = 0;
      rx_start_edge[p] = -10;
      rx_single_edge[p] = -10;
      rx_dropped[p] = 0;
      vrd_was_valid[p] = 0;
      vrd_was_taken[p] = 0;
      vrd_shown_edge[p] = 0;
      vrd_last_taken_edge[p] = -100;
      txp_was_valid[p] = 0;
      txp_was_taken[p] = 0;
      txp_ready_low_edge[p] = 0;
      txp_ready_percent[p] = 100;
      vrd_ready_percent[p] = 100;
      loopback[p] = 0;
      rx_ready_seen[p] = 0;
      txd_ready_seen[p] = 0;
      port_judged[p] = 0;
      port_quiet[p] = 0;
      rx_valid_cycles[p] = 0;
      rx_taken_beats[p] = 0;
      rx_stall_cycles[p] = 0;
      tx_beats_seen[p] = 0;
      tx_first_beat_edge[p] = 0;
      tx_last_stream_edge[p] = 0;
    end
    reset_core_models();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 20;
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    if (!$value$plusargs("vectors=%s", vector_folder)) vector_folder = "tests/cases";
    verbose = $test$plusargs("verbose");
    test_random = new(64'(run_seed) * 64'd1000003 + 64'd17);
    sink_random = new(64'(run_seed) * 64'd1000003 + 64'd29);
    ahb_random = new(64'(run_seed) * 64'd1000003 + 64'd31);
    for (int p = 0; p < PORTS; p++) port_random[p] = new(64'(run_seed) * 64'd1000003 + 64'(101 * (p + 1)));
    phase($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, run_seed, core_period));

    check_vectors();

    // Both resets from time zero
    #40;
    fabric_rst_n = 1;
    #7.3;
    core_rst_n = 1;
    phase("reset released");
    wait_core_ready();
    phase("core ready");

    case (test_name)
      "workload": test_workload();
      "resets": test_resets($test$plusargs("short"));
      "limits": test_limits();
      "directed": test_directed();
      "config": test_config();
      "clear": test_clear($test$plusargs("short"));
      "polling_clear": test_polling_clear();
      "clear_all": begin
        test_clear($test$plusargs("short"));
        test_polling_clear();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    phase($sformatf("done: %0d verdicts, %0d descriptors (%0d beats), %0d AHB transfers checked, %0d loopback checksums", verdicts_checked,
                    descriptors_checked, beats_checked, ahb_completed, loop_checked));
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 150000.0;
    #(limit_ns * 1ns);
    if (!finished) begin
      $display("[%0t] ERROR watchdog: the run did not finish in %0.0f ns", $realtime, limit_ns);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
