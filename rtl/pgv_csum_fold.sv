// Checksum folder

module pgv_csum_fold (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_swap,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_mask,
  output logic [15:0]  sum,
  output logic [15:0]  sum_next
);

  // Eight 16-bit pairs sum to at most 19 bits, so no carry is lost
  logic [18:0] beat_total;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_swap;
  logic [18:0] beat_sum;

  // Accumulated 16 bits plus one beat need 20 bits before folding
  logic [19:0] wide_total;
  logic [16:0] folded_once;
  logic [15:0] folded;
  logic [15:0] total;
  logic        total_swap;

  logic [15:0] pairs [8];
  logic [16:0] sums_2 [4];
  logic [17:0] sums_4 [2];

  // Mask the bytes and pair lane 2j as the high byte
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic [7:0] high;
    logic [7:0] low;
    assign high = in_mask[2*pair] ? in_data[16*pair +: 8] : 8'h00;
    assign low = in_mask[2*pair+1] ? in_data[16*pair+8 +: 8] : 8'h00;
    assign pairs[pair] = {high, low};
  end

  // Add the pairs as a balanced tree
  for (genvar index = 0; index < 4; index++) begin : g_sum_2
    assign sums_2[index] = {1'b0, pairs[2*index]} + {1'b0, pairs[2*index+1]};
  end

  for (genvar index = 0; index < 2; index++) begin : g_sum_4
    assign sums_4[index] = {1'b0, sums_2[2*index]} + {1'b0, sums_2[2*index+1]};
  end

  assign beat_total = {1'b0, sums_4[0]} + {1'b0, sums_4[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_swap <= 1'b0;
      beat_sum <= '0;
    end else if (enable) begin
      beat_valid <= in_valid;
      if (in_valid) begin
        beat_first <= in_first;
        beat_swap <= in_swap;
        beat_sum <= beat_total;
      end
    end
  end

  // Fold twice end-around: the first fold leaves at most 0x10007, so the second never carries
  assign wide_total = {4'h0, beat_first ? 16'h0000 : total} + {1'b0, beat_sum};
  assign folded_once = {1'b0, wide_total[15:0]} + {13'h0000, wide_total[19:16]};
  assign folded = folded_once[15:0] + {15'h0000, folded_once[16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      total_swap <= 1'b0;
    end else if (enable && beat_valid) begin
      total <= folded;
      total_swap <= beat_swap;
    end
  end

  // Swap the bytes of the sum for a stream that starts on an odd byte
  assign sum = total_swap ? {total[7:0], total[15:8]} : total;
  assign sum_next = beat_swap ? {folded[7:0], folded[15:8]} : folded;

endmodule
