// Top integration testbench with the partitions

`timescale 1ps/1ps

module tb_ecru_pgv;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic           rx_p0_valid;
  logic           rx_p0_ready;
  logic [127:0]   rx_p0_data;
  logic           rx_p0_first;
  logic           rx_p0_last;
  logic           rx_p0_error;
  logic [7:0]     rx_p0_conn;
  logic [31:0]    rx_p0_seq;
  logic [15:0]    rx_p0_len;
  logic           txd_p0_valid;
  logic           txd_p0_ready;
  logic [7:0]     txd_p0_conn;
  logic [31:0]    txd_p0_seq;
  logic [15:0]    txd_p0_len;
  logic           txp_p0_valid;
  logic           txp_p0_ready;
  logic [127:0]   txp_p0_data;
  logic [15:0]    txp_p0_keep;
  logic           txp_p0_first;
  logic           txp_p0_last;
  logic [15:0]    txp_p0_csum;
  logic           vrd_p0_valid;
  logic           vrd_p0_ready;
  logic [7:0]     vrd_p0_conn;
  logic [31:0]    vrd_p0_seq;
  logic [15:0]    vrd_p0_len;
  logic [15:0]    vrd_p0_new;
  logic [15:0]    vrd_p0_retx;
  logic [2:0]     vrd_p0_status;
  logic           vrd_p0_mismatch;
  logic [15:0]    vrd_p0_offset;
  logic [15:0]    vrd_p0_csum;
  logic [15:0]    scan_p0_in;
  logic [15:0]    scan_p0_out;
  logic           rx_p1_valid;
  logic           rx_p1_ready;
  logic [127:0]   rx_p1_data;
  logic           rx_p1_first;
  logic           rx_p1_last;
  logic           rx_p1_error;
  logic [7:0]     rx_p1_conn;
  logic [31:0]    rx_p1_seq;
  logic [15:0]    rx_p1_len;
  logic           txd_p1_valid;
  logic           txd_p1_ready;
  logic [7:0]     txd_p1_conn;
  logic [31:0]    txd_p1_seq;
  logic [15:0]    txd_p1_len;
  logic           txp_p1_valid;
  logic           txp_p1_ready;
  logic [127:0]   txp_p1_data;
  logic [15:0]    txp_p1_keep;
  logic           txp_p1_first;
  logic           txp_p1_last;
  logic [15:0]    txp_p1_csum;
  logic           vrd_p1_valid;
  logic           vrd_p1_ready;
  logic [7:0]     vrd_p1_conn;
  logic [31:0]    vrd_p1_seq;
  logic [15:0]    vrd_p1_len;
  logic [15:0]    vrd_p1_new;
  logic [15:0]    vrd_p1_retx;
  logic [2:0]     vrd_p1_status;
  logic           vrd_p1_mismatch;
  logic [15:0]    vrd_p1_offset;
  logic [15:0]    vrd_p1_csum;
  logic [15:0]    scan_p1_in;
  logic [15:0]    scan_p1_out;
  logic           rx_p2_valid;
  logic           rx_p2_ready;
  logic [127:0]   rx_p2_data;
  logic           rx_p2_first;
  logic           rx_p2_last;
  logic           rx_p2_error;
  logic [7:0]     rx_p2_conn;
  logic [31:0]    rx_p2_seq;
  logic [15:0]    rx_p2_len;
  logic           txd_p2_valid;
  logic           txd_p2_ready;
  logic [7:0]     txd_p2_conn;
  logic [31:0]    txd_p2_seq;
  logic [15:0]    txd_p2_len;
  logic           txp_p2_valid;
  logic           txp_p2_ready;
  logic [127:0]   txp_p2_data;
  logic [15:0]    txp_p2_keep;
  logic           txp_p2_first;
  logic           txp_p2_last;
  logic [15:0]    txp_p2_csum;
  logic           vrd_p2_valid;
  logic           vrd_p2_ready;
  logic [7:0]     vrd_p2_conn;
  logic [31:0]    vrd_p2_seq;
  logic [15:0]    vrd_p2_len;
  logic [15:0]    vrd_p2_new;
  logic [15:0]    vrd_p2_retx;
  logic [2:0]     vrd_p2_status;
  logic           vrd_p2_mismatch;
  logic [15:0]    vrd_p2_offset;
  logic [15:0]    vrd_p2_csum;
  logic [15:0]    scan_p2_in;
  logic [15:0]    scan_p2_out;
  logic           rx_p3_valid;
  logic           rx_p3_ready;
  logic [127:0]   rx_p3_data;
  logic           rx_p3_first;
  logic           rx_p3_last;
  logic           rx_p3_error;
  logic [7:0]     rx_p3_conn;
  logic [31:0]    rx_p3_seq;
  logic [15:0]    rx_p3_len;
  logic           txd_p3_valid;
  logic           txd_p3_ready;
  logic [7:0]     txd_p3_conn;
  logic [31:0]    txd_p3_seq;
  logic [15:0]    txd_p3_len;
  logic           txp_p3_valid;
  logic           txp_p3_ready;
  logic [127:0]   txp_p3_data;
  logic [15:0]    txp_p3_keep;
  logic           txp_p3_first;
  logic           txp_p3_last;
  logic [15:0]    txp_p3_csum;
  logic           vrd_p3_valid;
  logic           vrd_p3_ready;
  logic [7:0]     vrd_p3_conn;
  logic [31:0]    vrd_p3_seq;
  logic [15:0]    vrd_p3_len;
  logic [15:0]    vrd_p3_new;
  logic [15:0]    vrd_p3_retx;
  logic [2:0]     vrd_p3_status;
  logic           vrd_p3_mismatch;
  logic [15:0]    vrd_p3_offset;
  logic [15:0]    vrd_p3_csum;
  logic [15:0]    scan_p3_in;
  logic [15:0]    scan_p3_out;

  ecru_pgv dut (.*);

  assign ahb_hready = ahb_hreadyout;

  initial begin
    core_clk = 1'b0;
    #($urandom_range(940, 1));
    forever begin
      #470 core_clk = 1'b1;
      #471 core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #($urandom_range(1999, 1));
    forever begin
      #1000 fabric_clk = 1'b1;
      #1000 fabric_clk = 1'b0;
    end
  end

  int errors;
  int checks_before;
  int passed;
  int failed;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

  task automatic score(input string name);
    if (errors == checks_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    checks_before = errors;
  endtask

  // One AHB transfer at a time: address phase, then data phase until hreadyout
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waits;
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 100000) begin
      @(posedge fabric_clk);
      #1;
      waits++;
    end
    error = (ahb_hresp === 1'b1);
    read_data = ahb_hrdata;
    @(posedge fabric_clk);
    #1;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write of %h answered ERROR", address));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
  endtask

  task automatic read_counter(input int port, input int conn, output logic [127:0] value);
    ahb_read(16'h8000 + 16'(port * 16'h1000) + 16'(conn * 16), value[31:0]);
    ahb_read(16'h8004 + 16'(port * 16'h1000) + 16'(conn * 16), value[63:32]);
    ahb_read(16'h8008 + 16'(port * 16'h1000) + 16'(conn * 16), value[95:64]);
    ahb_read(16'h800c + 16'(port * 16'h1000) + 16'(conn * 16), value[127:96]);
  endtask

  // Port stimulus through hierarchical-free vectors
  logic [3:0]        rx_valid;
  logic [3:0]        rx_ready;
  logic [3:0]        vrd_valid;
  logic [3:0][7:0]   vrd_conn;
  logic [3:0][15:0]  vrd_new;
  logic [3:0][15:0]  vrd_retx;
  logic [3:0][2:0]   vrd_status;
  logic [3:0]        vrd_mismatch;
  logic [3:0]        txd_valid;
  logic [3:0]        txd_ready;
  logic [3:0]        txp_valid;
  logic [3:0]        txp_last;
  assign rx_p0_valid = rx_valid[0];
  assign rx_ready[0] = rx_p0_ready;
  assign vrd_valid[0] = vrd_p0_valid;
  assign vrd_conn[0] = vrd_p0_conn;
  assign vrd_new[0] = vrd_p0_new;
  assign vrd_retx[0] = vrd_p0_retx;
  assign vrd_status[0] = vrd_p0_status;
  assign vrd_mismatch[0] = vrd_p0_mismatch;
  assign txd_p0_valid = txd_valid[0];
  assign txd_ready[0] = txd_p0_ready;
  assign txp_valid[0] = txp_p0_valid;
  assign txp_last[0] = txp_p0_last;

  assign rx_p1_valid = rx_valid[1];
  assign rx_ready[1] = rx_p1_ready;
  assign vrd_valid[1] = vrd_p1_valid;
  assign vrd_conn[1] = vrd_p1_conn;
  assign vrd_new[1] = vrd_p1_new;
  assign vrd_retx[1] = vrd_p1_retx;
  assign vrd_status[1] = vrd_p1_status;
  assign vrd_mismatch[1] = vrd_p1_mismatch;
  assign txd_p1_valid = txd_valid[1];
  assign txd_ready[1] = txd_p1_ready;
  assign txp_valid[1] = txp_p1_valid;
  assign txp_last[1] = txp_p1_last;

  assign rx_p2_valid = rx_valid[2];
  assign rx_ready[2] = rx_p2_ready;
  assign vrd_valid[2] = vrd_p2_valid;
  assign vrd_conn[2] = vrd_p2_conn;
  assign vrd_new[2] = vrd_p2_new;
  assign vrd_retx[2] = vrd_p2_retx;
  assign vrd_status[2] = vrd_p2_status;
  assign vrd_mismatch[2] = vrd_p2_mismatch;
  assign txd_p2_valid = txd_valid[2];
  assign txd_ready[2] = txd_p2_ready;
  assign txp_valid[2] = txp_p2_valid;
  assign txp_last[2] = txp_p2_last;

  assign rx_p3_valid = rx_valid[3];
  assign rx_ready[3] = rx_p3_ready;
  assign vrd_valid[3] = vrd_p3_valid;
  assign vrd_conn[3] = vrd_p3_conn;
  assign vrd_new[3] = vrd_p3_new;
  assign vrd_retx[3] = vrd_p3_retx;
  assign vrd_status[3] = vrd_p3_status;
  assign vrd_mismatch[3] = vrd_p3_mismatch;
  assign txd_p3_valid = txd_valid[3];
  assign txd_ready[3] = txd_p3_ready;
  assign txp_valid[3] = txp_p3_valid;
  assign txp_last[3] = txp_p3_last;

  // Verdicts as they leave
  int          verdict_count [4];
  logic [15:0] verdict_new [4];
  logic [15:0] verdict_retx [4];
  logic        verdict_mismatch [4];
  logic [2:0]  verdict_status [4];
  int          tx_last_count [4];

  always @(posedge core_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (vrd_valid[port] === 1'b1) begin
        verdict_count[port]++;
        verdict_new[port] = vrd_new[port];
        verdict_retx[port] = vrd_retx[port];
        verdict_mismatch[port] = vrd_mismatch[port];
        verdict_status[port] = vrd_status[port];
      end
      if (txp_valid[port] === 1'b1 && txp_last[port] === 1'b1) begin
        tx_last_count[port]++;
      end
    end
  end

  // Send one single-beat segment on a port
  task automatic send_segment(input int port);
    @(negedge core_clk);
    rx_valid[port] = 1'b1;
    do begin
      @(posedge core_clk);
    end while (rx_ready[port] !== 1'b1);
    @(negedge core_clk);
    rx_valid[port] = 1'b0;
  endtask

  task automatic send_descriptor(input int port);
    @(negedge core_clk);
    txd_valid[port] = 1'b1;
    do begin
      @(posedge core_clk);
    end while (txd_ready[port] !== 1'b1);
    @(negedge core_clk);
    txd_valid[port] = 1'b0;
  endtask

  task automatic check_counter(input int port, input logic [47:0] fresh, input logic [31:0] retx,
                               input logic [23:0] segments, input logic [7:0] mismatches);
    logic [127:0] value;
    read_counter(port, 5 + port, value);
    if (value[47:0] !== fresh || value[79:48] !== retx || value[103:80] !== segments
        || value[111:104] !== mismatches || value[127:112] !== 16'h0) begin
      fail($sformatf("port %0d counter %h: expected new %0d retx %0d segments %0d mismatches %0d", port, value,
                     fresh, retx, segments, mismatches));
    end
  endtask

  initial begin
    logic [31:0] word;
    int          polls;
    int          mismatches [4];
    errors = 0;
    checks_before = 0;
    passed = 0;
    failed = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = '0;
    txd_valid = '0;
    for (int port = 0; port < 4; port++) begin
      verdict_count[port] = 0;
      tx_last_count[port] = 0;
    end
    rx_p0_data = '0;
    rx_p0_first = 1'b1;
    rx_p0_last = 1'b1;
    rx_p0_error = 1'b0;
    rx_p0_conn = 8'd5;
    rx_p0_seq = 32'd1000;
    rx_p0_len = 16'd16;
    txd_p0_conn = 8'd5;
    txd_p0_seq = 32'd0;
    txd_p0_len = 16'd40;
    txp_p0_ready = 1'b1;
    vrd_p0_ready = 1'b1;
    scan_p0_in = '0;
    rx_p1_data = '0;
    rx_p1_first = 1'b1;
    rx_p1_last = 1'b1;
    rx_p1_error = 1'b0;
    rx_p1_conn = 8'd6;
    rx_p1_seq = 32'd1000;
    rx_p1_len = 16'd16;
    txd_p1_conn = 8'd6;
    txd_p1_seq = 32'd0;
    txd_p1_len = 16'd40;
    txp_p1_ready = 1'b1;
    vrd_p1_ready = 1'b1;
    scan_p1_in = '0;
    rx_p2_data = '0;
    rx_p2_first = 1'b1;
    rx_p2_last = 1'b1;
    rx_p2_error = 1'b0;
    rx_p2_conn = 8'd7;
    rx_p2_seq = 32'd1000;
    rx_p2_len = 16'd16;
    txd_p2_conn = 8'd7;
    txd_p2_seq = 32'd0;
    txd_p2_len = 16'd40;
    txp_p2_ready = 1'b1;
    vrd_p2_ready = 1'b1;
    scan_p2_in = '0;
    rx_p3_data = '0;
    rx_p3_first = 1'b1;
    rx_p3_last = 1'b1;
    rx_p3_error = 1'b0;
    rx_p3_conn = 8'd8;
    rx_p3_seq = 32'd1000;
    rx_p3_len = 16'd16;
    txd_p3_conn = 8'd8;
    txd_p3_seq = 32'd0;
    txd_p3_len = 16'd40;
    txp_p3_ready = 1'b1;
    vrd_p3_ready = 1'b1;
    scan_p3_in = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #40000;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // Memories clear, then the core side reports ready
    polls = 0;
    do begin
      ahb_read(16'h0004, word);
      polls++;
    end while (word[0] !== 1'b1 && polls < 1000);
    if (word[0] !== 1'b1) begin
      fail("core_ready never rose");
    end
    ahb_read(16'h0000, word);
    if (word !== 32'h5047_5631) begin
      fail($sformatf("ID reads %h", word));
    end
    score("reset, clearing and core_ready with the partitions");

    // Window edges through the configuration path, then one new segment per port
    for (int port = 0; port < 4; port++) begin
      ahb_write(16'h4000 + 16'(port * 16'h0400) + 16'((5 + port) * 4), 32'd1000);
    end
    repeat (100) @(posedge core_clk);
    fork
      send_segment(0);
      send_segment(1);
      send_segment(2);
      send_segment(3);
    join
    repeat (100) @(posedge core_clk);
    for (int port = 0; port < 4; port++) begin
      if (verdict_count[port] != 1 || verdict_new[port] !== 16'd16 || verdict_status[port] !== 3'd0) begin
        fail($sformatf("port %0d: %0d verdicts, new %0d, status %0d", port, verdict_count[port], verdict_new[port],
                       verdict_status[port]));
      end
      mismatches[port] = verdict_mismatch[port];
      check_counter(port, 48'd16, 32'd0, 24'd1, 8'(mismatches[port]));
    end
    score("window writes reach every partition, and each verdict is counted in its own bank");

    // The same segment again is retransmitted
    fork
      send_segment(0);
      send_segment(1);
      send_segment(2);
      send_segment(3);
    join
    repeat (100) @(posedge core_clk);
    for (int port = 0; port < 4; port++) begin
      if (verdict_count[port] != 2 || verdict_retx[port] !== 16'd16) begin
        fail($sformatf("port %0d: %0d verdicts, retransmitted %0d", port, verdict_count[port], verdict_retx[port]));
      end
      mismatches[port] += verdict_mismatch[port];
      check_counter(port, 48'd16, 32'd16, 24'd2, 8'(mismatches[port]));
    end
    score("retransmitted bytes counted");

    // Seeds through the configuration path, then a descriptor per port
    for (int port = 0; port < 4; port++) begin
      ahb_write(16'h2000 + 16'(port * 16'h0800) + 16'((5 + port) * 8), 32'h89ab_cdef);
      ahb_write(16'h2004 + 16'(port * 16'h0800) + 16'((5 + port) * 8), 32'h0123_4567);
    end
    repeat (100) @(posedge core_clk);
    fork
      send_descriptor(0);
      send_descriptor(1);
      send_descriptor(2);
      send_descriptor(3);
    join
    repeat (60) @(posedge core_clk);
    for (int port = 0; port < 4; port++) begin
      if (tx_last_count[port] != 1) begin
        fail($sformatf("port %0d: %0d payload ends for one descriptor", port, tx_last_count[port]));
      end
    end
    score("seed writes and TX descriptors on every partition");

    $display("DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
