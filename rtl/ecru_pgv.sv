// Ecru-PGV top

module ecru_pgv (
  input  logic           core_clk,
  input  logic           fabric_clk,
  input  logic           core_rst_n,
  input  logic           fabric_rst_n,

  input  logic           ahb_hsel,
  input  logic [15:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  input  logic           rx_p0_valid,
  output logic           rx_p0_ready,
  input  logic [127:0]   rx_p0_data,
  input  logic           rx_p0_first,
  input  logic           rx_p0_last,
  input  logic           rx_p0_error,
  input  logic [7:0]     rx_p0_conn,
  input  logic [31:0]    rx_p0_seq,
  input  logic [15:0]    rx_p0_len,
  input  logic           txd_p0_valid,
  output logic           txd_p0_ready,
  input  logic [7:0]     txd_p0_conn,
  input  logic [31:0]    txd_p0_seq,
  input  logic [15:0]    txd_p0_len,
  output logic           txp_p0_valid,
  input  logic           txp_p0_ready,
  output logic [127:0]   txp_p0_data,
  output logic [15:0]    txp_p0_keep,
  output logic           txp_p0_first,
  output logic           txp_p0_last,
  output logic [15:0]    txp_p0_csum,
  output logic           vrd_p0_valid,
  input  logic           vrd_p0_ready,
  output logic [7:0]     vrd_p0_conn,
  output logic [31:0]    vrd_p0_seq,
  output logic [15:0]    vrd_p0_len,
  output logic [15:0]    vrd_p0_new,
  output logic [15:0]    vrd_p0_retx,
  output logic [2:0]     vrd_p0_status,
  output logic           vrd_p0_mismatch,
  output logic [15:0]    vrd_p0_offset,
  output logic [15:0]    vrd_p0_csum,
  input  logic [15:0]    scan_p0_in,
  output logic [15:0]    scan_p0_out,

  input  logic           rx_p1_valid,
  output logic           rx_p1_ready,
  input  logic [127:0]   rx_p1_data,
  input  logic           rx_p1_first,
  input  logic           rx_p1_last,
  input  logic           rx_p1_error,
  input  logic [7:0]     rx_p1_conn,
  input  logic [31:0]    rx_p1_seq,
  input  logic [15:0]    rx_p1_len,
  input  logic           txd_p1_valid,
  output logic           txd_p1_ready,
  input  logic [7:0]     txd_p1_conn,
  input  logic [31:0]    txd_p1_seq,
  input  logic [15:0]    txd_p1_len,
  output logic           txp_p1_valid,
  input  logic           txp_p1_ready,
  output logic [127:0]   txp_p1_data,
  output logic [15:0]    txp_p1_keep,
  output logic           txp_p1_first,
  output logic           txp_p1_last,
  output logic [15:0]    txp_p1_csum,
  output logic           vrd_p1_valid,
  input  logic           vrd_p1_ready,
  output logic [7:0]     vrd_p1_conn,
  output logic [31:0]    vrd_p1_seq,
  output logic [15:0]    vrd_p1_len,
  output logic [15:0]    vrd_p1_new,
  output logic [15:0]    vrd_p1_retx,
  output logic [2:0]     vrd_p1_status,
  output logic           vrd_p1_mismatch,
  output logic [15:0]    vrd_p1_offset,
  output logic [15:0]    vrd_p1_csum,
  input  logic [15:0]    scan_p1_in,
  output logic [15:0]    scan_p1_out,

  input  logic           rx_p2_valid,
  output logic           rx_p2_ready,
  input  logic [127:0]   rx_p2_data,
  input  logic           rx_p2_first,
  input  logic           rx_p2_last,
  input  logic           rx_p2_error,
  input  logic [7:0]     rx_p2_conn,
  input  logic [31:0]    rx_p2_seq,
  input  logic [15:0]    rx_p2_len,
  input  logic           txd_p2_valid,
  output logic           txd_p2_ready,
  input  logic [7:0]     txd_p2_conn,
  input  logic [31:0]    txd_p2_seq,
  input  logic [15:0]    txd_p2_len,
  output logic           txp_p2_valid,
  input  logic           txp_p2_ready,
  output logic [127:0]   txp_p2_data,
  output logic [15:0]    txp_p2_keep,
  output logic           txp_p2_first,
  output logic           txp_p2_last,
  output logic [15:0]    txp_p2_csum,
  output logic           vrd_p2_valid,
  input  logic           vrd_p2_ready,
  output logic [7:0]     vrd_p2_conn,
  output logic [31:0]    vrd_p2_seq,
  output logic [15:0]    vrd_p2_len,
  output logic [15:0]    vrd_p2_new,
  output logic [15:0]    vrd_p2_retx,
  output logic [2:0]     vrd_p2_status,
  output logic           vrd_p2_mismatch,
  output logic [15:0]    vrd_p2_offset,
  output logic [15:0]    vrd_p2_csum,
  input  logic [15:0]    scan_p2_in,
  output logic [15:0]    scan_p2_out,

  input  logic           rx_p3_valid,
  output logic           rx_p3_ready,
  input  logic [127:0]   rx_p3_data,
  input  logic           rx_p3_first,
  input  logic           rx_p3_last,
  input  logic           rx_p3_error,
  input  logic [7:0]     rx_p3_conn,
  input  logic [31:0]    rx_p3_seq,
  input  logic [15:0]    rx_p3_len,
  input  logic           txd_p3_valid,
  output logic           txd_p3_ready,
  input  logic [7:0]     txd_p3_conn,
  input  logic [31:0]    txd_p3_seq,
  input  logic [15:0]    txd_p3_len,
  output logic           txp_p3_valid,
  input  logic           txp_p3_ready,
  output logic [127:0]   txp_p3_data,
  output logic [15:0]    txp_p3_keep,
  output logic           txp_p3_first,
  output logic           txp_p3_last,
  output logic [15:0]    txp_p3_csum,
  output logic           vrd_p3_valid,
  input  logic           vrd_p3_ready,
  output logic [7:0]     vrd_p3_conn,
  output logic [31:0]    vrd_p3_seq,
  output logic [15:0]    vrd_p3_len,
  output logic [15:0]    vrd_p3_new,
  output logic [15:0]    vrd_p3_retx,
  output logic [2:0]     vrd_p3_status,
  output logic           vrd_p3_mismatch,
  output logic [15:0]    vrd_p3_offset,
  output logic [15:0]    vrd_p3_csum,
  input  logic [15:0]    scan_p3_in,
  output logic [15:0]    scan_p3_out
);

  logic             top_core_rst_n;
  logic             top_fabric_rst_n;
  logic [3:0]       port_rst_n;

  logic             request_valid;
  logic [1:0]       request_op;
  logic [1:0]       request_port;
  logic [7:0]       request_conn;
  logic [63:0]      request_data;
  logic             request_done;
  logic             request_error;
  logic [127:0]     response_data;
  logic             core_ready;
  logic             busy;

  logic             config_valid;
  logic             config_ready;
  logic [1:0]       config_op;
  logic [1:0]       config_port;
  logic [7:0]       config_conn;
  logic [63:0]      config_data;
  logic             read_valid;
  logic             read_ready;
  logic [1:0]       read_port;
  logic [7:0]       read_conn;
  logic             read_clear;
  logic             read_response_valid;
  logic [127:0]     read_response_data;

  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_ready;
  logic [3:0][1:0]  cfg_op;
  logic [3:0][7:0]  cfg_conn;
  logic [3:0][63:0] cfg_data;

  logic [3:0]       stat_valid;
  logic [3:0]       stat_ready;
  logic [3:0][7:0]  stat_conn;
  logic [3:0][15:0] stat_new;
  logic [3:0][15:0] stat_retx;
  logic [3:0][3:0]  stat_flags;

  logic [3:0]        bank_request_valid;
  logic [3:0]        bank_request_ready;
  logic [3:0]        bank_request_read;
  logic [3:0]        bank_request_clear;
  logic [3:0][7:0]   bank_request_conn;
  logic [3:0][15:0]  bank_request_new;
  logic [3:0][15:0]  bank_request_retx;
  logic [3:0][3:0]   bank_request_flags;
  logic [3:0]        bank_read_valid;
  logic [3:0][127:0] bank_read_data;
  logic [3:0]        bank_cleared;
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_addr;
  logic [3:0][127:0] sram_wdata;
  logic [3:0][127:0] sram_rdata;

  // Leave the top's chains to scan insertion
  assign scan_out = 8'h00;

  // Resets
  pgv_reset u_reset (
    .core_clk         (core_clk),
    .fabric_clk       (fabric_clk),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .top_core_rst_n   (top_core_rst_n),
    .top_fabric_rst_n (top_fabric_rst_n),
    .port_rst_n       (port_rst_n)
  );

  // AHB slave and crossing
  pgv_ahb u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (top_fabric_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request_valid (request_valid),
    .request_op    (request_op),
    .request_port  (request_port),
    .request_conn  (request_conn),
    .request_data  (request_data),
    .request_done  (request_done),
    .request_error (request_error),
    .response_data (response_data),
    .core_ready    (core_ready),
    .busy          (busy)
  );

  pgv_cdc u_cdc (
    .scan_en             (scan_en),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (top_fabric_rst_n),
    .request_valid       (request_valid),
    .request_op          (request_op),
    .request_port        (request_port),
    .request_conn        (request_conn),
    .request_data        (request_data),
    .request_done        (request_done),
    .request_error       (request_error),
    .response_data       (response_data),
    .core_ready          (core_ready),
    .busy                (busy),
    .core_clk            (core_clk),
    .core_rst_n          (top_core_rst_n),
    .banks_clear         (&bank_cleared),
    .cfg_valid           (config_valid),
    .cfg_ready           (config_ready),
    .cfg_op              (config_op),
    .cfg_port            (config_port),
    .cfg_conn            (config_conn),
    .cfg_data            (config_data),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_port           (read_port),
    .read_conn           (read_conn),
    .read_clear          (read_clear),
    .read_response_valid (read_response_valid),
    .read_response_data  (read_response_data)
  );

  // Seed and window writes to the partitions
  pgv_cfg_path u_cfg_path (
    .core_clk      (core_clk),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .request_valid (config_valid),
    .request_ready (config_ready),
    .request_op    (config_op),
    .request_port  (config_port),
    .request_conn  (config_conn),
    .request_data  (config_data),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_op        (cfg_op),
    .cfg_conn      (cfg_conn),
    .cfg_data      (cfg_data)
  );

  // Statistics records and counter reads
  pgv_verdict_arb u_verdict_arb (
    .core_clk            (core_clk),
    .core_rst_n          (top_core_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .stat_valid          (stat_valid),
    .stat_ready          (stat_ready),
    .stat_conn           (stat_conn),
    .stat_new            (stat_new),
    .stat_retx           (stat_retx),
    .stat_flags          (stat_flags),
    .read_valid          (read_valid),
    .read_ready          (read_ready),
    .read_port           (read_port),
    .read_conn           (read_conn),
    .read_clear          (read_clear),
    .read_response_valid (read_response_valid),
    .read_response_data  (read_response_data),
    .bank_request_valid  (bank_request_valid),
    .bank_request_ready  (bank_request_ready),
    .bank_request_read   (bank_request_read),
    .bank_request_clear  (bank_request_clear),
    .bank_request_conn   (bank_request_conn),
    .bank_request_new    (bank_request_new),
    .bank_request_retx   (bank_request_retx),
    .bank_request_flags  (bank_request_flags),
    .bank_read_valid     (bank_read_valid),
    .bank_read_data      (bank_read_data)
  );

  // Statistics banks, each on two macros (bits 63:0 in the low one)
  pgv_stats u_stats0 (
    .core_clk      (core_clk),
    .core_rst_n    (top_core_rst_n),
    .scan_en       (scan_en),
    .request_valid (bank_request_valid[0]),
    .request_ready (bank_request_ready[0]),
    .request_read  (bank_request_read[0]),
    .request_clear (bank_request_clear[0]),
    .request_conn  (bank_request_conn[0]),
    .request_new   (bank_request_new[0]),
    .request_retx  (bank_request_retx[0]),
    .request_flags (bank_request_flags[0]),
    .read_valid    (bank_read_valid[0]),
    .read_data     (bank_read_data[0]),
    .cleared       (bank_cleared[0]),
    .sram_ce       (sram_ce[0]),
    .sram_we       (sram_we[0]),
    .sram_addr     (sram_addr[0]),
    .sram_wdata    (sram_wdata[0]),
    .sram_rdata    (sram_rdata[0])
  );

  pgv_sram_256x64 u_stats_p0_lo (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[0]),
    .wdata   (sram_wdata[0][63:0]),
    .rdata   (sram_rdata[0][63:0])
  );

  pgv_sram_256x64 u_stats_p0_hi (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[0]),
    .wdata   (sram_wdata[0][127:64]),
    .rdata   (sram_rdata[0][127:64])
  );

  pgv_stats u_stats1 (
    .core_clk      (core_clk),
    .core_rst_n    (top_core_rst_n),
    .scan_en       (scan_en),
    .request_valid (bank_request_valid[1]),
    .request_ready (bank_request_ready[1]),
    .request_read  (bank_request_read[1]),
    .request_clear (bank_request_clear[1]),
    .request_conn  (bank_request_conn[1]),
    .request_new   (bank_request_new[1]),
    .request_retx  (bank_request_retx[1]),
    .request_flags (bank_request_flags[1]),
    .read_valid    (bank_read_valid[1]),
    .read_data     (bank_read_data[1]),
    .cleared       (bank_cleared[1]),
    .sram_ce       (sram_ce[1]),
    .sram_we       (sram_we[1]),
    .sram_addr     (sram_addr[1]),
    .sram_wdata    (sram_wdata[1]),
    .sram_rdata    (sram_rdata[1])
  );

  pgv_sram_256x64 u_stats_p1_lo (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[1]),
    .wdata   (sram_wdata[1][63:0]),
    .rdata   (sram_rdata[1][63:0])
  );

  pgv_sram_256x64 u_stats_p1_hi (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[1]),
    .wdata   (sram_wdata[1][127:64]),
    .rdata   (sram_rdata[1][127:64])
  );

  pgv_stats u_stats2 (
    .core_clk      (core_clk),
    .core_rst_n    (top_core_rst_n),
    .scan_en       (scan_en),
    .request_valid (bank_request_valid[2]),
    .request_ready (bank_request_ready[2]),
    .request_read  (bank_request_read[2]),
    .request_clear (bank_request_clear[2]),
    .request_conn  (bank_request_conn[2]),
    .request_new   (bank_request_new[2]),
    .request_retx  (bank_request_retx[2]),
    .request_flags (bank_request_flags[2]),
    .read_valid    (bank_read_valid[2]),
    .read_data     (bank_read_data[2]),
    .cleared       (bank_cleared[2]),
    .sram_ce       (sram_ce[2]),
    .sram_we       (sram_we[2]),
    .sram_addr     (sram_addr[2]),
    .sram_wdata    (sram_wdata[2]),
    .sram_rdata    (sram_rdata[2])
  );

  pgv_sram_256x64 u_stats_p2_lo (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[2]),
    .wdata   (sram_wdata[2][63:0]),
    .rdata   (sram_rdata[2][63:0])
  );

  pgv_sram_256x64 u_stats_p2_hi (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[2]),
    .wdata   (sram_wdata[2][127:64]),
    .rdata   (sram_rdata[2][127:64])
  );

  pgv_stats u_stats3 (
    .core_clk      (core_clk),
    .core_rst_n    (top_core_rst_n),
    .scan_en       (scan_en),
    .request_valid (bank_request_valid[3]),
    .request_ready (bank_request_ready[3]),
    .request_read  (bank_request_read[3]),
    .request_clear (bank_request_clear[3]),
    .request_conn  (bank_request_conn[3]),
    .request_new   (bank_request_new[3]),
    .request_retx  (bank_request_retx[3]),
    .request_flags (bank_request_flags[3]),
    .read_valid    (bank_read_valid[3]),
    .read_data     (bank_read_data[3]),
    .cleared       (bank_cleared[3]),
    .sram_ce       (sram_ce[3]),
    .sram_we       (sram_we[3]),
    .sram_addr     (sram_addr[3]),
    .sram_wdata    (sram_wdata[3]),
    .sram_rdata    (sram_rdata[3])
  );

  pgv_sram_256x64 u_stats_p3_lo (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[3]),
    .we      (sram_we[3]),
    .addr    (sram_addr[3]),
    .wdata   (sram_wdata[3][63:0]),
    .rdata   (sram_rdata[3][63:0])
  );

  pgv_sram_256x64 u_stats_p3_hi (
    .clk     (core_clk),
    .scan_en (scan_en),
    .ce      (sram_ce[3]),
    .we      (sram_we[3]),
    .addr    (sram_addr[3]),
    .wdata   (sram_wdata[3][127:64]),
    .rdata   (sram_rdata[3][127:64])
  );

  // Partitions, west to east
  pgv_port u_port0 (
    .core_clk     (core_clk),
    .core_rst_n   (port_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_p0_in),
    .scan_out     (scan_p0_out),
    .rx_valid     (rx_p0_valid),
    .rx_ready     (rx_p0_ready),
    .rx_data      (rx_p0_data),
    .rx_first     (rx_p0_first),
    .rx_last      (rx_p0_last),
    .rx_error     (rx_p0_error),
    .rx_conn      (rx_p0_conn),
    .rx_seq       (rx_p0_seq),
    .rx_len       (rx_p0_len),
    .txd_valid    (txd_p0_valid),
    .txd_ready    (txd_p0_ready),
    .txd_conn     (txd_p0_conn),
    .txd_seq      (txd_p0_seq),
    .txd_len      (txd_p0_len),
    .txp_valid    (txp_p0_valid),
    .txp_ready    (txp_p0_ready),
    .txp_data     (txp_p0_data),
    .txp_keep     (txp_p0_keep),
    .txp_first    (txp_p0_first),
    .txp_last     (txp_p0_last),
    .txp_csum     (txp_p0_csum),
    .vrd_valid    (vrd_p0_valid),
    .vrd_ready    (vrd_p0_ready),
    .vrd_conn     (vrd_p0_conn),
    .vrd_seq      (vrd_p0_seq),
    .vrd_len      (vrd_p0_len),
    .vrd_new      (vrd_p0_new),
    .vrd_retx     (vrd_p0_retx),
    .vrd_status   (vrd_p0_status),
    .vrd_mismatch (vrd_p0_mismatch),
    .vrd_offset   (vrd_p0_offset),
    .vrd_csum     (vrd_p0_csum),
    .cfg_valid    (cfg_valid[0]),
    .cfg_ready    (cfg_ready[0]),
    .cfg_op       (cfg_op[0]),
    .cfg_conn     (cfg_conn[0]),
    .cfg_data     (cfg_data[0]),
    .stat_valid   (stat_valid[0]),
    .stat_ready   (stat_ready[0]),
    .stat_conn    (stat_conn[0]),
    .stat_new     (stat_new[0]),
    .stat_retx    (stat_retx[0]),
    .stat_flags   (stat_flags[0])
  );

  pgv_port u_port1 (
    .core_clk     (core_clk),
    .core_rst_n   (port_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_p1_in),
    .scan_out     (scan_p1_out),
    .rx_valid     (rx_p1_valid),
    .rx_ready     (rx_p1_ready),
    .rx_data      (rx_p1_data),
    .rx_first     (rx_p1_first),
    .rx_last      (rx_p1_last),
    .rx_error     (rx_p1_error),
    .rx_conn      (rx_p1_conn),
    .rx_seq       (rx_p1_seq),
    .rx_len       (rx_p1_len),
    .txd_valid    (txd_p1_valid),
    .txd_ready    (txd_p1_ready),
    .txd_conn     (txd_p1_conn),
    .txd_seq      (txd_p1_seq),
    .txd_len      (txd_p1_len),
    .txp_valid    (txp_p1_valid),
    .txp_ready    (txp_p1_ready),
    .txp_data     (txp_p1_data),
    .txp_keep     (txp_p1_keep),
    .txp_first    (txp_p1_first),
    .txp_last     (txp_p1_last),
    .txp_csum     (txp_p1_csum),
    .vrd_valid    (vrd_p1_valid),
    .vrd_ready    (vrd_p1_ready),
    .vrd_conn     (vrd_p1_conn),
    .vrd_seq      (vrd_p1_seq),
    .vrd_len      (vrd_p1_len),
    .vrd_new      (vrd_p1_new),
    .vrd_retx     (vrd_p1_retx),
    .vrd_status   (vrd_p1_status),
    .vrd_mismatch (vrd_p1_mismatch),
    .vrd_offset   (vrd_p1_offset),
    .vrd_csum     (vrd_p1_csum),
    .cfg_valid    (cfg_valid[1]),
    .cfg_ready    (cfg_ready[1]),
    .cfg_op       (cfg_op[1]),
    .cfg_conn     (cfg_conn[1]),
    .cfg_data     (cfg_data[1]),
    .stat_valid   (stat_valid[1]),
    .stat_ready   (stat_ready[1]),
    .stat_conn    (stat_conn[1]),
    .stat_new     (stat_new[1]),
    .stat_retx    (stat_retx[1]),
    .stat_flags   (stat_flags[1])
  );

  pgv_port u_port2 (
    .core_clk     (core_clk),
    .core_rst_n   (port_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_p2_in),
    .scan_out     (scan_p2_out),
    .rx_valid     (rx_p2_valid),
    .rx_ready     (rx_p2_ready),
    .rx_data      (rx_p2_data),
    .rx_first     (rx_p2_first),
    .rx_last      (rx_p2_last),
    .rx_error     (rx_p2_error),
    .rx_conn      (rx_p2_conn),
    .rx_seq       (rx_p2_seq),
    .rx_len       (rx_p2_len),
    .txd_valid    (txd_p2_valid),
    .txd_ready    (txd_p2_ready),
    .txd_conn     (txd_p2_conn),
    .txd_seq      (txd_p2_seq),
    .txd_len      (txd_p2_len),
    .txp_valid    (txp_p2_valid),
    .txp_ready    (txp_p2_ready),
    .txp_data     (txp_p2_data),
    .txp_keep     (txp_p2_keep),
    .txp_first    (txp_p2_first),
    .txp_last     (txp_p2_last),
    .txp_csum     (txp_p2_csum),
    .vrd_valid    (vrd_p2_valid),
    .vrd_ready    (vrd_p2_ready),
    .vrd_conn     (vrd_p2_conn),
    .vrd_seq      (vrd_p2_seq),
    .vrd_len      (vrd_p2_len),
    .vrd_new      (vrd_p2_new),
    .vrd_retx     (vrd_p2_retx),
    .vrd_status   (vrd_p2_status),
    .vrd_mismatch (vrd_p2_mismatch),
    .vrd_offset   (vrd_p2_offset),
    .vrd_csum     (vrd_p2_csum),
    .cfg_valid    (cfg_valid[2]),
    .cfg_ready    (cfg_ready[2]),
    .cfg_op       (cfg_op[2]),
    .cfg_conn     (cfg_conn[2]),
    .cfg_data     (cfg_data[2]),
    .stat_valid   (stat_valid[2]),
    .stat_ready   (stat_ready[2]),
    .stat_conn    (stat_conn[2]),
    .stat_new     (stat_new[2]),
    .stat_retx    (stat_retx[2]),
    .stat_flags   (stat_flags[2])
  );

  pgv_port u_port3 (
    .core_clk     (core_clk),
    .core_rst_n   (port_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_p3_in),
    .scan_out     (scan_p3_out),
    .rx_valid     (rx_p3_valid),
    .rx_ready     (rx_p3_ready),
    .rx_data      (rx_p3_data),
    .rx_first     (rx_p3_first),
    .rx_last      (rx_p3_last),
    .rx_error     (rx_p3_error),
    .rx_conn      (rx_p3_conn),
    .rx_seq       (rx_p3_seq),
    .rx_len       (rx_p3_len),
    .txd_valid    (txd_p3_valid),
    .txd_ready    (txd_p3_ready),
    .txd_conn     (txd_p3_conn),
    .txd_seq      (txd_p3_seq),
    .txd_len      (txd_p3_len),
    .txp_valid    (txp_p3_valid),
    .txp_ready    (txp_p3_ready),
    .txp_data     (txp_p3_data),
    .txp_keep     (txp_p3_keep),
    .txp_first    (txp_p3_first),
    .txp_last     (txp_p3_last),
    .txp_csum     (txp_p3_csum),
    .vrd_valid    (vrd_p3_valid),
    .vrd_ready    (vrd_p3_ready),
    .vrd_conn     (vrd_p3_conn),
    .vrd_seq      (vrd_p3_seq),
    .vrd_len      (vrd_p3_len),
    .vrd_new      (vrd_p3_new),
    .vrd_retx     (vrd_p3_retx),
    .vrd_status   (vrd_p3_status),
    .vrd_mismatch (vrd_p3_mismatch),
    .vrd_offset   (vrd_p3_offset),
    .vrd_csum     (vrd_p3_csum),
    .cfg_valid    (cfg_valid[3]),
    .cfg_ready    (cfg_ready[3]),
    .cfg_op       (cfg_op[3]),
    .cfg_conn     (cfg_conn[3]),
    .cfg_data     (cfg_data[3]),
    .stat_valid   (stat_valid[3]),
    .stat_ready   (stat_ready[3]),
    .stat_conn    (stat_conn[3]),
    .stat_new     (stat_new[3]),
    .stat_retx    (stat_retx[3]),
    .stat_flags   (stat_flags[3])
  );

endmodule
