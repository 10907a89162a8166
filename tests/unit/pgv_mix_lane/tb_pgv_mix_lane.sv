// Mixer lanes testbench

module tb_pgv_mix_lane;
  import pgv_content_pkg::*;

  localparam int LANES = 3;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              enable;
  logic              in_valid;
  logic [63:0]       in_key;
  logic [31:0]       in_word;
  logic [32*LANES-1:0] in_words;
  logic              out_valid;
  logic [32*LANES-1:0] out_words;
  logic [31:0]       out_word;

  logic [32*LANES-1:0] expected [$];
  int          mismatches;
  int          received;
  int          cycle;
  int          last_in_cycle;
  int          last_out_cycle;

  always #5 clk = ~clk;

  // Lane 0 takes the driven word; the others take neighbours of it, as the verifying lanes do
  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    assign in_words[32*lane +: 32] = {2'b00, in_word[29:0] + 30'(lane)};
  end

  pgv_mix_lane #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .enable    (enable),
    .in_valid  (in_valid),
    .in_key    (in_key),
    .in_words  (in_words),
    .out_valid (out_valid),
    .out_words (out_words)
  );

  assign out_word = out_words[31:0];

  // Score every beat of words that leaves the lanes, in order
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && enable && in_valid) begin
      logic [32*LANES-1:0] words;
      for (int lane = 0; lane < LANES; lane++) begin
        words[32*lane +: 32] = content_word(in_key, in_word[29:0] + 30'(lane));
      end
      expected.push_back(words);
      last_in_cycle <= cycle;
    end
    if (rst_n && enable && out_valid) begin
      received <= received + 1;
      last_out_cycle <= cycle;
      if (expected.size() == 0) begin
        mismatches <= mismatches + 1;
        $display("unexpected words %h", out_words);
      end else begin
        logic [32*LANES-1:0] want;
        want = expected.pop_front();
        if (want !== out_words) begin
          mismatches <= mismatches + 1;
          if (mismatches < 5) $display("words %h, expected %h", out_words, want);
        end
      end
    end
  end

  task automatic report(input string name, input bit ok);
    if (ok) $display("PASS %s", name);
    else $display("FAIL %s", name);
  endtask

  task automatic drain();
    in_valid = 1'b0;
    enable = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  // Push count words, each with its own key, at the given valid and enable rates
  task automatic stream(input int count, input int valid_pct, input int enable_pct);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      enable = ($urandom_range(99) < enable_pct);
      in_valid = ($urandom_range(99) < valid_pct);
      in_key = {$urandom, $urandom};
      in_word = {2'b00, 30'($urandom)};
      if (enable && in_valid) sent++;
    end
    @(negedge clk);
    drain();
  endtask

  initial begin
    rst_n = 1'b0;
    enable = 1'b1;
    in_valid = 1'b0;
    in_key = '0;
    in_word = '0;
    cycle = 0;
    mismatches = 0;
    received = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Check the specification's vectors
    begin
      logic [29:0] indices [3];
      logic [31:0] words [3];
      indices = '{30'h0, 30'h1, 30'h3fffffff};
      words = '{32'h28e04055, 32'h125d6cec, 32'h28366202};
      for (int index = 0; index < 3; index++) begin
        in_valid = 1'b1;
        in_key = 64'h0123456789abcdef;
        in_word = {2'b00, indices[index]};
        @(negedge clk);
      end
      drain();
      report("model_vectors", content_word(64'h0123456789abcdef, 30'h0) == words[0]
                              && content_word(64'h0123456789abcdef, 30'h1) == words[1]
                              && content_word(64'h0123456789abcdef, 30'h3fffffff) == words[2]);
      report("lane_vectors", mismatches == 0 && received == 3 && expected.size() == 0);
    end

    // Check the latency of a lone word
    begin
      in_valid = 1'b1;
      in_key = 64'hfedcba9876543210;
      in_word = 32'h00001234;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (6) @(negedge clk);
      report("latency_three_cycles", last_out_cycle - last_in_cycle == 3);
    end

    // Stream back to back, with a new key on every word
    received = 0;
    stream(2000, 100, 100);
    report("back_to_back_new_keys", mismatches == 0 && received == 2000 && expected.size() == 0);

    received = 0;
    stream(2000, 60, 100);
    report("random_valid", mismatches == 0 && received == 2000 && expected.size() == 0);

    // Hold the pipeline through its enable
    received = 0;
    stream(2000, 80, 50);
    report("random_enable", mismatches == 0 && received == 2000 && expected.size() == 0);

    $display("DONE");
    $finish;
  end

endmodule
