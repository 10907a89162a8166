// Port partition

module pgv_port #(
  parameter int CONTEXTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic         rx_error,
  input  logic [7:0]   rx_conn,
  input  logic [31:0]  rx_seq,
  input  logic [15:0]  rx_len,

  input  logic         txd_valid,
  output logic         txd_ready,
  input  logic [7:0]   txd_conn,
  input  logic [31:0]  txd_seq,
  input  logic [15:0]  txd_len,

  output logic         txp_valid,
  input  logic         txp_ready,
  output logic [127:0] txp_data,
  output logic [15:0]  txp_keep,
  output logic         txp_first,
  output logic         txp_last,
  output logic [15:0]  txp_csum,

  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [7:0]   vrd_conn,
  output logic [31:0]  vrd_seq,
  output logic [15:0]  vrd_len,
  output logic [15:0]  vrd_new,
  output logic [15:0]  vrd_retx,
  output logic [2:0]   vrd_status,
  output logic         vrd_mismatch,
  output logic [15:0]  vrd_offset,
  output logic [15:0]  vrd_csum,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [1:0]   cfg_op,
  input  logic [7:0]   cfg_conn,
  input  logic [63:0]  cfg_data,

  output logic         stat_valid,
  input  logic         stat_ready,
  output logic [7:0]   stat_conn,
  output logic [15:0]  stat_new,
  output logic [15:0]  stat_retx,
  output logic [3:0]   stat_flags
);

  // Leave the chains to scan insertion
  assign scan_out = 16'h0000;

  // Hold every handshake output low while core_rst_n is low, so no transfer completes on a reset edge
  logic front_rx_ready;
  logic front_txd_ready;
  logic front_txp_valid;
  logic front_cfg_ready;
  logic window_vrd_valid;
  logic window_stat_valid;

  assign rx_ready = front_rx_ready & core_rst_n;
  assign txd_ready = front_txd_ready & core_rst_n;
  assign txp_valid = front_txp_valid & core_rst_n;
  assign cfg_ready = front_cfg_ready & core_rst_n;
  assign vrd_valid = window_vrd_valid & core_rst_n;
  assign stat_valid = window_stat_valid & core_rst_n;

  logic         alloc_valid;
  logic [7:0]   alloc_conn;
  logic [31:0]  alloc_seq;
  logic [15:0]  alloc_len;
  logic         last_valid;
  logic         last_rx_error;
  logic         last_length_error;
  logic         ctx_available;
  logic         wb_valid;
  logic [7:0]   wb_conn;
  logic [127:0] wb_data;
  logic         wb_taken;
  logic         cfgw_valid;
  logic [7:0]   cfgw_conn;
  logic         done_valid;
  logic         done_mismatch;
  logic [15:0]  done_offset;
  logic [15:0]  done_csum;

  logic         ver_valid;
  logic [63:0]  ver_key;
  logic [149:0] ver_index;
  logic [159:0] ver_words;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [1:0]   beat_shift;
  logic [4:0]   beat_count;
  logic [127:0] beat_data;
  logic [15:0]  beat_mask;

  logic         gen_enable;
  logic         gen_valid;
  logic [63:0]  gen_key;
  logic [27:0]  gen_block;
  logic [127:0] gen_words;

  logic         tx_sum_valid;
  logic         tx_sum_first;
  logic         tx_sum_swap;
  logic [15:0]  tx_sum_mask;
  logic [15:0]  tx_sum_next;

  logic         seed_tx_ce;
  logic         seed_tx_we;
  logic [7:0]   seed_tx_addr;
  logic [63:0]  seed_tx_wdata;
  logic [63:0]  seed_tx_rdata;
  logic         seed_rx_ce;
  logic         seed_rx_we;
  logic [7:0]   seed_rx_addr;
  logic [63:0]  seed_rx_wdata;
  logic [63:0]  seed_rx_rdata;
  logic         window_ce;
  logic         window_we;
  logic [7:0]   window_addr;
  logic [127:0] window_wdata;
  logic [127:0] window_rdata;

  pgv_front u_front (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_ready          (front_rx_ready),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_last           (rx_last),
    .rx_error          (rx_error),
    .rx_conn           (rx_conn),
    .rx_seq            (rx_seq),
    .rx_len            (rx_len),
    .txd_valid         (txd_valid),
    .txd_ready         (front_txd_ready),
    .txd_conn          (txd_conn),
    .txd_seq           (txd_seq),
    .txd_len           (txd_len),
    .txp_valid         (front_txp_valid),
    .txp_ready         (txp_ready),
    .txp_data          (txp_data),
    .txp_keep          (txp_keep),
    .txp_first         (txp_first),
    .txp_last          (txp_last),
    .txp_csum          (txp_csum),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (front_cfg_ready),
    .cfg_op            (cfg_op),
    .cfg_conn          (cfg_conn),
    .cfg_data          (cfg_data),
    .alloc_valid       (alloc_valid),
    .alloc_conn        (alloc_conn),
    .alloc_seq         (alloc_seq),
    .alloc_len         (alloc_len),
    .last_valid        (last_valid),
    .last_rx_error     (last_rx_error),
    .last_length_error (last_length_error),
    .ctx_available     (ctx_available),
    .wb_valid          (wb_valid),
    .wb_conn           (wb_conn),
    .wb_data           (wb_data),
    .wb_taken          (wb_taken),
    .cfgw_valid        (cfgw_valid),
    .cfgw_conn         (cfgw_conn),
    .ver_valid         (ver_valid),
    .ver_key           (ver_key),
    .ver_index         (ver_index),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_shift        (beat_shift),
    .beat_count        (beat_count),
    .beat_data         (beat_data),
    .gen_enable        (gen_enable),
    .gen_valid         (gen_valid),
    .gen_key           (gen_key),
    .gen_block         (gen_block),
    .gen_words         (gen_words),
    .tx_sum_valid      (tx_sum_valid),
    .tx_sum_first      (tx_sum_first),
    .tx_sum_swap       (tx_sum_swap),
    .tx_sum_mask       (tx_sum_mask),
    .tx_sum_next       (tx_sum_next),
    .seed_tx_ce        (seed_tx_ce),
    .seed_tx_we        (seed_tx_we),
    .seed_tx_addr      (seed_tx_addr),
    .seed_tx_wdata     (seed_tx_wdata),
    .seed_tx_rdata     (seed_tx_rdata),
    .seed_rx_ce        (seed_rx_ce),
    .seed_rx_we        (seed_rx_we),
    .seed_rx_addr      (seed_rx_addr),
    .seed_rx_wdata     (seed_rx_wdata),
    .seed_rx_rdata     (seed_rx_rdata),
    .window_ce         (window_ce),
    .window_we         (window_we),
    .window_addr       (window_addr),
    .window_wdata      (window_wdata)
  );

  pgv_mix_lane #(
    .LANES (4)
  ) u_gen_lanes (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (gen_enable),
    .in_valid  (gen_valid),
    .in_key    (gen_key),
    .in_words  ({2'b00, gen_block, 2'd3, 2'b00, gen_block, 2'd2, 2'b00, gen_block, 2'd1, 2'b00, gen_block, 2'd0}),
    .out_valid (),
    .out_words (gen_words)
  );

  pgv_mix_lane #(
    .LANES (5)
  ) u_ver_lanes (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .enable    (1'b1),
    .in_valid  (ver_valid),
    .in_key    (ver_key),
    .in_words  ({2'b00, ver_index[149:120], 2'b00, ver_index[119:90], 2'b00, ver_index[89:60],
                 2'b00, ver_index[59:30], 2'b00, ver_index[29:0]}),
    .out_valid (),
    .out_words (ver_words)
  );

  pgv_align u_align (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (beat_valid),
    .in_first      (beat_first),
    .in_last       (beat_last),
    .in_shift      (beat_shift),
    .in_count      (beat_count),
    .in_data       (beat_data),
    .in_words      (ver_words),
    .valid_mask    (beat_mask),
    .done_valid    (done_valid),
    .done_mismatch (done_mismatch),
    .done_offset   (done_offset)
  );

  // TX beats fold in the cycle they move to the payload register
  pgv_csum_fold #(
    .BEAT_REGISTER (1'b0)
  ) u_tx_csum (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .enable   (gen_enable),
    .in_valid (tx_sum_valid),
    .in_first (tx_sum_first),
    .in_swap  (tx_sum_swap),
    .in_data  (gen_words),
    .in_mask  (tx_sum_mask),
    .sum      (),
    .sum_next (tx_sum_next)
  );

  // Pairs of packed RX data start on the payload's first byte, so the RX sum is never swapped
  pgv_csum_fold u_rx_csum (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .enable   (1'b1),
    .in_valid (beat_valid),
    .in_first (beat_first),
    .in_swap  (1'b0),
    .in_data  (beat_data),
    .in_mask  (beat_mask),
    .sum      (done_csum),
    .sum_next ()
  );

  pgv_window #(
    .CONTEXTS (CONTEXTS)
  ) u_window (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_conn        (alloc_conn),
    .alloc_seq         (alloc_seq),
    .alloc_len         (alloc_len),
    .window_rdata      (window_rdata),
    .last_valid        (last_valid),
    .last_rx_error     (last_rx_error),
    .last_length_error (last_length_error),
    .done_valid        (done_valid),
    .done_mismatch     (done_mismatch),
    .done_offset       (done_offset),
    .done_csum         (done_csum),
    .ctx_available     (ctx_available),
    .wb_valid          (wb_valid),
    .wb_conn           (wb_conn),
    .wb_data           (wb_data),
    .wb_taken          (wb_taken),
    .cfgw_valid        (cfgw_valid),
    .cfgw_conn         (cfgw_conn),
    .vrd_valid         (window_vrd_valid),
    .vrd_ready         (vrd_ready),
    .vrd_conn          (vrd_conn),
    .vrd_seq           (vrd_seq),
    .vrd_len           (vrd_len),
    .vrd_new           (vrd_new),
    .vrd_retx          (vrd_retx),
    .vrd_status        (vrd_status),
    .vrd_mismatch      (vrd_mismatch),
    .vrd_offset        (vrd_offset),
    .vrd_csum          (vrd_csum),
    .stat_valid        (window_stat_valid),
    .stat_ready        (stat_ready),
    .stat_conn         (stat_conn),
    .stat_new          (stat_new),
    .stat_retx         (stat_retx),
    .stat_flags        (stat_flags)
  );

  pgv_sram_256x64 u_seed_tx (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (seed_tx_ce),
    .we      (seed_tx_we),
    .addr    (seed_tx_addr),
    .wdata   (seed_tx_wdata),
    .rdata   (seed_tx_rdata)
  );

  pgv_sram_256x64 u_seed_rx (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (seed_rx_ce),
    .we      (seed_rx_we),
    .addr    (seed_rx_addr),
    .wdata   (seed_rx_wdata),
    .rdata   (seed_rx_rdata)
  );

  pgv_sram_256x64 u_window_lo (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (window_ce),
    .we      (window_we),
    .addr    (window_addr),
    .wdata   (window_wdata[63:0]),
    .rdata   (window_rdata[63:0])
  );

  pgv_sram_256x64 u_window_hi (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (window_ce),
    .we      (window_we),
    .addr    (window_addr),
    .wdata   (window_wdata[127:64]),
    .rdata   (window_rdata[127:64])
  );

endmodule
