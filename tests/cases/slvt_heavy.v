module slvt_heavy (a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(n2), .B(c), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n4), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
