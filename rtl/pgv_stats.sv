// Statistics bank, one port

module pgv_stats (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_read,
  input  logic         request_clear,
  input  logic [7:0]   request_conn,
  input  logic [15:0]  request_new,
  input  logic [15:0]  request_retx,
  input  logic [3:0]   request_flags,

  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         cleared,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata
);

  logic         sweeping;
  logic [7:0]   sweep_address;
  logic         read_cycle;

  logic         issue_valid;
  logic         issue_read;
  logic         issue_clear;
  logic [7:0]   issue_conn;
  logic [15:0]  issue_new;
  logic [15:0]  issue_retx;
  logic [3:0]   issue_flags;

  logic         fetch_valid;
  logic         fetch_read;
  logic         fetch_clear;
  logic [7:0]   fetch_conn;
  logic [15:0]  fetch_new;
  logic [15:0]  fetch_retx;
  logic [3:0]   fetch_flags;

  logic         update_valid;
  logic         update_read;
  logic         update_clear;
  logic [7:0]   update_conn;
  logic [15:0]  update_new;
  logic [15:0]  update_retx;
  logic [3:0]   update_flags;

  logic         write_valid;
  logic         issue_clk;
  logic         fetch_clk;
  logic         update_clk;
  logic [7:0]   write_conn;

  logic [127:0] fetched;
  logic         sum_load;
  logic         sum_clk;
  logic         sum_valid;
  logic [7:0]   sum_conn;
  logic [127:0] sum;
  logic         forward;
  logic         forward_next;
  logic [127:0] counter;
  logic [127:0] counter_next;

  // Clearing sweep after reset, then alternate read and write cycles
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= 8'd0;
      cleared <= 1'b0;
      read_cycle <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweeping <= 1'b0;
          cleared <= 1'b1;
        end
      end
      if (cleared) begin
        read_cycle <= ~read_cycle;
      end
    end
  end

  // Take a request at the end of a write cycle, so its read lands in the next read cycle
  assign request_ready = cleared & ~read_cycle;

  // Pipeline control: issue (read cycle), fetch (write cycle), update (read cycle), write (write cycle)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      issue_valid <= request_valid & request_ready;
      fetch_valid <= issue_valid;
      update_valid <= fetch_valid;
      write_valid <= update_valid & (~update_read | update_clear);
      if (sum_load) begin
        sum_valid <= 1'b1;
      end
    end
  end

  // Pipeline data, each stage loaded only behind a valid entry
  pgv_clock_gate u_issue_gate (
    .clk        (core_clk),
    .enable     (request_valid & request_ready),
    .force_open (~core_rst_n),
    .scan_en    (scan_en),
    .gclk       (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_read <= request_read;
    issue_clear <= request_clear;
    issue_conn <= request_conn;
    issue_new <= request_new;
    issue_retx <= request_retx;
    issue_flags <= request_flags;
  end

  pgv_clock_gate u_fetch_gate (
    .clk        (core_clk),
    .enable     (issue_valid),
    .force_open (~core_rst_n),
    .scan_en    (scan_en),
    .gclk       (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_read <= issue_read;
    fetch_clear <= issue_clear;
    fetch_conn <= issue_conn;
    fetch_new <= issue_new;
    fetch_retx <= issue_retx;
    fetch_flags <= issue_flags;
  end

  pgv_clock_gate u_update_gate (
    .clk        (core_clk),
    .enable     (fetch_valid),
    .force_open (~core_rst_n),
    .scan_en    (scan_en),
    .gclk       (update_clk)
  );

  // Choose the forwarded sum a cycle ahead, so the adders start from a registered select
  always_comb begin
    if (sum_load) begin
      forward_next = (update_conn == fetch_conn);
    end else begin
      forward_next = sum_valid & (sum_conn == fetch_conn);
    end
  end

  always_ff @(posedge update_clk) begin
    fetched <= sram_rdata;
    forward <= forward_next;
    update_read <= fetch_read;
    update_clear <= fetch_clear;
    update_conn <= fetch_conn;
    update_new <= fetch_new;
    update_retx <= fetch_retx;
    update_flags <= fetch_flags;
  end

  always_ff @(posedge core_clk) begin
    if (update_valid) begin
      write_conn <= update_conn;
    end
  end

  // Macro port: sweep, else the issue read or the write-back, which never share a cycle
  assign sram_ce = sweeping | issue_valid | write_valid;
  assign sram_we = sweeping | write_valid;

  always_comb begin
    if (sweeping) begin
      sram_addr = sweep_address;
    end else if (write_valid) begin
      sram_addr = write_conn;
    end else begin
      sram_addr = issue_conn;
    end
  end

  assign sram_wdata = sweeping ? 128'h0 : sum;

  // Forward the last sum, which the macro read may not include yet
  assign counter = forward ? sum : fetched;

  // Counter fields
  always_comb begin
    counter_next[47:0] = counter[47:0] + {32'h0, update_new};
    counter_next[79:48] = counter[79:48] + {16'h0, update_retx};
    counter_next[103:80] = counter[103:80] + 24'd1;
    counter_next[111:104] = counter[111:104];
    if (update_flags[0] & (counter[111:104] != 8'hff)) begin
      counter_next[111:104] = counter[111:104] + 8'd1;
    end
    counter_next[119:112] = counter[119:112];
    if ((update_flags[1] | update_flags[2]) & (counter[119:112] != 8'hff)) begin
      counter_next[119:112] = counter[119:112] + 8'd1;
    end
    counter_next[127:120] = counter[127:120];
    if (update_flags[3] & (counter[127:120] != 8'hff)) begin
      counter_next[127:120] = counter[127:120] + 8'd1;
    end
  end

  // Load the sum on a record, and zero on a read-and-clear, which takes the write slot a read leaves empty
  assign sum_load = update_valid & (~update_read | update_clear);

  pgv_clock_gate u_sum_gate (
    .clk        (core_clk),
    .enable     (sum_load),
    .force_open (~core_rst_n),
    .scan_en    (scan_en),
    .gclk       (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= update_clear ? 128'h0 : counter_next;
    sum_conn <= update_conn;
  end

  // Counter read response
  assign read_valid = update_valid & update_read;
  assign read_data = counter;

endmodule
