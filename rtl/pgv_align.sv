// RX aligner and compare

module pgv_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_shift,
  input  logic [4:0]   in_count,
  input  logic [127:0] in_data,
  input  logic [159:0] in_words,
  output logic [15:0]  valid_mask,
  output logic         done_valid,
  output logic         done_mismatch,
  output logic [15:0]  done_offset
);

  logic [127:0] expected;
  logic [15:0]  differs;
  logic         beat_hit;
  logic [3:0]   beat_lane;

  logic         compare_valid;
  logic         compare_first;
  logic         compare_last;
  logic [11:0]  compare_beat;
  logic         compare_hit;
  logic [3:0]   compare_lane;

  // Shift the five words by the start offset so that lane 0 holds byte s
  always_comb begin
    case (in_shift)
      2'd0:    expected = in_words[127:0];
      2'd1:    expected = in_words[135:8];
      2'd2:    expected = in_words[143:16];
      default: expected = in_words[151:24];
    endcase
  end

  // Mark the lanes below the beat's byte count
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    assign valid_mask[lane] = in_count > 5'(lane);
    assign differs[lane] = valid_mask[lane] & (in_data[8*lane +: 8] != expected[8*lane +: 8]);
  end

  // Find the lowest differing lane
  always_comb begin
    beat_hit = |differs;
    beat_lane = 4'd0;
    for (int lane = 15; lane >= 0; lane--) begin
      if (differs[lane]) begin
        beat_lane = 4'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= in_valid;
    end
  end

  // Count the beats of a segment here, since they reach the compare back to back in order
  always_ff @(posedge clk) begin
    if (in_valid) begin
      compare_first <= in_first;
      compare_last <= in_last;
      compare_beat <= in_first ? 12'd0 : compare_beat + 12'd1;
      compare_hit <= beat_hit;
      compare_lane <= beat_lane;
    end
  end

  // Keep the first mismatch of the segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_mismatch <= 1'b0;
      done_offset <= '0;
    end else begin
      done_valid <= compare_valid & compare_last;
      if (compare_valid && (compare_first || !done_mismatch)) begin
        done_mismatch <= compare_hit;
        done_offset <= compare_hit ? {compare_beat, compare_lane} : 16'h0000;
      end
    end
  end

endmodule
