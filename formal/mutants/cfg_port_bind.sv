// Configuration port check in every partition

bind pgv_port pgv_cfg_port_check u_cfg_port_check (
  .clk       (core_clk),
  .rst_n     (core_rst_n),
  .cfg_valid (cfg_valid),
  .cfg_ready (cfg_ready),
  .cfg_op    (cfg_op),
  .rx_valid  (rx_valid),
  .rx_ready  (rx_ready),
  .rx_first  (rx_first),
  .txd_valid (txd_valid),
  .txd_ready (txd_ready)
);
