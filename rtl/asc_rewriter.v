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
  input  wire [255:0] beat_data,
  input  wire         beat_high,
  input  wire [5:0]   beat_slot,
  input  wire         beat_drop,
  input  wire         result_valid,
  input  wire [5:0]   result_slot,
  input  wire         result_null,
  input  wire [27:0]  result_pointer,
  input  wire         node_room,
  input  wire         leaf_room,
  output wire         reserve_take,
  output wire [3:0]   node_reserve_words,
  output wire [3:0]   leaf_reserve_words,
  output wire         node_valid,
  output wire [255:0] node_data,
  output wire [2:0]   node_count,
  output wire         leaf_valid,
  output wire [255:0] leaf_data,
  output wire [2:0]   leaf_count,
  output wire         stream_flush,
  output reg          ring_release,
  output reg  [12:0]  error_count,
  output reg  [11:0]  error_slot,
  output wire         idle
);

  // PHASE
  // Phase 0: u_rbuf_lo written, u_rbuf_hi read. Phase 1: the reverse.
  // A retire decision is taken at the end of every phase-0 cycle, and the
  // two cycles that follow form one slot time.
  reg phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  wire decide = ~phase;

  // BEAT QUEUE
  reg [511:0] queue_data;
  reg [1:0]   queue_high;
  reg [11:0]  queue_slot;
  reg [1:0]   queue_drop;
  reg         queue_head;
  reg         queue_tail;
  reg [1:0]   queue_count;

  wire [255:0] front_data = queue_data[queue_head*256 +: 256];
  wire         front_high = queue_high[queue_head];
  wire [5:0]   front_slot = queue_slot[queue_head*6 +: 6];
  wire         front_drop = queue_drop[queue_head];
  wire         queue_pop = (queue_count != 2'd0) & (front_high == phase);

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_data <= 512'd0;
      queue_high <= 2'd0;
      queue_slot <= 12'd0;
      queue_drop <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (beat_valid) begin
        queue_data[queue_tail*256 +: 256] <= beat_data;
        queue_high[queue_tail] <= beat_high;
        queue_slot[queue_tail*6 +: 6] <= beat_slot;
        queue_drop[queue_tail] <= beat_drop;
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + {1'b0, beat_valid} - {1'b0, queue_pop};
    end
  end

  // RING STATE
  reg [6:0]     head;
  reg [6:0]     fill;
  reg [63:0]    done;
  reg [63:0]    null_table;
  reg [1791:0]  pointer_table;
  reg           flushed;
  reg           advance;
  reg           go;
  reg           flush_pending;
  reg [5:0]     read_slot;
  reg [27:0]    read_pointer;
  reg           read_null;
  reg [11:0]    retire_index;
  reg           read_lo_done;
  reg           read_hi_done;
  reg           words_full;
  reg           patch_full;

  wire [5:0] head_slot = head[5:0];
  wire       ring_filled = (head != fill);
  wire       head_done = done[head_slot];
  wire       head_null = null_table[head_slot] & head_done;
  wire       running = pass_two & ~flushed;
  wire       rooms;
  wire       go_next = running & rooms & ring_filled & (head_done | abort);
  wire       retire = decide & go_next;
  wire       drained = (queue_count == 2'd0) & ~ring_filled & ~go & ~read_lo_done & ~read_hi_done &
                       ~words_full & ~patch_full & input_done;
  wire       flush_next = running & rooms & drained & ~abort;

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 7'd0;
      fill <= 7'd0;
    end else if (start_two) begin
      head <= {1'b0, range_first[5:0]};
      fill <= {1'b0, range_first[5:0]};
    end else begin
      if (retire) begin
        head <= head + 7'd1;
      end
      if (queue_pop & front_high) begin
        fill <= fill + 7'd1;
      end
    end
  end

  // POINTER TABLE
  integer slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 64'd0;
      null_table <= 64'd0;
      pointer_table <= 1792'd0;
    end else if (start_two) begin
      done <= 64'd0;
    end else begin
      for (slot = 0; slot < 64; slot = slot + 1) begin
        if (result_valid && (result_slot == slot[5:0])) begin
          done[slot] <= 1'b1;
          null_table[slot] <= result_null;
          pointer_table[slot*28 +: 28] <= result_pointer;
        end else if (retire && (head_slot == slot[5:0])) begin
          done[slot] <= 1'b0;
        end
      end
    end
  end

  // RETIRE DECISION
  always @(posedge clk) begin
    if (!rst_n) begin
      flushed <= 1'b1;
      advance <= 1'b0;
      go <= 1'b0;
      flush_pending <= 1'b0;
      read_slot <= 6'd0;
      read_pointer <= 28'd0;
      read_null <= 1'b0;
    end else if (start_two) begin
      flushed <= 1'b0;
      advance <= 1'b0;
      go <= 1'b0;
      flush_pending <= 1'b0;
    end else if (decide) begin
      advance <= rooms;
      go <= go_next;
      flush_pending <= flush_next;
      if (flush_next | (running & drained & abort)) begin
        flushed <= 1'b1;
      end
      if (go_next) begin
        read_slot <= head_slot;
        read_pointer <= pointer_table[head_slot*28 +: 28];
        read_null <= head_null;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_release <= 1'b0;
    end else begin
      ring_release <= go & phase;
    end
  end

  // ERROR RECORD
  // Slots retire in index order, so the first null pointer is the lowest slot.
  always @(posedge clk) begin
    if (!rst_n) begin
      error_count <= 13'd0;
      error_slot <= 12'd0;
      retire_index <= 12'd0;
    end else if (start_one) begin
      error_count <= 13'd0;
      error_slot <= 12'd0;
    end else if (start_two) begin
      retire_index <= range_first;
    end else if (retire) begin
      retire_index <= retire_index + 12'd1;
      if (head_null) begin
        error_count <= error_count + 13'd1;
        if (error_count == 13'd0) begin
          error_slot <= retire_index;
        end
      end
    end
  end

  // RING SRAMS
  wire         write_lo = queue_pop & ~front_high & ~front_drop;
  wire         write_hi = queue_pop & front_high & ~front_drop;
  wire         read_lo = go & phase;
  wire         read_hi = go & ~phase;
  wire [255:0] lo_read_data;
  wire [255:0] hi_read_data;

  asc_ram_64x256 u_rbuf_lo (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (write_lo | read_lo),
    .write       (write_lo),
    .address     (phase ? read_slot : front_slot),
    .write_data  (front_data),
    .read_data   (lo_read_data)
  );

  asc_ram_64x256 u_rbuf_hi (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (write_hi | read_hi),
    .write       (write_hi),
    .address     (phase ? front_slot : read_slot),
    .write_data  (front_data),
    .read_data   (hi_read_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      read_lo_done <= 1'b0;
      read_hi_done <= 1'b0;
    end else begin
      read_lo_done <= read_lo;
      read_hi_done <= read_hi;
    end
  end

  // READ REGISTERS
  reg [255:0] lo_word;
  reg [255:0] hi_word;
  reg [27:0]  words_pointer;
  reg         words_null;

  always @(posedge clk) begin
    if (!rst_n) begin
      lo_word <= 256'd0;
      hi_word <= 256'd0;
      words_pointer <= 28'd0;
      words_null <= 1'b0;
    end else begin
      if (read_lo_done) begin
        lo_word <= lo_read_data;
        words_pointer <= read_pointer;
        words_null <= read_null;
      end
      if (read_hi_done) begin
        hi_word <= hi_read_data;
      end
    end
  end

  // PATCH
  wire        live = lo_word[0];
  wire        leaf = lo_word[1];
  wire [2:0]  child_field = lo_word[6:4];
  wire [2:0]  primitive_field = lo_word[10:8];
  wire [2:0]  children = (child_field == 3'd7) ? 3'd6 : child_field;
  wire [2:0]  primitives = (primitive_field == 3'd7) ? 3'd6 : primitive_field;
  wire [31:0] field = words_null ? 32'hFFFFFFFF : {4'd0, words_pointer};
  wire [31:0] child_word = (live & ~leaf) ? field : lo_word[63:32];
  wire [31:0] primitive_word = (live & leaf) ? field : lo_word[95:64];

  wire [3:0]  node_words = ~live ? 4'd0 : leaf ? 4'd2 : {1'b0, children} + 4'd2;
  wire [2:0]  leaf_words = (live & leaf) ? primitives : 3'd0;

  reg [511:0] patch_data;
  reg [3:0]   patch_node_words;
  reg [2:0]   patch_leaf_words;

  // RESERVATION
  // The slot that leaves in the next slot time is the one in the read
  // registers if it moves on, else the one held in the patch register. Both
  // are stable through a slot time, so room is sampled in its phase-1 cycle
  // and the words are reserved at the decision in its phase-0 cycle.
  wire move = words_full & (~patch_full | advance);
  wire hold = patch_full & ~advance;

  reg room_sampled;

  always @(posedge clk) begin
    if (!rst_n) begin
      room_sampled <= 1'b0;
    end else if (phase) begin
      room_sampled <= node_room & leaf_room;
    end
  end

  assign node_reserve_words = move ? node_words : hold ? patch_node_words : 4'd0;
  assign leaf_reserve_words = move ? {1'b0, leaf_words} : hold ? {1'b0, patch_leaf_words} : 4'd0;
  assign rooms = room_sampled | abort;
  assign reserve_take = decide & room_sampled & ~abort;

  always @(posedge clk) begin
    if (!rst_n) begin
      words_full <= 1'b0;
      patch_full <= 1'b0;
      patch_data <= 512'd0;
      patch_node_words <= 4'd0;
      patch_leaf_words <= 3'd0;
    end else if (decide) begin
      words_full <= read_lo_done | (words_full & ~move);
      if (move) begin
        patch_full <= 1'b1;
        patch_data <= {hi_word, lo_word[255:96], primitive_word, child_word, lo_word[31:0]};
        patch_node_words <= node_words;
        patch_leaf_words <= leaf_words;
      end else if (advance) begin
        patch_full <= 1'b0;
      end
    end
  end

  // CHUNKS TO EGRESS
  // Chunk 0 leaves in the first cycle of a slot time (phase 1), chunk 1 in the second.
  wire       emit = advance & patch_full & ~abort;
  wire [2:0] node_rest = patch_node_words[2:0] - 3'd4;
  wire [2:0] leaf_rest = patch_leaf_words - 3'd4;
  wire       node_long = (patch_node_words > 4'd4);
  wire       leaf_long = (patch_leaf_words > 3'd4);

  assign node_valid = emit & (phase ? (patch_node_words != 4'd0) : node_long);
  assign node_count = phase ? (node_long ? 3'd4 : patch_node_words[2:0]) : node_rest;
  assign node_data = phase ? patch_data[255:0] : patch_data[511:256];
  assign leaf_valid = emit & (phase ? (patch_leaf_words != 3'd0) : leaf_long);
  assign leaf_count = phase ? (leaf_long ? 3'd4 : patch_leaf_words) : leaf_rest;
  assign leaf_data = phase ? patch_data[383:128] : {128'd0, patch_data[511:384]};
  assign stream_flush = flush_pending & phase & ~abort;

  assign idle = (queue_count == 2'd0) & ~ring_filled & ~go & ~read_lo_done & ~read_hi_done &
                ~words_full & ~patch_full & ~flush_pending & ~running;

endmodule
