// Small block for the scan_en report: both scan enables on scan_en
module scan_block (clk, scan_en, din, dout);
  input clk;
  input scan_en;
  input din;
  output dout;
  wire q;

  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(din), .SE(scan_en), .SI(din), .QN(q));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(q), .SE(scan_en), .SI(q), .QN(dout));
endmodule
