// Bad input for the scan_en report: the second flop's scan enable tied low
module scan_block (clk, scan_en, din, dout);
  input clk;
  input scan_en;
  input din;
  output dout;
  wire q;
  wire zero;

  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(din), .SE(scan_en), .SI(din), .QN(q));
  TIELOx1_ASAP7_75t_R u_tie (.L(zero));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(q), .SE(zero), .SI(q), .QN(dout));
endmodule
