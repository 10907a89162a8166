// RX aligner testbench

module tb_pgv_align;
  import pgv_content_pkg::*;

  typedef struct {
    logic        mismatch;
    logic [15:0] offset;
    int          cycle;
  } verdict_t;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [1:0]   in_shift;
  logic [4:0]   in_count;
  logic [127:0] in_data;
  logic [159:0] in_words;
  logic [15:0]  valid_mask;
  logic         done_valid;
  logic         done_mismatch;
  logic [15:0]  done_offset;

  verdict_t     expected [$];
  int           cycle;
  int           mismatches;
  int           latency_errors;
  int           mask_errors;
  int           verdicts;
  int           hits;

  always #5 clk = ~clk;

  pgv_align dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_shift      (in_shift),
    .in_count      (in_count),
    .in_data       (in_data),
    .in_words      (in_words),
    .valid_mask    (valid_mask),
    .done_valid    (done_valid),
    .done_mismatch (done_mismatch),
    .done_offset   (done_offset)
  );

  // Compare each verdict with the model, two cycles after its last beat
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid && valid_mask !== 16'((32'h1 << in_count) - 1)) begin
      mask_errors <= mask_errors + 1;
    end
    if (rst_n && done_valid) begin
      verdict_t want;
      verdicts <= verdicts + 1;
      want = expected.pop_front();
      if (cycle - want.cycle != 2) latency_errors <= latency_errors + 1;
      if (done_mismatch !== want.mismatch || done_offset !== want.offset) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5) begin
          $display("verdict %b %0d, expected %b %0d", done_mismatch, done_offset, want.mismatch, want.offset);
        end
      end
    end
  end

  task automatic report(input string name, input bit ok);
    if (ok) $display("PASS %s", name);
    else $display("FAIL %s", name);
  endtask

  // Send one segment as packed beats, corrupting bytes at the given rate (per mille), extra beats past len too
  task automatic segment(input logic [63:0] seed, input logic [31:0] start, input int length,
                         input int corrupt_permille, input int gap_pct);
    int          beats;
    logic        mismatch;
    logic [15:0] offset;
    beats = (length == 0) ? 1 : (length + 15) / 16;
    mismatch = 1'b0;
    offset = '0;
    for (int beat = 0; beat < beats; beat++) begin
      logic [31:0] base;
      int          remaining;
      base = start + 32'(16 * beat);
      remaining = length - 16 * beat;
      for (int word = 0; word < 5; word++) begin
        in_words[32*word +: 32] = content_word(seed, base[31:2] + 30'(word));
      end
      for (int lane = 0; lane < 16; lane++) begin
        logic [7:0] value;
        value = content_byte(seed, base + 32'(lane));
        if ($urandom_range(999) < corrupt_permille) begin
          value = value ^ 8'($urandom_range(255, 1));
          if (lane < remaining && !mismatch) begin
            mismatch = 1'b1;
            offset = 16'(16 * beat + lane);
          end
        end
        in_data[8*lane +: 8] = value;
      end
      in_valid = 1'b1;
      in_first = beat == 0;
      in_last = beat == beats - 1;
      in_shift = start[1:0];
      in_count = remaining >= 16 ? 5'd16 : 5'(remaining < 0 ? 0 : remaining);
      if (in_last) begin
        expected.push_back('{mismatch: mismatch, offset: offset, cycle: cycle});
        if (mismatch) hits++;
      end
      @(negedge clk);
      in_valid = 1'b0;
      while ($urandom_range(99) < gap_pct) @(negedge clk);
    end
  endtask

  initial begin
    int count;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_shift = '0;
    in_count = '0;
    in_data = '0;
    in_words = '0;
    cycle = 0;
    mismatches = 0;
    latency_errors = 0;
    mask_errors = 0;
    verdicts = 0;
    hits = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Match clean segments at every offset and length up to three beats
    count = 0;
    for (int start = 0; start < 16; start++) begin
      for (int length = 0; length <= 48; length++) begin
        segment(64'h0123456789abcdef, 32'hfffffff0 + 32'(start), length, 0, 0);
        count++;
      end
    end
    repeat (4) @(negedge clk);
    report("clean_every_offset", mismatches == 0 && verdicts == count && hits == 0);

    // Find the first corrupt byte, and ignore bytes past the length
    for (int iteration = 0; iteration < 2000; iteration++) begin
      segment({$urandom, $urandom}, $urandom, $urandom_range(1460), $urandom_range(1) ? 2 : 30, 20);
      count++;
    end
    repeat (4) @(negedge clk);
    report("first_mismatch_offset", mismatches == 0 && verdicts == count && hits > 500);

    // Check one corrupt byte at every position of a two-beat segment
    for (int position = 0; position < 32; position++) begin
      for (int start = 0; start < 4; start++) begin
        logic [63:0] seed;
        logic [31:0] base;
        seed = {$urandom, $urandom};
        base = 32'h100 + 32'(start);
        for (int beat = 0; beat < 2; beat++) begin
          for (int word = 0; word < 5; word++) begin
            in_words[32*word +: 32] = content_word(seed, (base[31:2] + 30'(4 * beat)) + 30'(word));
          end
          for (int lane = 0; lane < 16; lane++) begin
            in_data[8*lane +: 8] = content_byte(seed, base + 32'(16 * beat + lane)) ^ ((16 * beat + lane == position) ? 8'h01 : 8'h00);
          end
          in_valid = 1'b1;
          in_first = beat == 0;
          in_last = beat == 1;
          in_shift = base[1:0];
          in_count = 5'd16;
              if (in_last) expected.push_back('{mismatch: 1'b1, offset: 16'(position), cycle: cycle});
          @(negedge clk);
        end
        in_valid = 1'b0;
        count++;
      end
    end
    repeat (4) @(negedge clk);
    report("single_byte_every_position", mismatches == 0 && verdicts == count);

    report("verdict_two_cycles_after_last_beat", latency_errors == 0);
    report("valid_mask_from_count", mask_errors == 0);
    report("no_verdict_left", expected.size() == 0);

    $display("DONE");
    $finish;
  end

endmodule
