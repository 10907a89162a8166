// Synchronizer model that settles late at random

module pgv_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];

  // Let a changing bit resolve to its old value at random, so it arrives one cycle later
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== stage[0][bit_index] && $urandom_range(1, 0) == 1) begin
        stage[0][bit_index] <= stage[0][bit_index];
      end else begin
        stage[0][bit_index] <= d[bit_index];
      end
    end
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
