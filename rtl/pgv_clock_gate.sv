// Clock gate wrapper

module pgv_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic scan_en,
  output logic gclk
);

  // Hold the gate open during its domain's reset, so every flop behind it sees the reset
  logic gate_enable;
  assign gate_enable = enable | force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
