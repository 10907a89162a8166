// Register slice, valid/ready

module pgv_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_taken;
  logic             out_taken;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign in_taken = in_valid & in_ready;
  assign out_taken = main_valid & out_ready;

  // Refill the main register from the skid entry first, so order is kept
  assign main_load = (~main_valid | out_taken) & (skid_valid | in_taken);
  assign skid_load = main_valid & ~out_taken & in_taken;

  always_comb begin
    skid_valid_next = skid_valid;
    if (~main_valid | out_taken) begin
      skid_valid_next = 1'b0;
    end
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= (main_valid & ~out_taken) | skid_valid | in_taken;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // Data
  pgv_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (main_clk)
  );

  pgv_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
