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
  input  wire         node_valid,
  input  wire [255:0] node_data,
  input  wire [2:0]   node_count,
  input  wire         leaf_valid,
  input  wire [255:0] leaf_data,
  input  wire [2:0]   leaf_count,
  input  wire         stream_flush,
  input  wire         reserve_take,
  input  wire [3:0]   node_reserve_words,
  input  wire [3:0]   leaf_reserve_words,
  output wire         node_room,
  output wire         leaf_room,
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
  reg [39:0] node_start;
  reg [39:0] leaf_start;
  reg [2:0]  load_delay;

  wire [1:0] first_owner = (range_first < bound[12:0]) ? 2'd0 :
                           (range_first < bound[25:13]) ? 2'd1 :
                           (range_first < bound[38:26]) ? 2'd2 : 2'd3;

  always @(posedge clk) begin
    if (!rst_n) begin
      own_slice <= 2'd0;
      node_own_base <= 28'd0;
      leaf_own_base <= 28'd0;
      node_start <= 40'd0;
      leaf_start <= 40'd0;
      load_delay <= 3'd0;
    end else begin
      own_slice <= first_owner;
      node_own_base <= node_base[own_slice*28 +: 28];
      leaf_own_base <= leaf_base[own_slice*28 +: 28];
      node_start <= node_dst + {12'd0, node_own_base};
      leaf_start <= leaf_dst + {12'd0, leaf_own_base};
      load_delay <= {load_delay[1:0], start_two};
    end
  end

  // PACKERS
  wire          node_close_valid;
  wire          node_close_buffer;
  wire          leaf_close_valid;
  wire          leaf_close_buffer;
  wire [32:0]   node_close_window;
  wire [1:0]    node_close_first;
  wire [1:0]    node_close_last;
  wire [32:0]   leaf_close_window;
  wire [1:0]    leaf_close_first;
  wire [1:0]    leaf_close_last;
  wire [2047:0] node_buffer_data;
  wire [255:0]  node_buffer_strobe;
  wire [65:0]   node_buffer_window;
  wire [3:0]    node_buffer_first;
  wire [3:0]    node_buffer_last;
  wire [2047:0] leaf_buffer_data;
  wire [255:0]  leaf_buffer_strobe;
  wire [65:0]   leaf_buffer_window;
  wire [3:0]    leaf_buffer_first;
  wire [3:0]    leaf_buffer_last;
  wire          node_idle;
  wire          leaf_idle;

  reg           issue_valid;
  reg           issue_packer;
  reg           issue_buffer;
  wire          release_valid;
  wire          release_packer;
  wire          release_buffer;

  asc_packer u_node_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (load_delay[2]),
    .start_address  (node_start),
    .abort          (abort),
    .chunk_valid    (node_valid),
    .chunk_data     (node_data),
    .chunk_count    (node_count),
    .flush          (stream_flush),
    .reserve_take   (reserve_take),
    .reserve_words  (node_reserve_words),
    .room           (node_room),
    .close_valid    (node_close_valid),
    .close_buffer   (node_close_buffer),
    .close_window   (node_close_window),
    .close_first    (node_close_first),
    .close_last     (node_close_last),
    .issue_valid    (issue_valid & ~issue_packer),
    .issue_buffer   (issue_buffer),
    .release_valid  (release_valid & ~release_packer),
    .release_buffer (release_buffer),
    .buffer_data    (node_buffer_data),
    .buffer_strobe  (node_buffer_strobe),
    .buffer_window  (node_buffer_window),
    .buffer_first   (node_buffer_first),
    .buffer_last    (node_buffer_last),
    .idle           (node_idle)
  );

  asc_packer u_leaf_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (load_delay[2]),
    .start_address  (leaf_start),
    .abort          (abort),
    .chunk_valid    (leaf_valid),
    .chunk_data     (leaf_data),
    .chunk_count    (leaf_count),
    .flush          (stream_flush),
    .reserve_take   (reserve_take),
    .reserve_words  (leaf_reserve_words),
    .room           (leaf_room),
    .close_valid    (leaf_close_valid),
    .close_buffer   (leaf_close_buffer),
    .close_window   (leaf_close_window),
    .close_first    (leaf_close_first),
    .close_last     (leaf_close_last),
    .issue_valid    (issue_valid & issue_packer),
    .issue_buffer   (issue_buffer),
    .release_valid  (release_valid & release_packer),
    .release_buffer (release_buffer),
    .buffer_data    (leaf_buffer_data),
    .buffer_strobe  (leaf_buffer_strobe),
    .buffer_window  (leaf_buffer_window),
    .buffer_first   (leaf_buffer_first),
    .buffer_last    (leaf_buffer_last),
    .idle           (leaf_idle)
  );

  // CLOSE ORDER
  // Closed bursts queue as {packer, buffer} in the order they closed; the AW
  // pointer and the W pointer walk the same queue.
  reg [7:0] close_order;
  reg [2:0] order_tail;
  reg [2:0] aw_pointer;
  reg [2:0] w_pointer;
  reg [2:0] outstanding;

  wire [1:0] leaf_position = order_tail[1:0] + {1'b0, node_close_valid};
  wire       order_empty = (aw_pointer == order_tail);
  wire       w_pending = (w_pointer != aw_pointer);
  wire       aw_free = ~awvalid & (outstanding != 3'd4) & ~abort;
  wire       aw_queued = aw_free & ~order_empty;
  wire       aw_bypass = aw_free & order_empty & (node_close_valid | leaf_close_valid);
  wire       aw_load = aw_queued | aw_bypass;

  always @(posedge clk) begin
    if (!rst_n) begin
      close_order <= 8'd0;
      order_tail <= 3'd0;
    end else if (abort) begin
      order_tail <= aw_pointer;
    end else begin
      if (node_close_valid) begin
        close_order[order_tail[1:0]*2 +: 2] <= {1'b0, node_close_buffer};
      end
      if (leaf_close_valid) begin
        close_order[leaf_position*2 +: 2] <= {1'b1, leaf_close_buffer};
      end
      order_tail <= order_tail + {2'd0, node_close_valid} + {2'd0, leaf_close_valid};
    end
  end

  // WRITE ADDRESS
  // With no burst waiting, a burst that closes now loads AW in the same
  // cycle, which shortens the time its buffer is held.
  wire [1:0]  queued_entry = close_order[aw_pointer[1:0]*2 +: 2];
  wire [1:0]  aw_entry = aw_queued ? queued_entry : {~node_close_valid, node_close_valid ? node_close_buffer : leaf_close_buffer};
  wire [32:0] queued_window = queued_entry[1] ? leaf_buffer_window[queued_entry[0]*33 +: 33] : node_buffer_window[queued_entry[0]*33 +: 33];
  wire [1:0]  queued_first = queued_entry[1] ? leaf_buffer_first[queued_entry[0]*2 +: 2] : node_buffer_first[queued_entry[0]*2 +: 2];
  wire [1:0]  queued_last = queued_entry[1] ? leaf_buffer_last[queued_entry[0]*2 +: 2] : node_buffer_last[queued_entry[0]*2 +: 2];
  wire [32:0] closing_window = node_close_valid ? node_close_window : leaf_close_window;
  wire [1:0]  closing_first = node_close_valid ? node_close_first : leaf_close_first;
  wire [1:0]  closing_last = node_close_valid ? node_close_last : leaf_close_last;
  wire [32:0] aw_window = aw_queued ? queued_window : closing_window;
  wire [1:0]  aw_first = aw_queued ? queued_first : closing_first;
  wire [1:0]  aw_last = aw_queued ? queued_last : closing_last;
  wire [1:0]  aw_beats = aw_last - aw_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      awaddr <= 40'd0;
      awlen <= 8'd0;
      aw_pointer <= 3'd0;
      issue_valid <= 1'b0;
      issue_packer <= 1'b0;
      issue_buffer <= 1'b0;
    end else begin
      issue_valid <= aw_load;
      issue_packer <= aw_entry[1];
      issue_buffer <= aw_entry[0];
      if (aw_load) begin
        awvalid <= 1'b1;
        awaddr <= {aw_window, aw_first, 5'd0};
        awlen <= {6'd0, aw_beats};
        aw_pointer <= aw_pointer + 3'd1;
      end else if (awready) begin
        awvalid <= 1'b0;
      end
    end
  end

  // WRITE DATA
  reg       w_started;
  reg [1:0] w_cursor;

  wire [1:0]   w_entry = close_order[w_pointer[1:0]*2 +: 2];
  wire [1:0]   w_first = w_entry[1] ? leaf_buffer_first[w_entry[0]*2 +: 2] : node_buffer_first[w_entry[0]*2 +: 2];
  wire [1:0]   w_last = w_entry[1] ? leaf_buffer_last[w_entry[0]*2 +: 2] : node_buffer_last[w_entry[0]*2 +: 2];
  wire [1:0]   w_slot = w_started ? w_cursor : w_first;
  wire [2:0]   w_position = {w_entry[0], w_slot};
  wire [255:0] w_beat = w_entry[1] ? leaf_buffer_data[w_position*256 +: 256] : node_buffer_data[w_position*256 +: 256];
  wire [31:0]  w_strobe = w_entry[1] ? leaf_buffer_strobe[w_position*32 +: 32] : node_buffer_strobe[w_position*32 +: 32];
  wire         w_final = (w_slot == w_last);
  wire         w_load = ~wvalid | wready;
  wire         w_take = w_load & w_pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      wvalid <= 1'b0;
      wdata <= 256'd0;
      wstrb <= 32'd0;
      wlast <= 1'b0;
      w_pointer <= 3'd0;
      w_started <= 1'b0;
      w_cursor <= 2'd0;
    end else if (w_load) begin
      wvalid <= w_pending;
      if (w_pending) begin
        wdata <= w_beat;
        wstrb <= w_strobe;
        wlast <= w_final;
        w_cursor <= w_slot + 2'd1;
        w_started <= ~w_final;
        if (w_final) begin
          w_pointer <= w_pointer + 3'd1;
        end
      end
    end
  end

  // The buffer is free once its last beat is in the W register
  assign release_valid = w_take & w_final;
  assign release_packer = w_entry[1];
  assign release_buffer = w_entry[0];

  // WRITE RESPONSE
  reg       response_valid;
  reg [1:0] response_code;

  always @(posedge clk) begin
    if (!rst_n) begin
      bready <= 1'b0;
      response_valid <= 1'b0;
      response_code <= 2'd0;
      outstanding <= 3'd0;
    end else begin
      bready <= 1'b1;
      response_valid <= bvalid & bready;
      response_code <= bresp;
      outstanding <= outstanding + {2'd0, aw_load} - {2'd0, response_valid};
    end
  end

  assign write_error = response_valid & (response_code != 2'd0);
  assign idle = node_idle & leaf_idle & ~awvalid & ~wvalid & (outstanding == 3'd0) & (w_pointer == order_tail);

endmodule
