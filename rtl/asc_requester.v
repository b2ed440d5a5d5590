// Table requests of the slice: request queue, credits, tags, base add, latency monitor.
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

  localparam [6:0] TAG_COUNT = LOOKUP_TAGS;
  localparam [5:0] TAG_LAST = LOOKUP_TAGS - 1;

  function [LOOKUP_TAGS*6-1:0] tag_sequence;
    input integer count;
    integer tag;
    begin
      tag_sequence = {LOOKUP_TAGS*6{1'b0}};
      for (tag = 0; tag < count; tag = tag + 1) begin
        tag_sequence[tag*6 +: 6] = tag[5:0];
      end
    end
  endfunction

  localparam [LOOKUP_TAGS*6-1:0] TAG_SEQUENCE = tag_sequence(LOOKUP_TAGS);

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
      response_write <= 1'b0;
      response_tag <= 6'd0;
      response_data <= 28'd0;
      response_uncorrectable <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      response_valid <= xrsp_valid;
      response_write <= xrsp_write;
      response_tag <= xrsp_tag;
      response_data <= xrsp_data;
      response_uncorrectable <= xrsp_uncorrectable;
      credit_return <= xreq_credit;
    end
  end

  // REQUEST QUEUE
  // Entry kinds: table write, lookup, or a local result that needs no lookup.
  // A lookup or local entry carries the ring slot in data 5:0, the owner in
  // 7:6 and the null flag in 8.
  reg [3:0]   queue_write;
  reg [3:0]   queue_lookup;
  reg [3:0]   queue_leaf;
  reg [47:0]  queue_index;
  reg [223:0] queue_data;
  reg [1:0]   queue_head;
  reg [1:0]   queue_tail;
  reg [2:0]   queue_count;

  wire        inject_enabled = (inject_mode == 2'd1) | (inject_mode == 2'd2);
  wire        lookup_push = decode_valid & pass_two;
  wire        push = write_valid | lookup_push;
  wire        push_lookup = decode_live & (decode_leaf | decode_in_range);
  wire        push_null = decode_live & ~decode_leaf & ~decode_in_range;
  wire        push_leaf = write_valid ? (inject_enabled & (write_index == inject_slot)) : decode_leaf;
  wire [11:0] push_index = write_valid ? write_index : decode_lookup_index;
  wire [55:0] push_data = write_valid ? write_data : {47'd0, push_null, decode_owner, decode_slot};

  wire        head_write = queue_write[queue_head];
  wire        head_lookup = queue_lookup[queue_head];
  wire        head_leaf = queue_leaf[queue_head];
  wire [11:0] head_index = queue_index[queue_head*12 +: 12];
  wire [55:0] head_data = queue_data[queue_head*56 +: 56];

  // CREDITS AND TAGS
  reg [2:0]                 credits;
  reg [LOOKUP_TAGS*6-1:0]   free_list;
  reg [5:0]                 free_head;
  reg [5:0]                 free_tail;
  reg [6:0]                 free_count;
  reg [LOOKUP_TAGS*13-1:0]  tag_table;
  reg [3:0]                 now;

  reg        stage_valid;
  reg        stage_write;
  reg [5:0]  stage_slot;
  reg [1:0]  stage_owner;
  reg        stage_leaf;
  reg [3:0]  stage_latency;
  reg [27:0] stage_offset;
  reg        stage_uncorrectable;

  wire        stage_lookup = stage_valid & ~stage_write;
  wire        queue_ready = (queue_count != 3'd0);
  wire        needs_tag = head_write | head_lookup;
  wire        send = queue_ready & needs_tag & (credits != 3'd0) & (free_count != 7'd0);
  wire        local_result = queue_ready & ~needs_tag & ~stage_lookup;
  wire        pop = send | local_result;
  wire [5:0]  issue_tag = free_list[free_head*6 +: 6];
  wire [12:0] tag_entry = {now, head_leaf, head_data[7:6], head_data[5:0]};

  integer entry;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_lookup <= 4'd0;
      queue_leaf <= 4'd0;
      queue_index <= 48'd0;
      queue_data <= 224'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      queue_release <= 1'b0;
    end else begin
      if (push) begin
        queue_write[queue_tail] <= write_valid;
        queue_lookup[queue_tail] <= ~write_valid & push_lookup;
        queue_leaf[queue_tail] <= push_leaf;
        queue_index[queue_tail*12 +: 12] <= push_index;
        queue_data[queue_tail*56 +: 56] <= push_data;
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
      queue_release <= pop;
    end
  end

  // REQUEST REGISTER (EDGE 0)
  always @(posedge clk) begin
    if (!rst_n) begin
      xreq_valid <= 1'b0;
      xreq_write <= 1'b0;
      xreq_leaf <= 1'b0;
      xreq_index <= 12'd0;
      xreq_data <= 56'd0;
      xreq_tag <= 6'd0;
    end else begin
      xreq_valid <= send;
      if (send) begin
        xreq_write <= head_write;
        xreq_leaf <= head_leaf;
        xreq_index <= head_index;
        xreq_data <= head_write ? head_data : 56'd0;
        xreq_tag <= issue_tag;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
      now <= 4'd0;
    end else begin
      credits <= credits - {2'd0, send} + {2'd0, credit_return};
      now <= now + 4'd1;
    end
  end

  // TAG POOL
  always @(posedge clk) begin
    if (!rst_n) begin
      free_list <= TAG_SEQUENCE;
      free_head <= 6'd0;
      free_tail <= 6'd0;
      free_count <= TAG_COUNT;
    end else begin
      if (response_valid) begin
        free_list[free_tail*6 +: 6] <= response_tag;
        free_tail <= (free_tail == TAG_LAST) ? 6'd0 : free_tail + 6'd1;
      end
      if (send) begin
        free_head <= (free_head == TAG_LAST) ? 6'd0 : free_head + 6'd1;
      end
      free_count <= free_count + {6'd0, response_valid} - {6'd0, send};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_table <= {LOOKUP_TAGS*13{1'b0}};
    end else begin
      for (entry = 0; entry < LOOKUP_TAGS; entry = entry + 1) begin
        if (send && (issue_tag == entry[5:0])) begin
          tag_table[entry*13 +: 13] <= tag_entry;
        end
      end
    end
  end

  // TAG LOOKUP (EDGE 10)
  wire [12:0] response_entry = tag_table[response_tag*13 +: 13];

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_write <= 1'b0;
      stage_slot <= 6'd0;
      stage_owner <= 2'd0;
      stage_leaf <= 1'b0;
      stage_latency <= 4'd0;
      stage_offset <= 28'd0;
      stage_uncorrectable <= 1'b0;
    end else begin
      stage_valid <= response_valid;
      stage_write <= response_write;
      stage_slot <= response_entry[5:0];
      stage_owner <= response_entry[7:6];
      stage_leaf <= response_entry[8];
      stage_latency <= now - response_entry[12:9];
      stage_offset <= response_data;
      stage_uncorrectable <= response_uncorrectable;
    end
  end

  // BASE ADD
  wire [27:0] node_offset_base = node_base[stage_owner*28 +: 28];
  wire [27:0] leaf_offset_base = leaf_base[stage_owner*28 +: 28];
  wire [27:0] stage_base = stage_leaf ? leaf_offset_base : node_offset_base;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_slot <= 6'd0;
      result_null <= 1'b0;
      result_pointer <= 28'd0;
    end else if (stage_lookup) begin
      result_valid <= 1'b1;
      result_slot <= stage_slot;
      result_null <= stage_uncorrectable | (&stage_offset);
      result_pointer <= stage_base + stage_offset;
    end else if (local_result) begin
      result_valid <= 1'b1;
      result_slot <= head_data[5:0];
      result_null <= head_data[8];
      result_pointer <= 28'd0;
    end else begin
      result_valid <= 1'b0;
    end
  end

  // LATENCY MONITOR
  always @(posedge clk) begin
    if (!rst_n) begin
      latency_min <= 4'd15;
      latency_max <= 4'd0;
    end else if (start_one) begin
      latency_min <= 4'd15;
      latency_max <= 4'd0;
    end else if (stage_lookup & pass_two) begin
      if (stage_latency < latency_min) begin
        latency_min <= stage_latency;
      end
      if (stage_latency > latency_max) begin
        latency_max <= stage_latency;
      end
    end
  end

  assign idle = ~queue_ready & (free_count == TAG_COUNT) & (credits == 3'd4) & ~xreq_valid &
                ~response_valid & ~stage_valid & ~result_valid;

endmodule
