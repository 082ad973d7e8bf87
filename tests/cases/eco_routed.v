module block(clk, a, scan_en, scan_out);
  input clk;
  input a;
  input scan_en;
  output scan_out;
  wire q0;
  wire q1;
  wire q2;
  wire a_buffered;
  wire both;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(a_buffered));
  SDFHx1_ASAP7_75t_R \r0$_DFF_P_  (.CLK(clk), .D(a_buffered), .SE(scan_en), .SI(q2), .QN(q0));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  AND2x2_ASAP7_75t_R _10_ (.A(q0), .B(q1), .Y(both));
  SDFHx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(both), .SE(scan_en), .SI(q1), .QN(q2));
  assign scan_out = q2;
endmodule
