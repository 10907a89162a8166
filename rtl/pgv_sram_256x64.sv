// SRAM wrapper, 256 x 64

module pgv_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Keep the macro idle during scan shift, so shifting never writes it
  logic macro_ce;
  assign macro_ce = ce & ~scan_en;

  // Clock the macro only in the cycles that read, write or clear it. The macro's timing view charges its clock
  // pin's energy on every edge, enabled or not; its read data register holds while the clock is stopped. In scan
  // shift the gate opens, as every other gate does, and the macro stays idle.
  logic macro_clk;

  pgv_clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .force_open (1'b0),
    .scan_en    (scan_en),
    .gclk       (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

`ifndef SYNTHESIS
  // Read data checks, at each core clock edge on the data as the design samples it. A read's data is known in the
  // cycle after the access and holds until the next access, which covers every cycle that the design reads it
  // in. The macro's clock pin pulses only with an access or in scan shift.
  logic        read_pending;
  logic        access_last;
  logic        checks_armed;
  logic [63:0] rdata_last;

  initial begin
    read_pending = 1'b0;
    access_last = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (read_pending && $isunknown(rdata))
      $error("%m: read data unknown in the cycle after a read");
    if (checks_armed && !access_last && rdata !== rdata_last)
      $error("%m: read data changed without an access");

    // A shift edge counts as an access, since the gate is open and the macro drives unknown data
    read_pending <= ce & ~we & ~scan_en;
    access_last <= ce | scan_en;
    rdata_last <= rdata;
    checks_armed <= !$isunknown({ce, we, scan_en});
  end

  always @(posedge macro_clk) begin
    if (!ce && !scan_en)
      $error("%m: macro clocked without an access");
  end
`endif

endmodule
