module block(clk, a, scan_en, scan_out);
  input clk;
  input a;
  input scan_en;
  output scan_out;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire both;
  wire either;
  DFFHQNx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(a), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(q0), .QN(q1));
  OR2x2_ASAP7_75t_R _20_ (.A(q1), .B(q0), .Y(either));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(either), .QN(q2));
  AND2x2_ASAP7_75t_R _21_ (.A(q1), .B(q0), .Y(both));
  DFFHQNx1_ASAP7_75t_R \r3$_DFF_P_  (.CLK(clk), .D(both), .QN(q3));
endmodule
