// Write side of the slice: node and leaf packers sharing one AXI write port.
module asc_egress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start_two,
  input  wire         abort,
  input  wire [12:0]  range_first,
  input  wire [38:0]  bound,
  input  wire [39:0]  node_dst,
  input  wire [39:0]  leaf_dst,
  input  wire [111:0] node_base,
  input  wire [111:0] leaf_base,
  input  wire         emit_first,
  input  wire         emit_second,
  input  wire [255:0] chunk_data,
  input  wire [3:0]   node_lanes,
  input  wire [3:0]   node_words,
  input  wire [3:0]   leaf_lanes,
  input  wire [3:0]   leaf_words,
  input  wire         stream_flush,
  output wire [5:0]   node_used,
  output wire [5:0]   leaf_used,
  output reg          awvalid,
  input  wire         awready,
  output reg  [39:0]  awaddr,
  output reg  [7:0]   awlen,
  output reg          wvalid,
  input  wire         wready,
  output reg  [255:0] wdata,
  output reg  [31:0]  wstrb,
  output reg          wlast,
  input  wire         bvalid,
  output reg          bready,
  input  wire [1:0]   bresp,
  output wire         write_error,
  output wire         idle
);

  // STREAM START ADDRESSES
  // The bases are stable before pass two starts. The start addresses are
  // formed over three register stages and loaded three cycles after the
  // start, long before the first chunk.
  reg [1:0]  own_slice;
  reg [27:0] node_own_base;
  reg [27:0] leaf_own_base;
  // The packers read the start addresses from bit 3 up (output words are
  // eight bytes): the low three bits of each sum are not registered
  reg [39:3] node_start;
  reg [39:3] leaf_start;
  wire [39:0] node_sum = node_dst + {12'd0, node_own_base};
  wire [39:0] leaf_sum = leaf_dst + {12'd0, leaf_own_base};
  reg [2:0]  load_delay;

  wire [1:0] first_owner = (range_first < bound[12:0]) ? 2'd0 :
                           (range_first < bound[25:13]) ? 2'd1 :
                           (range_first < bound[38:26]) ? 2'd2 : 2'd3;

  always @(posedge clk) begin
    own_slice <= first_owner;
    node_own_base <= node_base[own_slice*28 +: 28];
    leaf_own_base <= leaf_base[own_slice*28 +: 28];
    node_start <= node_sum[39:3];
    leaf_start <= leaf_sum[39:3];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      load_delay <= 3'd0;
    end else begin
      load_delay <= {load_delay[1:0], start_two};
    end
  end

  // PACKERS
  reg  [2:0]   order_count;
  wire         early = (order_count <= 3'd1) & ~awvalid;

  wire         node_ready;
  wire [39:0]  node_address;
  wire [1:0]   node_last;
  wire [255:0] node_beat;
  wire [31:0]  node_strobe;
  wire [1:0]   node_position;
  wire         node_idle;
  wire         leaf_ready;
  wire [39:0]  leaf_address;
  wire [1:0]   leaf_last;
  wire [255:0] leaf_beat;
  wire [31:0]  leaf_strobe;
  wire [1:0]   leaf_position;
  wire         leaf_idle;

  wire aw_load;
  wire aw_leaf;
  wire w_take;
  wire w_leaf;

  asc_packer #(
    .SKIP (0)
  ) u_node_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (load_delay[2]),
    .start_address ({node_start, 3'd0}),
    .abort         (abort),
    .first         (emit_first),
    .second        (emit_second),
    .slot_words    (node_words),
    .lanes         (node_lanes),
    .chunk_data    (chunk_data),
    .flush         (stream_flush),
    .used_words    (node_used),
    .early         (early),
    .burst_ready   (node_ready),
    .burst_address (node_address),
    .burst_last    (node_last),
    .burst_take    (aw_load & ~aw_leaf),
    .beat_data     (node_beat),
    .beat_strobe   (node_strobe),
    .beat_position (node_position),
    .beat_take     (w_take & ~w_leaf),
    .idle          (node_idle)
  );

  asc_packer #(
    .SKIP (2)
  ) u_leaf_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (load_delay[2]),
    .start_address ({leaf_start, 3'd0}),
    .abort         (abort),
    .first         (emit_first),
    .second        (emit_second),
    .slot_words    (leaf_words),
    .lanes         (leaf_lanes),
    .chunk_data    (chunk_data),
    .flush         (stream_flush),
    .used_words    (leaf_used),
    .early         (early),
    .burst_ready   (leaf_ready),
    .burst_address (leaf_address),
    .burst_last    (leaf_last),
    .burst_take    (aw_load & aw_leaf),
    .beat_data     (leaf_beat),
    .beat_strobe   (leaf_strobe),
    .beat_position (leaf_position),
    .beat_take     (w_take & w_leaf),
    .idle          (leaf_idle)
  );

  // WRITE ADDRESS
  // The packers take turns when both have a burst ready. Up to 32 bursts
  // wait for their responses, enough for a beat a cycle when L2 answers a
  // write tens of cycles after its last beat; up to four of them wait for
  // their W beats, as many as the order queue below holds.
  reg       last_leaf;
  reg [5:0] outstanding;
  reg        aw_skid_valid;
  reg [39:0] aw_skid_address;
  reg [1:0]  aw_skid_beats;

  wire [39:0] aw_address = aw_leaf ? leaf_address : node_address;
  wire [1:0]  aw_last = aw_leaf ? leaf_last : node_last;
  wire [1:0]  aw_beats = aw_last - aw_address[6:5];

  assign aw_leaf = leaf_ready & (~node_ready | ~last_leaf);
  assign aw_load = ~aw_skid_valid & (outstanding != 6'd32) & (order_count != 3'd4) & (node_ready | leaf_ready);

  // A skid register behind the AW outputs, as on W: awready only enables the
  // output registers, and a burst can follow the last one in every cycle.
  wire aw_open = ~awvalid | awready;

  always @(posedge clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
      last_leaf <= 1'b0;
    end else begin
      if (aw_open) begin
        awvalid <= aw_skid_valid | aw_load;
        aw_skid_valid <= 1'b0;
      end else if (aw_load) begin
        aw_skid_valid <= 1'b1;
      end
      if (aw_load) begin
        last_leaf <= aw_leaf;
      end
    end
  end

  always @(posedge clk) begin
    if (aw_load & ~aw_open) begin
      aw_skid_address <= aw_address;
      aw_skid_beats <= aw_beats;
    end
  end

  always @(posedge clk) begin
    if (aw_open & (aw_skid_valid | aw_load)) begin
      awaddr <= aw_skid_valid ? aw_skid_address : aw_address;
      awlen <= {6'd0, aw_skid_valid ? aw_skid_beats : aw_beats};
    end
  end

  // BURST ORDER
  // W follows the AW order: each entry names the packer and its last beat.
  reg [11:0] order;
  reg [1:0]  order_head;
  reg [1:0]  order_tail;

  wire [2:0] head_entry = order[order_head*3 +: 3];
  wire       w_pending = (order_count != 3'd0);
  wire       w_final = (w_leaf ? leaf_position : node_position) == head_entry[1:0];

  assign w_leaf = head_entry[2];

  // One register stage per entry, written when the tail points at it: a
  // written part-select at a computed offset reads back wrongly in the
  // Verilog that Yosys writes for it, so the offset is kept constant.
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_order
      localparam [1:0] ENTRY = entry;

      always @(posedge clk) begin
        if (aw_load && (order_tail == ENTRY)) begin
          order[entry*3 +: 3] <= {aw_leaf, aw_last};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 2'd0;
      order_tail <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (aw_load) begin
        order_tail <= order_tail + 2'd1;
      end
      if (w_take & w_final) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + {2'd0, aw_load} - {2'd0, w_take & w_final};
    end
  end

  // WRITE DATA
  // A skid register behind the W outputs, so that wready, which arrives late
  // from the AXI port, only enables the output registers. The packers see a
  // registered ready: a beat is taken whenever the skid register is empty.
  reg         skid_valid;
  reg [255:0] skid_data;
  reg [31:0]  skid_strobe;
  reg         skid_last;

  wire [255:0] take_data = w_leaf ? leaf_beat : node_beat;
  wire [31:0]  take_strobe = w_leaf ? leaf_strobe : node_strobe;
  wire         w_load = ~wvalid | wready;

  assign w_take = w_pending & ~skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (w_load) begin
      wvalid <= skid_valid | w_take;
      skid_valid <= 1'b0;
    end else if (w_take) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (w_take & ~w_load) begin
      skid_data <= take_data;
      skid_strobe <= take_strobe;
      skid_last <= w_final;
    end
  end

  // wlast is a control output of the AXI port and is defined from reset
  always @(posedge clk) begin
    if (!rst_n) begin
      wlast <= 1'b0;
    end else if (w_load) begin
      wlast <= skid_valid ? skid_last : w_take & w_final;
    end
  end

  always @(posedge clk) begin
    if (w_load & (skid_valid | w_take)) begin
      wdata <= skid_valid ? skid_data : take_data;
      wstrb <= skid_valid ? skid_strobe : take_strobe;
    end
  end

  // WRITE RESPONSE
  reg       response_valid;
  reg [1:0] response_code;

  wire response = bvalid & bready;

  always @(posedge clk) begin
    if (!rst_n) begin
      bready <= 1'b0;
      response_valid <= 1'b0;
      outstanding <= 6'd0;
    end else begin
      bready <= 1'b1;
      response_valid <= response;
      outstanding <= outstanding + {5'd0, aw_load} - {5'd0, response};
    end
  end

  always @(posedge clk) begin
    response_code <= bresp;
  end

  assign write_error = response_valid & (response_code != 2'd0);
  assign idle = node_idle & leaf_idle & ~awvalid & ~wvalid & ~skid_valid & (outstanding == 6'd0) & ~w_pending & ~response_valid;

endmodule
