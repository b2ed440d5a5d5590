module asc_slice (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire clk_leaf;
 wire d0;
 wire q0;
 wire q1;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_L input1 (.A(din),
    .Y(d0));
 DFFHQNx1_ASAP7_75t_L flop_a (.CLK(clk_leaf),
    .D(d0),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_L flop_b (.CLK(clk_leaf),
    .D(q0),
    .QN(q1));
 BUFx2_ASAP7_75t_L output1 (.A(q1),
    .Y(dout));
endmodule
