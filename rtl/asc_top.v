// Compaction engine top: four slices, the spine and the cluster PLL.
module asc_top (
  input  wire           ref_clk,
  input  wire           hclk,
  input  wire           rst_n,

  // AHB-Lite
  input  wire           ahb_hresetn,
  output wire           ahb_rst_done,
  input  wire           ahb_hsel,
  input  wire [31:0]    ahb_haddr,
  input  wire [1:0]     ahb_htrans,
  input  wire           ahb_hwrite,
  input  wire [2:0]     ahb_hsize,
  input  wire [2:0]     ahb_hburst,
  input  wire [3:0]     ahb_hprot,
  input  wire           ahb_hmastlock,
  input  wire           ahb_hready,
  input  wire [31:0]    ahb_hwdata,
  output wire           ahb_hreadyout,
  output wire           ahb_hresp,
  output wire [31:0]    ahb_hrdata,
  output wire           irq,

  // AXI4 manager of slice 0
  output wire           axi0_aclk,
  output wire           axi0_arvalid,
  input  wire           axi0_arready,
  output wire [3:0]     axi0_arid,
  output wire [39:0]    axi0_araddr,
  output wire [7:0]     axi0_arlen,
  output wire [2:0]     axi0_arsize,
  output wire [1:0]     axi0_arburst,
  input  wire           axi0_rvalid,
  output wire           axi0_rready,
  input  wire [3:0]     axi0_rid,
  input  wire [255:0]   axi0_rdata,
  input  wire [1:0]     axi0_rresp,
  input  wire           axi0_rlast,
  output wire           axi0_awvalid,
  input  wire           axi0_awready,
  output wire [3:0]     axi0_awid,
  output wire [39:0]    axi0_awaddr,
  output wire [7:0]     axi0_awlen,
  output wire [2:0]     axi0_awsize,
  output wire [1:0]     axi0_awburst,
  output wire           axi0_wvalid,
  input  wire           axi0_wready,
  output wire [255:0]   axi0_wdata,
  output wire [31:0]    axi0_wstrb,
  output wire           axi0_wlast,
  input  wire           axi0_bvalid,
  output wire           axi0_bready,
  input  wire [3:0]     axi0_bid,
  input  wire [1:0]     axi0_bresp,

  // AXI4 manager of slice 1
  output wire           axi1_aclk,
  output wire           axi1_arvalid,
  input  wire           axi1_arready,
  output wire [3:0]     axi1_arid,
  output wire [39:0]    axi1_araddr,
  output wire [7:0]     axi1_arlen,
  output wire [2:0]     axi1_arsize,
  output wire [1:0]     axi1_arburst,
  input  wire           axi1_rvalid,
  output wire           axi1_rready,
  input  wire [3:0]     axi1_rid,
  input  wire [255:0]   axi1_rdata,
  input  wire [1:0]     axi1_rresp,
  input  wire           axi1_rlast,
  output wire           axi1_awvalid,
  input  wire           axi1_awready,
  output wire [3:0]     axi1_awid,
  output wire [39:0]    axi1_awaddr,
  output wire [7:0]     axi1_awlen,
  output wire [2:0]     axi1_awsize,
  output wire [1:0]     axi1_awburst,
  output wire           axi1_wvalid,
  input  wire           axi1_wready,
  output wire [255:0]   axi1_wdata,
  output wire [31:0]    axi1_wstrb,
  output wire           axi1_wlast,
  input  wire           axi1_bvalid,
  output wire           axi1_bready,
  input  wire [3:0]     axi1_bid,
  input  wire [1:0]     axi1_bresp,

  // AXI4 manager of slice 2
  output wire           axi2_aclk,
  output wire           axi2_arvalid,
  input  wire           axi2_arready,
  output wire [3:0]     axi2_arid,
  output wire [39:0]    axi2_araddr,
  output wire [7:0]     axi2_arlen,
  output wire [2:0]     axi2_arsize,
  output wire [1:0]     axi2_arburst,
  input  wire           axi2_rvalid,
  output wire           axi2_rready,
  input  wire [3:0]     axi2_rid,
  input  wire [255:0]   axi2_rdata,
  input  wire [1:0]     axi2_rresp,
  input  wire           axi2_rlast,
  output wire           axi2_awvalid,
  input  wire           axi2_awready,
  output wire [3:0]     axi2_awid,
  output wire [39:0]    axi2_awaddr,
  output wire [7:0]     axi2_awlen,
  output wire [2:0]     axi2_awsize,
  output wire [1:0]     axi2_awburst,
  output wire           axi2_wvalid,
  input  wire           axi2_wready,
  output wire [255:0]   axi2_wdata,
  output wire [31:0]    axi2_wstrb,
  output wire           axi2_wlast,
  input  wire           axi2_bvalid,
  output wire           axi2_bready,
  input  wire [3:0]     axi2_bid,
  input  wire [1:0]     axi2_bresp,

  // AXI4 manager of slice 3
  output wire           axi3_aclk,
  output wire           axi3_arvalid,
  input  wire           axi3_arready,
  output wire [3:0]     axi3_arid,
  output wire [39:0]    axi3_araddr,
  output wire [7:0]     axi3_arlen,
  output wire [2:0]     axi3_arsize,
  output wire [1:0]     axi3_arburst,
  input  wire           axi3_rvalid,
  output wire           axi3_rready,
  input  wire [3:0]     axi3_rid,
  input  wire [255:0]   axi3_rdata,
  input  wire [1:0]     axi3_rresp,
  input  wire           axi3_rlast,
  output wire           axi3_awvalid,
  input  wire           axi3_awready,
  output wire [3:0]     axi3_awid,
  output wire [39:0]    axi3_awaddr,
  output wire [7:0]     axi3_awlen,
  output wire [2:0]     axi3_awsize,
  output wire [1:0]     axi3_awburst,
  output wire           axi3_wvalid,
  input  wire           axi3_wready,
  output wire [255:0]   axi3_wdata,
  output wire [31:0]    axi3_wstrb,
  output wire           axi3_wlast,
  input  wire           axi3_bvalid,
  output wire           axi3_bready,
  input  wire [3:0]     axi3_bid,
  input  wire [1:0]     axi3_bresp,

  // scan
  input  wire           test_mode,
  input  wire           scan_en,
  input  wire [11:0]    scan_in,
  output wire [11:0]    scan_out
);

  // CLOCKS
  wire       pll_clk;
  wire       pll_lock;
  wire       pll_enable;
  wire [4:0] pll_multiplier;
  wire       core_clk;
  wire       ahb_clk;

  cluster_pll u_pll (
    .REFCLK (ref_clk),
    .EN     (pll_enable),
    .MULT   (pll_multiplier),
    .CLKOUT (pll_clk),
    .LOCK   (pll_lock)
  );

  asc_clkmux u_core_clkmux (
    .clk0    (pll_clk),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  asc_clkmux u_hclk_clkmux (
    .clk0    (hclk),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (ahb_clk)
  );

  // RESETS
  wire ref_rst_n;
  wire hclk_rst_n;
  wire hclk_pll_rst_n;       // rst_n alone, for the PLL_CTRL handshake
  wire core_rst_n;
  wire core_arst_n;          // rst_n and the registered lock, to the slices as well
  wire hclk_arst_n = rst_n & ahb_hresetn;

  asc_reset_sync u_ref_reset_sync (
    .clk       (ref_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (ref_rst_n)
  );

  asc_reset_sync u_hclk_reset_sync (
    .clk       (ahb_clk),
    .arst_n    (hclk_arst_n),
    .test_mode (test_mode),
    .rst_n     (hclk_rst_n)
  );

  asc_reset_sync u_pll_reset_sync (
    .clk       (ahb_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (hclk_pll_rst_n)
  );

  asc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // PLL CONTROL
  wire       pll_request;
  wire       pll_request_enable;
  wire [4:0] pll_request_multiplier;
  wire       pll_acknowledge;
  wire       lock_ref;

  asc_pll_ctrl u_pll_ctrl (
    .clk                (ref_clk),
    .rst_n              (ref_rst_n),
    .port_rst_n         (rst_n),
    .test_mode          (test_mode),
    .request            (pll_request),
    .request_enable     (pll_request_enable),
    .request_multiplier (pll_request_multiplier),
    .acknowledge        (pll_acknowledge),
    .pll_enable         (pll_enable),
    .pll_multiplier     (pll_multiplier),
    .pll_lock           (pll_lock),
    .lock               (lock_ref),
    .core_arst_n        (core_arst_n)
  );

  // AHB PORT
  wire        job_request;
  wire        job_abort;
  wire        job_done;
  wire        core_active;
  wire [12:0] ahb_node_count;
  wire [39:0] ahb_src_base;
  wire [39:0] ahb_node_dst;
  wire [39:0] ahb_leaf_dst;
  wire [1:0]  ahb_inject_mode;
  wire [11:0] ahb_inject_slot;
  wire [27:0] result_node_bytes;
  wire [27:0] result_leaf_bytes;
  wire [12:0] result_error_count;
  wire [11:0] result_error_slot;
  wire        result_error_valid;
  wire [31:0] result_pass1_cycles;
  wire [31:0] result_pass2_cycles;
  wire [31:0] result_latency;
  wire        result_bus_error;
  wire        result_aborted;

  asc_ahb_regs u_ahb_regs (
    .clk               (ahb_clk),
    .rst_n             (hclk_rst_n),
    .pll_rst_n         (hclk_pll_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_rst_done      (ahb_rst_done),
    .irq               (irq),
    .job_request       (job_request),
    .job_abort         (job_abort),
    .node_count        (ahb_node_count),
    .src_base          (ahb_src_base),
    .node_dst          (ahb_node_dst),
    .leaf_dst          (ahb_leaf_dst),
    .inject_mode       (ahb_inject_mode),
    .inject_slot       (ahb_inject_slot),
    .job_done          (job_done),
    .core_active       (core_active),
    .core_rst_n        (core_rst_n),
    .core_node_bytes   (result_node_bytes),
    .core_leaf_bytes   (result_leaf_bytes),
    .core_error_count  (result_error_count),
    .core_error_slot   (result_error_slot),
    .core_error_valid  (result_error_valid),
    .core_pass1_cycles (result_pass1_cycles),
    .core_pass2_cycles (result_pass2_cycles),
    .core_latency      (result_latency),
    .core_bus_error    (result_bus_error),
    .core_aborted      (result_aborted),
    .pll_request       (pll_request),
    .pll_enable        (pll_request_enable),
    .pll_multiplier    (pll_request_multiplier),
    .pll_acknowledge   (pll_acknowledge),
    .pll_lock          (lock_ref)
  );

  // SEQUENCER
  wire         ctl_pass1_start;
  wire         ctl_pass2_start;
  wire         ctl_abort;
  wire [12:0]  cfg_node_count;
  wire [51:0]  cfg_first;
  wire [51:0]  cfg_end;
  wire [38:0]  cfg_bound;
  wire [1:0]   cfg_inject_mode;
  wire [11:0]  cfg_inject_slot;
  wire [39:0]  cfg_src_base;
  wire [39:0]  cfg_node_dst;
  wire [39:0]  cfg_leaf_dst;
  wire [111:0] cfg_node_base;
  wire [111:0] cfg_leaf_base;
  wire [3:0]   sts_pass_done;
  wire [111:0] sts_node_total;
  wire [111:0] sts_leaf_total;
  wire [51:0]  sts_error_count;
  wire [47:0]  sts_error_slot;
  wire [3:0]   sts_bus_error;
  wire [15:0]  sts_latency_min;
  wire [15:0]  sts_latency_max;
  wire         scan_enable;
  wire [27:0]  node_sum;
  wire [27:0]  leaf_sum;

  asc_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .job_request         (job_request),
    .job_abort           (job_abort),
    .hclk_rst_n          (hclk_rst_n),
    .ahb_node_count      (ahb_node_count),
    .ahb_src_base        (ahb_src_base),
    .ahb_node_dst        (ahb_node_dst),
    .ahb_leaf_dst        (ahb_leaf_dst),
    .ahb_inject_mode     (ahb_inject_mode),
    .ahb_inject_slot     (ahb_inject_slot),
    .job_done            (job_done),
    .core_active         (core_active),
    .result_node_bytes   (result_node_bytes),
    .result_leaf_bytes   (result_leaf_bytes),
    .result_error_count  (result_error_count),
    .result_error_slot   (result_error_slot),
    .result_error_valid  (result_error_valid),
    .result_pass1_cycles (result_pass1_cycles),
    .result_pass2_cycles (result_pass2_cycles),
    .result_latency      (result_latency),
    .result_bus_error    (result_bus_error),
    .result_aborted      (result_aborted),
    .scan_enable         (scan_enable),
    .node_sum            (node_sum),
    .leaf_sum            (leaf_sum),
    .ctl_pass1_start     (ctl_pass1_start),
    .ctl_pass2_start     (ctl_pass2_start),
    .ctl_abort           (ctl_abort),
    .cfg_node_count      (cfg_node_count),
    .cfg_first           (cfg_first),
    .cfg_end             (cfg_end),
    .cfg_bound           (cfg_bound),
    .cfg_inject_mode     (cfg_inject_mode),
    .cfg_inject_slot     (cfg_inject_slot),
    .cfg_src_base        (cfg_src_base),
    .cfg_node_dst        (cfg_node_dst),
    .cfg_leaf_dst        (cfg_leaf_dst),
    .sts_pass_done       (sts_pass_done),
    .sts_bus_error       (sts_bus_error),
    .sts_error_count     (sts_error_count),
    .sts_error_slot      (sts_error_slot),
    .sts_latency_min     (sts_latency_min),
    .sts_latency_max     (sts_latency_max)
  );

  // SCAN OF TOTALS
  asc_total_scan u_total_scan (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .enable     (scan_enable),
    .node_total (sts_node_total),
    .leaf_total (sts_leaf_total),
    .node_base  (cfg_node_base),
    .leaf_base  (cfg_leaf_base),
    .node_sum   (node_sum),
    .leaf_sum   (leaf_sum)
  );

  // CROSSBAR
  wire [3:0]   xreq_valid;
  wire [3:0]   xreq_write;
  wire [3:0]   xreq_leaf;
  wire [47:0]  xreq_index;
  wire [223:0] xreq_data;
  wire [23:0]  xreq_tag;
  wire [3:0]   xreq_credit;
  wire [3:0]   xrsp_valid;
  wire [3:0]   xrsp_write;
  wire [3:0]   xrsp_uncorrectable;
  wire [23:0]  xrsp_tag;
  wire [111:0] xrsp_data;
  wire [15:0]  bank_req_valid;
  wire [15:0]  bank_req_write;
  wire [15:0]  bank_req_leaf;
  wire [127:0] bank_req_row;
  wire [895:0] bank_req_data;
  wire [31:0]  bank_req_source;
  wire [95:0]  bank_req_tag;
  wire [15:0]  bank_rsp_valid;
  wire [15:0]  bank_rsp_write;
  wire [15:0]  bank_rsp_uncorrectable;
  wire [447:0] bank_rsp_data;
  wire [31:0]  bank_rsp_source;
  wire [95:0]  bank_rsp_tag;

  asc_xbar u_xbar (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .xreq_valid             (xreq_valid),
    .xreq_write             (xreq_write),
    .xreq_leaf              (xreq_leaf),
    .xreq_index             (xreq_index),
    .xreq_data              (xreq_data),
    .xreq_tag               (xreq_tag),
    .xreq_credit            (xreq_credit),
    .xrsp_valid             (xrsp_valid),
    .xrsp_write             (xrsp_write),
    .xrsp_uncorrectable     (xrsp_uncorrectable),
    .xrsp_tag               (xrsp_tag),
    .xrsp_data              (xrsp_data),
    .bank_req_valid         (bank_req_valid),
    .bank_req_write         (bank_req_write),
    .bank_req_leaf          (bank_req_leaf),
    .bank_req_row           (bank_req_row),
    .bank_req_data          (bank_req_data),
    .bank_req_source        (bank_req_source),
    .bank_req_tag           (bank_req_tag),
    .bank_rsp_valid         (bank_rsp_valid),
    .bank_rsp_write         (bank_rsp_write),
    .bank_rsp_uncorrectable (bank_rsp_uncorrectable),
    .bank_rsp_data          (bank_rsp_data),
    .bank_rsp_source        (bank_rsp_source),
    .bank_rsp_tag           (bank_rsp_tag)
  );

  // FIXED AXI FIELDS
  // One ID, 32-byte beats and INCR bursts on every port; a read burst is
  // whole slots of two beats and a write burst one to four beats. These
  // outputs are tied here rather than taken from the slices, whose tie-offs
  // have no timing arc in the slice's timing model.
  wire       slice0_arlen_odd;
  wire [5:0] slice0_awlen_high;
  wire       slice1_arlen_odd;
  wire [5:0] slice1_awlen_high;
  wire       slice2_arlen_odd;
  wire [5:0] slice2_awlen_high;
  wire       slice3_arlen_odd;
  wire [5:0] slice3_awlen_high;

  assign axi0_arid = 4'd0;
  assign axi0_arsize = 3'd5;
  assign axi0_arburst = 2'b01;
  assign axi0_arlen[0] = 1'b1;
  assign axi0_awid = 4'd0;
  assign axi0_awsize = 3'd5;
  assign axi0_awburst = 2'b01;
  assign axi0_awlen[7:2] = 6'd0;

  assign axi1_arid = 4'd0;
  assign axi1_arsize = 3'd5;
  assign axi1_arburst = 2'b01;
  assign axi1_arlen[0] = 1'b1;
  assign axi1_awid = 4'd0;
  assign axi1_awsize = 3'd5;
  assign axi1_awburst = 2'b01;
  assign axi1_awlen[7:2] = 6'd0;

  assign axi2_arid = 4'd0;
  assign axi2_arsize = 3'd5;
  assign axi2_arburst = 2'b01;
  assign axi2_arlen[0] = 1'b1;
  assign axi2_awid = 4'd0;
  assign axi2_awsize = 3'd5;
  assign axi2_awburst = 2'b01;
  assign axi2_awlen[7:2] = 6'd0;

  assign axi3_arid = 4'd0;
  assign axi3_arsize = 3'd5;
  assign axi3_arburst = 2'b01;
  assign axi3_arlen[0] = 1'b1;
  assign axi3_awid = 4'd0;
  assign axi3_awsize = 3'd5;
  assign axi3_awburst = 2'b01;
  assign axi3_awlen[7:2] = 6'd0;

  // SLICES
  asc_slice u_slice0 (
    .clk                    (core_clk),
    .rst_n                  (core_arst_n),
    .axi_aclk               (axi0_aclk),
    .axi_arvalid            (axi0_arvalid),
    .axi_arready            (axi0_arready),
    .axi_arid               (),
    .axi_araddr             (axi0_araddr),
    .axi_arlen              ({axi0_arlen[7:1], slice0_arlen_odd}),
    .axi_arsize             (),
    .axi_arburst            (),
    .axi_rvalid             (axi0_rvalid),
    .axi_rready             (axi0_rready),
    .axi_rid                (axi0_rid),
    .axi_rdata              (axi0_rdata),
    .axi_rresp              (axi0_rresp),
    .axi_rlast              (axi0_rlast),
    .axi_awvalid            (axi0_awvalid),
    .axi_awready            (axi0_awready),
    .axi_awid               (),
    .axi_awaddr             (axi0_awaddr),
    .axi_awlen              ({slice0_awlen_high, axi0_awlen[1:0]}),
    .axi_awsize             (),
    .axi_awburst            (),
    .axi_wvalid             (axi0_wvalid),
    .axi_wready             (axi0_wready),
    .axi_wdata              (axi0_wdata),
    .axi_wstrb              (axi0_wstrb),
    .axi_wlast              (axi0_wlast),
    .axi_bvalid             (axi0_bvalid),
    .axi_bready             (axi0_bready),
    .axi_bid                (axi0_bid),
    .axi_bresp              (axi0_bresp),
    .xreq_valid             (xreq_valid[0]),
    .xreq_write             (xreq_write[0]),
    .xreq_leaf              (xreq_leaf[0]),
    .xreq_index             (xreq_index[11:0]),
    .xreq_data              (xreq_data[55:0]),
    .xreq_tag               (xreq_tag[5:0]),
    .xreq_credit            (xreq_credit[0]),
    .xrsp_valid             (xrsp_valid[0]),
    .xrsp_write             (xrsp_write[0]),
    .xrsp_tag               (xrsp_tag[5:0]),
    .xrsp_data              (xrsp_data[27:0]),
    .xrsp_uncorrectable     (xrsp_uncorrectable[0]),
    .bank_req_valid         (bank_req_valid[3:0]),
    .bank_req_write         (bank_req_write[3:0]),
    .bank_req_leaf          (bank_req_leaf[3:0]),
    .bank_req_row           (bank_req_row[31:0]),
    .bank_req_data          (bank_req_data[223:0]),
    .bank_req_source        (bank_req_source[7:0]),
    .bank_req_tag           (bank_req_tag[23:0]),
    .bank_rsp_valid         (bank_rsp_valid[3:0]),
    .bank_rsp_write         (bank_rsp_write[3:0]),
    .bank_rsp_uncorrectable (bank_rsp_uncorrectable[3:0]),
    .bank_rsp_data          (bank_rsp_data[111:0]),
    .bank_rsp_source        (bank_rsp_source[7:0]),
    .bank_rsp_tag           (bank_rsp_tag[23:0]),
    .ctl_pass1_start        (ctl_pass1_start),
    .ctl_pass2_start        (ctl_pass2_start),
    .ctl_abort              (ctl_abort),
    .cfg_node_count         (cfg_node_count),
    .cfg_first              (cfg_first[12:0]),
    .cfg_end                (cfg_end[12:0]),
    .cfg_bound              (cfg_bound),
    .cfg_inject_mode        (cfg_inject_mode),
    .cfg_inject_slot        (cfg_inject_slot),
    .cfg_src_base           (cfg_src_base),
    .cfg_node_dst           (cfg_node_dst),
    .cfg_leaf_dst           (cfg_leaf_dst),
    .cfg_node_base          (cfg_node_base),
    .cfg_leaf_base          (cfg_leaf_base),
    .sts_pass_done          (sts_pass_done[0]),
    .sts_node_total         (sts_node_total[27:0]),
    .sts_leaf_total         (sts_leaf_total[27:0]),
    .sts_error_count        (sts_error_count[12:0]),
    .sts_error_slot         (sts_error_slot[11:0]),
    .sts_bus_error          (sts_bus_error[0]),
    .sts_latency_min        (sts_latency_min[3:0]),
    .sts_latency_max        (sts_latency_max[3:0]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[1:0]),
    .scan_out               (scan_out[1:0])
  );

  asc_slice u_slice1 (
    .clk                    (core_clk),
    .rst_n                  (core_arst_n),
    .axi_aclk               (axi1_aclk),
    .axi_arvalid            (axi1_arvalid),
    .axi_arready            (axi1_arready),
    .axi_arid               (),
    .axi_araddr             (axi1_araddr),
    .axi_arlen              ({axi1_arlen[7:1], slice1_arlen_odd}),
    .axi_arsize             (),
    .axi_arburst            (),
    .axi_rvalid             (axi1_rvalid),
    .axi_rready             (axi1_rready),
    .axi_rid                (axi1_rid),
    .axi_rdata              (axi1_rdata),
    .axi_rresp              (axi1_rresp),
    .axi_rlast              (axi1_rlast),
    .axi_awvalid            (axi1_awvalid),
    .axi_awready            (axi1_awready),
    .axi_awid               (),
    .axi_awaddr             (axi1_awaddr),
    .axi_awlen              ({slice1_awlen_high, axi1_awlen[1:0]}),
    .axi_awsize             (),
    .axi_awburst            (),
    .axi_wvalid             (axi1_wvalid),
    .axi_wready             (axi1_wready),
    .axi_wdata              (axi1_wdata),
    .axi_wstrb              (axi1_wstrb),
    .axi_wlast              (axi1_wlast),
    .axi_bvalid             (axi1_bvalid),
    .axi_bready             (axi1_bready),
    .axi_bid                (axi1_bid),
    .axi_bresp              (axi1_bresp),
    .xreq_valid             (xreq_valid[1]),
    .xreq_write             (xreq_write[1]),
    .xreq_leaf              (xreq_leaf[1]),
    .xreq_index             (xreq_index[23:12]),
    .xreq_data              (xreq_data[111:56]),
    .xreq_tag               (xreq_tag[11:6]),
    .xreq_credit            (xreq_credit[1]),
    .xrsp_valid             (xrsp_valid[1]),
    .xrsp_write             (xrsp_write[1]),
    .xrsp_tag               (xrsp_tag[11:6]),
    .xrsp_data              (xrsp_data[55:28]),
    .xrsp_uncorrectable     (xrsp_uncorrectable[1]),
    .bank_req_valid         (bank_req_valid[7:4]),
    .bank_req_write         (bank_req_write[7:4]),
    .bank_req_leaf          (bank_req_leaf[7:4]),
    .bank_req_row           (bank_req_row[63:32]),
    .bank_req_data          (bank_req_data[447:224]),
    .bank_req_source        (bank_req_source[15:8]),
    .bank_req_tag           (bank_req_tag[47:24]),
    .bank_rsp_valid         (bank_rsp_valid[7:4]),
    .bank_rsp_write         (bank_rsp_write[7:4]),
    .bank_rsp_uncorrectable (bank_rsp_uncorrectable[7:4]),
    .bank_rsp_data          (bank_rsp_data[223:112]),
    .bank_rsp_source        (bank_rsp_source[15:8]),
    .bank_rsp_tag           (bank_rsp_tag[47:24]),
    .ctl_pass1_start        (ctl_pass1_start),
    .ctl_pass2_start        (ctl_pass2_start),
    .ctl_abort              (ctl_abort),
    .cfg_node_count         (cfg_node_count),
    .cfg_first              (cfg_first[25:13]),
    .cfg_end                (cfg_end[25:13]),
    .cfg_bound              (cfg_bound),
    .cfg_inject_mode        (cfg_inject_mode),
    .cfg_inject_slot        (cfg_inject_slot),
    .cfg_src_base           (cfg_src_base),
    .cfg_node_dst           (cfg_node_dst),
    .cfg_leaf_dst           (cfg_leaf_dst),
    .cfg_node_base          (cfg_node_base),
    .cfg_leaf_base          (cfg_leaf_base),
    .sts_pass_done          (sts_pass_done[1]),
    .sts_node_total         (sts_node_total[55:28]),
    .sts_leaf_total         (sts_leaf_total[55:28]),
    .sts_error_count        (sts_error_count[25:13]),
    .sts_error_slot         (sts_error_slot[23:12]),
    .sts_bus_error          (sts_bus_error[1]),
    .sts_latency_min        (sts_latency_min[7:4]),
    .sts_latency_max        (sts_latency_max[7:4]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:2]),
    .scan_out               (scan_out[3:2])
  );

  asc_slice u_slice2 (
    .clk                    (core_clk),
    .rst_n                  (core_arst_n),
    .axi_aclk               (axi2_aclk),
    .axi_arvalid            (axi2_arvalid),
    .axi_arready            (axi2_arready),
    .axi_arid               (),
    .axi_araddr             (axi2_araddr),
    .axi_arlen              ({axi2_arlen[7:1], slice2_arlen_odd}),
    .axi_arsize             (),
    .axi_arburst            (),
    .axi_rvalid             (axi2_rvalid),
    .axi_rready             (axi2_rready),
    .axi_rid                (axi2_rid),
    .axi_rdata              (axi2_rdata),
    .axi_rresp              (axi2_rresp),
    .axi_rlast              (axi2_rlast),
    .axi_awvalid            (axi2_awvalid),
    .axi_awready            (axi2_awready),
    .axi_awid               (),
    .axi_awaddr             (axi2_awaddr),
    .axi_awlen              ({slice2_awlen_high, axi2_awlen[1:0]}),
    .axi_awsize             (),
    .axi_awburst            (),
    .axi_wvalid             (axi2_wvalid),
    .axi_wready             (axi2_wready),
    .axi_wdata              (axi2_wdata),
    .axi_wstrb              (axi2_wstrb),
    .axi_wlast              (axi2_wlast),
    .axi_bvalid             (axi2_bvalid),
    .axi_bready             (axi2_bready),
    .axi_bid                (axi2_bid),
    .axi_bresp              (axi2_bresp),
    .xreq_valid             (xreq_valid[2]),
    .xreq_write             (xreq_write[2]),
    .xreq_leaf              (xreq_leaf[2]),
    .xreq_index             (xreq_index[35:24]),
    .xreq_data              (xreq_data[167:112]),
    .xreq_tag               (xreq_tag[17:12]),
    .xreq_credit            (xreq_credit[2]),
    .xrsp_valid             (xrsp_valid[2]),
    .xrsp_write             (xrsp_write[2]),
    .xrsp_tag               (xrsp_tag[17:12]),
    .xrsp_data              (xrsp_data[83:56]),
    .xrsp_uncorrectable     (xrsp_uncorrectable[2]),
    .bank_req_valid         (bank_req_valid[11:8]),
    .bank_req_write         (bank_req_write[11:8]),
    .bank_req_leaf          (bank_req_leaf[11:8]),
    .bank_req_row           (bank_req_row[95:64]),
    .bank_req_data          (bank_req_data[671:448]),
    .bank_req_source        (bank_req_source[23:16]),
    .bank_req_tag           (bank_req_tag[71:48]),
    .bank_rsp_valid         (bank_rsp_valid[11:8]),
    .bank_rsp_write         (bank_rsp_write[11:8]),
    .bank_rsp_uncorrectable (bank_rsp_uncorrectable[11:8]),
    .bank_rsp_data          (bank_rsp_data[335:224]),
    .bank_rsp_source        (bank_rsp_source[23:16]),
    .bank_rsp_tag           (bank_rsp_tag[71:48]),
    .ctl_pass1_start        (ctl_pass1_start),
    .ctl_pass2_start        (ctl_pass2_start),
    .ctl_abort              (ctl_abort),
    .cfg_node_count         (cfg_node_count),
    .cfg_first              (cfg_first[38:26]),
    .cfg_end                (cfg_end[38:26]),
    .cfg_bound              (cfg_bound),
    .cfg_inject_mode        (cfg_inject_mode),
    .cfg_inject_slot        (cfg_inject_slot),
    .cfg_src_base           (cfg_src_base),
    .cfg_node_dst           (cfg_node_dst),
    .cfg_leaf_dst           (cfg_leaf_dst),
    .cfg_node_base          (cfg_node_base),
    .cfg_leaf_base          (cfg_leaf_base),
    .sts_pass_done          (sts_pass_done[2]),
    .sts_node_total         (sts_node_total[83:56]),
    .sts_leaf_total         (sts_leaf_total[83:56]),
    .sts_error_count        (sts_error_count[38:26]),
    .sts_error_slot         (sts_error_slot[35:24]),
    .sts_bus_error          (sts_bus_error[2]),
    .sts_latency_min        (sts_latency_min[11:8]),
    .sts_latency_max        (sts_latency_max[11:8]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[5:4]),
    .scan_out               (scan_out[5:4])
  );

  asc_slice u_slice3 (
    .clk                    (core_clk),
    .rst_n                  (core_arst_n),
    .axi_aclk               (axi3_aclk),
    .axi_arvalid            (axi3_arvalid),
    .axi_arready            (axi3_arready),
    .axi_arid               (),
    .axi_araddr             (axi3_araddr),
    .axi_arlen              ({axi3_arlen[7:1], slice3_arlen_odd}),
    .axi_arsize             (),
    .axi_arburst            (),
    .axi_rvalid             (axi3_rvalid),
    .axi_rready             (axi3_rready),
    .axi_rid                (axi3_rid),
    .axi_rdata              (axi3_rdata),
    .axi_rresp              (axi3_rresp),
    .axi_rlast              (axi3_rlast),
    .axi_awvalid            (axi3_awvalid),
    .axi_awready            (axi3_awready),
    .axi_awid               (),
    .axi_awaddr             (axi3_awaddr),
    .axi_awlen              ({slice3_awlen_high, axi3_awlen[1:0]}),
    .axi_awsize             (),
    .axi_awburst            (),
    .axi_wvalid             (axi3_wvalid),
    .axi_wready             (axi3_wready),
    .axi_wdata              (axi3_wdata),
    .axi_wstrb              (axi3_wstrb),
    .axi_wlast              (axi3_wlast),
    .axi_bvalid             (axi3_bvalid),
    .axi_bready             (axi3_bready),
    .axi_bid                (axi3_bid),
    .axi_bresp              (axi3_bresp),
    .xreq_valid             (xreq_valid[3]),
    .xreq_write             (xreq_write[3]),
    .xreq_leaf              (xreq_leaf[3]),
    .xreq_index             (xreq_index[47:36]),
    .xreq_data              (xreq_data[223:168]),
    .xreq_tag               (xreq_tag[23:18]),
    .xreq_credit            (xreq_credit[3]),
    .xrsp_valid             (xrsp_valid[3]),
    .xrsp_write             (xrsp_write[3]),
    .xrsp_tag               (xrsp_tag[23:18]),
    .xrsp_data              (xrsp_data[111:84]),
    .xrsp_uncorrectable     (xrsp_uncorrectable[3]),
    .bank_req_valid         (bank_req_valid[15:12]),
    .bank_req_write         (bank_req_write[15:12]),
    .bank_req_leaf          (bank_req_leaf[15:12]),
    .bank_req_row           (bank_req_row[127:96]),
    .bank_req_data          (bank_req_data[895:672]),
    .bank_req_source        (bank_req_source[31:24]),
    .bank_req_tag           (bank_req_tag[95:72]),
    .bank_rsp_valid         (bank_rsp_valid[15:12]),
    .bank_rsp_write         (bank_rsp_write[15:12]),
    .bank_rsp_uncorrectable (bank_rsp_uncorrectable[15:12]),
    .bank_rsp_data          (bank_rsp_data[447:336]),
    .bank_rsp_source        (bank_rsp_source[31:24]),
    .bank_rsp_tag           (bank_rsp_tag[95:72]),
    .ctl_pass1_start        (ctl_pass1_start),
    .ctl_pass2_start        (ctl_pass2_start),
    .ctl_abort              (ctl_abort),
    .cfg_node_count         (cfg_node_count),
    .cfg_first              (cfg_first[51:39]),
    .cfg_end                (cfg_end[51:39]),
    .cfg_bound              (cfg_bound),
    .cfg_inject_mode        (cfg_inject_mode),
    .cfg_inject_slot        (cfg_inject_slot),
    .cfg_src_base           (cfg_src_base),
    .cfg_node_dst           (cfg_node_dst),
    .cfg_leaf_dst           (cfg_leaf_dst),
    .cfg_node_base          (cfg_node_base),
    .cfg_leaf_base          (cfg_leaf_base),
    .sts_pass_done          (sts_pass_done[3]),
    .sts_node_total         (sts_node_total[111:84]),
    .sts_leaf_total         (sts_leaf_total[111:84]),
    .sts_error_count        (sts_error_count[51:39]),
    .sts_error_slot         (sts_error_slot[47:36]),
    .sts_bus_error          (sts_bus_error[3]),
    .sts_latency_min        (sts_latency_min[15:12]),
    .sts_latency_max        (sts_latency_max[15:12]),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:6]),
    .scan_out               (scan_out[7:6])
  );
  // The top's own chains 8 to 11 are stitched after synthesis.
  assign scan_out[11:8] = 4'b0000;

endmodule
