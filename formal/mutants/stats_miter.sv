// Statistics side against a mutated copy

module stats_miter #(
  parameter int RESET_EDGES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   stat_valid,
  input  logic [31:0]  stat_conn,
  input  logic [63:0]  stat_new,
  input  logic [63:0]  stat_retx,
  input  logic [15:0]  stat_flags,
  input  logic         read_valid,
  input  logic [1:0]   read_port,
  input  logic [7:0]   read_conn,
  input  logic         read_clear,
  input  logic [511:0] sram_rdata
);

  // One reset pipeline for both copies, as the top has it
  logic       top_core_rst_n;
  logic       top_fabric_rst_n;
  logic [3:0] port_rst_n;

  pgv_reset u_reset (
    .core_clk         (core_clk),
    .fabric_clk       (1'b0),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (1'b1),
    .top_core_rst_n   (top_core_rst_n),
    .top_fabric_rst_n (top_fabric_rst_n),
    .port_rst_n       (port_rst_n)
  );

  // Both copies on the same inputs, the macros' read data included
  logic [3:0]   gold_stat_ready;
  logic         gold_read_ready;
  logic         gold_read_response_valid;
  logic [127:0] gold_read_response_data;
  logic [3:0]   gold_bank_cleared;
  logic [3:0]   gold_sram_ce;
  logic [3:0]   gold_sram_we;
  logic [31:0]  gold_sram_addr;
  logic [511:0] gold_sram_wdata;
  logic [1407:0] gold_slice_seen;
  logic [2815:0] gold_entry_seen;
  logic [1643:0] gold_bank_seen;
  logic [15:0]   gold_queue_held;

  logic [3:0]   gate_stat_ready;
  logic         gate_read_ready;
  logic         gate_read_response_valid;
  logic [127:0] gate_read_response_data;
  logic [3:0]   gate_bank_cleared;
  logic [3:0]   gate_sram_ce;
  logic [3:0]   gate_sram_we;
  logic [31:0]  gate_sram_addr;
  logic [511:0] gate_sram_wdata;
  logic [1407:0] gate_slice_seen;
  logic [2815:0] gate_entry_seen;
  logic [1643:0] gate_bank_seen;
  logic [15:0]   gate_queue_held;

  stats_block u_gold (
    .core_clk            (core_clk),
    .core_rst_n          (top_core_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (1'b0),
    .stat_valid          (stat_valid),
    .stat_ready          (gold_stat_ready),
    .stat_conn           (stat_conn),
    .stat_new            (stat_new),
    .stat_retx           (stat_retx),
    .stat_flags          (stat_flags),
    .read_valid          (read_valid),
    .read_ready          (gold_read_ready),
    .read_port           (read_port),
    .read_conn           (read_conn),
    .read_clear          (read_clear),
    .read_response_valid (gold_read_response_valid),
    .read_response_data  (gold_read_response_data),
    .bank_cleared        (gold_bank_cleared),
    .sram_ce             (gold_sram_ce),
    .sram_we             (gold_sram_we),
    .sram_addr           (gold_sram_addr),
    .sram_wdata          (gold_sram_wdata),
    .sram_rdata          (sram_rdata),
    .slice_seen          (gold_slice_seen),
    .entry_seen          (gold_entry_seen),
    .bank_seen           (gold_bank_seen),
    .queue_held          (gold_queue_held)
  );

  stats_block_mutant u_gate (
    .core_clk            (core_clk),
    .core_rst_n          (top_core_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (1'b0),
    .stat_valid          (stat_valid),
    .stat_ready          (gate_stat_ready),
    .stat_conn           (stat_conn),
    .stat_new            (stat_new),
    .stat_retx           (stat_retx),
    .stat_flags          (stat_flags),
    .read_valid          (read_valid),
    .read_ready          (gate_read_ready),
    .read_port           (read_port),
    .read_conn           (read_conn),
    .read_clear          (read_clear),
    .read_response_valid (gate_read_response_valid),
    .read_response_data  (gate_read_response_data),
    .bank_cleared        (gate_bank_cleared),
    .sram_ce             (gate_sram_ce),
    .sram_we             (gate_sram_we),
    .sram_addr           (gate_sram_addr),
    .sram_wdata          (gate_sram_wdata),
    .sram_rdata          (sram_rdata),
    .slice_seen          (gate_slice_seen),
    .entry_seen          (gate_entry_seen),
    .bank_seen           (gate_bank_seen),
    .queue_held          (gate_queue_held)
  );

  // Take each macro's pins as the macro reads them: the address only with ce, the data only with we as well
  logic [551:0] gold_pins;
  logic [551:0] gate_pins;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      gold_pins[138*bank +: 138] = !gold_sram_ce[bank] ? 138'h0 :
                                   {1'b1, gold_sram_we[bank], gold_sram_addr[8*bank +: 8], gold_sram_we[bank] ? gold_sram_wdata[128*bank +: 128] : 128'h0};
      gate_pins[138*bank +: 138] = !gate_sram_ce[bank] ? 138'h0 :
                                   {1'b1, gate_sram_we[bank], gate_sram_addr[8*bank +: 8], gate_sram_we[bank] ? gate_sram_wdata[128*bank +: 128] : 128'h0};
    end
  end

  logic [134:0] gold_out;
  logic [134:0] gate_out;

  assign gold_out = {gold_stat_ready, gold_read_ready, gold_read_response_valid, gold_read_response_data, gold_bank_cleared};
  assign gate_out = {gate_stat_ready, gate_read_ready, gate_read_response_valid, gate_read_response_data, gate_bank_cleared};

`ifdef FORMAL
  logic       started = 1'b0;
  logic       armed = 1'b0;
  logic       core_clk_last = 1'b0;
  logic [3:0] core_low = '0;
  logic       core_rise;

  assign core_rise = started && core_clk && !core_clk_last;

  always @($global_clock) begin
    started <= 1'b1;
    core_clk_last <= core_clk;

    // Start in reset, and toggle the clock at every step
    if (!started) assume (!core_rst_n && !core_clk);
    if (started) assume (core_clk != core_clk_last);

    // Change each input only just after a rising edge
    if (started && !core_rise) begin
      assume (core_rst_n == $past(core_rst_n) && stat_valid == $past(stat_valid) && stat_conn == $past(stat_conn));
      assume (stat_new == $past(stat_new) && stat_retx == $past(stat_retx) && stat_flags == $past(stat_flags));
      assume (read_valid == $past(read_valid) && read_port == $past(read_port) && read_conn == $past(read_conn));
      assume (read_clear == $past(read_clear) && sram_rdata == $past(sram_rdata));
    end

    // Hold the reset pin low for at least RESET_EDGES rising edges whenever it falls
    if (core_rst_n) core_low <= '0;
    else if (core_rise && core_low != 4'hf) core_low <= core_low + 4'd1;
    if (started && core_rst_n && !$past(core_rst_n)) assume ($past(core_low) >= RESET_EDGES);

    // The macros see the same pins in every step, so they return the same data to both copies, which is why one
    // free read data word serves both
    assert (gold_pins == gate_pins);

    // Compare the valid register data of both copies as well, and hold each queue's count to its pointers and flags
    assert (gold_slice_seen == gate_slice_seen && gold_entry_seen == gate_entry_seen && gold_bank_seen == gate_bank_seen);
    assert (&gold_queue_held && &gate_queue_held);

    // Compare the outputs once the reset pin has been released
    if (core_rst_n) armed <= 1'b1;
    if (armed) assert (gold_out == gate_out);
  end
`endif

endmodule
