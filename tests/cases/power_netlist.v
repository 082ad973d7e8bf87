module block (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;
 wire clk_leaf;
 BUFx4f_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R \u_unit.stage_q[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(d),
    .QN(n1));
 INVx1_ASAP7_75t_R _1_ (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(n2),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_R \u_other.take_q$_DFF_P_  (.CLK(clk_leaf),
    .D(n3),
    .QN(q));
endmodule
