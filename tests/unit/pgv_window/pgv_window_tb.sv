// Window tracker unit testbench

module pgv_window_tb;

  parameter int CONTEXTS = 8;

  localparam int MAX_SEGMENTS = 20000;
  localparam int TIMEOUT_CYCLES = 400000;

  // ---------------------------------------------------------------------------
  // Clock, reset and the window's ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         alloc_valid = 1'b0;
  logic [7:0]   alloc_conn = '0;
  logic [31:0]  alloc_seq = '0;
  logic [15:0]  alloc_len = '0;
  logic [127:0] window_rdata = '0;
  logic         last_valid = 1'b0;
  logic         last_rx_error = 1'b0;
  logic         last_length_error = 1'b0;
  logic         done_valid = 1'b0;
  logic         done_mismatch = 1'b0;
  logic [15:0]  done_offset = '0;
  logic [15:0]  done_csum = '0;
  logic         ctx_available;
  logic         wb_valid;
  logic [7:0]   wb_conn;
  logic [127:0] wb_data;
  logic         wb_taken;
  logic         cfgw_valid = 1'b0;
  logic [7:0]   cfgw_conn = '0;
  logic         vrd_valid;
  logic         vrd_ready = 1'b0;
  logic [7:0]   vrd_conn;
  logic [31:0]  vrd_seq;
  logic [15:0]  vrd_len;
  logic [15:0]  vrd_new;
  logic [15:0]  vrd_retx;
  logic [2:0]   vrd_status;
  logic         vrd_mismatch;
  logic [15:0]  vrd_offset;
  logic [15:0]  vrd_csum;
  logic         stat_valid;
  logic         stat_ready = 1'b0;
  logic [7:0]   stat_conn;
  logic [15:0]  stat_new;
  logic [15:0]  stat_retx;
  logic [3:0]   stat_flags;

  logic         wb_open = 1'b0;
  logic [31:0]  cfgw_value = '0;

  assign wb_taken = wb_valid & wb_open;

  pgv_window #(
    .CONTEXTS (CONTEXTS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .alloc_valid       (alloc_valid),
    .alloc_conn        (alloc_conn),
    .alloc_seq         (alloc_seq),
    .alloc_len         (alloc_len),
    .window_rdata      (window_rdata),
    .last_valid        (last_valid),
    .last_rx_error     (last_rx_error),
    .last_length_error (last_length_error),
    .done_valid        (done_valid),
    .done_mismatch     (done_mismatch),
    .done_offset       (done_offset),
    .done_csum         (done_csum),
    .ctx_available     (ctx_available),
    .wb_valid          (wb_valid),
    .wb_conn           (wb_conn),
    .wb_data           (wb_data),
    .wb_taken          (wb_taken),
    .cfgw_valid        (cfgw_valid),
    .cfgw_conn         (cfgw_conn),
    .vrd_valid         (vrd_valid),
    .vrd_ready         (vrd_ready),
    .vrd_conn          (vrd_conn),
    .vrd_seq           (vrd_seq),
    .vrd_len           (vrd_len),
    .vrd_new           (vrd_new),
    .vrd_retx          (vrd_retx),
    .vrd_status        (vrd_status),
    .vrd_mismatch      (vrd_mismatch),
    .vrd_offset        (vrd_offset),
    .vrd_csum          (vrd_csum),
    .stat_valid        (stat_valid),
    .stat_ready        (stat_ready),
    .stat_conn         (stat_conn),
    .stat_new          (stat_new),
    .stat_retx         (stat_retx),
    .stat_flags        (stat_flags)
  );

  // ---------------------------------------------------------------------------
  // Results and random numbers

  int    checks = 0;
  int    errors = 0;
  string test_name = "random";
  int    seed = 1;
  bit [31:0] random_state = 32'h1234_5678;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR: %s", message);
    end
  endfunction

  function automatic void expect_equal(input string what, input longint got, input longint want);
    checks++;
    if (got != want) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
    end
  endfunction

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model of the window rules

  bit [31:0] model_edge [256];
  bit [31:0] model_a1 [256];
  bit [31:0] model_b1 [256];
  bit [31:0] model_a2 [256];
  bit [31:0] model_b2 [256];

  function automatic bit precedes(input bit [31:0] x, input bit [31:0] y);
    bit [31:0] difference;
    difference = x - y;
    return difference[31];
  endfunction

  function automatic bit [31:0] modular_min(input bit [31:0] x, input bit [31:0] y);
    return precedes(x, y) ? x : y;
  endfunction

  function automatic bit [31:0] modular_max(input bit [31:0] x, input bit [31:0] y);
    return precedes(x, y) ? y : x;
  endfunction

  function automatic bit [15:0] overlap(input bit [31:0] s, input bit [31:0] e, input bit [31:0] a, input bit [31:0] b);
    if (a == b || !precedes(s, b) || !precedes(a, e)) begin
      return 16'd0;
    end
    return 16'(modular_min(e, b) - modular_max(s, a));
  endfunction

  // Classify a segment and, if it is live, update the connection's state; empty ranges are kept as zero
  function automatic void model_apply(
    input  int        conn,
    input  bit [31:0] s,
    input  bit [15:0] length,
    input  bit        live,
    output bit [15:0] new_bytes,
    output bit [15:0] retx_bytes,
    output bit        not_recorded
  );
    bit [31:0] edge_value;
    bit [31:0] a1;
    bit [31:0] b1;
    bit [31:0] a2;
    bit [31:0] b2;
    bit [31:0] e;
    bit [15:0] behind;
    bit        r1_empty;
    bit        r2_empty;
    bit        t1;
    bit        t2;
    edge_value = model_edge[conn];
    a1 = model_a1[conn];
    b1 = model_b1[conn];
    a2 = model_a2[conn];
    b2 = model_b2[conn];
    e = s + 32'(length);
    if (!precedes(s, edge_value)) begin
      behind = 16'd0;
    end else if (precedes(e, edge_value) || e == edge_value) begin
      behind = length;
    end else begin
      behind = 16'(edge_value - s);
    end
    retx_bytes = behind + overlap(s, e, a1, b1) + overlap(s, e, a2, b2);
    new_bytes = length - retx_bytes;
    not_recorded = 1'b0;
    r1_empty = a1 == b1;
    r2_empty = a2 == b2;
    if (!live || length == 16'd0) begin
      // no update
    end else if (!precedes(edge_value, s) && precedes(edge_value, e)) begin
      if (!r2_empty && !precedes(e, a2)) begin
        edge_value = modular_max(e, b2);
        a1 = 0;
        b1 = 0;
        a2 = 0;
        b2 = 0;
      end else if (!r1_empty && !precedes(e, a1)) begin
        edge_value = modular_max(e, b1);
        a1 = a2;
        b1 = b2;
        a2 = 0;
        b2 = 0;
      end else begin
        edge_value = e;
      end
    end else if (precedes(edge_value, s)) begin
      if (precedes(edge_value + 32'h00ff_ffff, e)) begin
        not_recorded = 1'b1;
      end else begin
        t1 = !r1_empty && !precedes(b1, s) && !precedes(e, a1);
        t2 = !r2_empty && !precedes(b2, s) && !precedes(e, a2);
        if (t1 && t2) begin
          a1 = modular_min(s, a1);
          b1 = modular_max(e, b2);
          a2 = 0;
          b2 = 0;
        end else if (t1) begin
          a1 = modular_min(s, a1);
          b1 = modular_max(e, b1);
        end else if (t2) begin
          a2 = modular_min(s, a2);
          b2 = modular_max(e, b2);
        end else if (r1_empty) begin
          a1 = s;
          b1 = e;
        end else if (precedes(e, a1)) begin
          not_recorded = !r2_empty;
          a2 = a1;
          b2 = b1;
          a1 = s;
          b1 = e;
        end else if (r2_empty) begin
          a2 = s;
          b2 = e;
        end else if (precedes(e, a2)) begin
          not_recorded = 1'b1;
          a2 = s;
          b2 = e;
        end else begin
          not_recorded = 1'b1;
        end
      end
    end
    model_edge[conn] = edge_value;
    model_a1[conn] = a1;
    model_b1[conn] = b1;
    model_a2[conn] = a2;
    model_b2[conn] = b2;
  endfunction

  function automatic bit [127:0] model_stored(input int conn);
    return {model_b2[conn][23:0], model_a2[conn][23:0], model_b1[conn][23:0], model_a1[conn][23:0], model_edge[conn]};
  endfunction

  function automatic void model_clear();
    for (int conn = 0; conn < 256; conn++) begin
      model_edge[conn] = 0;
      model_a1[conn] = 0;
      model_b1[conn] = 0;
      model_a2[conn] = 0;
      model_b2[conn] = 0;
    end
  endfunction

  // Check the model itself against hand-worked cases
  function automatic void model_case(
    input string     name,
    input bit [31:0] edge_in, input bit [31:0] a1_in, input bit [31:0] b1_in, input bit [31:0] a2_in, input bit [31:0] b2_in,
    input bit [31:0] s, input bit [15:0] length,
    input bit [15:0] want_new, input bit [15:0] want_retx, input bit want_not_recorded,
    input bit [31:0] want_edge, input bit [31:0] want_a1, input bit [31:0] want_b1, input bit [31:0] want_a2, input bit [31:0] want_b2
  );
    bit [15:0] new_bytes;
    bit [15:0] retx_bytes;
    bit        not_recorded;
    model_edge[0] = edge_in;
    model_a1[0] = a1_in;
    model_b1[0] = b1_in;
    model_a2[0] = a2_in;
    model_b2[0] = b2_in;
    model_apply(0, s, length, 1'b1, new_bytes, retx_bytes, not_recorded);
    expect_equal({name, " new"}, longint'(new_bytes), longint'(want_new));
    expect_equal({name, " retx"}, longint'(retx_bytes), longint'(want_retx));
    expect_equal({name, " not recorded"}, longint'(not_recorded), longint'(want_not_recorded));
    checks++;
    if ({model_edge[0], model_a1[0], model_b1[0], model_a2[0], model_b2[0]} != {want_edge, want_a1, want_b1, want_a2, want_b2}) begin
      fail($sformatf("%s state: got %h %h %h %h %h", name, model_edge[0], model_a1[0], model_b1[0], model_a2[0], model_b2[0]));
    end
  endfunction

  function automatic void model_self_test();
    model_case("in order", 1000, 0, 0, 0, 0, 1000, 100, 100, 0, 0, 1100, 0, 0, 0, 0);
    model_case("ahead", 1000, 0, 0, 0, 0, 1200, 50, 50, 0, 0, 1000, 1200, 1250, 0, 0);
    model_case("extend R1 down", 1000, 1200, 1250, 0, 0, 1100, 100, 100, 0, 0, 1000, 1100, 1250, 0, 0);
    model_case("edge takes R2", 1000, 1200, 1250, 1300, 1400, 900, 600, 350, 250, 0, 1500, 0, 0, 0, 0);
    model_case("edge takes R1", 1000, 1200, 1250, 1300, 1400, 1000, 200, 200, 0, 0, 1250, 1300, 1400, 0, 0);
    model_case("ahead across 2^32", 32'hffff_fff0, 0, 0, 0, 0, 32'hffff_fff8, 16, 16, 0, 0, 32'hffff_fff0, 32'hffff_fff8, 8, 0, 0);
    model_case("edge across 2^32", 32'hffff_fff0, 0, 0, 0, 0, 32'hffff_ffe0, 48, 32, 16, 0, 32'h10, 0, 0, 0, 0);
    model_case("at the reach", 0, 0, 0, 0, 0, 32'h00ff_fff0, 15, 15, 0, 0, 0, 32'h00ff_fff0, 32'h00ff_ffff, 0, 0);
    model_case("past the reach", 0, 0, 0, 0, 0, 32'h00ff_fff0, 16, 16, 0, 1, 0, 0, 0, 0, 0);
    model_case("new lowest, R2 lost", 0, 100, 200, 300, 400, 50, 10, 10, 0, 1, 0, 50, 60, 100, 200);
    model_case("between, R2 lost", 0, 100, 200, 300, 400, 250, 10, 10, 0, 1, 0, 100, 200, 250, 260);
    model_case("above both", 0, 100, 200, 300, 400, 500, 10, 10, 0, 1, 0, 100, 200, 300, 400);
    model_case("joins both", 0, 100, 200, 300, 400, 150, 200, 100, 100, 0, 0, 100, 400, 0, 0);
    model_case("below the edge", 1000, 0, 0, 0, 0, 500, 100, 0, 100, 0, 1000, 0, 0, 0, 0);
    model_case("ends at the edge", 1000, 0, 0, 0, 0, 900, 100, 0, 100, 0, 1000, 0, 0, 0, 0);
    model_case("empty segment", 1000, 1200, 1250, 0, 0, 1210, 0, 0, 0, 0, 1000, 1200, 1250, 0, 0);
    model_case("inside R1", 1000, 1200, 1250, 0, 0, 1210, 20, 0, 20, 0, 1000, 1200, 1250, 0, 0);
  endfunction

  function automatic void require(input string what, input int count, input int least);
    checks++;
    if (count < least) begin
      fail($sformatf("coverage: %s seen %0d times, need %0d", what, count, least));
    end
  endfunction

  // Vectors of the window rules from the reference model:
  // {E, A1, B1, A2, B2, s, len[15:0], 16'b0, E', A1', B1', A2', B2', new[15:0], retx[15:0], not_recorded[31:0], 64'b0}
  bit [511:0] window_vectors [512];

  function automatic bit [127:0] vector_stored(input bit [159:0] state);
    return {state[23:0], state[55:32], state[87:64], state[119:96], state[159:128]};
  endfunction

  function automatic bit [159:0] vector_before(input int index);
    return window_vectors[index][511:352];
  endfunction

  function automatic bit [159:0] vector_after(input int index);
    return window_vectors[index][287:128];
  endfunction

  function automatic void model_preset(input int conn, input bit [159:0] state);
    model_edge[conn] = state[159:128];
    model_a1[conn] = state[127:96];
    model_b1[conn] = state[95:64];
    model_a2[conn] = state[63:32];
    model_b2[conn] = state[31:0];
  endfunction

  // Check the model against every vector
  function automatic void model_vector_test();
    int loaded;
    loaded = 0;
    for (int index = 0; index < 512; index++) begin
      bit [511:0] vector;
      bit [15:0]  new_bytes;
      bit [15:0]  retx_bytes;
      bit         not_recorded;
      vector = window_vectors[index];
      if (vector != '0) begin
        loaded++;
      end
      model_preset(0, vector_before(index));
      model_apply(0, vector[351:320], vector[319:304], 1'b1, new_bytes, retx_bytes, not_recorded);
      checks++;
      if (new_bytes != vector[127:112] || retx_bytes != vector[111:96] || not_recorded != vector[64]
          || {model_edge[0], model_a1[0], model_b1[0], model_a2[0], model_b2[0]} != vector_after(index)) begin
        fail($sformatf("model differs from window vector %0d", index));
      end
    end
    require("window vectors loaded", loaded, 512);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus: a list of segments and configuration writes

  typedef struct {
    bit        is_config;
    bit [7:0]  conn;
    bit [31:0] seq;
    bit [15:0] length;
    int        beats;
    bit        rx_error;
    int        spacing;
    int        delay;
  } item_t;

  item_t items[$];

  function automatic int beats_for(input bit [15:0] length);
    return (length == 0) ? 1 : (int'(length) + 15) / 16;
  endfunction

  // Queue a segment; spacing is the least distance in cycles from the previous first beat
  function automatic void add_segment(
    input int conn, input bit [31:0] seq, input int length,
    input int spacing = 2, input int beats = 0, input bit rx_error = 1'b0
  );
    item_t item;
    item.is_config = 1'b0;
    item.conn = 8'(conn);
    item.seq = seq;
    item.length = 16'(length);
    item.beats = (beats > 0) ? beats : beats_for(16'(length));
    item.rx_error = rx_error;
    item.spacing = spacing;
    item.delay = 0;
    items.push_back(item);
  endfunction

  // Queue a window write, due a delay after the previous segment's first beat
  function automatic void add_config(input int conn, input bit [31:0] value, input int delay = 0);
    item_t item;
    item.is_config = 1'b1;
    item.conn = 8'(conn);
    item.seq = value;
    item.length = 0;
    item.beats = 0;
    item.rx_error = 1'b0;
    item.spacing = 0;
    item.delay = delay;
    items.push_back(item);
  endfunction

  // Per-segment records
  bit [7:0]  segment_conn [MAX_SEGMENTS];
  bit [31:0] segment_seq [MAX_SEGMENTS];
  bit [15:0] segment_length [MAX_SEGMENTS];
  bit        segment_rx_error [MAX_SEGMENTS];
  bit        segment_length_error [MAX_SEGMENTS];
  bit        segment_mismatch [MAX_SEGMENTS];
  bit [15:0] segment_offset [MAX_SEGMENTS];
  bit [15:0] segment_csum [MAX_SEGMENTS];
  int        segment_last_edge [MAX_SEGMENTS];
  bit [15:0] segment_new [MAX_SEGMENTS];
  bit [15:0] segment_retx [MAX_SEGMENTS];
  bit        segment_not_recorded [MAX_SEGMENTS];

  // ---------------------------------------------------------------------------
  // Test settings and coverage

  int  ready_mode = 0;
  int  wb_stall_percent = 0;
  int  idle_percent = 0;
  int  reset_at = -1;
  bit  latency_check = 1'b0;
  bit  unknown_rdata = 1'b0;

  int  cover_select_read = 0;
  int  cover_select_previous = 0;
  int  cover_select_context = 0;
  int  cover_superseded = 0;
  int  cover_drop = 0;
  int  cover_skip = 0;
  int  cover_read_before_write = 0;
  int  cover_consecutive_verdicts = 0;
  int  cover_context_low = 0;
  int  cover_verdict_full = 0;
  int  cover_stat_full = 0;
  int  cover_dead = 0;
  int  cover_not_recorded = 0;
  int  cover_expand_carry = 0;
  int  cover_wrap = 0;
  int  cover_forward_from_dead = 0;
  int  blocked_first = 0;

  // ---------------------------------------------------------------------------
  // Front model: macro array, slots, beats, compare results and output checks

  bit [127:0] memory [256];

  int  cycle = 0;
  bit  running = 1'b0;
  bit  in_reset = 1'b1;
  int  reset_count = 0;
  int  item_index = 0;
  int  segment_count = 0;
  bit  segment_active = 1'b0;
  item_t current;
  int  current_serial = 0;
  int  beats_sent = 0;
  int  last_first_edge = -100;
  bit  read_pending = 1'b0;
  int  read_serial = 0;
  int  last_read_edge [256];
  int  last_segment_of_conn [256];
  int  last_verdict_edge = -100;
  int  vrd_ready_count = 0;
  int  stat_ready_count = 0;
  bit  vrd_ready_next = 1'b1;
  bit  stat_ready_next = 1'b1;

  int        expect_verdicts[$];
  int        expect_stats[$];
  int        done_due[$];
  int        done_serial[$];
  int        config_due[$];
  bit [7:0]  config_conn[$];
  bit [31:0] config_value[$];

  // Values seen in the previous cycle, for the hold rules of valid/ready outputs
  bit           seen_wb_valid = 1'b0;
  bit [7:0]     seen_wb_conn;
  bit [127:0]   seen_wb_data;
  bit           seen_vrd_valid = 1'b0;
  bit [123:0]   seen_vrd;
  bit           seen_stat_valid = 1'b0;
  bit [43:0]    seen_stat;

  function automatic void classify_at_read(input int serial);
    int        conn;
    bit        live;
    bit [15:0] new_bytes;
    bit [15:0] retx_bytes;
    bit        not_recorded;
    bit [31:0] e;
    conn = int'(segment_conn[serial]);
    live = !segment_rx_error[serial] && !segment_length_error[serial];
    model_apply(conn, segment_seq[serial], segment_length[serial], live, new_bytes, retx_bytes, not_recorded);
    segment_new[serial] = live ? new_bytes : 16'd0;
    segment_retx[serial] = live ? retx_bytes : 16'd0;
    segment_not_recorded[serial] = live && not_recorded;
    e = segment_seq[serial] + 32'(segment_length[serial]);
    if (e < segment_seq[serial]) begin
      cover_wrap++;
    end
    if (last_segment_of_conn[conn] >= 0) begin
      int previous;
      previous = last_segment_of_conn[conn];
      if ((segment_rx_error[previous] || segment_length_error[previous]) && (cycle - last_read_edge[conn] <= 12)) begin
        cover_forward_from_dead++;
      end
    end
    last_segment_of_conn[conn] = serial;
  endfunction

  function automatic void note_expand(input bit [127:0] stored);
    if (stored[55:32] != stored[79:56]) begin
      if (stored[55:32] < stored[23:0] || stored[79:56] < stored[23:0]) begin
        cover_expand_carry++;
      end
    end
  endfunction

  function automatic void check_verdict(input int edge_number);
    int serial;
    bit dead;
    checks++;
    if (expect_verdicts.size() == 0) begin
      fail($sformatf("verdict for conn %0d seq 0x%0h with none expected", vrd_conn, vrd_seq));
      return;
    end
    serial = expect_verdicts.pop_front();
    dead = segment_rx_error[serial] || segment_length_error[serial];
    if (vrd_conn != segment_conn[serial] || vrd_seq != segment_seq[serial] || vrd_len != segment_length[serial]
        || vrd_new != segment_new[serial] || vrd_retx != segment_retx[serial]
        || vrd_status != {segment_not_recorded[serial], segment_length_error[serial], segment_rx_error[serial]}
        || vrd_mismatch != (!dead && segment_mismatch[serial])
        || vrd_offset != (dead ? 16'd0 : segment_offset[serial])
        || vrd_csum != (dead ? 16'd0 : segment_csum[serial])) begin
      fail($sformatf("verdict %0d: got conn %0d seq 0x%0h len %0d new %0d retx %0d status %b mismatch %0d offset %0d csum 0x%0h; expected conn %0d seq 0x%0h len %0d new %0d retx %0d status %b",
                     serial, vrd_conn, vrd_seq, vrd_len, vrd_new, vrd_retx, vrd_status, vrd_mismatch, vrd_offset, vrd_csum,
                     segment_conn[serial], segment_seq[serial], segment_length[serial], segment_new[serial], segment_retx[serial],
                     {segment_not_recorded[serial], segment_length_error[serial], segment_rx_error[serial]}));
    end
    if (latency_check && edge_number != segment_last_edge[serial] + 9) begin
      fail($sformatf("verdict %0d left at edge %0d, last beat at edge %0d (want 8 cycles to vrd_valid)",
                     serial, edge_number, segment_last_edge[serial]));
    end
    if (dead) begin
      cover_dead++;
    end
    if (segment_not_recorded[serial]) begin
      cover_not_recorded++;
    end
    if (edge_number == last_verdict_edge + 1) begin
      cover_consecutive_verdicts++;
    end
    last_verdict_edge = edge_number;
  endfunction

  function automatic void check_stat();
    int serial;
    bit dead;
    checks++;
    if (expect_stats.size() == 0) begin
      fail("statistics record with none expected");
      return;
    end
    serial = expect_stats.pop_front();
    dead = segment_rx_error[serial] || segment_length_error[serial];
    if (stat_conn != segment_conn[serial] || stat_new != segment_new[serial] || stat_retx != segment_retx[serial]
        || stat_flags != {segment_not_recorded[serial], segment_length_error[serial], segment_rx_error[serial],
                          !dead && segment_mismatch[serial]}) begin
      fail($sformatf("statistics %0d: got conn %0d new %0d retx %0d flags %b; expected conn %0d new %0d retx %0d",
                     serial, stat_conn, stat_new, stat_retx, stat_flags,
                     segment_conn[serial], segment_new[serial], segment_retx[serial]));
    end
  endfunction

  // Next ready level and the cycles left at it, as {ready, count}
  function automatic bit [32:0] next_ready(input int count, input bit current_ready);
    bit [32:0] result;
    if (ready_mode == 0) begin
      result = {1'b1, 32'd0};
    end else if (ready_mode == 1) begin
      result = {chance(85), 32'd0};
    end else if (count > 0) begin
      result = {current_ready, 32'(count - 1)};
    end else if (current_ready) begin
      result = {1'b0, 32'(10 + random_below(120))};
    end else begin
      result = {1'b1, 32'(30 + random_below(300))};
    end
    return result;
  endfunction

  // Drop everything in flight, as a core reset and the clearing after it do
  function automatic void flush_for_reset();
    expect_verdicts.delete();
    expect_stats.delete();
    done_due.delete();
    done_serial.delete();
    config_due.delete();
    config_conn.delete();
    config_value.delete();
    segment_active = 1'b0;
    read_pending = 1'b0;
    last_first_edge = -100;
    for (int conn = 0; conn < 256; conn++) begin
      memory[conn] = '0;
      last_read_edge[conn] = -100;
      last_segment_of_conn[conn] = -1;
    end
    model_clear();
    while (item_index < items.size() && items[item_index].is_config) begin
      item_index++;
    end
  endfunction

  always @(posedge clk) begin
    if (running) begin
      bit accepted_first;
      bit [31:0] ready_step;
      bit beat_valid;
      bit first_ready;
      cycle++;

      // Hold rules of the window's valid/ready outputs
      if (!in_reset) begin
        if (seen_wb_valid) begin
          checks++;
          if (!wb_valid || wb_conn != seen_wb_conn || wb_data != seen_wb_data) begin
            fail($sformatf("write-back for conn %0d changed or dropped before it was taken", seen_wb_conn));
          end
        end
        if (seen_vrd_valid) begin
          checks++;
          if (!vrd_valid || {vrd_conn, vrd_seq, vrd_len, vrd_new, vrd_retx, vrd_status, vrd_mismatch, vrd_offset, vrd_csum} != seen_vrd) begin
            fail("verdict changed before it was taken");
          end
        end
        if (seen_stat_valid) begin
          checks++;
          if (!stat_valid || {stat_conn, stat_new, stat_retx, stat_flags} != seen_stat) begin
            fail("statistics record changed before it was taken");
          end
        end
      end

      // Control outputs are never unknown out of reset
      if (!in_reset) begin
        checks++;
        if ($isunknown({ctx_available, wb_valid, vrd_valid, stat_valid})) begin
          fail("unknown control output");
        end
        if ((vrd_valid && $isunknown({vrd_conn, vrd_seq, vrd_len, vrd_new, vrd_retx, vrd_status, vrd_mismatch, vrd_offset, vrd_csum}))
            || (stat_valid && $isunknown({stat_conn, stat_new, stat_retx, stat_flags}))
            || (wb_valid && $isunknown({wb_conn, wb_data}))) begin
          fail("unknown data on a valid output");
        end
      end

      // Coverage of the window's inner choices
      if (dut.stage1_valid) begin
        cover_select_read += int'(dut.youngest == '0);
        cover_select_previous += int'(dut.youngest[dut.stage1_previous]);
        cover_select_context += int'(dut.use_context);
      end
      cover_superseded += int'(dut.supersede_hit != '0);
      cover_drop += int'(dut.stage_drop);
      cover_skip += int'(dut.writeback_skip);
      cover_verdict_full += int'(vrd_valid && !vrd_ready && (dut.complete & ~dut.retired & ~dut.retire_onehot) != '0);
      cover_stat_full += int'(stat_valid && !stat_ready && (dut.complete & ~dut.retired & ~dut.retire_onehot) != '0);
      if (!in_reset && !ctx_available) begin
        cover_context_low++;
      end
      if (alloc_valid) begin
        checks++;
        if ((dut.allocated & dut.alloc_onehot) != '0) begin
          fail("allocation into a busy context");
        end
      end

      // Macro writes captured at this edge
      if (cfgw_valid && !in_reset) begin
        if (read_pending) begin
          fail("configuration write in the read slot");
        end
        memory[cfgw_conn] = {96'd0, cfgw_value};
        model_edge[cfgw_conn] = cfgw_value;
        model_a1[cfgw_conn] = 0;
        model_b1[cfgw_conn] = 0;
        model_a2[cfgw_conn] = 0;
        model_b2[cfgw_conn] = 0;
      end
      if (wb_taken && !in_reset) begin
        if (read_pending || cfgw_valid) begin
          fail("write-back taken in a busy slot");
        end
        memory[wb_conn] = wb_data;
        if (cycle - last_read_edge[wb_conn] <= 3) begin
          cover_read_before_write++;
        end
      end

      // Macro read of a first beat at this edge
      if (read_pending) begin
        window_rdata <= memory[segment_conn[read_serial]];
        note_expand(memory[segment_conn[read_serial]]);
        classify_at_read(read_serial);
        last_read_edge[segment_conn[read_serial]] = cycle;
        expect_verdicts.push_back(read_serial);
        expect_stats.push_back(read_serial);
        read_pending = 1'b0;
      end else if (unknown_rdata) begin
        window_rdata <= 'x;
      end else begin
        window_rdata <= {random32(), random32(), random32(), random32()};
      end

      // Take verdicts and statistics records
      if (vrd_valid && vrd_ready && !in_reset) begin
        check_verdict(cycle);
      end
      if (stat_valid && stat_ready && !in_reset) begin
        check_stat();
      end
      if (in_reset) begin
        checks++;
        if (reset_count > 1 && (vrd_valid || stat_valid || wb_valid)) begin
          fail("output valid during reset");
        end
      end
      seen_wb_valid = wb_valid && !wb_taken && !(cfgw_valid && cfgw_conn == wb_conn);
      seen_wb_conn = wb_conn;
      seen_wb_data = wb_data;
      seen_vrd_valid = vrd_valid && !vrd_ready;
      seen_vrd = {vrd_conn, vrd_seq, vrd_len, vrd_new, vrd_retx, vrd_status, vrd_mismatch, vrd_offset, vrd_csum};
      seen_stat_valid = stat_valid && !stat_ready;
      seen_stat = {stat_conn, stat_new, stat_retx, stat_flags};
      {vrd_ready_next, ready_step} = next_ready(vrd_ready_count, vrd_ready_next);
      vrd_ready_count = int'(ready_step);
      {stat_ready_next, ready_step} = next_ready(stat_ready_count, stat_ready_next);
      stat_ready_count = int'(ready_step);
      vrd_ready <= vrd_ready_next;
      stat_ready <= stat_ready_next;

      // Compare results after edge 7 of the last beat
      done_valid <= 1'b0;
      if (done_due.size() > 0 && done_due[0] == cycle) begin
        int serial;
        void'(done_due.pop_front());
        serial = done_serial.pop_front();
        done_valid <= 1'b1;
        done_mismatch <= segment_mismatch[serial];
        done_offset <= segment_offset[serial];
        done_csum <= segment_csum[serial];
      end

      // Core reset in the middle of a run
      if (cycle == reset_at) begin
        in_reset = 1'b1;
        reset_count = 0;
        rst_n <= 1'b0;
        flush_for_reset();
      end
      if (in_reset) begin
        reset_count++;
        if (reset_count == 4) begin
          rst_n <= 1'b1;
        end
        if (reset_count == 6) begin
          in_reset = 1'b0;
        end
      end

      // RX beats accepted at this edge
      alloc_valid <= 1'b0;
      last_valid <= 1'b0;
      accepted_first = 1'b0;
      if (!in_reset) begin
        if (!segment_active) begin
          while (item_index < items.size() && items[item_index].is_config) begin
            config_due.push_back(cycle + items[item_index].delay);
            config_conn.push_back(items[item_index].conn);
            config_value.push_back(items[item_index].seq);
            item_index++;
          end
          if (item_index < items.size()) begin
            current = items[item_index];
            item_index++;
            segment_active = 1'b1;
            beats_sent = 0;
          end
        end
        if (segment_active) begin
          beat_valid = !chance(idle_percent);
          first_ready = beats_sent == 0 && beat_valid && cycle >= last_first_edge + ((current.spacing > 2) ? current.spacing : 2);
          if (first_ready && !ctx_available) begin
            blocked_first++;
          end
          if (ctx_available && ((beats_sent == 0) ? first_ready : beat_valid)) begin
            if (beats_sent == 0) begin
              current_serial = segment_count;
              segment_count++;
              segment_conn[current_serial] = current.conn;
              segment_seq[current_serial] = current.seq;
              segment_length[current_serial] = current.length;
              segment_rx_error[current_serial] = current.rx_error;
              segment_length_error[current_serial] = current.beats != beats_for(current.length);
              segment_mismatch[current_serial] = chance(30);
              segment_offset[current_serial] = segment_mismatch[current_serial] ? 16'(random_below(int'(current.length) + 1)) : 16'd0;
              segment_csum[current_serial] = 16'(random32());
              alloc_valid <= 1'b1;
              alloc_conn <= current.conn;
              alloc_seq <= current.seq;
              alloc_len <= current.length;
              accepted_first = 1'b1;
              read_pending = 1'b1;
              read_serial = current_serial;
              last_first_edge = cycle;
              while (item_index < items.size() && items[item_index].is_config) begin
                config_due.push_back(cycle + items[item_index].delay);
                config_conn.push_back(items[item_index].conn);
                config_value.push_back(items[item_index].seq);
                item_index++;
              end
            end
            beats_sent++;
            if (beats_sent == current.beats) begin
              last_valid <= 1'b1;
              last_rx_error <= current.rx_error;
              last_length_error <= segment_length_error[current_serial];
              segment_last_edge[current_serial] = cycle;
              done_due.push_back(cycle + 7);
              done_serial.push_back(current_serial);
              segment_active = 1'b0;
            end
          end
        end
      end

      // Window macro slot of the next cycle: RX read, then configuration write, then write-back
      cfgw_valid <= 1'b0;
      wb_open <= 1'b0;
      if (!accepted_first && !in_reset) begin
        if (config_due.size() > 0 && config_due[0] <= cycle) begin
          void'(config_due.pop_front());
          cfgw_valid <= 1'b1;
          cfgw_conn <= config_conn.pop_front();
          cfgw_value <= config_value.pop_front();
        end else begin
          wb_open <= !chance(wb_stall_percent);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenarios

  // Per-connection position of the stream, for generated sequence numbers
  bit [31:0] stream_next [256];

  function automatic void configure_stream(input int conn, input bit [31:0] value, input int delay = 0);
    add_config(conn, value, delay);
    stream_next[conn] = value;
  endfunction

  bit short_segments = 1'b0;

  function automatic int random_length();
    int pick;
    if (short_segments) begin
      return random_below(49);
    end
    pick = random_below(100);
    if (pick < 3) begin
      return 0;
    end
    if (pick < 70) begin
      return 1 + random_below(64);
    end
    if (pick < 92) begin
      return 65 + random_below(336);
    end
    return 401 + random_below(1060);
  endfunction

  // A segment placed in order, ahead, behind, near the reach or anywhere
  function automatic void random_segment(input int conn, input int spacing, input bit allow_errors);
    int        pick;
    int        length;
    bit [31:0] seq;
    int        beats;
    bit        rx_error;
    pick = random_below(100);
    length = random_length();
    if (pick < 40) begin
      seq = stream_next[conn];
      stream_next[conn] = seq + 32'(length);
    end else if (pick < 60) begin
      seq = stream_next[conn] + 32'(1 + random_below(3000));
    end else if (pick < 75) begin
      seq = stream_next[conn] - 32'(random_below(3000));
    end else if (pick < 82) begin
      seq = stream_next[conn] + 32'h00ff_ffff - 32'(random_below(2000));
    end else if (pick < 85) begin
      seq = random32();
    end else begin
      seq = stream_next[conn] + 32'(random_below(200));
    end
    beats = beats_for(16'(length));
    rx_error = 1'b0;
    if (allow_errors) begin
      if (chance(3)) begin
        rx_error = 1'b1;
      end
      if (chance(3)) begin
        beats = (beats > 1 && chance(50)) ? beats - 1 : beats + 1;
      end
    end
    add_segment(conn, seq, length, spacing, beats, rx_error);
  endfunction

  function automatic int random_spacing();
    int pick;
    if (short_segments) begin
      return 2 + random_below(2);
    end
    pick = random_below(100);
    if (pick < 60) begin
      return 2;
    end
    if (pick < 90) begin
      return 3 + random_below(6);
    end
    return 9 + random_below(32);
  endfunction

  function automatic void build_random(input int count, input int connections, input bit with_config);
    int conns [4];
    conns[0] = random_below(256);
    conns[1] = random_below(256);
    conns[2] = 255;
    conns[3] = 0;
    for (int i = 0; i < 4; i++) begin
      configure_stream(conns[i], random32());
    end
    for (int n = 0; n < count; n++) begin
      int conn;
      conn = chance(5) ? random_below(256) : conns[random_below(connections)];
      random_segment(conn, random_spacing(), 1'b1);
      if (with_config && chance(3)) begin
        bit [31:0] value;
        value = chance(30) ? 32'hffff_f000 + random_below(4096) : random32();
        configure_stream(conns[random_below(connections)], value, random_below(24));
      end
    end
  endfunction

  function automatic void build_writeback_read();
    bit [31:0] next;
    configure_stream(5, 1000);
    next = 1000;
    for (int gap = 2; gap <= 14; gap++) begin
      for (int variant = 0; variant < 4; variant++) begin
        int first_length;
        first_length = (variant == 1) ? 20 : 10;
        add_segment(5, next, first_length, 24);
        next += first_length;
        if (variant == 2) begin
          add_segment(6, random32(), 10, 2);
          add_segment(5, next, 10, (gap > 4) ? gap - 2 : 2);
          next += 10;
        end else if (variant == 3) begin
          add_segment(5, next + 100, 10, gap);
          add_segment(5, next, 100, gap);
          next += 110;
        end else begin
          add_segment(5, next, 10, gap);
          next += 10;
        end
      end
    end
  endfunction

  function automatic void build_config_live();
    bit [31:0] next;
    configure_stream(7, 5000);
    next = 5000;
    for (int delay = 0; delay <= 24; delay++) begin
      for (int variant = 0; variant < 2; variant++) begin
        bit [31:0] value;
        value = 32'h0010_0000 * (delay + 1) + 32'(variant * 32'h8000);
        add_segment(7, next, (variant == 0) ? 10 : 30, 30);
        add_config(7, value, delay);
        add_segment(7, next + 10, 10, 2);
        add_segment(7, value, 10, 2);
        add_segment(7, value + 20, 10, 2);
        add_segment(7, value + 10, 10, 4);
        next = value + 30;
      end
    end
  endfunction

  function automatic void build_forward_two();
    configure_stream(3, 32'h1000);
    configure_stream(4, 32'h8000_0000);
    configure_stream(9, 32'hffff_ff00);
    for (int n = 0; n < 60; n++) begin
      random_segment(3, 2, 1'b0);
    end
    for (int n = 0; n < 60; n++) begin
      random_segment((n % 2 == 0) ? 3 : 4, 2, 1'b0);
    end
    for (int n = 0; n < 60; n++) begin
      random_segment((n % 3 == 0) ? 3 : ((n % 3 == 1) ? 4 : 9), 2, 1'b0);
    end
    for (int n = 0; n < 40; n++) begin
      add_segment(9, stream_next[9], 17 + random_below(16), 2);
      stream_next[9] += 32'(items[items.size() - 1].length);
    end
  endfunction

  function automatic void build_dead_skip();
    bit [31:0] next;
    configure_stream(11, 100);
    next = 100;
    for (int variant = 0; variant < 8; variant++) begin
      for (int spacing = 2; spacing <= 4; spacing++) begin
        if (variant != 4) begin
          add_segment(11, next, 10, 30);
          next += 10;
        end
        case (variant)
          0: add_segment(11, next, 10, spacing, 0, 1'b1);
          1: add_segment(11, next, 10, spacing, 2);
          2: add_segment(11, next, 40, spacing, 0, 1'b1);
          3: add_segment(11, next, 40, spacing, 1);
          4: add_segment(11, next, 10, 30, 0, 1'b1);
          5: begin
            add_segment(11, next, 10, spacing, 0, 1'b1);
            add_segment(11, next, 10, spacing, 3);
          end
          6: add_segment(11, next + 50, 10, spacing, 0, 1'b1);
          default: begin
            add_segment(12, 0, 10, spacing);
            add_segment(11, next, 10, spacing, 2, 1'b1);
          end
        endcase
        add_segment(11, next, 10, spacing);
        next += 10;
        add_segment(11, next, 10, spacing);
        next += 10;
      end
    end
  endfunction

  function automatic void build_back_to_back();
    configure_stream(20, 32'h4000);
    configure_stream(21, 32'h9000);
    for (int n = 0; n < 40; n++) begin
      int conn;
      conn = chance(50) ? 20 : 21;
      add_segment(conn, stream_next[conn], 20 + random_below(12), 2);
      stream_next[conn] += 32'(items[items.size() - 1].length);
      conn = chance(50) ? 20 : 21;
      add_segment(conn, stream_next[conn], 1 + random_below(16), 2);
      stream_next[conn] += 32'(items[items.size() - 1].length);
    end
  endfunction

  // Fill both ranges, then place segments at every position relative to them, near 2^32 and the reach
  int filler_conn = -1;

  function automatic void reach_segment(input int conn, input bit [31:0] seq, input int length, input int spacing);
    add_segment(conn, seq, length, spacing);
    if (filler_conn >= 0) begin
      add_segment(filler_conn, stream_next[filler_conn], 1 + random_below(16), 2);
      stream_next[filler_conn] += 32'(items[items.size() - 1].length);
    end
  endfunction

  function automatic void reach_pattern(input int conn, input bit [31:0] base, input int spacing);
    add_config(conn, base);
    reach_segment(conn, base, 32, spacing);
    base += 32;
    reach_segment(conn, base + 32'h100, 16, spacing);
    reach_segment(conn, base + 32'h200, 16, spacing);
    reach_segment(conn, base + 32'h50, 16, spacing);
    reach_segment(conn, base + 32'h150, 16, spacing);
    reach_segment(conn, base + 32'h80, 16, spacing);
    reach_segment(conn, base + 32'h58, 32'h30, spacing);
    reach_segment(conn, base + 32'h00ff_ffff - 16, 16, spacing);
    reach_segment(conn, base + 32'h00ff_ffff - 15, 16, spacing);
    reach_segment(conn, base + 32'h00ff_ffff - 40, 23, spacing);
    reach_segment(conn, base + 32'h40, 32'h20, spacing);
    reach_segment(conn, base - 16, 32'h60, spacing);
    reach_segment(conn, base + 32'h00ff_ff00, 16, spacing);
    reach_segment(conn, base + 32'h00ff_ff20, 16, spacing);
    reach_segment(conn, base + 32'h00ff_ff10, 8, spacing);
    reach_segment(conn, base + 32'h60, 0, spacing);
    reach_segment(conn, base + 32'h00ff_ff00 - 32'h20, 32'h40, spacing);
    reach_segment(conn, base + 32'h00ff_fff0, 16, spacing);
    reach_segment(conn, base + 32'h90, 1460, spacing);
    reach_segment(conn, base + 32'h00ff_0000, 1000, spacing);
    reach_segment(conn, base + 32'h00fe_0000, 1000, spacing);
    reach_segment(conn, base + 32'h00fd_0000, 1000, spacing);
    reach_segment(conn, base + 32'h00fe_0000 - 100, 2000, spacing);
    reach_segment(conn, base + 32'h8000_0000, 100, spacing);
    reach_segment(conn, base + 32'h7f00_0000, 100, spacing);
    reach_segment(conn, base - 32'h8000_0000, 100, spacing);
    reach_segment(conn, base + 32'h8f0, 65535, spacing);
  endfunction

  function automatic void build_wrap_reach();
    bit [31:0] bases [6];
    bases[0] = 32'hffff_fff0;
    bases[1] = 32'h00ff_ff00;
    bases[2] = 32'h7fff_ff80;
    bases[3] = 32'hfeff_ffc0;
    bases[4] = 32'h1234_5678;
    bases[5] = 32'hffff_0000;
    configure_stream(60, 32'hfff0_0000);
    for (int i = 0; i < 6; i++) begin
      filler_conn = -1;
      reach_pattern(30 + i, bases[i], 2);
      reach_pattern(40 + i, bases[i], 30);
      reach_pattern(50 + i, bases[i], 3 + i);
      filler_conn = 60;
      reach_pattern(70 + i, bases[i], 2);
    end
  endfunction

  function automatic void build_rate();
    configure_stream(1, 32'h100);
    configure_stream(2, 32'h200);
    configure_stream(3, 32'h300);
    configure_stream(4, 32'h400);
    for (int n = 0; n < 200; n++) begin
      int conn;
      conn = 1 + random_below(4);
      add_segment(conn, stream_next[conn], 17 + random_below(16), 2);
      stream_next[conn] += 32'(items[items.size() - 1].length);
    end
    for (int n = 0; n < 200; n++) begin
      int conn;
      conn = 1 + random_below(4);
      add_segment(conn, stream_next[conn], 1 + random_below(16), 2);
      stream_next[conn] += 32'(items[items.size() - 1].length);
    end
    for (int n = 0; n < 200; n++) begin
      int conn;
      conn = 1 + random_below(4);
      add_segment(conn, stream_next[conn] + 32'(random_below(3) * 64), 1 + random_below(32), 2);
      stream_next[conn] += 32'(items[items.size() - 1].length);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Checks at the end of a run


  string vector_file;
  int    vector_batches = 0;

  // Run the queued items until every verdict is out and the write-backs have drained
  task automatic run_until_idle();
    int limit;
    limit = TIMEOUT_CYCLES;
    while (limit > 0 && (item_index < items.size() || segment_active || expect_verdicts.size() > 0
                         || expect_stats.size() > 0 || config_due.size() > 0 || in_reset)) begin
      @(posedge clk);
      limit--;
      if (cycle % 5000 == 0) begin
        $display("pgv_window_tb: cycle %0d, %0d segments sent, %0d verdicts waiting", cycle, segment_count, expect_verdicts.size());
      end
    end
    if (limit == 0) begin
      fail($sformatf("timed out with %0d of %0d items sent and %0d verdicts waiting", item_index, items.size(), expect_verdicts.size()));
    end
    repeat (60) @(posedge clk);
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    unknown_rdata = $test$plusargs("x_rdata");
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("pgv_window_tb: test %s, seed %0d, %0d contexts", test_name, seed, CONTEXTS);

    model_self_test();
    model_clear();
    for (int conn = 0; conn < 256; conn++) begin
      memory[conn] = '0;
      stream_next[conn] = 0;
      last_read_edge[conn] = -100;
      last_segment_of_conn[conn] = -1;
    end

    latency_check = 1'b1;
    case (test_name)
      "writeback_read": build_writeback_read();
      "config_live": build_config_live();
      "forward_two": build_forward_two();
      "dead_skip": build_dead_skip();
      "back_to_back": build_back_to_back();
      "wrap_reach": build_wrap_reach();
      "rate": build_rate();
      "vectors": begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
          vector_file = "tests/cases/window_vectors.hex";
        end
        $readmemh(vector_file, window_vectors);
        model_vector_test();
        vector_batches = 2;
      end
      "backpressure": begin
        latency_check = 1'b0;
        ready_mode = 2;
        wb_stall_percent = 20;
        short_segments = 1'b1;
        build_random(3000, 3, 1'b1);
      end
      "random": begin
        latency_check = 1'b0;
        ready_mode = 1;
        wb_stall_percent = 10;
        idle_percent = 10;
        build_random(3000, 4, 1'b1);
      end
      "reset_midway": begin
        latency_check = 1'b0;
        ready_mode = 1;
        wb_stall_percent = 10;
        build_random(1500, 3, 1'b1);
        reset_at = 2500 + random_below(2000);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    $display("pgv_window_tb: %0d items queued", items.size());

    // Run; the clocked process holds the reset for the first cycles
    repeat (3) @(posedge clk);
    running = 1'b1;

    run_until_idle();

    // Send each vector's segment to a connection preset with its state, 256 at a time
    for (int batch = 0; batch < vector_batches; batch++) begin
      for (int conn = 0; conn < 256; conn++) begin
        int index;
        index = batch * 256 + conn;
        memory[conn] = vector_stored(vector_before(index));
        model_preset(conn, vector_before(index));
        add_segment(conn, window_vectors[index][351:320], int'(window_vectors[index][319:304]), 2 + random_below(3));
      end
      run_until_idle();
      for (int conn = 0; conn < 256; conn++) begin
        checks++;
        if (memory[conn] != vector_stored(vector_after(batch * 256 + conn))) begin
          fail($sformatf("window vector %0d: macro 0x%032h, vector 0x%032h", batch * 256 + conn, memory[conn],
                         vector_stored(vector_after(batch * 256 + conn))));
        end
      end
    end

    // Compare the macro array with the model
    checks++;
    if (wb_valid || !ctx_available || dut.used_count != 0) begin
      fail($sformatf("window not idle at the end: wb_valid %0d ctx_available %0d used %0d", wb_valid, ctx_available, dut.used_count));
    end
    for (int conn = 0; conn < 256; conn++) begin
      checks++;
      if (memory[conn] != model_stored(conn)) begin
        fail($sformatf("window state of conn %0d: macro 0x%032h, model 0x%032h", conn, memory[conn], model_stored(conn)));
      end
    end

    // Coverage each scenario is there for
    case (test_name)
      "writeback_read": require("read before the predecessor's write landed", cover_read_before_write, 5);
      "config_live": begin
        require("configuration write on a live context", cover_superseded, 20);
        require("held write-back dropped", cover_drop, 1);
      end
      "forward_two": begin
        require("forward from the U2 register", cover_select_previous, 50);
        require("forward from a context", cover_select_context, 20);
      end
      "dead_skip": begin
        require("dead verdicts", cover_dead, 20);
        require("segment behind a dead one", cover_forward_from_dead, 20);
      end
      "back_to_back": require("verdicts in consecutive cycles", cover_consecutive_verdicts, 5);
      "wrap_reach": begin
        require("not recorded", cover_not_recorded, 20);
        require("range end expanded across 2^24", cover_expand_carry, 5);
        require("segment across 2^32", cover_wrap, 5);
      end
      "rate": begin
        if (CONTEXTS >= 8) begin
          require("a rate without first beats held back by ctx_available", int'(blocked_first == 0), 1);
        end
      end
      "backpressure": begin
        require("ctx_available low", cover_context_low, 1);
        require("verdict waiting behind a held one", cover_verdict_full, 1);
        require("statistics record waiting behind a held one", cover_stat_full, 1);
      end
      default: begin
      end
    endcase

    $display("pgv_window_tb: %0d segments, forwarding read/U2/context %0d/%0d/%0d, superseded %0d, dropped %0d, skipped %0d, held first beats %0d",
             segment_count, cover_select_read, cover_select_previous, cover_select_context, cover_superseded, cover_drop, cover_skip, blocked_first);
    $display("RESULT %s contexts=%0d seed=%0d checks=%0d errors=%0d %s", test_name, CONTEXTS, seed, checks, errors, (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
