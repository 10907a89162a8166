// Crossing against a mutated copy

module cdc_miter #(
  parameter int FABRIC_EDGES = 15
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         request_valid,
  input  logic [1:0]   request_op,
  input  logic         request_port_bit,
  input  logic         request_conn_bit,
  input  logic         request_data_bit,
  input  logic         banks_clear,
  input  logic         cfg_ready,
  input  logic         read_ready,
  input  logic         read_response_valid,
  input  logic         read_response_bit
);

  localparam int OUTPUTS = 1 + 1 + 128 + 1 + 1 + 1 + 2 + 2 + 8 + 64 + 1 + 2 + 8 + 1;

  logic [OUTPUTS-1:0] gold_out;
  logic [OUTPUTS-1:0] gate_out;

  // Repeat one free bit over each of the port, connection and data words. Every bit of those words is a register
  // loaded by the same enable and read only by its own output bit, so a proof for one bit holds for each, and the
  // repeated registers merge, which keeps the proof small.
  logic [1:0]   request_port;
  logic [7:0]   request_conn;
  logic [63:0]  request_data;
  logic [127:0] read_response_data;

  assign request_port = {2{request_port_bit}};
  assign request_conn = {8{request_conn_bit}};
  assign request_data = {64{request_data_bit}};
  assign read_response_data = {128{read_response_bit}};

  // Both copies on the same inputs
  logic         gold_request_done;
  logic         gold_request_error;
  logic [127:0] gold_response_data;
  logic         gold_core_ready;
  logic         gold_busy;
  logic         gold_cfg_valid;
  logic [1:0]   gold_cfg_op;
  logic [1:0]   gold_cfg_port;
  logic [7:0]   gold_cfg_conn;
  logic [63:0]  gold_cfg_data;
  logic         gold_read_valid;
  logic [1:0]   gold_read_port;
  logic [7:0]   gold_read_conn;
  logic         gold_read_clear;

  logic         gate_request_done;
  logic         gate_request_error;
  logic [127:0] gate_response_data;
  logic         gate_core_ready;
  logic         gate_busy;
  logic         gate_cfg_valid;
  logic [1:0]   gate_cfg_op;
  logic [1:0]   gate_cfg_port;
  logic [7:0]   gate_cfg_conn;
  logic [63:0]  gate_cfg_data;
  logic         gate_read_valid;
  logic [1:0]   gate_read_port;
  logic [7:0]   gate_read_conn;
  logic         gate_read_clear;

  pgv_cdc u_gold (
    .scan_en             (1'b0),
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .request_valid       (request_valid),
    .request_op          (request_op),
    .request_port        (request_port),
    .request_conn        (request_conn),
    .request_data        (request_data),
    .banks_clear         (banks_clear),
    .cfg_ready           (cfg_ready),
    .read_ready          (read_ready),
    .read_response_valid (read_response_valid),
    .read_response_data  (read_response_data),
    .request_done        (gold_request_done),
    .request_error       (gold_request_error),
    .response_data       (gold_response_data),
    .core_ready          (gold_core_ready),
    .busy                (gold_busy),
    .cfg_valid           (gold_cfg_valid),
    .cfg_op              (gold_cfg_op),
    .cfg_port            (gold_cfg_port),
    .cfg_conn            (gold_cfg_conn),
    .cfg_data            (gold_cfg_data),
    .read_valid          (gold_read_valid),
    .read_port           (gold_read_port),
    .read_conn           (gold_read_conn),
    .read_clear          (gold_read_clear)
  );

  pgv_cdc_mutant u_gate (
    .scan_en             (1'b0),
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .request_valid       (request_valid),
    .request_op          (request_op),
    .request_port        (request_port),
    .request_conn        (request_conn),
    .request_data        (request_data),
    .banks_clear         (banks_clear),
    .cfg_ready           (cfg_ready),
    .read_ready          (read_ready),
    .read_response_valid (read_response_valid),
    .read_response_data  (read_response_data),
    .request_done        (gate_request_done),
    .request_error       (gate_request_error),
    .response_data       (gate_response_data),
    .core_ready          (gate_core_ready),
    .busy                (gate_busy),
    .cfg_valid           (gate_cfg_valid),
    .cfg_op              (gate_cfg_op),
    .cfg_port            (gate_cfg_port),
    .cfg_conn            (gate_cfg_conn),
    .cfg_data            (gate_cfg_data),
    .read_valid          (gate_read_valid),
    .read_port           (gate_read_port),
    .read_conn           (gate_read_conn),
    .read_clear          (gate_read_clear)
  );

  assign gold_out = {gold_request_done, gold_request_error, gold_response_data, gold_core_ready, gold_busy, gold_cfg_valid, gold_cfg_op, gold_cfg_port, gold_cfg_conn, gold_cfg_data, gold_read_valid, gold_read_port, gold_read_conn, gold_read_clear};
  assign gate_out = {gate_request_done, gate_request_error, gate_response_data, gate_core_ready, gate_busy, gate_cfg_valid, gate_cfg_op, gate_cfg_port, gate_cfg_conn, gate_cfg_data, gate_read_valid, gate_read_port, gate_read_conn, gate_read_clear};

`ifdef FORMAL
  logic       started = 1'b0;
  logic       armed = 1'b0;
  logic [1:0] core_toggles = 2'd2;
  logic [3:0] core_low = '0;
  logic [3:0] fabric_low = '0;
  logic       core_rise;
  logic       fabric_rise;
  logic       core_toggle;
  logic       fabric_toggle;

  logic       core_clk_last = 1'b0;
  logic       fabric_clk_last = 1'b0;

  assign core_toggle = started && core_clk != core_clk_last;
  assign fabric_toggle = started && fabric_clk != fabric_clk_last;
  assign core_rise = core_toggle && core_clk;
  assign fabric_rise = fabric_toggle && fabric_clk;

  always @($global_clock) begin
    started <= 1'b1;
    core_clk_last <= core_clk;
    fabric_clk_last <= fabric_clk;

    // Start the reset sequence with both resets low
    if (!started) assume (!core_rst_n && !fabric_rst_n);

    // Toggle one clock at a time, with two or three core_clk toggles between fabric_clk toggles (941 ps and 2 ns)
    if (started) assume (core_toggle != fabric_toggle);
    if (fabric_toggle) assume (core_toggles >= 2'd2);
    if (core_toggle) assume (core_toggles <= 2'd2);
    if (fabric_toggle) core_toggles <= 2'd0;
    else if (core_toggle) core_toggles <= core_toggles + 2'd1;

    // Change each input only just after a rising edge of its own clock
    if (started && !core_rise) begin
      assume (core_rst_n == $past(core_rst_n) && banks_clear == $past(banks_clear) && cfg_ready == $past(cfg_ready));
      assume (read_ready == $past(read_ready) && read_response_valid == $past(read_response_valid));
      assume (read_response_bit == $past(read_response_bit));
    end
    if (started && !fabric_rise) begin
      assume (fabric_rst_n == $past(fabric_rst_n) && request_valid == $past(request_valid) && request_op == $past(request_op));
      assume (request_port_bit == $past(request_port_bit) && request_conn_bit == $past(request_conn_bit));
      assume (request_data_bit == $past(request_data_bit));
    end

    // Hold each reset low for its 32 ns minimum, counted in fabric_clk edges less one for its synchronizer. The
    // clock toggles above then give it at least twice as many core_clk edges.
    if (core_rst_n) core_low <= '0;
    else if (fabric_rise && core_low != 4'hf) core_low <= core_low + 4'd1;
    if (fabric_rst_n) fabric_low <= '0;
    else if (fabric_rise && fabric_low != 4'hf) fabric_low <= fabric_low + 4'd1;
    if (started && core_rst_n && !$past(core_rst_n)) assume ($past(core_low) >= FABRIC_EDGES);
    if (started && fabric_rst_n && !$past(fabric_rst_n)) assume ($past(fabric_low) >= FABRIC_EDGES);

    // Compare every output in every step once both resets have been released
    if (core_rst_n && fabric_rst_n) armed <= 1'b1;
    if (armed) assert (gold_out == gate_out);
  end
`endif

endmodule
