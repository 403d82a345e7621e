module tiny (clk, din, en, dout, flag);
  input clk;
  input din;
  input en;
  output dout;
  output flag;

  wire clk_leaf;
  wire din_buf;
  wire gated;
  wire q1n;
  wire d2;
  wire q2n;

  BUFx4_ASAP7_75t_R u_clk (.A(clk), .Y(clk_leaf));
  BUFx2_ASAP7_75t_R u_din (.A(din), .Y(din_buf));
  AND2x2_ASAP7_75t_R u_gate (.A(din_buf), .B(en), .Y(gated));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_leaf), .D(gated), .QN(q1n));
  INVx1_ASAP7_75t_R u_invert (.A(q1n), .Y(d2));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_leaf), .D(d2), .QN(q2n));
  INVx2_ASAP7_75t_R u_dout (.A(q2n), .Y(dout));
  AND2x2_ASAP7_75t_R u_flag (.A(q1n), .B(d2), .Y(flag));
endmodule
