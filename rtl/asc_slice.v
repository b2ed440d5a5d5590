// One compaction slice: AXI manager port, offset banks, rewriter ring and output packers.
module asc_slice #(
  parameter LOOKUP_TAGS = 16
) (
  input  wire         clk,
  input  wire         rst_n,

  // Forwarded core clock for L2: every AXI signal below is launched and
  // captured against this clock
  output wire         axi_aclk,

  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [3:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire [2:0]   axi_awsize,
  output wire [1:0]   axi_awburst,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,

  output wire         xreq_valid,
  output wire         xreq_write,
  output wire         xreq_leaf,
  output wire [11:0]  xreq_index,
  output wire [55:0]  xreq_data,
  output wire [5:0]   xreq_tag,
  input  wire         xreq_credit,
  input  wire         xrsp_valid,
  input  wire         xrsp_write,
  input  wire [5:0]   xrsp_tag,
  input  wire [27:0]  xrsp_data,
  input  wire         xrsp_uncorrectable,

  input  wire [3:0]   bank_req_valid,
  input  wire [3:0]   bank_req_write,
  input  wire [3:0]   bank_req_leaf,
  input  wire [31:0]  bank_req_row,
  input  wire [223:0] bank_req_data,
  input  wire [7:0]   bank_req_source,
  input  wire [23:0]  bank_req_tag,
  output wire [3:0]   bank_rsp_valid,
  output wire [3:0]   bank_rsp_write,
  output wire [3:0]   bank_rsp_uncorrectable,
  output wire [111:0] bank_rsp_data,
  output wire [7:0]   bank_rsp_source,
  output wire [23:0]  bank_rsp_tag,

  input  wire         ctl_pass1_start,
  input  wire         ctl_pass2_start,
  input  wire         ctl_abort,
  input  wire [12:0]  cfg_node_count,
  input  wire [12:0]  cfg_first,
  input  wire [12:0]  cfg_end,
  input  wire [38:0]  cfg_bound,
  input  wire [1:0]   cfg_inject_mode,
  input  wire [11:0]  cfg_inject_slot,
  input  wire [39:0]  cfg_src_base,
  input  wire [39:0]  cfg_node_dst,
  input  wire [39:0]  cfg_leaf_dst,
  input  wire [111:0] cfg_node_base,
  input  wire [111:0] cfg_leaf_base,
  output reg          sts_pass_done,
  output wire [27:0]  sts_node_total,
  output wire [27:0]  sts_leaf_total,
  output wire [12:0]  sts_error_count,
  output wire [11:0]  sts_error_slot,
  output reg          sts_bus_error,
  output wire [3:0]   sts_latency_min,
  output wire [3:0]   sts_latency_max,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // RESET
  wire reset_n;

  asc_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (reset_n)
  );

  // FORWARDED CLOCK
  // The gate's enable is one more stage of the reset synchronizer: cleared
  // asynchronously by rst_n, so that the gate closes in the next low phase
  // of clk without a clock edge, and loaded with 1 on the first edge after
  // the synchronized reset is released. In scan mode the gate is held off.
  reg aclk_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aclk_enable <= 1'b0;
    end else begin
      aclk_enable <= reset_n;
    end
  end

  asc_icg u_aclk_gate (
    .clk         (clk),
    .enable      (aclk_enable & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (axi_aclk)
  );

  // CONFIGURATION REGISTERS
  reg [12:0]  node_count;
  reg [12:0]  range_first;
  reg [12:0]  range_end;
  reg [38:0]  bound;
  reg [1:0]   inject_mode;
  reg [11:0]  inject_slot;
  reg [39:0]  src_base;
  reg [39:0]  node_dst;
  reg [39:0]  leaf_dst;
  reg [111:0] node_base;
  reg [111:0] leaf_base;

  // The configuration is held stable while a job runs, so these boundary
  // registers need no reset.
  always @(posedge clk) begin
    node_count <= cfg_node_count;
    range_first <= cfg_first;
    range_end <= cfg_end;
    bound <= cfg_bound;
    inject_mode <= cfg_inject_mode;
    inject_slot <= cfg_inject_slot;
    src_base <= cfg_src_base;
    node_dst <= cfg_node_dst;
    leaf_dst <= cfg_leaf_dst;
    node_base <= cfg_node_base;
    leaf_base <= cfg_leaf_base;
  end

  // PASS CONTROL
  reg       start_one;
  reg       start_two;
  reg       abort;
  reg       pass_two;
  reg       active;
  reg [1:0] holdoff;

  wire ingest_idle;
  wire scan_idle;
  wire requester_idle;
  wire rewriter_idle;
  wire egress_idle;
  wire read_error;
  wire write_error;

  always @(posedge clk) begin
    if (!reset_n) begin
      start_one <= 1'b0;
      start_two <= 1'b0;
      abort <= 1'b0;
    end else begin
      start_one <= ctl_pass1_start;
      start_two <= ctl_pass2_start;
      abort <= ctl_abort;
    end
  end

  // The hold-off covers the cycles in which the unit idle flags still show
  // the state before the start.
  wire all_idle = ingest_idle & scan_idle & requester_idle & rewriter_idle & egress_idle;

  always @(posedge clk) begin
    if (!reset_n) begin
      pass_two <= 1'b0;
      active <= 1'b0;
      holdoff <= 2'd0;
      sts_pass_done <= 1'b0;
    end else begin
      if (start_one | start_two) begin
        pass_two <= start_two;
        active <= 1'b1;
        holdoff <= 2'd3;
        sts_pass_done <= 1'b0;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end else if (active & all_idle) begin
        active <= 1'b0;
        sts_pass_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      sts_bus_error <= 1'b0;
    end else if (start_one) begin
      sts_bus_error <= 1'b0;
    end else if (read_error | write_error) begin
      sts_bus_error <= 1'b1;
    end
  end

  // INGEST
  wire         ring_release;
  wire         queue_release;
  wire         arvalid;
  wire         rready;
  wire         beat_valid;
  wire         beat_high;
  wire         beat_drop;
  wire [255:0] lo_data;
  wire [5:0]   lo_slot;
  wire [255:0] hi_data;
  wire [5:0]   hi_slot;
  wire         decode_valid;
  wire [11:0]  decode_index;
  wire         decode_live;
  wire         decode_leaf;
  wire [6:0]   decode_node_bytes;
  wire [5:0]   decode_leaf_bytes;
  wire [11:0]  decode_lookup_index;
  wire [1:0]   decode_owner;
  wire         decode_in_range;
  wire         input_done;

  asc_ingest u_ingest (
    .clk                 (clk),
    .rst_n               (reset_n),
    .start_one           (start_one),
    .start_two           (start_two),
    .pass_two            (pass_two),
    .abort               (abort),
    .node_count          (node_count),
    .range_first         (range_first),
    .range_end           (range_end),
    .bound               (bound),
    .src_base            (src_base),
    .ring_release        (ring_release),
    .queue_release       (queue_release),
    .arvalid             (arvalid),
    .arready             (axi_arready),
    .araddr              (axi_araddr),
    .arlen               (axi_arlen),
    .rvalid              (axi_rvalid),
    .rready              (rready),
    .rdata               (axi_rdata),
    .rresp               (axi_rresp),
    .rlast               (axi_rlast),
    .beat_valid          (beat_valid),
    .beat_high           (beat_high),
    .beat_drop           (beat_drop),
    .lo_data             (lo_data),
    .lo_slot             (lo_slot),
    .hi_data             (hi_data),
    .hi_slot             (hi_slot),
    .decode_valid        (decode_valid),
    .decode_index        (decode_index),
    .decode_live         (decode_live),
    .decode_leaf         (decode_leaf),
    .decode_node_bytes   (decode_node_bytes),
    .decode_leaf_bytes   (decode_leaf_bytes),
    .decode_lookup_index (decode_lookup_index),
    .decode_owner        (decode_owner),
    .decode_in_range     (decode_in_range),
    .read_error          (read_error),
    .input_done          (input_done),
    .idle                (ingest_idle)
  );

  // SIZE SCAN
  wire        write_valid;
  wire [11:0] write_index;
  wire [55:0] write_data;

  asc_size_scan u_size_scan (
    .clk               (clk),
    .rst_n             (reset_n),
    .start_one         (start_one),
    .pass_two          (pass_two),
    .decode_valid      (decode_valid),
    .decode_index      (decode_index),
    .decode_live       (decode_live),
    .decode_node_bytes (decode_node_bytes),
    .decode_leaf_bytes (decode_leaf_bytes),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_data        (write_data),
    .node_total        (sts_node_total),
    .leaf_total        (sts_leaf_total),
    .idle              (scan_idle)
  );

  // REQUESTER
  wire        result_valid;
  wire [5:0]  result_slot;
  wire        result_null;
  wire [27:0] result_pointer;

  asc_requester #(
    .LOOKUP_TAGS (LOOKUP_TAGS)
  ) u_requester (
    .clk                 (clk),
    .rst_n               (reset_n),
    .start_one           (start_one),
    .pass_two            (pass_two),
    .inject_mode         (inject_mode),
    .inject_slot         (inject_slot),
    .node_base           (node_base),
    .leaf_base           (leaf_base),
    .write_valid         (write_valid),
    .write_index         (write_index),
    .write_data          (write_data),
    .decode_valid        (decode_valid),
    .decode_slot         (decode_index[5:0]),
    .decode_live         (decode_live),
    .decode_leaf         (decode_leaf),
    .decode_lookup_index (decode_lookup_index),
    .decode_owner        (decode_owner),
    .decode_in_range     (decode_in_range),
    .queue_release       (queue_release),
    .xreq_valid          (xreq_valid),
    .xreq_write          (xreq_write),
    .xreq_leaf           (xreq_leaf),
    .xreq_index          (xreq_index),
    .xreq_data           (xreq_data),
    .xreq_tag            (xreq_tag),
    .xreq_credit         (xreq_credit),
    .xrsp_valid          (xrsp_valid),
    .xrsp_write          (xrsp_write),
    .xrsp_tag            (xrsp_tag),
    .xrsp_data           (xrsp_data),
    .xrsp_uncorrectable  (xrsp_uncorrectable),
    .result_valid        (result_valid),
    .result_slot         (result_slot),
    .result_null         (result_null),
    .result_pointer      (result_pointer),
    .latency_min         (sts_latency_min),
    .latency_max         (sts_latency_max),
    .idle                (requester_idle)
  );

  // OFFSET BANKS
  asc_bank_port u_bank0 (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .inject_mode       (inject_mode),
    .req_valid         (bank_req_valid[0]),
    .req_write         (bank_req_write[0]),
    .req_leaf          (bank_req_leaf[0]),
    .req_row           (bank_req_row[7:0]),
    .req_data          (bank_req_data[55:0]),
    .req_source        (bank_req_source[1:0]),
    .req_tag           (bank_req_tag[5:0]),
    .rsp_valid         (bank_rsp_valid[0]),
    .rsp_write         (bank_rsp_write[0]),
    .rsp_uncorrectable (bank_rsp_uncorrectable[0]),
    .rsp_data          (bank_rsp_data[27:0]),
    .rsp_source        (bank_rsp_source[1:0]),
    .rsp_tag           (bank_rsp_tag[5:0])
  );

  asc_bank_port u_bank1 (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .inject_mode       (inject_mode),
    .req_valid         (bank_req_valid[1]),
    .req_write         (bank_req_write[1]),
    .req_leaf          (bank_req_leaf[1]),
    .req_row           (bank_req_row[15:8]),
    .req_data          (bank_req_data[111:56]),
    .req_source        (bank_req_source[3:2]),
    .req_tag           (bank_req_tag[11:6]),
    .rsp_valid         (bank_rsp_valid[1]),
    .rsp_write         (bank_rsp_write[1]),
    .rsp_uncorrectable (bank_rsp_uncorrectable[1]),
    .rsp_data          (bank_rsp_data[55:28]),
    .rsp_source        (bank_rsp_source[3:2]),
    .rsp_tag           (bank_rsp_tag[11:6])
  );

  asc_bank_port u_bank2 (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .inject_mode       (inject_mode),
    .req_valid         (bank_req_valid[2]),
    .req_write         (bank_req_write[2]),
    .req_leaf          (bank_req_leaf[2]),
    .req_row           (bank_req_row[23:16]),
    .req_data          (bank_req_data[167:112]),
    .req_source        (bank_req_source[5:4]),
    .req_tag           (bank_req_tag[17:12]),
    .rsp_valid         (bank_rsp_valid[2]),
    .rsp_write         (bank_rsp_write[2]),
    .rsp_uncorrectable (bank_rsp_uncorrectable[2]),
    .rsp_data          (bank_rsp_data[83:56]),
    .rsp_source        (bank_rsp_source[5:4]),
    .rsp_tag           (bank_rsp_tag[17:12])
  );

  asc_bank_port u_bank3 (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .inject_mode       (inject_mode),
    .req_valid         (bank_req_valid[3]),
    .req_write         (bank_req_write[3]),
    .req_leaf          (bank_req_leaf[3]),
    .req_row           (bank_req_row[31:24]),
    .req_data          (bank_req_data[223:168]),
    .req_source        (bank_req_source[7:6]),
    .req_tag           (bank_req_tag[23:18]),
    .rsp_valid         (bank_rsp_valid[3]),
    .rsp_write         (bank_rsp_write[3]),
    .rsp_uncorrectable (bank_rsp_uncorrectable[3]),
    .rsp_data          (bank_rsp_data[111:84]),
    .rsp_source        (bank_rsp_source[7:6]),
    .rsp_tag           (bank_rsp_tag[23:18])
  );

  // REWRITER
  wire         emit_first;
  wire         emit_second;
  wire [255:0] chunk_data;
  wire [3:0]   node_lanes;
  wire [3:0]   node_words;
  wire [3:0]   leaf_lanes;
  wire [3:0]   leaf_words;
  wire         stream_flush;
  wire [5:0]   node_used;
  wire [5:0]   leaf_used;

  asc_rewriter u_rewriter (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .start_one      (start_one),
    .start_two      (start_two),
    .pass_two       (pass_two),
    .abort          (abort),
    .range_first    (range_first[11:0]),
    .input_done     (input_done),
    .beat_valid     (beat_valid),
    .beat_high      (beat_high),
    .beat_drop      (beat_drop),
    .lo_data        (lo_data),
    .lo_slot        (lo_slot),
    .hi_data        (hi_data),
    .hi_slot        (hi_slot),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_null    (result_null),
    .result_pointer (result_pointer),
    .node_used      (node_used),
    .leaf_used      (leaf_used),
    .emit_first     (emit_first),
    .emit_second    (emit_second),
    .chunk_data     (chunk_data),
    .node_lanes     (node_lanes),
    .node_words     (node_words),
    .leaf_lanes     (leaf_lanes),
    .leaf_words     (leaf_words),
    .stream_flush   (stream_flush),
    .ring_release   (ring_release),
    .error_count    (sts_error_count),
    .error_slot     (sts_error_slot),
    .idle           (rewriter_idle)
  );

  // EGRESS
  wire awvalid;
  wire wvalid;
  wire bready;

  asc_egress u_egress (
    .clk          (clk),
    .rst_n        (reset_n),
    .start_two    (start_two),
    .abort        (abort),
    .range_first  (range_first),
    .bound        (bound),
    .node_dst     (node_dst),
    .leaf_dst     (leaf_dst),
    .node_base    (node_base),
    .leaf_base    (leaf_base),
    .emit_first   (emit_first),
    .emit_second  (emit_second),
    .chunk_data   (chunk_data),
    .node_lanes   (node_lanes),
    .node_words   (node_words),
    .leaf_lanes   (leaf_lanes),
    .leaf_words   (leaf_words),
    .stream_flush (stream_flush),
    .node_used    (node_used),
    .leaf_used    (leaf_used),
    .awvalid      (awvalid),
    .awready      (axi_awready),
    .awaddr       (axi_awaddr),
    .awlen        (axi_awlen),
    .wvalid       (wvalid),
    .wready       (axi_wready),
    .wdata        (axi_wdata),
    .wstrb        (axi_wstrb),
    .wlast        (axi_wlast),
    .bvalid       (axi_bvalid),
    .bready       (bready),
    .bresp        (axi_bresp),
    .write_error  (write_error),
    .idle         (egress_idle)
  );

  // AXI OUTPUTS
  // Valid and ready outputs are gated by the reset input and by the
  // synchronized reset, so that they are low from the moment the reset is
  // asserted, before any clock edge and whatever state the synchronizer
  // powers up in, until two edges after its release.
  wire axi_enable = rst_n & reset_n;
  assign axi_arvalid = arvalid & axi_enable;
  assign axi_rready = rready & axi_enable;
  assign axi_awvalid = awvalid & axi_enable;
  assign axi_wvalid = wvalid & axi_enable;
  assign axi_bready = bready & axi_enable;
  assign axi_arid = 4'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_awid = 4'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
