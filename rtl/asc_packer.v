// Output stream packer: rotating eight-word accumulator and two burst buffers of four beats.
module asc_packer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          load,
  input  wire [39:0]   start_address,
  input  wire          abort,
  input  wire          chunk_valid,
  input  wire [255:0]  chunk_data,
  input  wire [2:0]    chunk_count,
  input  wire          flush,
  input  wire          reserve_take,
  input  wire [3:0]    reserve_words,
  output wire          room,
  output wire          close_valid,
  output wire          close_buffer,
  output wire [32:0]   close_window,
  output wire [1:0]    close_first,
  output wire [1:0]    close_last,
  input  wire          issue_valid,
  input  wire          issue_buffer,
  input  wire          release_valid,
  input  wire          release_buffer,
  output wire [2047:0] buffer_data,
  output wire [255:0]  buffer_strobe,
  output wire [65:0]   buffer_window,
  output wire [3:0]    buffer_first,
  output wire [3:0]    buffer_last,
  output wire          idle
);

  // INPUT
  // Chunks come straight from the rewriter's patch register, so the rotate
  // below is the first stage.
  wire in_valid = chunk_valid & ~abort;
  wire in_flush = flush & ~abort;

  // ROTATE
  // The accumulator is used as a ring of eight words: the current beat is
  // one half of it and a chunk that runs past its end wraps into the other.
  reg        half;
  reg [1:0]  position;
  reg [34:0] beat_address;

  wire [2:0]   offset = {half, position};
  wire [511:0] chunk_wide = {256'd0, chunk_data};
  wire [511:0] rotated = (chunk_wide << {offset, 6'd0}) | (chunk_wide >> {~offset + 3'd1, 6'd0});
  wire [7:0]   count_mask = (8'd1 << chunk_count) - 8'd1;
  wire [7:0]   rotated_mask = (count_mask << offset) | (count_mask >> (~offset + 3'd1));
  wire [2:0]   word_end = {1'b0, position} + chunk_count;

  reg         rot_valid;
  reg [511:0] rot_data;
  reg [7:0]   rot_mask;
  reg         rot_complete;
  reg         rot_half;
  reg [34:0]  rot_address;
  reg         rot_flush;

  always @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      position <= 2'd0;
      beat_address <= 35'd0;
    end else if (load) begin
      half <= 1'b0;
      position <= start_address[4:3];
      beat_address <= start_address[39:5];
    end else if (in_valid) begin
      position <= word_end[1:0];
      if (word_end[2]) begin
        half <= ~half;
        beat_address <= beat_address + 35'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
      rot_data <= 512'd0;
      rot_mask <= 8'd0;
      rot_complete <= 1'b0;
      rot_half <= 1'b0;
      rot_address <= 35'd0;
      rot_flush <= 1'b0;
    end else begin
      rot_valid <= in_valid;
      rot_data <= rotated;
      rot_mask <= in_valid ? rotated_mask : 8'd0;
      rot_complete <= in_valid & word_end[2];
      rot_half <= half;
      rot_address <= beat_address;
      rot_flush <= in_flush;
    end
  end

  // MERGE
  reg [511:0] accumulator;
  reg [7:0]   word_valid;

  wire [511:0] word_select;

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_word
      assign word_select[word*64 +: 64] = {64{rot_mask[word]}};
    end
  endgenerate

  wire [511:0] merged = (rot_data & word_select) | (accumulator & ~word_select);
  wire [7:0]   merged_valid = word_valid | rot_mask;
  wire [255:0] beat = rot_half ? merged[511:256] : merged[255:0];
  wire [3:0]   beat_words = rot_half ? merged_valid[7:4] : merged_valid[3:0];
  wire [7:0]   half_clear = rot_half ? 8'h0F : 8'hF0;
  wire [31:0]  beat_strobe = {{8{beat_words[3]}}, {8{beat_words[2]}}, {8{beat_words[1]}}, {8{beat_words[0]}}};

  // BURST BUFFERS
  reg          open_buffer;
  reg [1:0]    has_beats;
  reg [1:0]    closed;
  reg [1:0]    issued;
  reg [2047:0] store_data;
  reg [255:0]  store_strobe;
  reg [65:0]   store_window;
  reg [3:0]    store_first;
  reg [3:0]    store_last;

  wire [1:0] beat_slot = rot_address[1:0];
  wire       partial = (beat_words != 4'd0);
  wire       beat_write = rot_complete | (rot_flush & partial);
  wire       close_now = (beat_write & ((beat_slot == 2'd3) | rot_flush)) | (rot_flush & ~partial & has_beats[open_buffer] & ~closed[open_buffer]);

  wire [1:0] issue_mask = {issue_valid & issue_buffer, issue_valid & ~issue_buffer};
  wire [1:0] release_mask = {release_valid & release_buffer, release_valid & ~release_buffer};

  integer position_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= 512'd0;
      word_valid <= 8'd0;
    end else if (abort | rot_flush) begin
      word_valid <= 8'd0;
    end else if (rot_valid) begin
      accumulator <= merged;
      word_valid <= rot_complete ? (merged_valid & half_clear) : merged_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      store_data <= 2048'd0;
      store_strobe <= 256'd0;
      store_window <= 66'd0;
      store_first <= 4'd0;
      store_last <= 4'd0;
    end else if (beat_write & ~abort) begin
      for (position_index = 0; position_index < 8; position_index = position_index + 1) begin
        if ({open_buffer, beat_slot} == position_index[2:0]) begin
          store_data[position_index*256 +: 256] <= beat;
          store_strobe[position_index*32 +: 32] <= beat_strobe;
        end
      end
      if (!has_beats[open_buffer]) begin
        store_window[open_buffer*33 +: 33] <= rot_address[34:2];
        store_first[open_buffer*2 +: 2] <= beat_slot;
      end
      store_last[open_buffer*2 +: 2] <= beat_slot;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      open_buffer <= 1'b0;
      has_beats <= 2'd0;
      closed <= 2'd0;
      issued <= 2'd0;
    end else if (abort) begin
      has_beats <= has_beats & closed & (issued | issue_mask) & ~release_mask;
      closed <= closed & (issued | issue_mask) & ~release_mask;
      issued <= (issued | issue_mask) & ~release_mask;
    end else begin
      if (beat_write) begin
        has_beats[open_buffer] <= 1'b1;
      end
      if (close_now) begin
        closed[open_buffer] <= 1'b1;
        open_buffer <= ~open_buffer;
      end
      if (issue_valid) begin
        issued[issue_buffer] <= 1'b1;
      end
      if (release_valid) begin
        has_beats[release_buffer] <= 1'b0;
        closed[release_buffer] <= 1'b0;
        issued[release_buffer] <= 1'b0;
      end
    end
  end

  assign close_valid = close_now & ~abort;
  assign close_buffer = open_buffer;
  assign close_window = has_beats[open_buffer] ? store_window[open_buffer*33 +: 33] : rot_address[34:2];
  assign close_first = has_beats[open_buffer] ? store_first[open_buffer*2 +: 2] : beat_slot;
  assign close_last = beat_write ? beat_slot : store_last[open_buffer*2 +: 2];

  // RESERVATION
  // Before a slot time the rewriter reserves the words it will send. They
  // may fill the open window only while its buffer is not closed, and reach
  // into the next window only while the other buffer is free as well, so a
  // completed beat never waits for a buffer.
  reg [5:0] reserve_word;    // word address, bits 8:3
  reg [1:0] open_window;     // window of the open buffer, bits 8:7

  wire       reserve_in_open = (reserve_word[5:4] == open_window);
  wire [4:0] window_space = 5'd16 - {1'b0, reserve_word[3:0]};
  wire       fits_window = ({1'b0, reserve_words} <= window_space);
  wire       open_free = ~closed[open_buffer];
  wire       other_free = ~closed[~open_buffer];

  always @(posedge clk) begin
    if (!rst_n) begin
      reserve_word <= 6'd0;
      open_window <= 2'd0;
    end else if (load) begin
      reserve_word <= start_address[8:3];
      open_window <= start_address[8:7];
    end else begin
      if (reserve_take) begin
        reserve_word <= reserve_word + {2'd0, reserve_words};
      end
      if (close_now & ~abort) begin
        open_window <= open_window + 2'd1;
      end
    end
  end

  // Reserved words start in the open window or in the one after it, and
  // eight words never span more than two windows.
  assign room = (reserve_words == 4'd0) |
                (open_free & (reserve_in_open ? (fits_window | other_free) : (fits_window & other_free)));
  assign buffer_data = store_data;
  assign buffer_strobe = store_strobe;
  assign buffer_window = store_window;
  assign buffer_first = store_first;
  assign buffer_last = store_last;
  assign idle = ~rot_valid & ~rot_flush & (word_valid == 8'd0) &
                (has_beats == 2'd0) & (closed == 2'd0);

endmodule
