// Window update and byte counts

module pgv_window_update (
  input  logic [31:0] state_edge,
  input  logic [31:0] state_a1,
  input  logic [31:0] state_b1,
  input  logic [31:0] state_a2,
  input  logic [31:0] state_b2,
  input  logic        state_r1_used,
  input  logic        state_r2_used,
  input  logic [31:0] seq_start,
  input  logic [31:0] seq_end,
  input  logic [15:0] seq_length,
  input  logic        start_before_edge,
  input  logic        edge_before_start,
  input  logic        end_before_edge,
  input  logic        edge_before_end,
  input  logic        end_at_edge,
  input  logic        reach_before_end,
  input  logic        start_before_a1,
  input  logic        start_before_b1,
  input  logic        b1_before_start,
  input  logic        end_before_a1,
  input  logic        a1_before_end,
  input  logic        end_before_b1,
  input  logic        start_before_a2,
  input  logic        start_before_b2,
  input  logic        b2_before_start,
  input  logic        end_before_a2,
  input  logic        a2_before_end,
  input  logic        end_before_b2,
  output logic [31:0] next_edge,
  output logic [31:0] next_a1,
  output logic [31:0] next_b1,
  output logic [31:0] next_a2,
  output logic [31:0] next_b2,
  output logic        next_r1_used,
  output logic        next_r2_used,
  output logic        not_recorded,
  output logic        changed,
  output logic [15:0] behind_bytes,
  output logic [15:0] r1_bytes,
  output logic [15:0] r2_bytes
);

  logic [31:0] low_a1;
  logic [31:0] low_a2;
  logic [31:0] high_b1;
  logic [31:0] high_b2;
  logic        touches_r1;
  logic        touches_r2;
  logic        length_nonzero;

  // Merge bounds in modular order
  assign low_a1 = start_before_a1 ? seq_start : state_a1;
  assign low_a2 = start_before_a2 ? seq_start : state_a2;
  assign high_b1 = end_before_b1 ? state_b1 : seq_end;
  assign high_b2 = end_before_b2 ? state_b2 : seq_end;

  assign touches_r1 = state_r1_used & ~b1_before_start & ~end_before_a1;
  assign touches_r2 = state_r2_used & ~b2_before_start & ~end_before_a2;
  assign length_nonzero = |seq_length;

  // Apply the update rule
  always_comb begin
    next_edge = state_edge;
    next_a1 = state_a1;
    next_b1 = state_b1;
    next_a2 = state_a2;
    next_b2 = state_b2;
    next_r1_used = state_r1_used;
    next_r2_used = state_r2_used;
    not_recorded = 1'b0;
    changed = 1'b0;

    if (length_nonzero && !edge_before_start && edge_before_end) begin
      changed = 1'b1;
      if (state_r2_used && !end_before_a2) begin
        next_edge = high_b2;
        next_r1_used = 1'b0;
        next_r2_used = 1'b0;
      end else if (state_r1_used && !end_before_a1) begin
        next_edge = high_b1;
        next_a1 = state_a2;
        next_b1 = state_b2;
        next_r1_used = state_r2_used;
        next_r2_used = 1'b0;
      end else begin
        next_edge = seq_end;
      end
    end else if (length_nonzero && edge_before_start) begin
      if (reach_before_end) begin
        not_recorded = 1'b1;
      end else if (touches_r1 && touches_r2) begin
        changed = 1'b1;
        next_a1 = low_a1;
        next_b1 = high_b2;
        next_r2_used = 1'b0;
      end else if (touches_r1) begin
        changed = 1'b1;
        next_a1 = low_a1;
        next_b1 = high_b1;
      end else if (touches_r2) begin
        changed = 1'b1;
        next_a2 = low_a2;
        next_b2 = high_b2;
      end else if (!state_r1_used) begin
        changed = 1'b1;
        next_a1 = seq_start;
        next_b1 = seq_end;
        next_r1_used = 1'b1;
      end else if (end_before_a1) begin
        // The old R2 falls out when a new lowest range pushes R1 up
        changed = 1'b1;
        not_recorded = state_r2_used;
        next_a1 = seq_start;
        next_b1 = seq_end;
        next_a2 = state_a1;
        next_b2 = state_b1;
        next_r2_used = 1'b1;
      end else if (!state_r2_used) begin
        changed = 1'b1;
        next_a2 = seq_start;
        next_b2 = seq_end;
        next_r2_used = 1'b1;
      end else if (end_before_a2) begin
        changed = 1'b1;
        not_recorded = 1'b1;
        next_a2 = seq_start;
        next_b2 = seq_end;
      end else begin
        not_recorded = 1'b1;
      end
    end
  end

  // Count bytes below the edge
  always_comb begin
    if (!start_before_edge) begin
      behind_bytes = 16'd0;
    end else if (end_before_edge || end_at_edge) begin
      behind_bytes = seq_length;
    end else begin
      behind_bytes = state_edge[15:0] - seq_start[15:0];
    end
  end

  // Count bytes inside each range
  always_comb begin
    if (state_r1_used && start_before_b1 && a1_before_end) begin
      r1_bytes = (end_before_b1 ? seq_end[15:0] : state_b1[15:0]) - (start_before_a1 ? state_a1[15:0] : seq_start[15:0]);
    end else begin
      r1_bytes = 16'd0;
    end
    if (state_r2_used && start_before_b2 && a2_before_end) begin
      r2_bytes = (end_before_b2 ? seq_end[15:0] : state_b2[15:0]) - (start_before_a2 ? state_a2[15:0] : seq_start[15:0]);
    end else begin
      r2_bytes = 16'd0;
    end
  end

endmodule
