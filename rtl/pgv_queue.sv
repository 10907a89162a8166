// Record queue

module pgv_queue #(
  parameter int WIDTH = 44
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

  localparam int DEPTH = 16;
  localparam int POINTER = 4;

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [POINTER:0]   count_next;
  logic               push;
  logic               pop;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end
    if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      in_ready <= (count_next != 5'd16);
      out_valid <= (count_next != '0);
    end
  end

  // Entries, each behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pgv_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_pointer == index)),
      .force_open (~rst_n),
      .scan_en    (scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[index] = value;
  end

  assign out_data = entry[read_pointer];

endmodule
