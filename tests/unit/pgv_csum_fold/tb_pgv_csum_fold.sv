// Checksum folder testbench

module tb_pgv_csum_fold;
  import pgv_content_pkg::*;

  typedef struct {
    logic        last;
    logic [15:0] sum;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         enable;
  logic         in_valid;
  logic         in_first;
  logic         in_swap;
  logic [127:0] in_data;
  logic [15:0]  in_mask;
  logic [15:0]  sum;
  logic [15:0]  sum_next;
  logic [15:0]  direct_sum;
  logic [15:0]  direct_sum_next;

  beat_t        pending [$];
  beat_t        pending_direct [$];
  int           mismatches;
  int           direct_mismatches;
  int           segments;
  bit           check_sum;
  bit           check_direct;
  logic [15:0]  want_sum;
  logic [15:0]  want_direct;

  always #5 clk = ~clk;

  pgv_csum_fold dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_swap  (in_swap),
    .in_data  (in_data),
    .in_mask  (in_mask),
    .sum      (sum),
    .sum_next (sum_next)
  );

  // The same beats into a folder without the beat register, as TX uses
  pgv_csum_fold #(
    .BEAT_REGISTER (1'b0)
  ) dut_direct (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_swap  (in_swap),
    .in_data  (in_data),
    .in_mask  (in_mask),
    .sum      (direct_sum),
    .sum_next (direct_sum_next)
  );

  // Check the sum of each segment as its last beat is folded, and once more from the register
  always @(posedge clk) begin
    if (check_sum) begin
      check_sum <= 1'b0;
      if (sum !== want_sum) begin
        mismatches <= mismatches + 1;
        $display("registered sum %h, expected %h", sum, want_sum);
      end
    end
    if (rst_n && enable && dut.beat_valid) begin
      beat_t beat;
      beat = pending.pop_front();
      if (beat.last) begin
        segments <= segments + 1;
        check_sum <= 1'b1;
        want_sum <= beat.sum;
        if (sum_next !== beat.sum) begin
          mismatches <= mismatches + 1;
          $display("folded sum %h, expected %h", sum_next, beat.sum);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (check_direct) begin
      check_direct <= 1'b0;
      if (direct_sum !== want_direct) begin
        direct_mismatches <= direct_mismatches + 1;
        $display("direct: registered sum %h, expected %h", direct_sum, want_direct);
      end
    end
    if (rst_n && enable && in_valid) begin
      beat_t beat;
      beat = pending_direct.pop_front();
      if (beat.last) begin
        check_direct <= 1'b1;
        want_direct <= beat.sum;
        if (direct_sum_next !== beat.sum) begin
          direct_mismatches <= direct_mismatches + 1;
          $display("direct: folded sum %h, expected %h", direct_sum_next, beat.sum);
        end
      end
    end
  end

  task automatic report(input string name, input bit ok);
    if (ok) $display("PASS %s", name);
    else $display("FAIL %s", name);
  endtask

  // Send one beat, waiting out cycles without enable
  task automatic send(input logic [127:0] data, input logic [15:0] mask, input bit first, input bit swap,
                      input bit last, input logic [15:0] expected, input int enable_pct);
    in_valid = 1'b1;
    in_data = data;
    in_mask = mask;
    in_first = first;
    in_swap = swap;
    pending.push_back('{last: last, sum: expected});
    pending_direct.push_back('{last: last, sum: expected});
    do begin
      enable = ($urandom_range(99) < enable_pct);
      @(negedge clk);
    end while (!enable);
    in_valid = 1'b0;
    enable = ($urandom_range(99) < enable_pct);
  endtask

  task automatic settle();
    in_valid = 1'b0;
    enable = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // Send a payload as packed beats from lane 0, as RX does
  task automatic send_packed(input logic [7:0] payload [$], input int enable_pct, input int gap_pct);
    int          beats;
    logic [15:0] expected;
    expected = stream_checksum(payload);
    beats = (payload.size() == 0) ? 1 : (payload.size() + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      logic [127:0] data;
      logic [15:0]  mask;
      for (int lane = 0; lane < 16; lane++) begin
        int offset;
        offset = 16 * beat + lane;
        mask[lane] = offset < payload.size();
        data[8*lane +: 8] = mask[lane] ? payload[offset] : 8'($urandom);
      end
      send(data, mask, beat == 0, 1'b0, beat == beats - 1, expected, enable_pct);
      while ($urandom_range(99) < gap_pct) @(negedge clk);
    end
  endtask

  // Send a payload as stream-aligned beats, as TX does, swapping for an odd start
  task automatic send_aligned(input logic [7:0] payload [$], input logic [31:0] start, input int enable_pct);
    int          beats;
    int          low;
    logic [15:0] expected;
    expected = stream_checksum(payload);
    low = start[3:0];
    beats = (low + payload.size() == 0) ? 1 : (low + payload.size() + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      logic [127:0] data;
      logic [15:0]  mask;
      for (int lane = 0; lane < 16; lane++) begin
        int offset;
        offset = 16 * beat + lane - low;
        mask[lane] = offset >= 0 && offset < payload.size();
        data[8*lane +: 8] = mask[lane] ? payload[offset] : 8'($urandom);
      end
      send(data, mask, beat == 0, start[0], beat == beats - 1, expected, enable_pct);
    end
  endtask

  function automatic void random_payload(ref logic [7:0] payload [$], input int length, input int fill);
    payload.delete();
    // Fill -1 draws random bytes, -2 mostly 0x00, 0x7f, 0x80 and 0xff to stress the carries
    for (int index = 0; index < length; index++) begin
      logic [7:0] corner [4];
      corner = '{8'h00, 8'h7f, 8'h80, 8'hff};
      if (fill >= 0) payload.push_back(8'(fill));
      else if (fill == -2 && $urandom_range(9) != 0) payload.push_back(corner[$urandom_range(3)]);
      else payload.push_back(8'($urandom));
    end
  endfunction

  initial begin
    logic [7:0] payload [$];
    int         earlier;

    rst_n = 1'b0;
    enable = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_swap = 1'b0;
    in_data = '0;
    in_mask = '0;
    mismatches = 0;
    direct_mismatches = 0;
    segments = 0;
    check_sum = 1'b0;
    check_direct = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Check the corner sums
    random_payload(payload, 0, 0);
    send_packed(payload, 100, 0);
    settle();
    report("empty_is_zero", mismatches + direct_mismatches == 0 && sum == 16'h0000 && direct_sum == 16'h0000);

    random_payload(payload, 64, 0);
    send_packed(payload, 100, 0);
    settle();
    report("zero_bytes_are_zero", mismatches + direct_mismatches == 0 && sum == 16'h0000 && direct_sum == 16'h0000);

    random_payload(payload, 1460, 255);
    send_packed(payload, 100, 0);
    settle();
    report("all_ones_keep_every_carry", mismatches + direct_mismatches == 0 && sum == 16'hffff && direct_sum == 16'hffff);

    payload = '{8'h00, 8'h01, 8'hff, 8'hff};
    send_packed(payload, 100, 0);
    settle();
    report("end_around_carry", mismatches + direct_mismatches == 0 && sum == 16'h0001 && direct_sum == 16'h0001);

    payload = '{8'h45};
    send_packed(payload, 100, 0);
    settle();
    report("odd_byte_padded", mismatches + direct_mismatches == 0 && sum == 16'h4500 && direct_sum == 16'h4500);

    // Carry out of the first fold: 0xffff, then 0x8000 + 0x8000 in the next beat
    random_payload(payload, 32, 0);
    payload[0] = 8'hff;
    payload[1] = 8'hff;
    payload[16] = 8'h80;
    payload[18] = 8'h80;
    send_packed(payload, 100, 0);
    settle();
    report("carry_out_of_first_fold", mismatches + direct_mismatches == 0 && sum == 16'h0001 && direct_sum == 16'h0001);

    // Match the packed sum at every stream alignment
    earlier = mismatches + direct_mismatches;
    for (int start = 0; start < 32; start++) begin
      for (int length = 0; length < 40; length++) begin
        random_payload(payload, length, -1);
        send_aligned(payload, 32'h1000 + start, 100);
      end
    end
    settle();
    report("aligned_swap_every_offset", mismatches + direct_mismatches == earlier);

    // Stream back to back segments with gaps and a random enable
    earlier = mismatches + direct_mismatches;
    for (int count = 0; count < 2000; count++) begin
      random_payload(payload, $urandom_range(100), $urandom_range(1) ? -1 : -2);
      if ($urandom_range(1)) send_packed(payload, 60, 30);
      else send_aligned(payload, $urandom, 60);
    end
    settle();
    report("random_segments_and_stalls", mismatches + direct_mismatches == earlier && pending.size() == 0 && pending_direct.size() == 0);
    report("all_segments_checked", segments == 6 + 32 * 40 + 2000);

    $display("DONE");
    $finish;
  end

endmodule
