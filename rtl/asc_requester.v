// Table requests of the slice: request queue, credits, tags, base add and latency monitor.
module asc_requester #(
  parameter LOOKUP_TAGS = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start_one,
  input  wire         pass_two,
  input  wire [1:0]   inject_mode,
  input  wire [11:0]  inject_slot,
  input  wire [111:0] node_base,
  input  wire [111:0] leaf_base,
  input  wire         write_valid,
  input  wire [11:0]  write_index,
  input  wire [55:0]  write_data,
  input  wire         decode_valid,
  input  wire [5:0]   decode_slot,
  input  wire         decode_live,
  input  wire         decode_leaf,
  input  wire [11:0]  decode_lookup_index,
  input  wire [1:0]   decode_owner,
  input  wire         decode_in_range,
  output reg          queue_release,
  output reg          xreq_valid,
  output reg          xreq_write,
  output reg          xreq_leaf,
  output reg  [11:0]  xreq_index,
  output reg  [55:0]  xreq_data,
  output reg  [5:0]   xreq_tag,
  input  wire         xreq_credit,
  input  wire         xrsp_valid,
  input  wire         xrsp_write,
  input  wire [5:0]   xrsp_tag,
  input  wire [27:0]  xrsp_data,
  input  wire         xrsp_uncorrectable,
  output reg          result_valid,
  output reg  [5:0]   result_slot,
  output reg          result_null,
  output reg  [27:0]  result_pointer,
  output reg  [3:0]   latency_min,
  output reg  [3:0]   latency_max,
  output wire         idle
);

  // RESPONSE REGISTER (EDGE 9)
  reg        response_valid;
  reg        response_write;
  reg [5:0]  response_tag;
  reg [27:0] response_data;
  reg        response_uncorrectable;
  reg        credit_return;

  always @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      response_valid <= xrsp_valid;
      credit_return <= xreq_credit;
    end
  end

  always @(posedge clk) begin
    response_write <= xrsp_write;
    response_tag <= xrsp_tag;
    response_data <= xrsp_data;
    response_uncorrectable <= xrsp_uncorrectable;
  end

  // REQUEST QUEUE
  // Entry kinds: table write, lookup, or a local result that needs no lookup.
  // A lookup or local entry carries the ring slot in data 5:0, the owner in
  // 7:6 and the null flag in 8. A request that finds the queue empty may
  // leave in the cycle it arrives. The four entries match the read credits
  // of ingest, which cover the decode and size-scan stages as well.
  reg [3:0]   queue_write;
  reg [3:0]   queue_lookup;
  reg [3:0]   queue_leaf;
  reg [47:0]  queue_index;
  reg [223:0] queue_data;
  reg [1:0]   queue_head;
  reg [1:0]   queue_tail;
  reg [2:0]   queue_count;

  wire        inject_enabled = (inject_mode == 2'd1) | (inject_mode == 2'd2);
  wire        push = write_valid | (decode_valid & pass_two);
  wire        push_write = write_valid;
  wire        push_lookup = ~write_valid & decode_live & (decode_leaf | decode_in_range);
  wire        push_null = decode_live & ~decode_leaf & ~decode_in_range;
  wire        push_leaf = write_valid ? (inject_enabled & (write_index == inject_slot)) : decode_leaf;
  wire [11:0] push_index = write_valid ? write_index : decode_lookup_index;
  wire [55:0] push_data = write_valid ? write_data : {47'd0, push_null, decode_owner, decode_slot};

  wire        queue_empty = (queue_count == 3'd0);
  wire        head_valid = ~queue_empty | push;
  wire        head_write = queue_empty ? push_write : queue_write[queue_head];
  wire        head_lookup = queue_empty ? push_lookup : queue_lookup[queue_head];
  wire        head_leaf = queue_empty ? push_leaf : queue_leaf[queue_head];
  wire [11:0] head_index = queue_empty ? push_index : queue_index[queue_head*12 +: 12];
  wire [55:0] head_data = queue_empty ? push_data : queue_data[queue_head*56 +: 56];

  // CREDITS AND TAGS
  reg [2:0] credits;
  reg       stage_valid;
  reg       stage_write;

  wire stage_lookup = stage_valid & ~stage_write;
  wire needs_tag = head_write | head_lookup;
  wire issue_ready;
  wire send = head_valid & needs_tag & (credits != 3'd0) & issue_ready;
  wire local_result = head_valid & ~needs_tag & ~stage_lookup;
  wire pop = send | local_result;
  wire enqueue = push & ~(queue_empty & pop);
  wire dequeue = pop & ~queue_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      queue_release <= 1'b0;
    end else begin
      if (enqueue) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (dequeue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, enqueue} - {2'd0, dequeue};
      queue_release <= pop;
    end
  end

  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_queue
      localparam [1:0] POSITION = position;

      always @(posedge clk) begin
        if (enqueue && (queue_tail == POSITION)) begin
          queue_write[position] <= push_write;
          queue_lookup[position] <= push_lookup;
          queue_leaf[position] <= push_leaf;
          queue_index[position*12 +: 12] <= push_index;
          queue_data[position*56 +: 56] <= push_data;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits - {2'd0, send} + {2'd0, credit_return};
    end
  end

  // TAG POOL
  // The tag to be issued next is held apart from the pool in one-hot form,
  // so the tag-table write needs no decode and the pick has a whole cycle.
  reg [LOOKUP_TAGS-1:0] pool;
  reg [LOOKUP_TAGS-1:0] issue_onehot;
  reg                   issue_held;
  reg [6:0]             tags_out;

  wire [LOOKUP_TAGS-1:0] returned = {{LOOKUP_TAGS-1{1'b0}}, response_valid} << response_tag;
  reg  [LOOKUP_TAGS-1:0] spread;

  integer step;

  // Prefix OR in doubling steps: bit n is set when any tag up to n is free
  always @(*) begin
    spread = pool;
    for (step = 1; step < LOOKUP_TAGS; step = step * 2) begin
      spread = spread | (spread << step);
    end
  end

  wire [LOOKUP_TAGS-1:0] lowest = pool & ~(spread << 1);

  assign issue_ready = issue_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      pool <= {LOOKUP_TAGS{1'b1}};
      issue_onehot <= {LOOKUP_TAGS{1'b0}};
      issue_held <= 1'b0;
    end else if (send | ~issue_held) begin
      pool <= (pool & ~lowest) | returned;
      issue_onehot <= lowest;
      issue_held <= |pool;
    end else begin
      pool <= pool | returned;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tags_out <= 7'd0;
    end else begin
      tags_out <= tags_out + {6'd0, send} - {6'd0, response_valid};
    end
  end

  reg [5:0] issue_tag;

  integer bit_index;

  always @(*) begin
    issue_tag = 6'd0;
    for (bit_index = 0; bit_index < LOOKUP_TAGS; bit_index = bit_index + 1) begin
      issue_tag = issue_tag | ({6{issue_onehot[bit_index]}} & bit_index[5:0]);
    end
  end

  // REQUEST REGISTER (EDGE 0)
  always @(posedge clk) begin
    if (!rst_n) begin
      xreq_valid <= 1'b0;
    end else begin
      xreq_valid <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      xreq_write <= head_write;
      xreq_leaf <= head_leaf;
      xreq_index <= head_index;
      xreq_data <= head_data;
      xreq_tag <= issue_tag;
    end
  end

  // TAG TABLE
  // An entry holds the ring slot, owner, field and issue cycle of a lookup.
  reg  [5:0]               now;
  wire [14:0]              tag_entry = {now, head_leaf, head_data[7:0]};
  wire [LOOKUP_TAGS*15-1:0] tag_table;

  always @(posedge clk) begin
    if (!rst_n) begin
      now <= 6'd0;
    end else begin
      now <= now + 6'd1;
    end
  end

  genvar tag;
  generate
    for (tag = 0; tag < LOOKUP_TAGS; tag = tag + 1) begin : g_tag
      reg [14:0] entry;

      always @(posedge clk) begin
        if (send & issue_onehot[tag]) begin
          entry <= tag_entry;
        end
      end

      assign tag_table[tag*15 +: 15] = entry;
    end
  endgenerate

  // TAG LOOKUP (EDGE 10)
  // Latency is kept in six bits: a lookup waits at most four grants for each
  // of four queue entries ahead of it, far below 64 cycles.
  reg [5:0]  stage_slot;
  reg [1:0]  stage_owner;
  reg        stage_leaf;
  reg [5:0]  stage_latency;
  reg [27:0] stage_offset;
  reg        stage_uncorrectable;

  wire [14:0] response_entry = tag_table[response_tag*15 +: 15];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= response_valid;
    end
  end

  always @(posedge clk) begin
    stage_write <= response_write;
    stage_slot <= response_entry[5:0];
    stage_owner <= response_entry[7:6];
    stage_leaf <= response_entry[8];
    stage_latency <= now - response_entry[14:9];
    stage_offset <= response_data;
    stage_uncorrectable <= response_uncorrectable;
  end

  // BASE ADD (EDGE 11)
  wire [27:0] node_offset_base = node_base[stage_owner*28 +: 28];
  wire [27:0] leaf_offset_base = leaf_base[stage_owner*28 +: 28];
  wire [27:0] stage_base = stage_leaf ? leaf_offset_base : node_offset_base;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_lookup | local_result;
    end
  end

  always @(posedge clk) begin
    if (stage_lookup) begin
      result_slot <= stage_slot;
      result_null <= stage_uncorrectable | (&stage_offset);
      result_pointer <= stage_base + stage_offset;
    end else if (local_result) begin
      result_slot <= head_data[5:0];
      result_null <= head_data[8];
      result_pointer <= 28'd0;
    end
  end

  // LATENCY MONITOR
  // Reported in four bits, so lookups of 15 cycles or more count as 15
  wire [3:0] latency = (stage_latency > 6'd15) ? 4'd15 : stage_latency[3:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      latency_min <= 4'd15;
      latency_max <= 4'd0;
    end else if (start_one) begin
      latency_min <= 4'd15;
      latency_max <= 4'd0;
    end else if (stage_lookup & pass_two) begin
      if (latency < latency_min) begin
        latency_min <= latency;
      end
      if (latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

  assign idle = queue_empty & (tags_out == 7'd0) & (credits == 3'd4) & ~xreq_valid &
                ~response_valid & ~stage_valid & ~result_valid;

endmodule
