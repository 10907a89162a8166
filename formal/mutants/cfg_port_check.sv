// Partition configuration port check

module pgv_cfg_port_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_valid,
  input  logic       cfg_ready,
  input  logic [1:0] cfg_op,
  input  logic       rx_valid,
  input  logic       rx_ready,
  input  logic       rx_first,
  input  logic       txd_valid,
  input  logic       txd_ready
);

  localparam int CLEAR_CYCLES = 256;

  bit armed = 0;
  int clear_left = 0;
  bit first_taken = 0;
  bit descriptor_taken = 0;
  bit ready_due = 0;
  int offers = 0;
  int judged = 0;
  int errors = 0;
  bit offered;
  bit rx_slot_free;
  bit tx_slot_free;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (armed && cfg_ready !== 1'b0) begin
        errors++;
        $error("%m: cfg_ready %b in reset", cfg_ready);
      end
      armed = 1;
      clear_left = CLEAR_CYCLES;
      first_taken = 0;
      descriptor_taken = 0;
      ready_due = 0;
    end else if (armed) begin
      // Take a request only while it is offered, and only after the clearing
      if (cfg_ready === 1'b1 && (cfg_valid !== 1'b1 || clear_left > 0)) begin
        errors++;
        $error("%m: cfg_ready high with cfg_valid %b and %0d clearing cycles left", cfg_valid, clear_left);
      end

      // Take it in the cycle after a cycle in which every write found its slot free
      if (ready_due && cfg_ready !== 1'b1) begin
        errors++;
        $error("%m: cfg_ready %b in the cycle after a write of op %0d was offered with its macro slots free", cfg_ready, cfg_op);
      end

      offered = cfg_valid === 1'b1 && cfg_ready !== 1'b1 && clear_left == 0;
      if (clear_left > 0) clear_left--;

      // A first beat taken in the cycle before reads the RX seed copy and the window macros now, and a descriptor
      // taken then reads the TX seed copy now. Otherwise the slot is free for a write.
      rx_slot_free = !first_taken;
      tx_slot_free = !descriptor_taken;
      ready_due = 0;
      if (offered) begin
        offers++;
        if (cfg_op === 2'd0) ready_due = rx_slot_free && tx_slot_free;
        if (cfg_op === 2'd1) ready_due = rx_slot_free;
        if (ready_due) judged++;
      end

      first_taken = rx_valid === 1'b1 && rx_ready === 1'b1 && rx_first === 1'b1;
      descriptor_taken = txd_valid === 1'b1 && txd_ready === 1'b1;
    end
  end

  final $display("%m: %0d offered cycles, %0d with every slot free, %0d wrong cfg_ready cycles", offers, judged, errors);

endmodule
