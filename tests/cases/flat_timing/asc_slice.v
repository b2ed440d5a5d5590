module asc_slice (clk,
    din,
    dout,
    axi_aclk,
    axi_arready,
    axi_arvalid);
 input clk;
 input din;
 output dout;
 output axi_aclk;
 input axi_arready;
 output axi_arvalid;

 wire clk_leaf;
 wire d0;
 wire q0;
 wire q1;
 wire tie_low;
 wire aclk_enable;
 wire gated_clk;
 wire ready;
 wire ready_q;
 wire valid_q;
 wire clk_port0;
 wire clk_port1;
 wire clk_port2;

 TIELOx1_ASAP7_75t_L tie_lo (.L(tie_low));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_L clkbuf_port_0 (.A(clk_leaf),
    .Y(clk_port0));
 BUFx2_ASAP7_75t_L clkbuf_port_1 (.A(clk_port0),
    .Y(clk_port1));
 BUFx2_ASAP7_75t_L clkbuf_port_2 (.A(clk_port1),
    .Y(clk_port2));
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
 DFFHQNx1_ASAP7_75t_L aclk_enable_reg (.CLK(clk_leaf),
    .D(q0),
    .QN(aclk_enable));
 ICGx1_ASAP7_75t_L \u_aclk_gate/u_cell  (.CLK(clk),
    .ENA(aclk_enable),
    .SE(tie_low),
    .GCLK(gated_clk));
 BUFx4_ASAP7_75t_L output2 (.A(gated_clk),
    .Y(axi_aclk));
 BUFx2_ASAP7_75t_L input2 (.A(axi_arready),
    .Y(ready));
 DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk_port2),
    .D(ready),
    .QN(ready_q));
 DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk_port2),
    .D(ready_q),
    .QN(valid_q));
 BUFx2_ASAP7_75t_L output3 (.A(valid_q),
    .Y(axi_arvalid));
endmodule
