module asc_top (ref_clk,
    hclk,
    rst_n,
    ahb_hresetn,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input ref_clk;
 input hclk;
 input rst_n;
 input ahb_hresetn;
 input test_mode;
 input scan_en;
 input [11:0] scan_in;
 output [11:0] scan_out;

 wire pll_clk;
 wire pll_lock;
 wire tie_high;
 wire tie_low;
 wire test_mode_n;
 wire core_clk;
 wire hclk_n_sel;
 wire ahb_clk;
 wire top0;
 wire top1;
 wire top2;
 wire top3;
 wire top4;
 wire top5;
 wire top6;
 wire top7;
 wire top8;
 wire top9;
 wire slice0_in0;
 wire slice0_out0;
 wire slice0_in1;
 wire slice0_out1;
 wire slice1_in0;
 wire slice1_out0;
 wire slice1_in1;
 wire slice1_out1;
 wire slice2_in0;
 wire slice2_out0;
 wire slice2_in1;
 wire slice2_out1;
 wire slice3_in0;
 wire slice3_out0;
 wire slice3_in1;
 wire slice3_out1;

 TIEHIx1_ASAP7_75t_L tie_hi (.H(tie_high));
 TIELOx1_ASAP7_75t_L tie_lo (.L(tie_low));
 cluster_pll u_pll (.REFCLK(ref_clk),
    .EN(tie_high),
    .MULT({tie_low,
    tie_low,
    tie_low,
    tie_low,
    tie_low}),
    .CLKOUT(pll_clk),
    .LOCK(pll_lock));
 INVx1_ASAP7_75t_L \u_core_clkmux/u_inv  (.A(test_mode),
    .Y(test_mode_n));
 AO22x2_ASAP7_75t_L \u_core_clkmux/u_mux  (.A1(ref_clk),
    .A2(test_mode),
    .B1(pll_clk),
    .B2(test_mode_n),
    .Y(core_clk));
 AO22x2_ASAP7_75t_L \u_hclk_clkmux/u_mux  (.A1(ref_clk),
    .A2(test_mode),
    .B1(hclk),
    .B2(test_mode_n),
    .Y(ahb_clk));
 BUFx2_ASAP7_75t_L input0 (.A(scan_in[0]),
    .Y(slice0_in0));
 BUFx2_ASAP7_75t_L output0 (.A(slice0_out0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L input1 (.A(scan_in[1]),
    .Y(slice0_in1));
 BUFx2_ASAP7_75t_L output1 (.A(slice0_out1),
    .Y(scan_out[1]));
 asc_slice u_slice0 (.clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice0_in1,
    slice0_in0}),
    .scan_out({slice0_out1,
    slice0_out0}));
 BUFx2_ASAP7_75t_L input2 (.A(scan_in[2]),
    .Y(slice1_in0));
 BUFx2_ASAP7_75t_L output2 (.A(slice1_out0),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L input3 (.A(scan_in[3]),
    .Y(slice1_in1));
 BUFx2_ASAP7_75t_L output3 (.A(slice1_out1),
    .Y(scan_out[3]));
 asc_slice u_slice1 (.clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice1_in1,
    slice1_in0}),
    .scan_out({slice1_out1,
    slice1_out0}));
 BUFx2_ASAP7_75t_L input4 (.A(scan_in[4]),
    .Y(slice2_in0));
 BUFx2_ASAP7_75t_L output4 (.A(slice2_out0),
    .Y(scan_out[4]));
 BUFx2_ASAP7_75t_L input5 (.A(scan_in[5]),
    .Y(slice2_in1));
 BUFx2_ASAP7_75t_L output5 (.A(slice2_out1),
    .Y(scan_out[5]));
 asc_slice u_slice2 (.clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice2_in1,
    slice2_in0}),
    .scan_out({slice2_out1,
    slice2_out0}));
 BUFx2_ASAP7_75t_L input6 (.A(scan_in[6]),
    .Y(slice3_in0));
 BUFx2_ASAP7_75t_L output6 (.A(slice3_out0),
    .Y(scan_out[6]));
 BUFx2_ASAP7_75t_L input7 (.A(scan_in[7]),
    .Y(slice3_in1));
 BUFx2_ASAP7_75t_L output7 (.A(slice3_out1),
    .Y(scan_out[7]));
 asc_slice u_slice3 (.clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice3_in1,
    slice3_in0}),
    .scan_out({slice3_out1,
    slice3_out0}));
 SDFHx1_ASAP7_75t_L \u_sequencer/state$_DFF_P_  (.CLK(core_clk),
    .D(tie_low),
    .QN(scan_out[8]),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L \u_sequencer/count$_DFF_P_  (.CLK(core_clk),
    .D(tie_low),
    .QN(top0),
    .SE(scan_en),
    .SI(scan_in[9]));
 DLLx1_ASAP7_75t_L lockup_9 (.CLK(core_clk),
    .D(top0),
    .Q(top1));
 SDFHx1_ASAP7_75t_L \u_ahb_regs/irq$_DFF_P_  (.CLK(ahb_clk),
    .D(tie_low),
    .QN(top2),
    .SE(scan_en),
    .SI(top1));
 BUFx2_ASAP7_75t_L output9 (.A(top2),
    .Y(scan_out[9]));
 INVx1_ASAP7_75t_L scan_inv_10 (.A(scan_in[10]),
    .Y(top3));
 SDFHx1_ASAP7_75t_L \u_pll_ctrl/lock$_DFF_P_  (.CLK(ref_clk),
    .D(tie_low),
    .QN(top4),
    .SE(scan_en),
    .SI(top3));
 BUFx2_ASAP7_75t_L output10 (.A(top4),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_L \u_xbar/a$_DFF_P_  (.CLK(core_clk),
    .D(tie_low),
    .QN(top5),
    .SE(scan_en),
    .SI(scan_in[11]));
 HB1xp67_ASAP7_75t_L hold11 (.A(top5),
    .Y(top6));
 SDFHx1_ASAP7_75t_L \u_xbar/b$_DFF_P_  (.CLK(core_clk),
    .D(tie_low),
    .QN(top7),
    .SE(scan_en),
    .SI(top6));
 BUFx2_ASAP7_75t_L output11 (.A(top7),
    .Y(scan_out[11]));
endmodule
