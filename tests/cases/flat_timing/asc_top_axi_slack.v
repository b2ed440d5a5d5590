module asc_top (ref_clk,
    hclk,
    rst_n,
    test_mode,
    scan_en,
    axi0_aclk,
    axi0_arready,
    axi0_arvalid,
    axi1_aclk,
    axi1_arready,
    axi1_arvalid,
    axi2_aclk,
    axi2_arready,
    axi2_arvalid,
    axi3_aclk,
    axi3_arready,
    axi3_arvalid,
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
 output axi0_aclk;
 input axi0_arready;
 output axi0_arvalid;
 output axi1_aclk;
 input axi1_arready;
 output axi1_arvalid;
 output axi2_aclk;
 input axi2_arready;
 output axi2_arvalid;
 output axi3_aclk;
 input axi3_arready;
 output axi3_arvalid;
 input ahb_hsel;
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
 wire clk_spine;
 wire scan_hold;
 wire in2;
 wire h0;
 wire t0;
 wire t1;
 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;
 wire clk_s0;
 wire aclk_s0;
 wire ready_s0;
 wire hold_s0;
 wire valid_s0;
 wire clk_s1;
 wire aclk_s1;
 wire ready_s1;
 wire hold_s1;
 wire valid_s1;
 wire clk_s2;
 wire aclk_s2;
 wire ready_s2;
 wire hold_s2;
 wire valid_s2;
 wire clk_s3;
 wire aclk_s3;
 wire ready_s3;
 wire hold_s3;
 wire valid_s3;
 wire valid_late0;
 wire valid_late1;
 wire valid_late2;
 wire valid_late3;
 wire valid_late4;
 wire valid_late5;
 wire valid_late6;
 wire valid_late7;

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
 BUFx8_ASAP7_75t_L clkbuf_spine (.A(trunk),
    .Y(clk_spine));
 HB1xp67_ASAP7_75t_L hold_scan (.A(scan_in[0]),
    .Y(scan_hold));
 SDFHx1_ASAP7_75t_L \u_sequencer/t0$_DFF_P_  (.CLK(clk_spine),
    .D(t1),
    .QN(t0),
    .SE(scan_en),
    .SI(scan_hold));
 BUFx2_ASAP7_75t_L link_buf (.A(t0),
    .Y(link0));
 asc_slice u_slice0 (.clk(clk_s0),
    .din(link0),
    .dout(link1),
    .axi_aclk(aclk_s0),
    .axi_arready(ready_s0),
    .axi_arvalid(valid_s0));
 asc_slice u_slice1 (.clk(clk_s1),
    .din(link1),
    .dout(link2),
    .axi_aclk(aclk_s1),
    .axi_arready(ready_s1),
    .axi_arvalid(valid_s1));
 asc_slice u_slice2 (.clk(clk_s2),
    .din(link2),
    .dout(link3),
    .axi_aclk(aclk_s2),
    .axi_arready(ready_s2),
    .axi_arvalid(valid_s2));
 asc_slice u_slice3 (.clk(clk_s3),
    .din(link3),
    .dout(link4),
    .axi_aclk(aclk_s3),
    .axi_arready(ready_s3),
    .axi_arvalid(valid_s3));
 SDFHx1_ASAP7_75t_L \u_sequencer/t1$_DFF_P_  (.CLK(clk_spine),
    .D(link4),
    .QN(t1),
    .SE(scan_en),
    .SI(t0));
 BUFx2_ASAP7_75t_L output1 (.A(t1),
    .Y(scan_out[0]));
 BUFx4_ASAP7_75t_L output_aclk0 (.A(aclk_s0),
    .Y(axi0_aclk));
 HB1xp67_ASAP7_75t_L hold_ready0 (.A(axi0_arready),
    .Y(hold_s0));
 HB1xp67_ASAP7_75t_L input_ready0 (.A(hold_s0),
    .Y(ready_s0));
 BUFx2_ASAP7_75t_L output_valid0 (.A(valid_s0),
    .Y(axi0_arvalid));
 BUFx4_ASAP7_75t_L output_aclk1 (.A(aclk_s1),
    .Y(axi1_aclk));
 HB1xp67_ASAP7_75t_L hold_ready1 (.A(axi1_arready),
    .Y(hold_s1));
 HB1xp67_ASAP7_75t_L input_ready1 (.A(hold_s1),
    .Y(ready_s1));
 HB4xp67_ASAP7_75t_L delay_valid_0 (.A(valid_s1),
    .Y(valid_late0));
 HB4xp67_ASAP7_75t_L delay_valid_1 (.A(valid_late0),
    .Y(valid_late1));
 HB4xp67_ASAP7_75t_L delay_valid_2 (.A(valid_late1),
    .Y(valid_late2));
 HB4xp67_ASAP7_75t_L delay_valid_3 (.A(valid_late2),
    .Y(valid_late3));
 HB4xp67_ASAP7_75t_L delay_valid_4 (.A(valid_late3),
    .Y(valid_late4));
 HB4xp67_ASAP7_75t_L delay_valid_5 (.A(valid_late4),
    .Y(valid_late5));
 HB4xp67_ASAP7_75t_L delay_valid_6 (.A(valid_late5),
    .Y(valid_late6));
 HB4xp67_ASAP7_75t_L delay_valid_7 (.A(valid_late6),
    .Y(valid_late7));
 BUFx2_ASAP7_75t_L output_valid1 (.A(valid_late7),
    .Y(axi1_arvalid));
 BUFx4_ASAP7_75t_L output_aclk2 (.A(aclk_s2),
    .Y(axi2_aclk));
 HB1xp67_ASAP7_75t_L hold_ready2 (.A(axi2_arready),
    .Y(hold_s2));
 HB1xp67_ASAP7_75t_L input_ready2 (.A(hold_s2),
    .Y(ready_s2));
 BUFx2_ASAP7_75t_L output_valid2 (.A(valid_s2),
    .Y(axi2_arvalid));
 BUFx4_ASAP7_75t_L output_aclk3 (.A(aclk_s3),
    .Y(axi3_aclk));
 BUFx2_ASAP7_75t_L input_ready3 (.A(axi3_arready),
    .Y(ready_s3));
 BUFx2_ASAP7_75t_L output_valid3 (.A(valid_s3),
    .Y(axi3_arvalid));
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
