module asc_top (ref_clk,
    hclk,
    rst_n,
    test_mode,
    scan_en,
    axi0_arready,
    axi0_arvalid,
    ahb_hsel,
    ahb_hreadyout,
    irq,
    scan_in,
    scan_out);
 input ref_clk;
 input hclk;
 input rst_n;
 input test_mode;
 input scan_en;
 input axi0_arready;
 input ahb_hsel;
 output axi0_arvalid;
 output ahb_hreadyout;
 output irq;
 input [11:0] scan_in;
 output [11:0] scan_out;

 wire pll_clk;
 wire pll_lock;
 wire tie_high;
 wire tie_low;
 wire test_mode_n;
 wire core_clk;
 wire ahb_clk;
 wire trunk;
 wire in0;
 wire in1;
 wire in2;
 wire h0;
 wire hq;
 wire t0;
 wire t1;
 wire t1q;
 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;
 wire clk_s0;
 wire clk_s1;
 wire clk_s2;
 wire clk_s3;

 TIEHIx1_ASAP7_75t_L tie_hi (.H(tie_high));
 TIELOx1_ASAP7_75t_L tie_lo (.L(tie_low));
 cluster_pll u_pll (.REFCLK(ref_clk),
    .EN(tie_high),
    .MULT({tie_high,
    tie_low,
    tie_high,
    tie_high,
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
 BUFx12_ASAP7_75t_L clkbuf_trunk (.A(core_clk),
    .Y(trunk));
 BUFx8_ASAP7_75t_L clkbuf_slice0 (.A(trunk),
    .Y(clk_s0));
 BUFx8_ASAP7_75t_L clkbuf_slice1 (.A(trunk),
    .Y(clk_s1));
 BUFx8_ASAP7_75t_L clkbuf_slice2 (.A(trunk),
    .Y(clk_s2));
 BUFx8_ASAP7_75t_L clkbuf_slice3 (.A(trunk),
    .Y(clk_s3));
 HB1xp67_ASAP7_75t_L hold0 (.A(axi0_arready),
    .Y(in0));
 HB1xp67_ASAP7_75t_L hold1 (.A(in0),
    .Y(in1));
 SDFHx1_ASAP7_75t_L \u_sequencer/t0$_DFF_P_  (.CLK(trunk),
    .D(in1),
    .QN(t0),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_L output0 (.A(t0),
    .Y(axi0_arvalid));
 BUFx2_ASAP7_75t_L link_buf (.A(t0),
    .Y(link0));
 asc_slice u_slice0 (.clk(clk_s0),
    .din(link0),
    .dout(link1));
 asc_slice u_slice1 (.clk(clk_s1),
    .din(link1),
    .dout(link2));
 asc_slice u_slice2 (.clk(clk_s2),
    .din(link2),
    .dout(link3));
 asc_slice u_slice3 (.clk(clk_s3),
    .din(link3),
    .dout(link4));
 SDFHx1_ASAP7_75t_L \u_sequencer/t1$_DFF_P_  (.CLK(trunk),
    .D(link4),
    .QN(t1),
    .SE(scan_en),
    .SI(t0));
 BUFx2_ASAP7_75t_L output1 (.A(t1),
    .Y(scan_out[0]));
 HB4xp67_ASAP7_75t_L hold2 (.A(ahb_hsel),
    .Y(in2));
 DFFHQNx1_ASAP7_75t_L \u_ahb_regs/h0$_DFF_P_  (.CLK(ahb_clk),
    .D(in2),
    .QN(h0));
 HB4xp67_ASAP7_75t_L output2 (.A(h0),
    .Y(ahb_hreadyout));
 HB4xp67_ASAP7_75t_L output3 (.A(h0),
    .Y(irq));
endmodule
