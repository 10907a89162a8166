// Partition stand-in for the top's testbenches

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

  localparam int LOG_SIZE = 4096;

  // The testbench reads the log and fills the plan through hierarchical names
  int          cfg_count;
  logic [1:0]  cfg_log_op [LOG_SIZE];
  logic [7:0]  cfg_log_conn [LOG_SIZE];
  logic [63:0] cfg_log_data [LOG_SIZE];
  int          plan_count;
  int          sent_count;
  logic [7:0]  plan_conn [LOG_SIZE];
  logic [15:0] plan_new [LOG_SIZE];
  logic [15:0] plan_retx [LOG_SIZE];
  logic [3:0]  plan_flags [LOG_SIZE];
  int          clear_count;
  logic [7:0]  ready_pattern;
  bit          reset_seen;

  initial begin
    cfg_count = 0;
    plan_count = 0;
    sent_count = 0;
    clear_count = 0;
    ready_pattern = 8'b1011_0111;
    reset_seen = 1'b0;
  end

  assign scan_out = '0;
  assign rx_ready = 1'b0;
  assign txd_ready = 1'b0;
  assign txp_valid = 1'b0;
  assign txp_data = '0;
  assign txp_keep = '0;
  assign txp_first = 1'b0;
  assign txp_last = 1'b0;
  assign txp_csum = '0;
  assign vrd_valid = 1'b0;
  assign vrd_conn = '0;
  assign vrd_seq = '0;
  assign vrd_len = '0;
  assign vrd_new = '0;
  assign vrd_retx = '0;
  assign vrd_status = '0;
  assign vrd_mismatch = 1'b0;
  assign vrd_offset = '0;
  assign vrd_csum = '0;

  // Memories clear for 256 cycles after reset, then configuration requests are taken on a fixed pattern
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      clear_count <= 0;
      cfg_ready <= 1'b0;
      stat_valid <= 1'b0;
      sent_count <= plan_count;
      reset_seen <= 1'b1;
    end else begin
      if (cfg_valid === 1'b1 && cfg_ready === 1'b1) begin
        cfg_log_op[cfg_count] <= cfg_op;
        cfg_log_conn[cfg_count] <= cfg_conn;
        cfg_log_data[cfg_count] <= cfg_data;
        cfg_count <= cfg_count + 1;
      end
      if (clear_count < 256) begin
        clear_count <= clear_count + 1;
        cfg_ready <= 1'b0;
      end else begin
        ready_pattern <= {ready_pattern[6:0], ready_pattern[7]};
        cfg_ready <= ready_pattern[0];
      end
      if (stat_valid === 1'b1 && stat_ready === 1'b1) begin
        sent_count <= sent_count + 1;
        stat_valid <= (sent_count + 1 < plan_count) && reset_seen;
      end else begin
        stat_valid <= (sent_count < plan_count) && reset_seen;
      end
    end
  end

  always_comb begin
    stat_conn = plan_conn[sent_count % LOG_SIZE];
    stat_new = plan_new[sent_count % LOG_SIZE];
    stat_retx = plan_retx[sent_count % LOG_SIZE];
    stat_flags = plan_flags[sent_count % LOG_SIZE];
  end

endmodule
