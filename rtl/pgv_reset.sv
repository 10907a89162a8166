// Reset control

module pgv_reset (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  output logic       top_core_rst_n,
  output logic       top_fabric_rst_n,
  output logic [3:0] port_rst_n
);

  logic       core_synced;
  logic       fabric_synced;
  logic [3:0] strip_stage;

  // Synchronize each pin in its own domain
  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_synced)
  );

  pgv_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_synced)
  );

  // Register the top's own resets
  always_ff @(posedge core_clk) begin
    top_core_rst_n <= core_synced;
  end

  always_ff @(posedge fabric_clk) begin
    top_fabric_rst_n <= fabric_synced;
  end

  // Pipeline the core reset east along the south strip, one stage per partition span
  always_ff @(posedge core_clk) begin
    strip_stage[0] <= core_synced;
    for (int span = 1; span < 4; span++) begin
      strip_stage[span] <= strip_stage[span-1];
    end
  end

  assign port_rst_n = strip_stage;

endmodule
