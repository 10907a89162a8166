// Configuration path along the south strip

module pgv_cfg_path (
  input  logic             core_clk,
  input  logic [3:0]       port_rst_n,
  input  logic             scan_en,

  input  logic             request_valid,
  output logic             request_ready,
  input  logic [1:0]       request_op,
  input  logic [1:0]       request_port,
  input  logic [7:0]       request_conn,
  input  logic [63:0]      request_data,

  output logic [3:0]       cfg_valid,
  input  logic [3:0]       cfg_ready,
  output logic [3:0][1:0]  cfg_op,
  output logic [3:0][7:0]  cfg_conn,
  output logic [3:0][63:0] cfg_data
);

  localparam int WIDTH = 76;

  logic [3:0]            chain_valid;
  logic [3:0]            chain_ready;
  logic [3:0][WIDTH-1:0] chain_data;
  logic [3:0]            slice_valid;
  logic [3:0]            slice_ready;
  logic [3:0][WIDTH-1:0] slice_data;

  assign chain_valid[0] = request_valid;
  assign request_ready = chain_ready[0];
  assign chain_data[0] = {request_port, request_op, request_conn, request_data};

  // One slice per partition span; a request leaves at its own port's span
  for (genvar span = 0; span < 4; span++) begin : g_span
    logic [1:0] slice_port;

    pgv_slice #(
      .WIDTH (WIDTH)
    ) u_slice (
      .clk       (core_clk),
      .rst_n     (port_rst_n[span]),
      .scan_en   (scan_en),
      .in_valid  (chain_valid[span]),
      .in_ready  (chain_ready[span]),
      .in_data   (chain_data[span]),
      .out_valid (slice_valid[span]),
      .out_ready (slice_ready[span]),
      .out_data  (slice_data[span])
    );

    assign slice_port = slice_data[span][75:74];

    assign cfg_valid[span] = slice_valid[span] & (slice_port == span);
    assign cfg_op[span] = slice_data[span][73:72];
    assign cfg_conn[span] = slice_data[span][71:64];
    assign cfg_data[span] = slice_data[span][63:0];

    if (span < 3) begin : g_pass
      assign chain_valid[span+1] = slice_valid[span] & (slice_port != span);
      assign chain_data[span+1] = slice_data[span];
      assign slice_ready[span] = (slice_port == span) ? cfg_ready[span] : chain_ready[span+1];
    end else begin : g_last
      assign slice_ready[span] = cfg_ready[span];
    end
  end

endmodule
