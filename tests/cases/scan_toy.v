module asc_slice (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire tie_low;
 wire data;
 wire net0;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 NAND2xp5_ASAP7_75t_L \u_logic/_0_  (.A(net1),
    .B(net7),
    .Y(data));
 ICGx1_ASAP7_75t_L \u_egress/clockgate  (.CLK(clk),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(net0));
 SDFHx1_ASAP7_75t_L \u_ingest/a$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(net1),
    .SE(scan_en),
    .SI(net0));
 SDFHx1_ASAP7_75t_L \u_ingest/b$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(net2),
    .SE(scan_en),
    .SI(net1));
 INVx1_ASAP7_75t_L \u_ingest/_1_  (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_L \u_ingest/c$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(net4),
    .SE(scan_en),
    .SI(net3));
 BUFx2_ASAP7_75t_L output0 (.A(net4),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[1]),
    .Y(net5));
 SDFHx1_ASAP7_75t_L \u_egress/a$_DFFE_PP_  (.CLK(gated_clk),
    .D(data),
    .QN(net6),
    .SE(scan_en),
    .SI(net5));
 HB1xp67_ASAP7_75t_L hold0 (.A(net6),
    .Y(net7));
 SDFHx1_ASAP7_75t_L \u_egress/b$_DFFE_PP_  (.CLK(gated_clk),
    .D(data),
    .QN(net8),
    .SE(scan_en),
    .SI(net7));
 SDFHx1_ASAP7_75t_L \u_egress/c$_DFFE_PP_  (.CLK(gated_clk),
    .D(data),
    .QN(net9),
    .SE(scan_en),
    .SI(net8));
 BUFx2_ASAP7_75t_L output1 (.A(net9),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
