// Two-entry output queue

module pgv_window_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             pop;
  logic             head_from_spare;
  logic             head_from_push;
  logic             spare_from_push;
  logic             head_clock;
  logic             spare_clock;

  assign pop = out_valid & out_ready;
  assign head_from_spare = pop & spare_valid;
  assign head_from_push = push & (~out_valid | (pop & ~spare_valid));
  assign spare_from_push = push & ~head_from_push;

  // Room is taken from registered state only, so out_ready never reaches the retire decision
  assign room = ~spare_valid;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= head_from_spare | head_from_push | (out_valid & ~pop);
      spare_valid <= spare_from_push | (spare_valid & ~pop);
    end
  end

  // Hold the entries behind gates
  pgv_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_from_spare | head_from_push),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (head_clock)
  );

  pgv_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_from_push),
    .force_open (~rst_n),
    .scan_en    (scan_en),
    .gclk       (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= head_from_spare ? spare_data : push_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= push_data;
  end

endmodule
