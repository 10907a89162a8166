// Small partition for the power and hold path reports

module pgv_port (core_clk,
    scan_en,
    rx_valid,
    scan_in,
    tx_valid,
    scan_out,
    rd);
 input core_clk;
 input scan_en;
 input rx_valid;
 input scan_in;
 output tx_valid;
 output scan_out;
 output [1:0] rd;

 wire clknet_0_core_clk;
 wire gclk;
 wire ram_clk;
 wire spare_0_zero;
 wire spare_0_flop0_QN;
 wire spare_0_flop1_QN;

 BUFx2_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 ICGx1_ASAP7_75t_R \u_ram.u_gate.u_icg  (.CLK(clknet_0_core_clk),
    .ENA(net15),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R u_ram_u_macro_clock1 (.A(gclk),
    .Y(ram_clk));
 fakeram_256x64 \u_ram.u_macro  (.rd_out({rd[1],
    rd[0]}),
    .wd_in({net7,
    net4}),
    .addr_in({net5,
    net6}),
    .we_in(net4),
    .ce_in(net3),
    .clk(ram_clk));
 BUFx2_ASAP7_75t_R input1 (.A(rx_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in),
    .Y(net12));
 SDFHx1_ASAP7_75t_R \u_ctl.state_reg  (.CLK(clknet_0_core_clk),
    .D(net11),
    .SE(scan_en),
    .SI(net13),
    .QN(net2));
 AND2x2_ASAP7_75t_R \u_ctl.and0  (.A(net2),
    .B(net1),
    .Y(net3));
 AND2x2_ASAP7_75t_R \u_ctl.and1  (.A(net2),
    .B(net21),
    .Y(net22));
 INVx1_ASAP7_75t_R \u_ctl.inv0  (.A(net2),
    .Y(net4));
 INVx1_ASAP7_75t_R \u_ctl.inv1  (.A(net1),
    .Y(net6));
 BUFx2_ASAP7_75t_R rebuffer5 (.A(net2),
    .Y(net5));
 BUFx2_ASAP7_75t_R hold10 (.A(net1),
    .Y(net10));
 BUFx2_ASAP7_75t_R hold11 (.A(net10),
    .Y(net11));
 BUFx2_ASAP7_75t_R hold12 (.A(net12),
    .Y(net13));
 BUFx2_ASAP7_75t_R hold14 (.A(net2),
    .Y(net7));
 BUFx2_ASAP7_75t_R hold15 (.A(net3),
    .Y(net15));
 BUFx2_ASAP7_75t_R hold16 (.A(net2),
    .Y(net16));
 BUFx2_ASAP7_75t_R output3 (.A(net16),
    .Y(tx_valid));
 BUFx2_ASAP7_75t_R hold17 (.A(net6),
    .Y(scan_out));
 BUFx2_ASAP7_75t_R hold18 (.A(net1),
    .Y(net18));
 BUFx2_ASAP7_75t_R hold19 (.A(net18),
    .Y(net19));
 BUFx2_ASAP7_75t_R hold20 (.A(net19),
    .Y(net20));
 BUFx2_ASAP7_75t_R hold21 (.A(net20),
    .Y(net21));
 TIELOx1_ASAP7_75t_R spare_0_tielo (.L(spare_0_zero));
 SDFHx1_ASAP7_75t_R spare_0_flop0 (.CLK(clknet_0_core_clk),
    .D(spare_0_zero),
    .SE(spare_0_zero),
    .SI(spare_0_zero),
    .QN(spare_0_flop0_QN));
 SDFHx1_ASAP7_75t_R spare_0_flop1 (.CLK(clknet_0_core_clk),
    .D(spare_0_zero),
    .SE(spare_0_zero),
    .SI(spare_0_flop0_QN),
    .QN(spare_0_flop1_QN));
 ICGx1_ASAP7_75t_R spare_0_icg (.ENA(spare_0_zero),
    .SE(spare_0_zero));
 INVx1_ASAP7_75t_R spare_0_inv0 (.A(spare_0_zero));
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
