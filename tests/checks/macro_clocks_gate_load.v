// A register on the seed SRAM's gate output besides its buffer

module macro_clocks_gate_load (core_clk,
    scan_en,
    seed_read,
    window_read,
    we,
    addr,
    wdata,
    seed_rdata,
    window_rdata,
    window_busy);
 input core_clk;
 input scan_en;
 input seed_read;
 input window_read;
 input we;
 input [7:0] addr;
 input [63:0] wdata;
 output [63:0] seed_rdata;
 output [63:0] window_rdata;
 output window_busy;

 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire _14_;
 wire _15_;
 wire clknet_0_core_clk;
 wire clknet_1_0__leaf_core_clk;
 wire clknet_1_1__leaf_core_clk;
 wire net3;
 wire net12;
 wire net20;
 wire net21;
 wire \u_window_hi.macro_clk ;
 wire _05839_;
 wire _16_;
 wire _19_;

 assign window_busy = _11_;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_0__f_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_0__leaf_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_1__f_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_1__leaf_core_clk));
 BUFx2_ASAP7_75t_R input3 (.A(scan_en),
    .Y(net3));
 BUFx2_ASAP7_75t_R max_length12 (.A(net3),
    .Y(net12));
 INVx1_ASAP7_75t_R _20_ (.A(net12),
    .Y(_12_));
 OR2x2_ASAP7_75t_R _21_ (.A(seed_read),
    .B(we),
    .Y(_10_));
 OR2x2_ASAP7_75t_R _22_ (.A(window_read),
    .B(we),
    .Y(_11_));
 AND2x2_ASAP7_75t_R _23_ (.A(_10_),
    .B(_12_),
    .Y(_13_));
 AND2x2_ASAP7_75t_R _24_ (.A(_11_),
    .B(_12_),
    .Y(_14_));
 BUFx2_ASAP7_75t_R rebuffer20 (.A(_11_),
    .Y(net20));
 DFFHQNx1_ASAP7_75t_R \u_window_hi.busy_q$_DFF_P_  (.CLK(clknet_1_1__leaf_core_clk),
    .D(net20),
    .QN(_15_));
 DFFHQNx1_ASAP7_75t_R \u_seed_rx.last_q$_DFF_P_  (.CLK(_05839_),
    .D(_10_),
    .QN(_19_));
 ICGx1_ASAP7_75t_R \u_seed_rx.u_gate.u_icg  (.ENA(_10_),
    .GCLK(_05839_),
    .SE(net12),
    .CLK(clknet_1_0__leaf_core_clk));
 fakeram_256x64 \u_seed_rx.u_macro  (.rd_out(seed_rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(net21),
    .ce_in(_13_));
 BUFx12f_ASAP7_75t_R u_seed_rx_u_macro_clock3230 (.A(_05839_),
    .Y(net21));
 ICGx1_ASAP7_75t_R \u_window_hi.u_gate.u_icg  (.ENA(net20),
    .GCLK(\u_window_hi.macro_clk ),
    .SE(net3),
    .CLK(clknet_1_1__leaf_core_clk));
 fakeram_256x64 \u_window_hi.u_macro  (.rd_out({window_rdata[63:1],
    window_rdata[0]}),
    .addr_in({addr[7],
    addr[6:0]}),
    .we_in(we),
    .wd_in(wdata),
    .clk(_16_),
    .ce_in(_14_));
 BUFx12f_ASAP7_75t_R u_window_hi_u_macro_clock3231 (.A(\u_window_hi.macro_clk ),
    .Y(_16_));
endmodule
