// Output stream packer: a ring of two 128-byte windows written word by word and read a beat at a time.
module asc_packer #(
  parameter SKIP = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         load,
  input  wire [39:0]  start_address,
  input  wire         abort,
  input  wire         first,
  input  wire         second,
  input  wire [3:0]   slot_words,
  input  wire [3:0]   lanes,
  input  wire [255:0] chunk_data,
  input  wire         flush,
  output wire [5:0]   used_words,
  input  wire         early,
  output wire         burst_ready,
  output wire [39:0]  burst_address,
  output wire [1:0]   burst_last,
  input  wire         burst_take,
  output wire [255:0] beat_data,
  output wire [31:0]  beat_strobe,
  output wire [1:0]   beat_position,
  input  wire         beat_take,
  output wire         idle
);

  localparam [4:0] SKIP_WORDS = SKIP;

  // POINTERS
  // Word addresses, bits 8:3 of the byte address. Bit 4 picks the ring
  // window and bit 5 tells two laps apart.
  reg [5:0]  write_pointer;        // next word to be written
  reg [5:0]  cover_pointer;        // first word not yet covered by an AW
  reg [5:0]  free_pointer;         // first word not yet sent on W
  reg [32:0] window;               // address bits 39:7 of the window holding cover_pointer
  reg        flushing;
  reg [4:0]  second_base;          // ring position of lane 0 of the second chunk

  // PLACEMENT
  // The first chunk of a slot starts SKIP lanes before the stream pointer,
  // and the second chunk four words after that, so both use one rotation.
  wire [4:0] first_base = write_pointer[4:0] - SKIP_WORDS;
  wire [4:0] base = first ? first_base : second_base;
  wire       placing = (first | second) & ~abort;

  reg [255:0] rotated;
  reg [3:0]   rotated_lanes;

  always @(*) begin
    case (base[1:0])
      2'd0: begin
        rotated = chunk_data;
        rotated_lanes = lanes;
      end
      2'd1: begin
        rotated = {chunk_data[191:0], chunk_data[255:192]};
        rotated_lanes = {lanes[2:0], lanes[3]};
      end
      2'd2: begin
        rotated = {chunk_data[127:0], chunk_data[255:128]};
        rotated_lanes = {lanes[1:0], lanes[3:2]};
      end
      default: begin
        rotated = {chunk_data[63:0], chunk_data[255:64]};
        rotated_lanes = {lanes[0], lanes[3:1]};
      end
    endcase
  end

  // Lanes below the rotation wrap into the next beat
  wire [2:0] base_beat = base[4:2];
  wire [2:0] next_beat = base[4:2] + 3'd1;
  wire [2:0] lane_beat_0 = (base[1:0] > 2'd0) ? next_beat : base_beat;
  wire [2:0] lane_beat_1 = (base[1:0] > 2'd1) ? next_beat : base_beat;
  wire [2:0] lane_beat_2 = (base[1:0] > 2'd2) ? next_beat : base_beat;
  wire [2:0] lane_beat_3 = base_beat;
  wire [11:0] lane_beats = {lane_beat_3, lane_beat_2, lane_beat_1, lane_beat_0};

  // RING
  wire [2047:0] ring;

  genvar position;
  generate
    for (position = 0; position < 32; position = position + 1) begin : g_word
      localparam [4:0] POSITION = position;
      localparam [2:0] BEAT = POSITION[4:2];
      localparam       LANE = position % 4;

      reg [63:0] word;

      wire write_word = placing & rotated_lanes[LANE] & (lane_beats[LANE*3 +: 3] == BEAT);

      always @(posedge clk) begin
        if (write_word) begin
          word <= rotated[LANE*64 +: 64];
        end
      end

      assign ring[position*64 +: 64] = word;
    end
  endgenerate

  // WRITE POINTER
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      flushing <= 1'b0;
    end else if (load) begin
      write_pointer <= start_address[8:3];
      flushing <= 1'b0;
    end else if (abort) begin
      write_pointer <= cover_pointer;
    end else begin
      if (first) begin
        write_pointer <= write_pointer + {2'd0, slot_words};
      end
      if (flush) begin
        flushing <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (first) begin
      second_base <= first_base + 5'd4;
    end
  end

  assign used_words = write_pointer - free_pointer;

  // BURSTS
  // A window is covered once the stream has left it, the rest of the stream
  // once it is flushed, and the complete beats so far when W has nothing else.
  wire       left_window = (write_pointer[5:4] != cover_pointer[5:4]);
  wire       complete_beats = (write_pointer[5:2] != cover_pointer[5:2]);
  wire       uncovered = (write_pointer != cover_pointer);
  wire [1:0] flush_last = write_pointer[3:2] - {1'b0, write_pointer[1:0] == 2'd0};
  wire [1:0] complete_last = write_pointer[3:2] - 2'd1;

  assign burst_ready = ~abort & (left_window | (flushing & uncovered) | (early & complete_beats));
  assign burst_last = left_window ? 2'd3 : flushing ? flush_last : complete_last;
  assign burst_address = {window, cover_pointer[3:2], 5'd0};

  always @(posedge clk) begin
    if (!rst_n) begin
      cover_pointer <= 6'd0;
    end else if (load) begin
      cover_pointer <= start_address[8:3];
    end else if (burst_take) begin
      if (left_window) begin
        cover_pointer <= {cover_pointer[5:4] + 2'd1, 4'd0};
      end else if (flushing) begin
        cover_pointer <= write_pointer;
      end else begin
        cover_pointer <= {write_pointer[5:2], 2'd0};
      end
    end
  end

  always @(posedge clk) begin
    if (load) begin
      window <= start_address[39:7];
    end else if (burst_take & left_window) begin
      window <= window + 33'd1;
    end
  end

  // BEATS
  // Only the first beat of a stream starts inside a beat, and only a flushed
  // last beat ends inside one.
  wire       final_beat = (free_pointer[5:2] == write_pointer[5:2]);
  wire [3:0] beat_words;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_strobe
      assign beat_words[lane] = (lane >= free_pointer[1:0]) & (~final_beat | (lane < write_pointer[1:0]));
      assign beat_strobe[lane*8 +: 8] = {8{beat_words[lane]}};
    end
  endgenerate

  assign beat_data = ring[free_pointer[4:2]*256 +: 256];
  assign beat_position = free_pointer[3:2];

  always @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= 6'd0;
    end else if (load) begin
      free_pointer <= start_address[8:3];
    end else if (beat_take) begin
      free_pointer <= final_beat ? write_pointer : {free_pointer[5:2] + 4'd1, 2'd0};
    end
  end

  assign idle = (free_pointer == write_pointer) & (cover_pointer == write_pointer);

endmodule
