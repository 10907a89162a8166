// Small block for the stops of the hand-off's view session
module stop_block (clk, din, idle, dout);
  input clk;
  input din;
  input idle;
  output dout;
  wire d;
  wire q;

  BUFx2_ASAP7_75t_R u_in (.A(din), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_R u_out (.A(q), .Y(dout));
endmodule
