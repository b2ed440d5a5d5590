// Read side of the slice: read bursts, read-beat registers and header decode.
module asc_ingest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start_one,
  input  wire         start_two,
  input  wire         pass_two,
  input  wire         abort,
  input  wire [12:0]  node_count,
  input  wire [12:0]  range_first,
  input  wire [12:0]  range_end,
  input  wire [38:0]  bound,
  input  wire [39:0]  src_base,
  input  wire         ring_release,
  input  wire         queue_release,
  output reg          arvalid,
  input  wire         arready,
  output reg  [39:0]  araddr,
  output wire [7:0]   arlen,
  input  wire         rvalid,
  output reg          rready,
  input  wire [255:0] rdata,
  input  wire [1:0]   rresp,
  input  wire         rlast,
  output wire         beat_valid,
  output wire         beat_high,
  output wire         beat_drop,
  output reg  [255:0] lo_data,
  output wire [5:0]   lo_slot,
  output reg  [255:0] hi_data,
  output reg  [5:0]   hi_slot,
  output reg          decode_valid,
  output reg  [11:0]  decode_index,
  output reg          decode_live,
  output reg          decode_leaf,
  output reg  [6:0]   decode_node_bytes,
  output reg  [5:0]   decode_leaf_bytes,
  output reg  [11:0]  decode_lookup_index,
  output reg  [1:0]   decode_owner,
  output reg          decode_in_range,
  output wire         read_error,
  output wire         input_done,
  output wire         idle
);

  wire pass_start = start_one | start_two;

  // READ PLAN
  reg [12:0] remaining;
  reg [39:0] read_address;
  reg        plan_valid;
  reg [6:0]  plan_slots;
  reg [8:0]  beats_owed;
  reg [1:0]  bursts_open;
  reg [6:0]  ring_free;

  wire [6:0] room_4k = 7'd64 - {1'b0, read_address[11:6]};
  wire [6:0] max_slots = pass_two ? 7'd8 : 7'd64;
  wire [6:0] remaining_capped = (remaining > 13'd64) ? 7'd64 : remaining[6:0];
  wire [6:0] slots_limited = (remaining_capped < max_slots) ? remaining_capped : max_slots;
  wire [6:0] slots_next = (room_4k < slots_limited) ? room_4k : slots_limited;

  wire room_ok = pass_two ? (ring_free >= plan_slots) : (bursts_open != 2'd2);
  wire issue = plan_valid & (remaining != 13'd0) & ~arvalid & ~abort & room_ok;

  always @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= ~pass_start & ~issue;
    end
  end

  always @(posedge clk) begin
    plan_slots <= slots_next;
  end

  // READ ADDRESS
  always @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 13'd0;
      arvalid <= 1'b0;
    end else if (pass_start) begin
      remaining <= range_end - range_first;
      arvalid <= 1'b0;
    end else if (abort) begin
      remaining <= 13'd0;
      if (arready) begin
        arvalid <= 1'b0;
      end
    end else if (issue) begin
      remaining <= remaining - {6'd0, plan_slots};
      arvalid <= 1'b1;
    end else if (arready) begin
      arvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pass_start) begin
      read_address <= src_base + {21'd0, range_first, 6'd0};
    end else if (issue) begin
      read_address <= read_address + {27'd0, plan_slots, 6'd0};
    end
  end

  // A burst is two beats a slot, so its length less one is always odd: bit 0
  // is a constant, and only the slot count less one is registered
  reg [6:0] arlen_slots;

  always @(posedge clk) begin
    if (issue) begin
      araddr <= read_address;
      arlen_slots <= plan_slots - 7'd1;
    end
  end

  assign arlen = {arlen_slots, 1'b1};

  // BEAT LABELS
  // Beats alternate between beat 0 and beat 1 of a slot. A slot is dropped
  // when the abort is seen at its beat 0.
  // R CHANNEL REGISTERS
  // Every beat is registered at the port before any use: rvalid arrives late
  // in the cycle and reaches this stage alone, through one gate.
  reg         port_valid;
  reg [255:0] port_data;
  reg [1:0]   port_resp;
  reg         port_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rvalid & rready;
    end
  end

  always @(posedge clk) begin
    if (rvalid & rready) begin
      port_data <= rdata;
      port_resp <= rresp;
      port_last <= rlast;
    end
  end

  wire       handshake = port_valid;
  reg [12:0] arrive_slot;
  reg [12:0] arrive_next;
  reg        arrive_high;
  reg        arrive_drop;

  wire drop_now = arrive_high ? arrive_drop : abort;

  always @(posedge clk) begin
    if (!rst_n) begin
      arrive_slot <= 13'd0;
      arrive_next <= 13'd1;
      arrive_high <= 1'b0;
      arrive_drop <= 1'b0;
    end else if (pass_start) begin
      arrive_slot <= range_first;
      arrive_next <= range_first + 13'd1;
      arrive_high <= 1'b0;
      arrive_drop <= 1'b0;
    end else if (handshake) begin
      arrive_high <= ~arrive_high;
      if (arrive_high) begin
        arrive_slot <= arrive_next;
        arrive_next <= arrive_next + 13'd1;
      end else begin
        arrive_drop <= abort;
      end
    end
  end

  // READ BEAT REGISTERS
  // Beat 0 and beat 1 have registers of their own, so that the ring SRAMs
  // each write from one of them without a select.
  reg        read_valid;
  reg        read_high;
  reg        read_drop;
  reg [1:0]  read_resp;
  reg        read_last;
  reg [11:0] lo_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= handshake;
    end
  end

  always @(posedge clk) begin
    read_high <= arrive_high;
    read_drop <= drop_now;
    read_resp <= port_resp;
    read_last <= port_last;
  end

  always @(posedge clk) begin
    if (handshake & ~arrive_high) begin
      lo_data <= port_data;
      lo_index <= arrive_slot[11:0];
    end
  end

  always @(posedge clk) begin
    if (handshake & arrive_high & pass_two) begin
      hi_data <= port_data;
      hi_slot <= arrive_slot[5:0];
    end
  end

  assign read_error = read_valid & (read_resp != 2'd0);
  assign beat_valid = read_valid & pass_two;
  assign beat_high = read_high;
  assign beat_drop = read_drop;
  assign lo_slot = lo_index[5:0];

  // OUTSTANDING BEATS AND RING SPACE
  wire [8:0] issued_beats = issue ? {1'b0, plan_slots, 1'b0} : 9'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_owed <= 9'd0;
      bursts_open <= 2'd0;
      ring_free <= 7'd64;
    end else begin
      beats_owed <= beats_owed + issued_beats - {8'd0, read_valid};
      bursts_open <= bursts_open + {1'b0, issue} - {1'b0, read_valid & read_last};
      if (pass_start) begin
        ring_free <= 7'd64;
      end else if (issue & pass_two) begin
        ring_free <= ring_free - plan_slots + {6'd0, ring_release};
      end else begin
        ring_free <= ring_free + {6'd0, ring_release};
      end
    end
  end

  // REQUEST QUEUE CREDITS
  // Beats alternate between beat 0 and beat 1. Three beats can be accepted
  // before a header is counted here (the port register, the read register and
  // the beat that rready lets in next), and at most two of them are headers,
  // so rready stays high only while two entries are free.
  reg [2:0] queue_credits;

  wire       header_beat = read_valid & ~read_high & ~read_drop;
  wire [2:0] credits_next = queue_credits - {2'd0, header_beat} + {2'd0, queue_release};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_credits <= 3'd4;
      rready <= 1'b0;
    end else begin
      queue_credits <= credits_next;
      rready <= abort | (credits_next > 3'd1);
    end
  end

  // HEADER DECODE
  wire [2:0]  child_field = lo_data[6:4];
  wire [2:0]  primitive_field = lo_data[10:8];
  wire [31:0] child_base = lo_data[63:32];
  wire [2:0]  children = (child_field == 3'd7) ? 3'd6 : child_field;
  wire [2:0]  primitives = (primitive_field == 3'd7) ? 3'd6 : primitive_field;
  wire        leaf = lo_data[1];
  wire [11:0] lookup_index = leaf ? lo_index : child_base[11:0];

  wire [12:0] bound_one = bound[12:0];
  wire [12:0] bound_two = bound[25:13];
  wire [12:0] bound_three = bound[38:26];
  wire [12:0] lookup_wide = {1'b0, lookup_index};
  wire [1:0]  owner = (lookup_wide < bound_one) ? 2'd0 :
                      (lookup_wide < bound_two) ? 2'd1 :
                      (lookup_wide < bound_three) ? 2'd2 : 2'd3;

  always @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= header_beat;
    end
  end

  always @(posedge clk) begin
    if (header_beat) begin
      decode_index <= lo_index;
      decode_live <= lo_data[0];
      decode_leaf <= leaf;
      decode_node_bytes <= leaf ? 7'd16 : {1'b0, children, 3'd0} + 7'd16;
      decode_leaf_bytes <= leaf ? {primitives, 3'd0} : 6'd0;
      decode_lookup_index <= lookup_index;
      decode_owner <= owner;
      decode_in_range <= (child_base[31:13] == 19'd0) & (child_base[12:0] < node_count);
    end
  end

  // END OF INPUT
  assign input_done = (remaining == 13'd0) & ~arvalid & (beats_owed == 9'd0) & ~read_valid;
  assign idle = input_done & ~decode_valid;

endmodule
