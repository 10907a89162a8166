// Four-state reset check

`timescale 1ps/1ps

`define PORT_CONTROLS(p) \
  logic rx_``p``_ready; \
  logic txd_``p``_ready; \
  logic txp_``p``_valid; \
  logic txp_``p``_first; \
  logic txp_``p``_last; \
  logic vrd_``p``_valid;

`define PORT_IDLE(p) \
  .rx_``p``_valid   (1'b0), \
  .rx_``p``_ready   (rx_``p``_ready), \
  .rx_``p``_data    ('0), \
  .rx_``p``_first   (1'b0), \
  .rx_``p``_last    (1'b0), \
  .rx_``p``_error   (1'b0), \
  .rx_``p``_conn    ('0), \
  .rx_``p``_seq     ('0), \
  .rx_``p``_len     ('0), \
  .txd_``p``_valid  (1'b0), \
  .txd_``p``_ready  (txd_``p``_ready), \
  .txd_``p``_conn   ('0), \
  .txd_``p``_seq    ('0), \
  .txd_``p``_len    ('0), \
  .txp_``p``_valid  (txp_``p``_valid), \
  .txp_``p``_ready  (1'b1), \
  .txp_``p``_first  (txp_``p``_first), \
  .txp_``p``_last   (txp_``p``_last), \
  .vrd_``p``_valid  (vrd_``p``_valid), \
  .vrd_``p``_ready  (1'b1), \
  .scan_``p``_in    ('0),

`define PORT_REPORT(p, point) \
  show(point, `"rx_``p``_ready`", rx_``p``_ready); \
  show(point, `"txd_``p``_ready`", txd_``p``_ready); \
  show(point, `"txp_``p``_valid`", txp_``p``_valid); \
  show(point, `"txp_``p``_first`", txp_``p``_first); \
  show(point, `"txp_``p``_last`", txp_``p``_last); \
  show(point, `"vrd_``p``_valid`", vrd_``p``_valid);

module xcheck_tb;

  localparam int CORE_HALF_LOW_PS = 470;
  localparam int CORE_HALF_HIGH_PS = 471;
  localparam int FABRIC_HALF_PS = 1000;
  localparam int RESET_PS = 32000;
  localparam int CLEAR_CYCLES = 300;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ahb_hreadyout;
  logic ahb_hresp;

  `PORT_CONTROLS(p0)
  `PORT_CONTROLS(p1)
  `PORT_CONTROLS(p2)
  `PORT_CONTROLS(p3)

  ecru_pgv dut (
    `PORT_IDLE(p0)
    `PORT_IDLE(p1)
    `PORT_IDLE(p2)
    `PORT_IDLE(p3)
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Run both clocks from time zero
  always begin
    #CORE_HALF_LOW_PS core_clk = 1'b1;
    #CORE_HALF_HIGH_PS core_clk = 1'b0;
  end

  always #FABRIC_HALF_PS fabric_clk = ~fabric_clk;

  // Print one output as the check reads it
  task automatic show(input string point, input string name, input logic value);
    $display("xcheck: sample %s %s %b", point, name, value);
  endtask

  task automatic report(input string point);
    $display("xcheck: %s at %0t ps", point, $time);
    show(point, "ahb_hreadyout", ahb_hreadyout);
    show(point, "ahb_hresp", ahb_hresp);
    `PORT_REPORT(p0, point)
    `PORT_REPORT(p1, point)
    `PORT_REPORT(p2, point)
    `PORT_REPORT(p3, point)
  endtask

  initial begin
    $display("xcheck: both resets low for %0d ps, inputs idle", RESET_PS);

    // Sample at the end of the hold, away from both clocks' edges
    #(RESET_PS - 250);
    report("in_reset");
    #250;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("xcheck: resets released at %0t ps", $time);

    // Sample once the memories are cleared
    repeat (CLEAR_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    report("after_clearing");
    $display("xcheck: done");
    $finish;
  end

endmodule
