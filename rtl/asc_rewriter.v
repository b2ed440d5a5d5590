// Pass-two rewriter: 64-slot ring over two SRAMs, pointer table, in-order retire and field patch.
module asc_rewriter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,
  input  wire         start_one,
  input  wire         start_two,
  input  wire         pass_two,
  input  wire         abort,
  input  wire [11:0]  range_first,
  input  wire         input_done,
  input  wire         beat_valid,
  input  wire         beat_high,
  input  wire         beat_drop,
  input  wire [255:0] lo_data,
  input  wire [5:0]   lo_slot,
  input  wire [255:0] hi_data,
  input  wire [5:0]   hi_slot,
  input  wire         result_valid,
  input  wire [5:0]   result_slot,
  input  wire         result_null,
  input  wire [27:0]  result_pointer,
  input  wire [5:0]   node_used,
  input  wire [5:0]   leaf_used,
  output wire         emit_first,
  output wire         emit_second,
  output wire [255:0] chunk_data,
  output wire [3:0]   node_lanes,
  output wire [3:0]   node_words,
  output wire [3:0]   leaf_lanes,
  output wire [3:0]   leaf_words,
  output wire         stream_flush,
  output reg          ring_release,
  output reg  [12:0]  error_count,
  output reg  [11:0]  error_slot,
  output wire         idle
);

  // PHASE
  // Phase 0: u_rbuf_lo written, u_rbuf_hi read. Phase 1: the reverse.
  // Reads are decided at the end of every phase-0 cycle, and a slot leaves
  // the word registers in a phase-0 and the following phase-1 cycle.
  reg phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // BEAT WRITES
  // Beat 0 and beat 1 stay in their own ingest registers until written, and
  // the next beat of the same half is at least two cycles behind.
  reg lo_pending;
  reg hi_pending;

  wire lo_arrival = beat_valid & ~beat_high & ~beat_drop;
  wire hi_arrival = beat_valid & beat_high & ~beat_drop;
  wire hi_dropped = beat_valid & beat_high & beat_drop;
  wire write_lo = ~phase & (lo_arrival | lo_pending);
  wire write_hi = phase & (hi_arrival | hi_pending);

  always @(posedge clk) begin
    if (!rst_n) begin
      lo_pending <= 1'b0;
      hi_pending <= 1'b0;
    end else if (start_two) begin
      lo_pending <= 1'b0;
      hi_pending <= 1'b0;
    end else begin
      lo_pending <= (lo_arrival | lo_pending) & phase;
      hi_pending <= (hi_arrival | hi_pending) & ~phase;
    end
  end

  // RING STATE
  reg [6:0] fill;                  // next slot to be stored
  reg [6:0] read_next;             // next slot to be read
  reg       go;                    // a read of read_slot is in flight
  reg [5:0] read_slot;
  reg       flushed;
  reg       flush_pending;
  reg       word_valid;
  reg [5:0] word_slot;
  reg       word_done;
  reg       word_null;
  reg [27:0] word_pointer;
  reg       fits;
  reg       second_pending;

  wire running = pass_two & ~flushed;
  wire filled = (read_next != fill);
  wire decide = ~phase;

  // A slot leaves once its pointer is known and both packers have room for
  // it. A read that cannot land behind a waiting slot is made again.
  wire leave = decide & word_valid & (abort | (fits & word_done));
  wire land = decide & go & (~word_valid | leave);
  wire rewind = decide & go & ~land;
  wire advance = decide & running & ~rewind & filled;

  wire drained = ~lo_pending & ~hi_pending & ~filled & ~go & ~word_valid & ~second_pending & input_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 7'd0;
      read_next <= 7'd0;
    end else if (start_two) begin
      fill <= {1'b0, range_first[5:0]};
      read_next <= {1'b0, range_first[5:0]};
    end else begin
      if (write_hi | hi_dropped) begin
        fill <= fill + 7'd1;
      end
      if (advance) begin
        read_next <= read_next + 7'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      go <= 1'b0;
      flushed <= 1'b1;
      flush_pending <= 1'b0;
      ring_release <= 1'b0;
    end else if (start_two) begin
      go <= 1'b0;
      flushed <= 1'b0;
      flush_pending <= 1'b0;
      ring_release <= 1'b0;
    end else begin
      if (decide) begin
        go <= rewind | advance;
      end
      flush_pending <= running & drained & ~abort;
      if (running & drained) begin
        flushed <= 1'b1;
      end
      ring_release <= leave;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      read_slot <= read_next[5:0];
    end
  end

  // POINTER TABLE (EDGE 12)
  // One entry a ring slot: the rewritten pointer and its null flag.
  reg  [63:0]   done;
  wire [1855:0] table_entries;

  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : g_entry
      localparam [5:0] SLOT = slot;

      reg [28:0] entry;

      always @(posedge clk) begin
        if (result_valid && (result_slot == SLOT)) begin
          entry <= {result_null, result_pointer};
        end
      end

      assign table_entries[slot*29 +: 29] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 64'd0;
    end else if (start_two) begin
      done <= 64'd0;
    end else begin
      if (result_valid) begin
        done[result_slot] <= 1'b1;
      end
      if (leave) begin
        done[word_slot] <= 1'b0;
      end
    end
  end

  // WORD STAGE
  // A result for the slot in the word stage, or for the one landing there,
  // is taken straight from the requester and not from the table.
  wire [5:0]  word_target = land ? read_slot : word_slot;
  wire        result_hit = result_valid & (result_slot == word_target) & (land | word_valid);
  wire [28:0] landing_entry = table_entries[read_slot*29 +: 29];

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_done <= 1'b0;
    end else if (start_two) begin
      word_valid <= 1'b0;
      word_done <= 1'b0;
    end else begin
      if (land) begin
        word_valid <= 1'b1;
        word_done <= done[read_slot] | result_hit;
      end else if (leave) begin
        word_valid <= 1'b0;
        word_done <= 1'b0;
      end else if (result_hit) begin
        word_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (land) begin
      word_slot <= read_slot;
    end
    if (land | result_hit) begin
      {word_null, word_pointer} <= result_hit ? {result_null, result_pointer} : landing_entry;
    end
  end

  // ERROR RECORD
  // Slots leave in index order, so the first null pointer is the lowest slot.
  reg [11:0] leave_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_count <= 13'd0;
      error_slot <= 12'd0;
    end else if (start_one) begin
      error_count <= 13'd0;
      error_slot <= 12'd0;
    end else if (leave & word_done & word_null) begin
      error_count <= error_count + 13'd1;
      if (error_count == 13'd0) begin
        error_slot <= leave_index;
      end
    end
  end

  always @(posedge clk) begin
    if (start_two) begin
      leave_index <= range_first;
    end else if (leave) begin
      leave_index <= leave_index + 12'd1;
    end
  end

  // RING SRAMS
  wire         read_lo = phase & go;
  wire         read_hi = ~phase & go;
  wire [255:0] lo_read_data;
  wire [255:0] hi_read_data;

  asc_ram_64x256 u_rbuf_lo (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (write_lo | read_lo),
    .write       (write_lo),
    .address     (phase ? read_slot : lo_slot),
    .write_data  (lo_data),
    .read_data   (lo_read_data)
  );

  asc_ram_64x256 u_rbuf_hi (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (write_hi | read_hi),
    .write       (write_hi),
    .address     (phase ? hi_slot : read_slot),
    .write_data  (hi_data),
    .read_data   (hi_read_data)
  );

  // WORD REGISTERS
  reg         hi_land;
  reg [255:0] lo_word;
  reg [255:0] hi_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      hi_land <= 1'b0;
    end else begin
      hi_land <= land;
    end
  end

  always @(posedge clk) begin
    if (land) begin
      lo_word <= lo_read_data;
    end
    if (hi_land) begin
      hi_word <= hi_read_data;
    end
  end

  // SIZES AND ROOM
  wire        live = lo_word[0];
  wire        leaf = lo_word[1];
  wire [2:0]  child_field = lo_word[6:4];
  wire [2:0]  primitive_field = lo_word[10:8];
  wire [2:0]  children = (child_field == 3'd7) ? 3'd6 : child_field;
  wire [2:0]  primitives = (primitive_field == 3'd7) ? 3'd6 : primitive_field;
  wire [3:0]  slot_node_words = ~live ? 4'd0 : leaf ? 4'd2 : {1'b0, children} + 4'd2;
  wire [3:0]  slot_leaf_words = (live & leaf) ? {1'b0, primitives} : 4'd0;
  wire [6:0]  node_total = {1'b0, node_used} + {3'd0, slot_node_words};
  wire [6:0]  leaf_total = {1'b0, leaf_used} + {3'd0, slot_leaf_words};

  always @(posedge clk) begin
    if (!rst_n) begin
      fits <= 1'b0;
    end else if (phase) begin
      fits <= (node_total <= 7'd32) & (leaf_total <= 7'd32);
    end
  end

  // CHUNKS TO EGRESS
  // The node part is slot words 0 up, the leaf part slot words 2 up. The
  // first chunk is the patched beat 0, the second beat 1.
  reg [3:0] second_node_lanes;
  reg [3:0] second_leaf_lanes;

  wire [31:0] field = word_null ? 32'hFFFFFFFF : {4'd0, word_pointer};
  wire [31:0] child_word = (live & ~leaf) ? field : lo_word[63:32];
  wire [31:0] primitive_word = (live & leaf) ? field : lo_word[95:64];
  wire [255:0] patched = {lo_word[255:96], primitive_word, child_word, lo_word[31:0]};

  wire [3:0] first_node_lanes = {slot_node_words > 4'd3, slot_node_words > 4'd2,
                                 slot_node_words > 4'd1, slot_node_words > 4'd0};
  wire [3:0] later_node_lanes = {slot_node_words > 4'd7, slot_node_words > 4'd6,
                                 slot_node_words > 4'd5, slot_node_words > 4'd4};
  wire [3:0] first_leaf_lanes = {slot_leaf_words > 4'd1, slot_leaf_words > 4'd0, 2'b00};
  wire [3:0] later_leaf_lanes = {slot_leaf_words > 4'd5, slot_leaf_words > 4'd4,
                                 slot_leaf_words > 4'd3, slot_leaf_words > 4'd2};

  always @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= emit_first;
    end
  end

  always @(posedge clk) begin
    if (emit_first) begin
      second_node_lanes <= later_node_lanes;
      second_leaf_lanes <= later_leaf_lanes;
    end
  end

  assign emit_first = leave & ~abort;
  assign emit_second = second_pending & ~abort;
  assign chunk_data = phase ? hi_word : patched;
  assign node_lanes = phase ? second_node_lanes : first_node_lanes;
  assign leaf_lanes = phase ? second_leaf_lanes : first_leaf_lanes;
  assign node_words = slot_node_words;
  assign leaf_words = slot_leaf_words;
  assign stream_flush = flush_pending & ~abort;

  assign idle = ~running & ~flush_pending & drained;

endmodule
