// Checksum folder

module pgv_csum_fold #(
  parameter bit BEAT_REGISTER = 1'b1
) (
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

  logic [15:0] base;
  logic [15:0] beat_low;
  logic [15:0] beat_high;
  logic [15:0] save_sum;
  logic [15:0] save_carry;
  logic [15:0] carry_rotated;
  logic [16:0] plain;
  logic [16:0] plus_one;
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

  // Register the beat's sum, or fold it in the cycle it arrives
  if (BEAT_REGISTER) begin : g_beat_register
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
  end else begin : g_beat_direct
    assign beat_valid = in_valid;
    assign beat_first = in_first;
    assign beat_swap = in_swap;
    assign beat_sum = beat_total;
  end

  // Split the beat at bit 16, since 2**16 is 1 in ones' complement
  assign base = beat_first ? 16'h0000 : total;
  assign beat_low = beat_sum[15:0];
  assign beat_high = {13'h0000, beat_sum[18:16]};

  // Add the three in carry-save form, taking the carry out of bit 15 round to bit 0
  assign save_sum = base ^ beat_low ^ beat_high;
  assign save_carry = (base & beat_low) | (base & beat_high) | (beat_low & beat_high);
  assign carry_rotated = {save_carry[14:0], save_carry[15]};

  // Finish with an end-around-carry adder: both sums at once, the carry out picks one.
  // The sum is zero only when every input is zero, as a fold after a plain add gives.
  assign plain = {1'b0, save_sum} + {1'b0, carry_rotated};
  assign plus_one = {1'b0, save_sum} + {1'b0, carry_rotated} + 17'd1;
  assign folded = plain[16] ? plus_one[15:0] : plain[15:0];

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
