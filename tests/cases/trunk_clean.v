module top (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;
 BUFx12f_ASAP7_75t_R clk_trunk_pin1 (.A(clk),
    .Y(n1));
 BUFx12f_ASAP7_75t_R clk_west2 (.A(n1),
    .Y(n2));
 BUFx4f_ASAP7_75t_R clk_delay_ch013 (.A(n2),
    .Y(n3));
 BUFx12f_ASAP7_75t_R clk_local_ch014 (.A(n3),
    .Y(leaf));
 DFFHQNx1_ASAP7_75t_R \u_unit.q$_DFF_P_  (.CLK(leaf),
    .D(d),
    .QN(q));
endmodule
