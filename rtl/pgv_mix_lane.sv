// Mixer lanes of one direction

module pgv_mix_lane #(
  parameter int LANES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  in_valid,
  input  logic [63:0]           in_key,
  input  logic [32*LANES-1:0]   in_words,
  output logic                  out_valid,
  output logic [32*LANES-1:0]   out_words
);

  localparam int STAGES = 3;

  function automatic int rotation(input int round);
    case (round)
      0:       rotation = 7;
      1:       rotation = 13;
      2:       rotation = 19;
      3:       rotation = 5;
      4:       rotation = 11;
      default: rotation = 23;
    endcase
  endfunction

  function automatic logic [31:0] mix_round(input logic [31:0] word, input logic [31:0] key, input int amount);
    logic [31:0] keyed;
    keyed = word ^ key;
    mix_round = keyed + ((keyed << amount) | (keyed >> (32 - amount)));
  endfunction

  // Index 0 is the input, index s + 1 the register after stage s
  logic [STAGES:0]      valid;
  logic [32*LANES-1:0]  words [STAGES+1];
  logic [63:0]          key [STAGES];

  assign valid[0] = in_valid;
  assign words[0] = in_words;
  assign key[0] = in_key;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                stage_enable;
    logic                stage_clk;
    logic [32*LANES-1:0] mixed;
    logic [32*LANES-1:0] words_q;
    logic                valid_q;

    // Clock the stage only for a valid beat that moves on
    assign stage_enable = enable & valid[stage];

    pgv_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable),
      .force_open (~rst_n),
      .scan_en    (scan_en),
      .gclk       (stage_clk)
    );

    // Run two rounds in every lane, the even one keyed by k0 and the odd one by k1
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign mixed[32*lane +: 32] = mix_round(mix_round(words[stage][32*lane +: 32], key[stage][31:0], rotation(2 * stage)),
                                              key[stage][63:32], rotation(2 * stage + 1));
    end

    always_ff @(posedge stage_clk) begin
      words_q <= mixed;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (enable) begin
        valid_q <= valid[stage];
      end
    end

    assign words[stage+1] = words_q;
    assign valid[stage+1] = valid_q;

    // Every lane works on the same beat, so one key moves down beside the words
    if (stage < STAGES - 1) begin : g_key
      logic [63:0] key_q;

      always_ff @(posedge stage_clk) begin
        key_q <= key[stage];
      end

      assign key[stage+1] = key_q;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_words = words[STAGES];

endmodule
