// Window tracker stand-in for partition tests

module pgv_window #(
  parameter int CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_conn,
  input  logic [31:0]  alloc_seq,
  input  logic [15:0]  alloc_len,
  input  logic [127:0] window_rdata,
  input  logic         last_valid,
  input  logic         last_rx_error,
  input  logic         last_length_error,
  input  logic         done_valid,
  input  logic         done_mismatch,
  input  logic [15:0]  done_offset,
  input  logic [15:0]  done_csum,
  output logic         ctx_available,
  output logic         wb_valid,
  output logic [7:0]   wb_conn,
  output logic [127:0] wb_data,
  input  logic         wb_taken,
  input  logic         cfgw_valid,
  input  logic [7:0]   cfgw_conn,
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
  output logic         stat_valid,
  input  logic         stat_ready,
  output logic [7:0]   stat_conn,
  output logic [15:0]  stat_new,
  output logic [15:0]  stat_retx,
  output logic [3:0]   stat_flags
);

  // Count every byte as new and keep no window state
  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
  } segment_t;

  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] fresh;
    logic [2:0]  status;
    logic        mismatch;
    logic [15:0] offset;
    logic [15:0] csum;
  } verdict_t;

  segment_t segments [$];
  logic [1:0] dead [$];
  verdict_t verdicts [$];
  verdict_t records [$];
  int       in_flight;

  assign wb_valid = 1'b0;
  assign wb_conn = '0;
  assign wb_data = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      segments.delete();
      dead.delete();
      verdicts.delete();
      records.delete();
      in_flight <= 0;
      ctx_available <= 1'b0;
    end else begin
      int count;
      count = in_flight;
      if (alloc_valid) begin
        segments.push_back('{conn: alloc_conn, seq: alloc_seq, len: alloc_len});
        count++;
      end
      if (last_valid) begin
        dead.push_back({last_length_error, last_rx_error});
      end
      if (done_valid) begin
        segment_t segment;
        logic [1:0] flags;
        verdict_t verdict;
        segment = segments.pop_front();
        flags = dead.pop_front();
        verdict.conn = segment.conn;
        verdict.seq = segment.seq;
        verdict.len = segment.len;
        verdict.status = {1'b0, flags};
        verdict.fresh = (flags != 0) ? 16'h0 : segment.len;
        verdict.mismatch = (flags != 0) ? 1'b0 : done_mismatch;
        verdict.offset = (flags != 0) ? 16'h0 : done_offset;
        verdict.csum = (flags != 0) ? 16'h0 : done_csum;
        verdicts.push_back(verdict);
        records.push_back(verdict);
      end
      if (stat_valid && stat_ready) begin
        void'(records.pop_front());
      end
      if (vrd_valid && vrd_ready) begin
        void'(verdicts.pop_front());
        count--;
      end
      in_flight <= count;
      ctx_available <= count <= CONTEXTS - 2;
    end
  end

  assign vrd_valid = verdicts.size() != 0;
  assign vrd_conn = vrd_valid ? verdicts[0].conn : '0;
  assign vrd_seq = vrd_valid ? verdicts[0].seq : '0;
  assign vrd_len = vrd_valid ? verdicts[0].len : '0;
  assign vrd_new = vrd_valid ? verdicts[0].fresh : '0;
  assign vrd_retx = '0;
  assign vrd_status = vrd_valid ? verdicts[0].status : '0;
  assign vrd_mismatch = vrd_valid ? verdicts[0].mismatch : '0;
  assign vrd_offset = vrd_valid ? verdicts[0].offset : '0;
  assign vrd_csum = vrd_valid ? verdicts[0].csum : '0;

  // Send a record with every verdict
  assign stat_valid = records.size() != 0;
  assign stat_conn = stat_valid ? records[0].conn : '0;
  assign stat_new = stat_valid ? records[0].fresh : '0;
  assign stat_retx = '0;
  assign stat_flags = stat_valid ? {1'b0, records[0].status[1:0], records[0].mismatch} : '0;

endmodule
