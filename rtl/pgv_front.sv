// Partition front end

module pgv_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // RX segment data
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic         rx_error,
  input  logic [7:0]   rx_conn,
  input  logic [31:0]  rx_seq,
  input  logic [15:0]  rx_len,

  // TX descriptors
  input  logic         txd_valid,
  output logic         txd_ready,
  input  logic [7:0]   txd_conn,
  input  logic [31:0]  txd_seq,
  input  logic [15:0]  txd_len,

  // TX payload
  output logic         txp_valid,
  input  logic         txp_ready,
  output logic [127:0] txp_data,
  output logic [15:0]  txp_keep,
  output logic         txp_first,
  output logic         txp_last,
  output logic [15:0]  txp_csum,

  // Configuration
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [1:0]   cfg_op,
  input  logic [7:0]   cfg_conn,
  input  logic [63:0]  cfg_data,

  // Window tracker
  output logic         alloc_valid,
  output logic [7:0]   alloc_conn,
  output logic [31:0]  alloc_seq,
  output logic [15:0]  alloc_len,
  output logic         last_valid,
  output logic         last_rx_error,
  output logic         last_length_error,
  input  logic         ctx_available,
  input  logic         wb_valid,
  input  logic [7:0]   wb_conn,
  input  logic [127:0] wb_data,
  output logic         wb_taken,
  output logic         cfgw_valid,
  output logic [7:0]   cfgw_conn,

  // Verifying lane inputs, lane j in bits 30j+29:30j
  output logic         ver_valid,
  output logic [63:0]  ver_key,
  output logic [149:0] ver_index,

  // RX beat beside the verifying lane outputs
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_last,
  output logic [1:0]   beat_shift,
  output logic [4:0]   beat_count,
  output logic [127:0] beat_data,

  // Generating lanes
  output logic         gen_enable,
  output logic         gen_valid,
  output logic [63:0]  gen_key,
  output logic [27:0]  gen_block,
  input  logic [127:0] gen_words,

  // TX checksum
  output logic         tx_sum_valid,
  output logic         tx_sum_first,
  output logic         tx_sum_swap,
  output logic [15:0]  tx_sum_mask,
  input  logic [15:0]  tx_sum_next,

  // Seed tables
  output logic         seed_tx_ce,
  output logic         seed_tx_we,
  output logic [7:0]   seed_tx_addr,
  output logic [63:0]  seed_tx_wdata,
  input  logic [63:0]  seed_tx_rdata,
  output logic         seed_rx_ce,
  output logic         seed_rx_we,
  output logic [7:0]   seed_rx_addr,
  output logic [63:0]  seed_rx_wdata,
  input  logic [63:0]  seed_rx_rdata,

  // Window macros, both halves at one address
  output logic         window_ce,
  output logic         window_we,
  output logic [7:0]   window_addr,
  output logic [127:0] window_wdata
);

  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int BACKLOG_LIMIT = 5;
  localparam int LANE_STAGES = 3;

  //--------------------------------------------------------------------------
  // Memory clearing
  //--------------------------------------------------------------------------

  logic [8:0] clear_count;
  logic       clearing;

  assign clearing = ~clear_count[8];

  // Sweep every address once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  //--------------------------------------------------------------------------
  // RX port registers (edge 0)
  //--------------------------------------------------------------------------

  logic         rx_ready_q;
  logic         rx_accept;
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_first;
  logic         port_last;
  logic         port_error;
  logic [7:0]   port_conn;
  logic [31:0]  port_seq;
  logic [15:0]  port_len;
  logic         header_load;
  logic         header_clk;
  logic         segment_continues;

  assign rx_ready = rx_ready_q & ctx_available;
  assign rx_accept = rx_valid & rx_ready;
  assign header_load = rx_accept & rx_first & ~segment_continues;

  // Capture every cycle; only an accepted beat is used
  always_ff @(posedge clk) begin
    port_data <= rx_data;
    port_first <= rx_first;
    port_last <= rx_last;
    port_error <= rx_error;
  end

  // Take the header only from a beat that starts a segment and hold it until the next one, at least
  // two cycles later, so the window tracker reads it in the cycle after the allocation too
  pgv_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_load),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (header_clk)
  );

  always_ff @(posedge header_clk) begin
    port_conn <= rx_conn;
    port_seq <= rx_seq;
    port_len <= rx_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rx_accept;
    end
  end

  // Drop rx_ready for one cycle after a one-beat segment, so first beats are two cycles apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= ~clearing & ~(rx_accept & rx_first & rx_last);
    end
  end

  //--------------------------------------------------------------------------
  // RX segment tracking
  //--------------------------------------------------------------------------

  logic         in_segment;
  logic         segment_start;
  logic         segment_beat;
  logic         segment_bad;
  logic [15:0]  beat_remaining;
  logic         beat_short;
  logic [4:0]   beat_bytes;

  logic         stage1_valid;
  logic         stage1_first;
  logic         stage1_last;
  logic [29:0]  stage1_base;
  logic [1:0]   stage1_shift;
  logic [15:0]  stage1_remaining;
  logic [4:0]   stage1_count;
  logic [127:0] stage1_data;
  logic         stage1_clk;

  // Start a segment only on rx_first outside a segment; drop other beats there
  assign segment_start = port_valid & ~in_segment & port_first;
  assign segment_beat = port_valid & (in_segment | port_first);

  assign segment_continues = segment_beat ? ~port_last : in_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
    end else begin
      in_segment <= segment_continues;
    end
  end

  // Count down the bytes left in the segment, 16 a beat
  always_comb begin
    if (segment_start) begin
      beat_remaining = port_len;
    end else if (stage1_remaining > 16'd16) begin
      beat_remaining = stage1_remaining - 16'd16;
    end else begin
      beat_remaining = 16'd0;
    end
  end

  assign beat_short = beat_remaining <= 16'd16;
  assign beat_bytes = beat_short ? beat_remaining[4:0] : 5'd16;

  // Flag a beat after the expected last one, and a last beat that comes early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_bad <= 1'b0;
    end else if (segment_beat) begin
      segment_bad <= (segment_bad & ~segment_start) | (~port_last & beat_short);
    end
  end

  // Tell the window tracker
  assign alloc_valid = segment_start;
  assign alloc_conn = port_conn;
  assign alloc_seq = port_seq;
  assign alloc_len = port_len;
  assign last_valid = segment_beat & port_last;
  assign last_rx_error = port_error;
  assign last_length_error = (segment_bad & ~segment_start) | ~beat_short;

  //--------------------------------------------------------------------------
  // RX beat stage (edge 1)
  //--------------------------------------------------------------------------

  pgv_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (segment_beat),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= segment_beat;
    end
  end

  // Step the word base from the segment's previous beat
  always_ff @(posedge stage1_clk) begin
    stage1_first <= segment_start;
    stage1_last <= port_last;
    stage1_base <= segment_start ? port_seq[31:2] : stage1_base + 30'd4;
    stage1_shift <= segment_start ? port_seq[1:0] : stage1_shift;
    stage1_remaining <= beat_remaining;
    stage1_count <= beat_bytes;
    stage1_data <= port_data;
  end

  //--------------------------------------------------------------------------
  // Verifying lane inputs and data delay line (edges 2 to 5)
  //--------------------------------------------------------------------------

  logic         ver_clk;
  logic         ver_key_clk;
  logic [LANE_STAGES:0]       delay_valid;
  logic [LANE_STAGES:0]       delay_first;
  logic [LANE_STAGES:0]       delay_last;
  logic [LANE_STAGES:0][1:0]  delay_shift;
  logic [LANE_STAGES:0][4:0]  delay_count;
  logic [127:0]               delay_data [LANE_STAGES+1];

  pgv_clock_gate u_ver_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (ver_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ver_valid <= 1'b0;
    end else begin
      ver_valid <= stage1_valid;
    end
  end

  logic         ver_first;
  logic         ver_last;
  logic [1:0]   ver_shift;
  logic [4:0]   ver_count;
  logic [127:0] ver_data;
  logic [27:0]  ver_block;
  logic [27:0]  ver_block_next;
  logic [1:0]   ver_low [4];
  logic [3:1]   ver_carry;

  // The five words of a beat lie in two aligned blocks of four, so keep both block numbers and let
  // each lane pick one: lane 0 always takes the first, lane 4 the second, lanes 1 to 3 as they carry.
  for (genvar lane = 0; lane < 5; lane++) begin : g_ver_index
    if (lane == 0) begin : g_first
      assign ver_index[29:0] = {ver_block, ver_low[0]};
    end else if (lane == 4) begin : g_second
      assign ver_index[149:120] = {ver_block_next, ver_low[0]};
    end else begin : g_either
      assign ver_index[30*lane +: 30] = {ver_carry[lane] ? ver_block_next : ver_block, ver_low[lane]};
    end
  end

  // Take the key from the seed copy on a first beat and hold it for the rest
  pgv_clock_gate u_ver_key_gate (
    .clk        (clk),
    .enable     (stage1_valid & stage1_first),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (ver_key_clk)
  );

  always_ff @(posedge ver_key_clk) begin
    ver_key <= seed_rx_rdata;
  end

  always_ff @(posedge ver_clk) begin
    ver_block <= stage1_base[29:2];
    ver_block_next <= stage1_base[29:2] + 28'd1;
    for (int lane = 0; lane < 4; lane++) begin
      ver_low[lane] <= stage1_base[1:0] + 2'(lane);
    end
    for (int lane = 1; lane < 4; lane++) begin
      ver_carry[lane] <= {1'b0, stage1_base[1:0]} + 3'(lane) >= 3'd4;
    end
    ver_first <= stage1_first;
    ver_last <= stage1_last;
    ver_shift <= stage1_shift;
    ver_count <= stage1_count;
    ver_data <= stage1_data;
  end

  assign delay_valid[0] = ver_valid;
  assign delay_first[0] = ver_first;
  assign delay_last[0] = ver_last;
  assign delay_shift[0] = ver_shift;
  assign delay_count[0] = ver_count;
  assign delay_data[0] = ver_data;

  // Delay the beat by the lane depth
  for (genvar stage = 0; stage < LANE_STAGES; stage++) begin : g_delay
    logic         delay_clk;
    logic         valid_q;
    logic         first_q;
    logic         last_q;
    logic [1:0]   shift_q;
    logic [4:0]   count_q;
    logic [127:0] data_q;

    pgv_clock_gate u_gate (
      .clk        (clk),
      .enable     (delay_valid[stage]),
      .force_open (~rst_n),
      .scan_en    (scan_en),
      .gclk       (delay_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= delay_valid[stage];
      end
    end

    assign delay_valid[stage+1] = valid_q;

    always_ff @(posedge delay_clk) begin
      first_q <= delay_first[stage];
      last_q <= delay_last[stage];
      shift_q <= delay_shift[stage];
      count_q <= delay_count[stage];
      data_q <= delay_data[stage];
    end

    assign delay_first[stage+1] = first_q;
    assign delay_last[stage+1] = last_q;
    assign delay_shift[stage+1] = shift_q;
    assign delay_count[stage+1] = count_q;
    assign delay_data[stage+1] = data_q;
  end

  assign beat_valid = delay_valid[LANE_STAGES];
  assign beat_first = delay_first[LANE_STAGES];
  assign beat_last = delay_last[LANE_STAGES];
  assign beat_shift = delay_shift[LANE_STAGES];
  assign beat_count = delay_count[LANE_STAGES];
  assign beat_data = delay_data[LANE_STAGES];

  //--------------------------------------------------------------------------
  // TX descriptor accept and seed read
  //--------------------------------------------------------------------------

  logic         txd_ready_q;
  logic         txd_accept;
  logic         take_valid;
  logic         take_reading;
  logic         take_valid_next;
  logic         take_push;
  logic         tx_read;
  logic [7:0]   take_conn;
  logic         take_clk;

  assign txd_ready = txd_ready_q;
  assign txd_accept = txd_valid & txd_ready_q;

  pgv_clock_gate u_take_gate (
    .clk        (clk),
    .enable     (txd_accept),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_conn <= txd_conn;
  end

  // Read the seed in the cycle after the accept, and queue the key one cycle later
  assign tx_read = take_valid & take_reading;
  assign take_push = take_valid & ~take_reading;
  assign take_valid_next = txd_accept | tx_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_reading <= 1'b0;
    end else begin
      take_valid <= take_valid_next;
      take_reading <= txd_accept;
    end
  end

  //--------------------------------------------------------------------------
  // TX descriptor queue
  //--------------------------------------------------------------------------

  logic [63:0] queue_key [QUEUE_DEPTH];
  logic [31:0] queue_seq [QUEUE_DEPTH];
  logic [15:0] queue_len [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_fill;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic [QUEUE_BITS:0]   queue_count_next;
  logic        queue_pop;

  // An entry takes the descriptor at its accept and the key two cycles later. The ready rule counts
  // the descriptor in flight, so the entry it fills is always free.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        descriptor_clk;
    logic        key_clk;
    logic [63:0] key_q;
    logic [31:0] seq_q;
    logic [15:0] len_q;

    pgv_clock_gate u_descriptor_gate (
      .clk        (clk),
      .enable     (txd_accept && queue_fill == QUEUE_BITS'(entry)),
      .force_open (~rst_n),
      .scan_en    (scan_en),
      .gclk       (descriptor_clk)
    );

    pgv_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (take_push && queue_write == QUEUE_BITS'(entry)),
      .force_open (~rst_n),
      .scan_en    (scan_en),
      .gclk       (key_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      seq_q <= txd_seq;
      len_q <= txd_len;
    end

    always_ff @(posedge key_clk) begin
      key_q <= seed_tx_rdata;
    end

    assign queue_key[entry] = key_q;
    assign queue_seq[entry] = seq_q;
    assign queue_len[entry] = len_q;
  end

  assign queue_count_next = queue_count + (QUEUE_BITS+1)'(take_push) - (QUEUE_BITS+1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_fill <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_fill <= queue_fill + QUEUE_BITS'(txd_accept);
      queue_write <= queue_write + QUEUE_BITS'(take_push);
      queue_read <= queue_read + QUEUE_BITS'(queue_pop);
      queue_count <= queue_count_next;
    end
  end

  //--------------------------------------------------------------------------
  // TX beat issue (generating lane inputs)
  //--------------------------------------------------------------------------

  logic        issue_more;
  logic        issue_load;
  logic        issue_clk;
  logic        issue_key_clk;
  logic [16:0] issue_remaining;
  logic [3:0]  issue_low;
  logic        issue_first;
  logic        issue_last;
  logic        issue_swap;
  logic [15:0] issue_keep;
  logic [15:0] low_mask;
  logic [31:0] head_seq;
  logic [16:0] head_remaining;
  logic [16:0] next_remaining;

  // Continue the current descriptor, or start the one at the queue head
  assign issue_more = gen_valid & ~issue_last;
  assign issue_load = ~issue_more & (queue_count != '0);
  assign queue_pop = gen_enable & issue_load;

  assign head_seq = queue_seq[queue_read];
  assign head_remaining = {13'h0000, head_seq[3:0]} + {1'b0, queue_len[queue_read]};
  assign next_remaining = issue_remaining - 17'd16;
  assign low_mask = 16'hffff << issue_low;

  pgv_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (gen_enable & (issue_more | issue_load)),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (issue_clk)
  );

  pgv_clock_gate u_issue_key_gate (
    .clk        (clk),
    .enable     (queue_pop),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (issue_key_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_valid <= 1'b0;
    end else if (gen_enable) begin
      gen_valid <= issue_more | issue_load;
    end
  end

  // Count the bytes from the beat's lane 0, so the last beat is the one with 16 or fewer left
  always_ff @(posedge issue_clk) begin
    if (issue_more) begin
      gen_block <= gen_block + 28'd1;
      issue_remaining <= next_remaining;
      issue_low <= 4'd0;
      issue_first <= 1'b0;
      issue_last <= next_remaining <= 17'd16;
    end else begin
      gen_block <= head_seq[31:4];
      issue_remaining <= head_remaining;
      issue_low <= head_seq[3:0];
      issue_first <= 1'b1;
      issue_last <= head_remaining <= 17'd16;
    end
  end

  always_ff @(posedge issue_key_clk) begin
    gen_key <= queue_key[queue_read];
    issue_swap <= head_seq[0];
  end

  // Keep the lanes from the start lane up to the last payload byte
  for (genvar lane = 0; lane < 16; lane++) begin : g_keep
    assign issue_keep[lane] = low_mask[lane] & (issue_remaining > 17'(lane));
  end

  //--------------------------------------------------------------------------
  // TX descriptor flow control
  //--------------------------------------------------------------------------

  logic [16:0] take_total;
  logic [12:0] take_beats;
  logic [15:0] backlog;
  logic [15:0] backlog_added;
  logic [15:0] backlog_next;
  logic        backlog_room;
  logic        beat_issue;

  // Count the beats accepted but not yet issued; the descriptor in flight sits in the write entry
  assign take_total = {13'h0000, queue_seq[queue_write][3:0]} + {1'b0, queue_len[queue_write]};
  assign take_beats = (take_total == 17'd0) ? 13'd1 : 13'((take_total + 17'd15) >> 4);
  assign beat_issue = gen_enable & (issue_more | issue_load);
  assign backlog_added = backlog + (tx_read ? {3'b000, take_beats} : 16'h0000);
  assign backlog_next = backlog_added - {15'h0000, beat_issue};

  // Decide the limit on both outcomes of the issue, which depends on txp_ready late in the cycle
  assign backlog_room = beat_issue ? (backlog_added <= 16'(BACKLOG_LIMIT + 1)) : (backlog_added <= 16'(BACKLOG_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      backlog <= backlog_next;
    end
  end

  // Take a descriptor only when it can start within its latency, and skip the cycle after an accept.
  // With at most BACKLOG_LIMIT beats ahead, its first beat leaves 12 cycles after the accept at the latest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txd_ready_q <= 1'b0;
    end else begin
      txd_ready_q <= ~clearing & ~txd_accept & backlog_room
                   & ((queue_count_next + (QUEUE_BITS+1)'(take_valid_next)) < (QUEUE_BITS+1)'(QUEUE_DEPTH));
    end
  end

  //--------------------------------------------------------------------------
  // TX side pipeline beside the generating lanes
  //--------------------------------------------------------------------------

  logic [LANE_STAGES:0]       side_valid;
  logic [LANE_STAGES:0][15:0] side_keep;
  logic [LANE_STAGES:0]       side_first;
  logic [LANE_STAGES:0]       side_last;
  logic [LANE_STAGES:0]       side_swap;

  assign side_valid[0] = gen_valid;
  assign side_keep[0] = issue_keep;
  assign side_first[0] = issue_first;
  assign side_last[0] = issue_last;
  assign side_swap[0] = issue_swap;

  for (genvar stage = 0; stage < LANE_STAGES; stage++) begin : g_side
    logic        side_clk;
    logic        valid_q;
    logic [15:0] keep_q;
    logic        first_q;
    logic        last_q;
    logic        swap_q;

    pgv_clock_gate u_gate (
      .clk        (clk),
      .enable     (gen_enable & side_valid[stage]),
      .force_open (~rst_n),
      .scan_en    (scan_en),
      .gclk       (side_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (gen_enable) begin
        valid_q <= side_valid[stage];
      end
    end

    always_ff @(posedge side_clk) begin
      keep_q <= side_keep[stage];
      first_q <= side_first[stage];
      last_q <= side_last[stage];
      swap_q <= side_swap[stage];
    end

    assign side_valid[stage+1] = valid_q;
    assign side_keep[stage+1] = keep_q;
    assign side_first[stage+1] = first_q;
    assign side_last[stage+1] = last_q;
    assign side_swap[stage+1] = swap_q;
  end

  //--------------------------------------------------------------------------
  // TX payload register on the ports
  //--------------------------------------------------------------------------

  logic         head_valid;
  logic         head_load;
  logic         head_clk;
  logic [127:0] keep_bits;

  // Move the pipeline only when the payload register is free or leaves in this cycle. This takes
  // txp_ready into the lanes' clock enables, which the port budget leaves time for.
  assign gen_enable = ~head_valid | txp_ready;
  assign head_load = gen_enable & side_valid[LANE_STAGES];

  for (genvar lane = 0; lane < 16; lane++) begin : g_keep_bits
    assign keep_bits[8*lane +: 8] = {8{side_keep[LANE_STAGES][lane]}};
  end

  // Fold each beat into the checksum as it moves to the ports
  assign tx_sum_valid = side_valid[LANE_STAGES];
  assign tx_sum_first = side_first[LANE_STAGES];
  assign tx_sum_swap = side_swap[LANE_STAGES];
  assign tx_sum_mask = side_keep[LANE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~txp_ready);
    end
  end

  pgv_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (head_clk)
  );

  // Clear the register at reset, so the payload outputs are known from the start. Every byte without
  // keep is zero.
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      txp_data <= '0;
      txp_keep <= '0;
      txp_first <= 1'b0;
      txp_last <= 1'b0;
      txp_csum <= '0;
    end else begin
      txp_data <= gen_words & keep_bits;
      txp_keep <= side_keep[LANE_STAGES];
      txp_first <= side_first[LANE_STAGES];
      txp_last <= side_last[LANE_STAGES];
      txp_csum <= side_last[LANE_STAGES] ? tx_sum_next : 16'h0000;
    end
  end

  assign txp_valid = head_valid;

  //--------------------------------------------------------------------------
  // Configuration requests
  //--------------------------------------------------------------------------

  logic        cfg_ready_q;
  logic        request;
  logic        seed_rx_pending;
  logic        seed_tx_pending;
  logic        window_pending;
  logic        seed_rx_done;
  logic        seed_tx_done;
  logic        window_done;
  logic        rx_read;
  logic        seed_rx_grant;
  logic        seed_tx_grant;
  logic        window_grant;
  logic        write_waiting;

  assign cfg_ready = cfg_ready_q;

  // Apply an offered request straight from the ports, then take it in the cycle after its last write.
  // The request holds its payload until it is taken, so no copy is kept. Operations 2 and 3 are
  // taken without a write.
  assign request = cfg_valid & ~cfg_ready_q & ~clearing;
  assign seed_rx_pending = request & (cfg_op == 2'd0) & ~seed_rx_done;
  assign seed_tx_pending = request & (cfg_op == 2'd0) & ~seed_tx_done;
  assign window_pending = request & (cfg_op == 2'd1) & ~window_done;
  assign write_waiting = (seed_rx_pending & ~seed_rx_grant) | (seed_tx_pending & ~seed_tx_grant)
                         | (window_pending & ~window_grant);

  // Write each seed copy in its own free slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_rx_done <= 1'b0;
      seed_tx_done <= 1'b0;
      window_done <= 1'b0;
      cfg_ready_q <= 1'b0;
    end else begin
      seed_rx_done <= ~cfg_ready_q & (seed_rx_done | seed_rx_grant);
      seed_tx_done <= ~cfg_ready_q & (seed_tx_done | seed_tx_grant);
      window_done <= ~cfg_ready_q & (window_done | window_grant);
      cfg_ready_q <= request & ~write_waiting;
    end
  end

  //--------------------------------------------------------------------------
  // Macro slots
  //--------------------------------------------------------------------------

  assign rx_read = segment_start;
  assign seed_rx_grant = seed_rx_pending & ~rx_read;
  assign seed_tx_grant = seed_tx_pending & ~tx_read;
  assign window_grant = window_pending & ~rx_read;

  // Give the RX read its fixed slot, then a configuration write, a write-back, the clearing sweep
  assign wb_taken = wb_valid & ~rx_read & ~window_pending;
  assign cfgw_valid = window_grant;
  assign cfgw_conn = cfg_conn;

  assign window_ce = rx_read | window_pending | wb_valid | clearing;
  assign window_we = ~rx_read;
  assign window_addr = rx_read        ? port_conn :
                       window_pending ? cfg_conn  :
                       wb_valid       ? wb_conn   :
                                        clear_count[7:0];
  assign window_wdata = window_pending ? {96'h0, cfg_data[31:0]} :
                        wb_valid       ? wb_data                  :
                                         128'h0;

  // Give the RX seed read its slot, then a seed write, the clearing sweep
  assign seed_rx_ce = rx_read | seed_rx_pending | clearing;
  assign seed_rx_we = ~rx_read;
  assign seed_rx_addr = rx_read         ? port_conn :
                        seed_rx_pending ? cfg_conn  :
                                          clear_count[7:0];
  assign seed_rx_wdata = seed_rx_pending ? cfg_data : 64'h0;

  // Give the TX seed read its slot, then a seed write, the clearing sweep
  assign seed_tx_ce = tx_read | seed_tx_pending | clearing;
  assign seed_tx_we = ~tx_read;
  assign seed_tx_addr = tx_read         ? take_conn :
                        seed_tx_pending ? cfg_conn  :
                                          clear_count[7:0];
  assign seed_tx_wdata = seed_tx_pending ? cfg_data : 64'h0;

endmodule
