// Window tracker

module pgv_window #(
  parameter int CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_conn,
  input  logic [31:0]  alloc_seq,
  input  logic [15:0]  alloc_len,
  input  logic [127:0] window_rdata,
  input  logic         last_valid,
  input  logic         last_rx_error,
  input  logic         last_length_error,
  input  logic         done_valid,
  input  logic         done_mismatch,
  input  logic [15:0]  done_offset,
  input  logic [15:0]  done_csum,
  output logic         ctx_available,
  output logic         wb_valid,
  output logic [7:0]   wb_conn,
  output logic [127:0] wb_data,
  input  logic         wb_taken,
  input  logic         cfgw_valid,
  input  logic [7:0]   cfgw_conn,
  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [7:0]   vrd_conn,
  output logic [31:0]  vrd_seq,
  output logic [15:0]  vrd_len,
  output logic [15:0]  vrd_new,
  output logic [15:0]  vrd_retx,
  output logic [2:0]   vrd_status,
  output logic         vrd_mismatch,
  output logic [15:0]  vrd_offset,
  output logic [15:0]  vrd_csum,
  output logic         stat_valid,
  input  logic         stat_ready,
  output logic [7:0]   stat_conn,
  output logic [15:0]  stat_new,
  output logic [15:0]  stat_retx,
  output logic [3:0]   stat_flags
);

  localparam int INDEX_BITS = (CONTEXTS > 8) ? 4 : ((CONTEXTS > 4) ? 3 : 2);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(CONTEXTS - 1);
  localparam logic [COUNT_BITS-1:0] BUSY_LIMIT = COUNT_BITS'(CONTEXTS - 2);
  localparam logic [31:0] REACH = 32'h00ff_ffff;

  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic index_t next_index(input index_t index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  function automatic logic [CONTEXTS-1:0] rotate(input logic [CONTEXTS-1:0] onehot);
    return {onehot[CONTEXTS-2:0], onehot[CONTEXTS-1]};
  endfunction

  function automatic index_t previous_index(input index_t index);
    if (index == '0) begin
      return LAST_INDEX;
    end
    return index - 1'b1;
  endfunction

  // Modular order: left is before right when left - right has its sign bit set
  function automatic logic precedes(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] difference;
    difference = left - right;
    return difference[31];
  endfunction

  function automatic logic [31:0] expand(input logic [31:0] stored_edge, input logic [23:0] stored);
    logic [7:0] high;
    high = stored_edge[31:24];
    if (stored < stored_edge[23:0]) begin
      high = high + 8'd1;
    end
    return {high, stored};
  endfunction

  // A context keeps a range end as its low 24 bits and whether its top byte is one above the edge's
  function automatic logic [24:0] compress(input logic [7:0] edge_top, input logic [31:0] value);
    return {value[31:24] != edge_top, value[23:0]};
  endfunction

  function automatic logic [31:0] restore(input logic [7:0] edge_top, input logic [24:0] stored);
    return {edge_top + {7'd0, stored[24]}, stored[23:0]};
  endfunction

  logic reset_active;
  assign reset_active = ~rst_n;

  // Context storage
  logic [7:0]  context_conn [CONTEXTS];
  logic [31:0] context_seq [CONTEXTS];
  logic [15:0] context_length [CONTEXTS];
  logic [31:0] context_edge [CONTEXTS];
  logic [24:0] context_a1 [CONTEXTS];
  logic [24:0] context_b1 [CONTEXTS];
  logic [24:0] context_a2 [CONTEXTS];
  logic [24:0] context_b2 [CONTEXTS];
  logic        context_r1_used [CONTEXTS];
  logic        context_r2_used [CONTEXTS];
  logic [15:0] context_new [CONTEXTS];
  logic [15:0] context_retx [CONTEXTS];
  logic        context_not_recorded [CONTEXTS];
  logic        context_mismatch [CONTEXTS];
  logic [15:0] context_offset [CONTEXTS];
  logic [15:0] context_csum [CONTEXTS];

  // Context flags
  logic [CONTEXTS-1:0] changed;
  logic [CONTEXTS-1:0] allocated;
  logic [CONTEXTS-1:0] rx_error;
  logic [CONTEXTS-1:0] length_error;
  logic [CONTEXTS-1:0] superseded;
  logic [CONTEXTS-1:0] complete;
  logic [CONTEXTS-1:0] retired;
  logic [CONTEXTS-1:0] releasable;

  // Ring pointers, all moving in segment order; the one-hot ones also steer the data muxes
  index_t                alloc_pointer;
  logic [CONTEXTS-1:0]   alloc_onehot;
  logic [CONTEXTS-1:0]   last_onehot;
  logic [CONTEXTS-1:0]   done_onehot;
  logic [CONTEXTS-1:0]   retire_onehot;
  logic [CONTEXTS-1:0]   writeback_onehot;
  logic [CONTEXTS-1:0]   free_onehot;
  logic [COUNT_BITS-1:0] used_count;

  // Stage 1: the front end holds the segment's header for the cycle after the allocation
  logic        stage1_valid;
  index_t      stage1_index;

  // Stage 2, base state (macro data or an older context) and the forwarding choice
  logic        stage2_valid;
  logic        stage2_clock;
  logic [31:0] base_edge;
  logic [31:0] base_a1;
  logic [31:0] base_b1;
  logic [31:0] base_a2;
  logic [31:0] base_b2;
  logic        base_r1_used;
  logic        base_r2_used;
  logic [31:0] stage2_start;
  logic [31:0] stage2_end;
  logic [31:0] stage2_end_less_reach;
  logic [15:0] stage2_length;
  index_t      stage2_index;
  logic [5:0]  select_previous;

  // Stage U1, compares only: the state and segment it compared stay in their stage 2 and U2
  // registers through the U2 cycle, since neither loads again before the segment's U2 edge.
  logic        u1_valid;
  logic        u1_clock;
  logic        u1_start_before_edge;
  logic        u1_edge_before_start;
  logic        u1_end_before_edge;
  logic        u1_edge_before_end;
  logic        u1_end_at_edge;
  logic        u1_reach_before_end;
  logic        u1_start_before_a1;
  logic        u1_start_before_b1;
  logic        u1_b1_before_start;
  logic        u1_end_before_a1;
  logic        u1_a1_before_end;
  logic        u1_end_before_b1;
  logic        u1_start_before_a2;
  logic        u1_start_before_b2;
  logic        u1_b2_before_start;
  logic        u1_end_before_a2;
  logic        u1_a2_before_end;
  logic        u1_end_before_b2;

  // Stage U2, updated state for the next segment's U1
  logic        u2_clock;
  logic [31:0] u2_edge;
  logic [31:0] u2_a1;
  logic [31:0] u2_b1;
  logic [31:0] u2_a2;
  logic [31:0] u2_b2;
  logic        u2_r1_used;
  logic        u2_r2_used;

  // Allocate at edge 1

  logic [CONTEXTS-1:0] alloc_hit;
  logic [CONTEXTS-1:0] last_hit;
  logic [CONTEXTS-1:0] done_hit;
  logic [CONTEXTS-1:0] result_hit;
  logic [CONTEXTS-1:0] config_hit;
  logic [CONTEXTS-1:0] supersede_hit;

  assign alloc_hit = {CONTEXTS{alloc_valid}} & alloc_onehot;
  assign last_hit = {CONTEXTS{last_valid}} & last_onehot;
  assign done_hit = {CONTEXTS{done_valid}} & done_onehot;
  assign supersede_hit = config_hit & allocated;

  // The U2 edge writes the result straight into the segment's context
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      result_hit[i] = u1_valid && (stage2_index == index_t'(i));
      config_hit[i] = cfgw_valid && (context_conn[i] == cfgw_conn);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      stage1_index <= alloc_pointer;
    end
  end

  // Forwarding match, one cycle ahead of U1

  logic [CONTEXTS-1:0] match;
  logic [CONTEXTS-1:0] below;
  logic [CONTEXTS-1:0] candidates;
  logic [CONTEXTS-1:0] youngest;
  logic [CONTEXTS-1:0] pick_context;
  logic                use_context;
  index_t              stage1_previous;
  logic [31:0]         stage1_end;
  logic [31:0]         pick_edge;
  logic [24:0]         pick_a1;
  logic [24:0]         pick_b1;
  logic [24:0]         pick_a2;
  logic [24:0]         pick_b2;
  logic                pick_r1_used;
  logic                pick_r2_used;

  // Match live contexts of the same connection, other than the new segment's own
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      match[i] = allocated[i] && !rx_error[i] && !length_error[i] && !superseded[i]
                 && (context_conn[i] == alloc_conn) && (stage1_index != index_t'(i));
      below[i] = index_t'(i) < stage1_index;
    end
  end

  // Pick the youngest: the highest match below the new index, else the highest above it
  always_comb begin
    logic seen;
    candidates = ((match & below) != '0) ? (match & below) : match;
    seen = 1'b0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      youngest[i] = candidates[i] && !seen;
      seen = seen | candidates[i];
    end
  end

  assign stage1_previous = previous_index(stage1_index);
  assign pick_context = youngest & ~(CONTEXTS'(1) << stage1_previous);
  assign use_context = pick_context != '0;

  // Mux the picked context in this cycle. A context older than the segment just before has held its
  // result since edge 1 of the new segment, so only the U2 choice is left for U1.
  always_comb begin
    pick_edge = '0;
    pick_a1 = '0;
    pick_b1 = '0;
    pick_a2 = '0;
    pick_b2 = '0;
    pick_r1_used = 1'b0;
    pick_r2_used = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      pick_edge = pick_edge | ({32{pick_context[i]}} & context_edge[i]);
      pick_a1 = pick_a1 | ({25{pick_context[i]}} & context_a1[i]);
      pick_b1 = pick_b1 | ({25{pick_context[i]}} & context_b1[i]);
      pick_a2 = pick_a2 | ({25{pick_context[i]}} & context_a2[i]);
      pick_b2 = pick_b2 | ({25{pick_context[i]}} & context_b2[i]);
      pick_r1_used = pick_r1_used | (pick_context[i] & context_r1_used[i]);
      pick_r2_used = pick_r2_used | (pick_context[i] & context_r2_used[i]);
    end
  end

  // Stage 2: register the base state, with the macro's range ends expanded

  pgv_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .force_open (reset_active),
    .scan_en    (scan_en),
    .gclk       (stage2_clock)
  );

  assign stage1_end = alloc_seq + {16'h0000, alloc_len};

  // Keep one copy of the U2 choice per field to bound its fanout. The reach compare E + 2^24 - 1 < e
  // is taken as E < e - (2^24 - 1), so the loop holds no adder.
  always_ff @(posedge stage2_clock) begin
    base_edge <= use_context ? pick_edge : window_rdata[31:0];
    base_a1 <= use_context ? restore(pick_edge[31:24], pick_a1) : expand(window_rdata[31:0], window_rdata[55:32]);
    base_b1 <= use_context ? restore(pick_edge[31:24], pick_b1) : expand(window_rdata[31:0], window_rdata[79:56]);
    base_a2 <= use_context ? restore(pick_edge[31:24], pick_a2) : expand(window_rdata[31:0], window_rdata[103:80]);
    base_b2 <= use_context ? restore(pick_edge[31:24], pick_b2) : expand(window_rdata[31:0], window_rdata[127:104]);
    base_r1_used <= use_context ? pick_r1_used : (window_rdata[55:32] != window_rdata[79:56]);
    base_r2_used <= use_context ? pick_r2_used : (window_rdata[103:80] != window_rdata[127:104]);
    stage2_start <= alloc_seq;
    stage2_end <= stage1_end;
    stage2_end_less_reach <= stage1_end - REACH;
    stage2_length <= alloc_len;
    stage2_index <= stage1_index;
    select_previous <= {6{youngest[stage1_previous]}};
  end

  // Stage U1: choose the state and compare

  logic [31:0] forward_edge;
  logic [31:0] forward_a1;
  logic [31:0] forward_b1;
  logic [31:0] forward_a2;
  logic [31:0] forward_b2;
  logic        forward_r1_used;
  logic        forward_r2_used;

  // The state of the segment just before is still only in the U2 register
  assign forward_edge = select_previous[0] ? u2_edge : base_edge;
  assign forward_a1 = select_previous[1] ? u2_a1 : base_a1;
  assign forward_b1 = select_previous[2] ? u2_b1 : base_b1;
  assign forward_a2 = select_previous[3] ? u2_a2 : base_a2;
  assign forward_b2 = select_previous[4] ? u2_b2 : base_b2;
  assign forward_r1_used = select_previous[5] ? u2_r1_used : base_r1_used;
  assign forward_r2_used = select_previous[5] ? u2_r2_used : base_r2_used;

  pgv_clock_gate u_u1_gate (
    .clk        (clk),
    .enable     (stage2_valid),
    .force_open (reset_active),
    .scan_en    (scan_en),
    .gclk       (u1_clock)
  );

  always_ff @(posedge u1_clock) begin
    u1_start_before_edge <= precedes(stage2_start, forward_edge);
    u1_edge_before_start <= precedes(forward_edge, stage2_start);
    u1_end_before_edge <= precedes(stage2_end, forward_edge);
    u1_edge_before_end <= precedes(forward_edge, stage2_end);
    u1_end_at_edge <= stage2_end == forward_edge;
    u1_reach_before_end <= precedes(forward_edge, stage2_end_less_reach);
    u1_start_before_a1 <= precedes(stage2_start, forward_a1);
    u1_start_before_b1 <= precedes(stage2_start, forward_b1);
    u1_b1_before_start <= precedes(forward_b1, stage2_start);
    u1_end_before_a1 <= precedes(stage2_end, forward_a1);
    u1_a1_before_end <= precedes(forward_a1, stage2_end);
    u1_end_before_b1 <= precedes(stage2_end, forward_b1);
    u1_start_before_a2 <= precedes(stage2_start, forward_a2);
    u1_start_before_b2 <= precedes(stage2_start, forward_b2);
    u1_b2_before_start <= precedes(forward_b2, stage2_start);
    u1_end_before_a2 <= precedes(stage2_end, forward_a2);
    u1_a2_before_end <= precedes(forward_a2, stage2_end);
    u1_end_before_b2 <= precedes(stage2_end, forward_b2);
  end

  // Stage U2: apply the update rule

  logic [31:0] next_edge;
  logic [31:0] next_a1;
  logic [31:0] next_b1;
  logic [31:0] next_a2;
  logic [31:0] next_b2;
  logic        next_r1_used;
  logic        next_r2_used;
  logic        next_not_recorded;
  logic        next_changed;
  logic [15:0] next_behind;
  logic [15:0] next_r1_bytes;
  logic [15:0] next_r2_bytes;

  pgv_window_update u_update (
    .state_edge        (forward_edge),
    .state_a1          (forward_a1),
    .state_b1          (forward_b1),
    .state_a2          (forward_a2),
    .state_b2          (forward_b2),
    .state_r1_used     (forward_r1_used),
    .state_r2_used     (forward_r2_used),
    .seq_start         (stage2_start),
    .seq_end           (stage2_end),
    .seq_length        (stage2_length),
    .start_before_edge (u1_start_before_edge),
    .edge_before_start (u1_edge_before_start),
    .end_before_edge   (u1_end_before_edge),
    .edge_before_end   (u1_edge_before_end),
    .end_at_edge       (u1_end_at_edge),
    .reach_before_end  (u1_reach_before_end),
    .start_before_a1   (u1_start_before_a1),
    .start_before_b1   (u1_start_before_b1),
    .b1_before_start   (u1_b1_before_start),
    .end_before_a1     (u1_end_before_a1),
    .a1_before_end     (u1_a1_before_end),
    .end_before_b1     (u1_end_before_b1),
    .start_before_a2   (u1_start_before_a2),
    .start_before_b2   (u1_start_before_b2),
    .b2_before_start   (u1_b2_before_start),
    .end_before_a2     (u1_end_before_a2),
    .a2_before_end     (u1_a2_before_end),
    .end_before_b2     (u1_end_before_b2),
    .next_edge         (next_edge),
    .next_a1           (next_a1),
    .next_b1           (next_b1),
    .next_a2           (next_a2),
    .next_b2           (next_b2),
    .next_r1_used      (next_r1_used),
    .next_r2_used      (next_r2_used),
    .not_recorded      (next_not_recorded),
    .changed           (next_changed),
    .behind_bytes      (next_behind),
    .r1_bytes          (next_r1_bytes),
    .r2_bytes          (next_r2_bytes)
  );

  pgv_clock_gate u_u2_gate (
    .clk        (clk),
    .enable     (u1_valid),
    .force_open (reset_active),
    .scan_en    (scan_en),
    .gclk       (u2_clock)
  );

  always_ff @(posedge u2_clock) begin
    u2_edge <= next_edge;
    u2_a1 <= next_a1;
    u2_b1 <= next_b1;
    u2_a2 <= next_a2;
    u2_b2 <= next_b2;
    u2_r1_used <= next_r1_used;
    u2_r2_used <= next_r2_used;
  end

  // Sum the counts in the U2 cycle too; they leave the loop at once
  logic [15:0] result_retx;
  logic [15:0] result_new;

  assign result_retx = next_behind + next_r1_bytes + next_r2_bytes;
  assign result_new = stage2_length - result_retx;

  // Track stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      u1_valid <= 1'b0;
    end else begin
      stage1_valid <= alloc_valid;
      stage2_valid <= stage1_valid;
      u1_valid <= stage2_valid;
    end
  end

  // Context entries, one gate per field group

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic        request_clock;
    logic        result_clock;
    logic        done_clock;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] length;
    logic [31:0] state_edge;
    logic [24:0] state_a1;
    logic [24:0] state_b1;
    logic [24:0] state_a2;
    logic [24:0] state_b2;
    logic        state_r1_used;
    logic        state_r2_used;
    logic [15:0] new_bytes;
    logic [15:0] retx_bytes;
    logic        not_recorded;
    logic        changed_state;
    logic        mismatch;
    logic [15:0] offset;
    logic [15:0] csum;

    pgv_clock_gate u_request_gate (
      .clk        (clk),
      .enable     (alloc_hit[i]),
      .force_open (reset_active),
      .scan_en    (scan_en),
      .gclk       (request_clock)
    );

    pgv_clock_gate u_result_gate (
      .clk        (clk),
      .enable     (result_hit[i]),
      .force_open (reset_active),
      .scan_en    (scan_en),
      .gclk       (result_clock)
    );

    pgv_clock_gate u_done_gate (
      .clk        (clk),
      .enable     (done_hit[i]),
      .force_open (reset_active),
      .scan_en    (scan_en),
      .gclk       (done_clock)
    );

    always_ff @(posedge request_clock) begin
      conn <= alloc_conn;
      seq <= alloc_seq;
      length <= alloc_len;
    end

    always_ff @(posedge result_clock) begin
      state_edge <= next_edge;
      state_a1 <= compress(next_edge[31:24], next_a1);
      state_b1 <= compress(next_edge[31:24], next_b1);
      state_a2 <= compress(next_edge[31:24], next_a2);
      state_b2 <= compress(next_edge[31:24], next_b2);
      state_r1_used <= next_r1_used;
      state_r2_used <= next_r2_used;
      new_bytes <= result_new;
      retx_bytes <= result_retx;
      not_recorded <= next_not_recorded;
      changed_state <= next_changed;
    end

    always_ff @(posedge done_clock) begin
      mismatch <= done_mismatch;
      offset <= done_offset;
      csum <= done_csum;
    end

    assign context_conn[i] = conn;
    assign context_seq[i] = seq;
    assign context_length[i] = length;
    assign context_edge[i] = state_edge;
    assign context_a1[i] = state_a1;
    assign context_b1[i] = state_b1;
    assign context_a2[i] = state_a2;
    assign context_b2[i] = state_b2;
    assign context_r1_used[i] = state_r1_used;
    assign context_r2_used[i] = state_r2_used;
    assign context_new[i] = new_bytes;
    assign context_retx[i] = retx_bytes;
    assign context_not_recorded[i] = not_recorded;
    assign changed[i] = changed_state;
    assign context_mismatch[i] = mismatch;
    assign context_offset[i] = offset;
    assign context_csum[i] = csum;
  end

  // Verdict and statistics record, both read straight from the oldest context that has not retired.
  // A context is complete from the edge after done_valid, so an idle output shows the verdict at edge 8.
  // The context retires once both have left, so a record that waits holds back the next verdict.

  logic        retire_ready;
  logic        retire_fire;
  logic        verdict_taken;
  logic        stat_taken;
  logic        verdict_pop;
  logic        stat_pop;
  logic        verdict_dead;
  logic        verdict_rx_error;
  logic        verdict_length_error;
  logic        verdict_not_recorded;
  logic        verdict_mismatch;
  logic [15:0] verdict_offset;
  logic [15:0] verdict_csum;
  logic [15:0] verdict_new;
  logic [15:0] verdict_retx;

  assign retire_ready = (retire_onehot & allocated & complete & ~retired) != '0;
  assign vrd_valid = retire_ready & ~verdict_taken;
  assign stat_valid = retire_ready & ~stat_taken;
  assign verdict_pop = vrd_valid & vrd_ready;
  assign stat_pop = stat_valid & stat_ready;
  assign retire_fire = retire_ready & (verdict_taken | verdict_pop) & (stat_taken | stat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_taken <= 1'b0;
      stat_taken <= 1'b0;
    end else begin
      verdict_taken <= ~retire_fire & (verdict_taken | verdict_pop);
      stat_taken <= ~retire_fire & (stat_taken | stat_pop);
    end
  end

  always_comb begin
    vrd_conn = '0;
    vrd_seq = '0;
    vrd_len = '0;
    verdict_new = '0;
    verdict_retx = '0;
    verdict_not_recorded = 1'b0;
    verdict_mismatch = 1'b0;
    verdict_offset = '0;
    verdict_csum = '0;
    verdict_rx_error = 1'b0;
    verdict_length_error = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      vrd_conn = vrd_conn | ({8{retire_onehot[i]}} & context_conn[i]);
      vrd_seq = vrd_seq | ({32{retire_onehot[i]}} & context_seq[i]);
      vrd_len = vrd_len | ({16{retire_onehot[i]}} & context_length[i]);
      verdict_new = verdict_new | ({16{retire_onehot[i]}} & context_new[i]);
      verdict_retx = verdict_retx | ({16{retire_onehot[i]}} & context_retx[i]);
      verdict_not_recorded = verdict_not_recorded | (retire_onehot[i] & context_not_recorded[i]);
      verdict_mismatch = verdict_mismatch | (retire_onehot[i] & context_mismatch[i]);
      verdict_offset = verdict_offset | ({16{retire_onehot[i]}} & context_offset[i]);
      verdict_csum = verdict_csum | ({16{retire_onehot[i]}} & context_csum[i]);
      verdict_rx_error = verdict_rx_error | (retire_onehot[i] & rx_error[i]);
      verdict_length_error = verdict_length_error | (retire_onehot[i] & length_error[i]);
    end
  end

  // A dead segment shows only its status
  assign verdict_dead = verdict_rx_error | verdict_length_error;
  assign vrd_new = verdict_dead ? 16'd0 : verdict_new;
  assign vrd_retx = verdict_dead ? 16'd0 : verdict_retx;
  assign vrd_status = {!verdict_dead && verdict_not_recorded, verdict_length_error, verdict_rx_error};
  assign vrd_mismatch = !verdict_dead && verdict_mismatch;
  assign vrd_offset = verdict_dead ? 16'd0 : verdict_offset;
  assign vrd_csum = verdict_dead ? 16'd0 : verdict_csum;

  assign stat_conn = vrd_conn;
  assign stat_new = vrd_new;
  assign stat_retx = vrd_retx;
  assign stat_flags = {vrd_status, vrd_mismatch};

  // Write back in order, offering the context itself to the macro slot

  logic                writeback_ready;
  logic                writeback_needed;
  logic                stage_drop;
  logic                stage_open;
  logic                writeback_load;
  logic                writeback_skip;
  logic [CONTEXTS-1:0] held_onehot;
  logic [CONTEXTS-1:0] landed_onehot;
  logic                landed_valid;
  logic [31:0]         held_edge;
  logic [23:0]         held_a1;
  logic [23:0]         held_b1;
  logic [23:0]         held_a2;
  logic [23:0]         held_b2;

  // The verdict need not have left: the context stays until both records have
  assign writeback_ready = (writeback_onehot & allocated & (complete | done_hit)) != '0;

  // A configuration write in this cycle supersedes the context before it can load
  assign writeback_needed = (writeback_onehot & ~rx_error & ~length_error & ~superseded & ~config_hit & changed) != '0;

  // Drop a held write-back when the configuration write to its connection goes first
  assign stage_drop = wb_valid && !wb_taken && cfgw_valid && (cfgw_conn == wb_conn);
  assign stage_open = !wb_valid || wb_taken || stage_drop;
  assign writeback_load = writeback_ready && writeback_needed && stage_open;
  assign writeback_skip = writeback_ready && !writeback_needed;

  // Store empty ranges as zero
  always_comb begin
    wb_conn = '0;
    held_edge = '0;
    held_a1 = '0;
    held_b1 = '0;
    held_a2 = '0;
    held_b2 = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      wb_conn = wb_conn | ({8{held_onehot[i]}} & context_conn[i]);
      held_edge = held_edge | ({32{held_onehot[i]}} & context_edge[i]);
      held_a1 = held_a1 | ({24{held_onehot[i] & context_r1_used[i]}} & context_a1[i][23:0]);
      held_b1 = held_b1 | ({24{held_onehot[i] & context_r1_used[i]}} & context_b1[i][23:0]);
      held_a2 = held_a2 | ({24{held_onehot[i] & context_r2_used[i]}} & context_a2[i][23:0]);
      held_b2 = held_b2 | ({24{held_onehot[i] & context_r2_used[i]}} & context_b2[i][23:0]);
    end
  end

  assign wb_data = {held_b2, held_a2, held_b1, held_a1, held_edge};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      held_onehot <= '0;
      landed_valid <= 1'b0;
      landed_onehot <= '0;
    end else begin
      wb_valid <= writeback_load || (wb_valid && !wb_taken && !stage_drop);
      if (writeback_load) begin
        held_onehot <= writeback_onehot;
      end
      landed_valid <= wb_valid && wb_taken;
      landed_onehot <= held_onehot;
    end
  end

  // Context flags and pointers

  logic [CONTEXTS-1:0] release_hit;
  logic [CONTEXTS-1:0] retire_hit;
  logic [CONTEXTS-1:0] free_hit;
  logic                free_fire;

  assign retire_hit = {CONTEXTS{retire_fire}} & retire_onehot;

  // A written context becomes releasable one cycle after its write edge and is freed at the next, so
  // a segment whose macro read came before the write still matches it.
  assign release_hit = ({CONTEXTS{landed_valid}} & landed_onehot)
                       | ({CONTEXTS{writeback_skip}} & writeback_onehot)
                       | ({CONTEXTS{stage_drop}} & held_onehot);

  // A context can be freed in the cycle it retires
  assign free_fire = (free_onehot & allocated & releasable & (retired | retire_hit)) != '0;
  assign free_hit = {CONTEXTS{free_fire}} & free_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      rx_error <= '0;
      length_error <= '0;
      superseded <= '0;
      complete <= '0;
      retired <= '0;
      releasable <= '0;
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (alloc_hit[i]) begin
          allocated[i] <= 1'b1;
          rx_error[i] <= 1'b0;
          length_error[i] <= 1'b0;
          superseded[i] <= 1'b0;
          complete[i] <= 1'b0;
          retired[i] <= 1'b0;
          releasable[i] <= 1'b0;
        end
        if (free_hit[i]) begin
          allocated[i] <= 1'b0;
          releasable[i] <= 1'b0;
        end
        // A one-beat segment's last beat comes with its allocation, so the status is written after the clear
        if (last_hit[i]) begin
          rx_error[i] <= last_rx_error;
          length_error[i] <= last_length_error;
        end
        if (supersede_hit[i]) begin
          superseded[i] <= 1'b1;
        end
        if (done_hit[i]) begin
          complete[i] <= 1'b1;
        end
        if (retire_hit[i]) begin
          retired[i] <= 1'b1;
        end
        if (release_hit[i]) begin
          releasable[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      alloc_onehot <= CONTEXTS'(1);
      last_onehot <= CONTEXTS'(1);
      done_onehot <= CONTEXTS'(1);
      retire_onehot <= CONTEXTS'(1);
      writeback_onehot <= CONTEXTS'(1);
      free_onehot <= CONTEXTS'(1);
      used_count <= '0;
      ctx_available <= 1'b0;
    end else begin
      if (alloc_valid) begin
        alloc_pointer <= next_index(alloc_pointer);
        alloc_onehot <= rotate(alloc_onehot);
      end
      if (last_valid) begin
        last_onehot <= rotate(last_onehot);
      end
      if (done_valid) begin
        done_onehot <= rotate(done_onehot);
      end
      if (retire_fire) begin
        retire_onehot <= rotate(retire_onehot);
      end
      if (writeback_load || writeback_skip) begin
        writeback_onehot <= rotate(writeback_onehot);
      end
      if (free_fire) begin
        free_onehot <= rotate(free_onehot);
      end
      used_count <= used_count + COUNT_BITS'(alloc_valid) - COUNT_BITS'(free_fire);
      ctx_available <= (used_count + COUNT_BITS'(alloc_valid) - COUNT_BITS'(free_fire)) <= BUSY_LIMIT;
    end
  end

endmodule
