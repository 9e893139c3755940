module unit_size_bad (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_R _000001_ (.A(a), .Y(n1));
  SDFHx1_ASAP7_75t_R \u_unit.state$_DFF_P_  (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(n2));
  INVx1_ASAP7_75t_R _000002_ (n2, y);
endmodule
