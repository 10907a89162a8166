// Small top with two partitions for the power and hold path reports

module ecru_pgv (core_clk,
    scan_en,
    rx_valid,
    tx_valid);
 input core_clk;
 input scan_en;
 input rx_valid;
 output tx_valid;

 wire spine0;
 wire stats_clk;
 wire spare_0_zero;
 wire spare_0_flop0_QN;

 BUFx2_ASAP7_75t_R core_clk_spine_u_port0 (.A(core_clk),
    .Y(spine0));
 pgv_port u_port0 (.core_clk(spine0),
    .scan_en(scan_en),
    .rx_valid(net2),
    .scan_in(net3),
    .tx_valid(net4),
    .scan_out(net5),
    .rd({net6,
    net7}));
 pgv_port u_port1 (.core_clk(spine0),
    .scan_en(scan_en),
    .rx_valid(net1),
    .scan_in(net5),
    .tx_valid(net8),
    .scan_out(net9),
    .rd({net10,
    net11}));
 BUFx2_ASAP7_75t_R input1 (.A(rx_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(net1),
    .Y(net2));
 fakeram_256x64 \u_stats.u_macro  (.rd_out({net12,
    net13}),
    .wd_in({net10,
    net11}),
    .addr_in({net6,
    net7}),
    .we_in(net8),
    .ce_in(net4),
    .clk(stats_clk));
 BUFx2_ASAP7_75t_R u_stats_u_macro_clock1 (.A(spine0),
    .Y(stats_clk));
 SDFHx1_ASAP7_75t_R \u_stats.q_reg  (.CLK(spine0),
    .D(net12),
    .SE(scan_en),
    .SI(net9),
    .QN(net14));
 BUFx2_ASAP7_75t_R hold3 (.A(net14),
    .Y(net3));
 BUFx2_ASAP7_75t_R hold4 (.A(net13),
    .Y(tx_valid));
 TIELOx1_ASAP7_75t_R spare_0_tielo (.L(spare_0_zero));
 SDFHx1_ASAP7_75t_R spare_0_flop0 (.CLK(spine0),
    .D(spare_0_zero),
    .SE(spare_0_zero),
    .SI(spare_0_zero),
    .QN(spare_0_flop0_QN));
 INVx1_ASAP7_75t_R spare_0_inv0 (.A(spare_0_zero));
endmodule
