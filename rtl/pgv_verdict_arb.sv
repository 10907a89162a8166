// Statistics records and counter reads to the banks

module pgv_verdict_arb (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [3:0]       port_rst_n,
  input  logic             scan_en,

  // Records from the partitions
  input  logic [3:0]       stat_valid,
  output logic [3:0]       stat_ready,
  input  logic [3:0][7:0]  stat_conn,
  input  logic [3:0][15:0] stat_new,
  input  logic [3:0][15:0] stat_retx,
  input  logic [3:0][3:0]  stat_flags,

  // Counter reads from the crossing
  input  logic             read_valid,
  output logic             read_ready,
  input  logic [1:0]       read_port,
  input  logic [7:0]       read_conn,
  input  logic             read_clear,
  output logic             read_response_valid,
  output logic [127:0]     read_response_data,

  // Banks
  output logic [3:0]        bank_request_valid,
  input  logic [3:0]        bank_request_ready,
  output logic [3:0]        bank_request_read,
  output logic [3:0]        bank_request_clear,
  output logic [3:0][7:0]   bank_request_conn,
  output logic [3:0][15:0]  bank_request_new,
  output logic [3:0][15:0]  bank_request_retx,
  output logic [3:0][3:0]   bank_request_flags,
  input  logic [3:0]        bank_read_valid,
  input  logic [3:0][127:0] bank_read_data
);

  localparam int WIDTH = 44;

  logic [3:0]             read_pending;
  logic [3:0]             read_taken;

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [port+1:0]            chain_valid;
    logic [port+1:0]            chain_ready;
    logic [port+1:0][WIDTH-1:0] chain_data;
    logic                       head_valid;
    logic                       head_ready;
    logic [WIDTH-1:0]           head_data;

    assign chain_valid[port+1] = stat_valid[port];
    assign stat_ready[port] = chain_ready[port+1];
    assign chain_data[port+1] = {stat_conn[port], stat_new[port], stat_retx[port], stat_flags[port]};

    // Slices west from the port's own span to span 0
    for (genvar span = 0; span <= port; span++) begin : g_span
      pgv_slice #(
        .WIDTH (WIDTH)
      ) u_slice (
        .clk       (core_clk),
        .rst_n     (port_rst_n[span]),
        .scan_en   (scan_en),
        .in_valid  (chain_valid[span+1]),
        .in_ready  (chain_ready[span+1]),
        .in_data   (chain_data[span+1]),
        .out_valid (chain_valid[span]),
        .out_ready (chain_ready[span]),
        .out_data  (chain_data[span])
      );
    end

    pgv_queue #(
      .WIDTH (WIDTH)
    ) u_queue (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (chain_valid[0]),
      .in_ready  (chain_ready[0]),
      .in_data   (chain_data[0]),
      .out_valid (head_valid),
      .out_ready (head_ready),
      .out_data  (head_data)
    );

    // Bank slot: a counter read goes ahead of the queue
    assign read_pending[port] = read_valid & (read_port == port);
    assign read_taken[port] = read_pending[port] & bank_request_ready[port];
    assign head_ready = bank_request_ready[port] & ~read_pending[port];

    assign bank_request_valid[port] = read_pending[port] | head_valid;
    assign bank_request_read[port] = read_pending[port];
    assign bank_request_clear[port] = read_pending[port] & read_clear;
    assign bank_request_conn[port] = read_pending[port] ? read_conn : head_data[43:36];
    assign bank_request_new[port] = head_data[35:20];
    assign bank_request_retx[port] = head_data[19:4];
    assign bank_request_flags[port] = head_data[3:0];
  end

  assign read_ready = |read_taken;

  // One read is outstanding at a time, so the responses can be merged
  always_comb begin
    read_response_valid = 1'b0;
    read_response_data = 128'h0;
    for (int port = 0; port < 4; port++) begin
      read_response_valid = read_response_valid | bank_read_valid[port];
      if (bank_read_valid[port]) begin
        read_response_data = read_response_data | bank_read_data[port];
      end
    end
  end

endmodule
