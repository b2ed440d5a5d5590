module tag_bound_tb;

  logic clk = 0;
  logic rst_n = 0;
  always #1 clk = ~clk;

  // STIMULUS
  logic         start_one = 0;
  logic         start_two = 0;
  logic         pass_two = 0;
  logic         rvalid = 0;
  logic [255:0] rdata = '0;
  logic         grant = 0;

  // SLICE SIDE
  wire         queue_release;
  wire         rready;
  wire         decode_valid;
  wire [11:0]  decode_index;
  wire         decode_live;
  wire         decode_leaf;
  wire [6:0]   decode_node_bytes;
  wire [5:0]   decode_leaf_bytes;
  wire [11:0]  decode_lookup_index;
  wire [1:0]   decode_owner;
  wire         decode_in_range;
  wire         write_valid;
  wire [11:0]  write_index;
  wire [55:0]  write_data;
  wire         xreq_valid;
  wire         xreq_write;
  wire         xreq_leaf;
  wire [11:0]  xreq_index;
  wire [55:0]  xreq_data;
  wire [5:0]   xreq_tag;
  wire         xreq_credit;
  wire         xrsp_valid;
  wire         xrsp_write;
  wire [5:0]   xrsp_tag;

  asc_ingest u_ingest (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start_one           (start_one),
    .start_two           (start_two),
    .pass_two            (pass_two),
    .abort               (1'b0),
    .node_count          (13'd4096),
    .range_first         (13'd0),
    .range_end           (13'd4095),
    .bound               (39'd0),
    .src_base            (40'd0),
    .ring_release        (1'b0),
    .queue_release       (queue_release),
    .arvalid             (),
    .arready             (1'b1),
    .araddr              (),
    .arlen               (),
    .rvalid              (rvalid),
    .rready              (rready),
    .rdata               (rdata),
    .rresp               (2'd0),
    .rlast               (1'b0),
    .beat_valid          (),
    .beat_high           (),
    .beat_drop           (),
    .lo_data             (),
    .lo_slot             (),
    .hi_data             (),
    .hi_slot             (),
    .decode_valid        (decode_valid),
    .decode_index        (decode_index),
    .decode_live         (decode_live),
    .decode_leaf         (decode_leaf),
    .decode_node_bytes   (decode_node_bytes),
    .decode_leaf_bytes   (decode_leaf_bytes),
    .decode_lookup_index (decode_lookup_index),
    .decode_owner        (decode_owner),
    .decode_in_range     (decode_in_range),
    .read_error          (),
    .input_done          (),
    .idle                ()
  );

  asc_size_scan u_size_scan (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .node_total        (),
    .leaf_total        (),
    .idle              ()
  );

  asc_requester #(
    .LOOKUP_TAGS (16)
  ) u_requester (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start_one           (start_one),
    .pass_two            (pass_two),
    .inject_mode         (2'd0),
    .inject_slot         (12'd0),
    .node_base           (112'd0),
    .leaf_base           (112'd0),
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
    .xrsp_data           (28'd0),
    .xrsp_uncorrectable  (1'b0),
    .result_valid        (),
    .result_slot         (),
    .result_null         (),
    .result_pointer      (),
    .latency_min         (),
    .latency_max         (),
    .idle                ()
  );

  // SPINE SIDE
  // The grant is free in every cycle, which covers whatever the other three
  // requesters and the round-robin arbiters can do. The bank path is the
  // seven registers from the bank request to the crossbar's response.
  wire [15:0] head_banks;
  wire [75:0] head_entry;
  wire        pop = grant & (head_banks != 16'd0);

  asc_ingress_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (xreq_valid),
    .push_entry ({xreq_write, xreq_leaf, xreq_index, xreq_data, xreq_tag}),
    .pop        (pop),
    .head_banks (head_banks),
    .head_entry (head_entry),
    .credit     (xreq_credit)
  );

  logic [6:0]  path_valid = '0;
  logic [6:0]  path_write = '0;
  logic [41:0] path_tag = '0;

  always @(posedge clk) begin
    path_valid <= rst_n ? {path_valid[5:0], pop} : 7'd0;
    path_write <= {path_write[5:0], head_entry[75]};
    path_tag <= {path_tag[35:0], head_entry[5:0]};
  end

  assign xrsp_valid = path_valid[6];
  assign xrsp_write = path_write[6];
  assign xrsp_tag = path_tag[41:36];

  // CHECKS
  // Tags out of the pool when a request is sent are the one sent and those
  // still in flight; the next pick is the lowest tag outside them.
  localparam int TAG_LIMIT = 8;

  int highest_tag = -1;
  int most_out = 0;
  int queue_misses = 0;
  wire [15:0] out_of_pool = ~u_requester.pool;

  always @(negedge clk) begin
    if (rst_n) begin
      if (xreq_valid && int'(xreq_tag) > highest_tag) begin
        highest_tag = int'(xreq_tag);
      end
      if (u_requester.send && $countones(out_of_pool) > most_out) begin
        most_out = $countones(out_of_pool);
      end
      // Free queue credits, entries and headers on their way always add to four
      if (int'(u_ingest.queue_credits) + int'(u_requester.queue_count) + int'(decode_valid) + int'(write_valid)
          + int'(queue_release) != 4) begin
        queue_misses++;
      end
    end
  end

  // RUN
  int seed = 1;
  int cycles = 100000;
  int pass = 2;
  int state;
  int phase_left = 0;
  int beat_percent = 100;
  int grant_percent = 100;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("pass=%d", pass));
    state = seed;
    void'($urandom(state));
    repeat (10) @(posedge clk);
    #0.5 rst_n = 1;
    repeat (3) @(posedge clk);
    #0.5;
    start_one = pass == 1;
    start_two = pass == 2;
    pass_two = pass == 2;
    @(posedge clk);
    #0.5;
    start_one = 0;
    start_two = 0;

    // Phases of held grants, full grants and gaps in the read data
    repeat (cycles) begin
      @(negedge clk);
      if (phase_left == 0) begin
        phase_left = 1 + $urandom % 40;
        case ($urandom % 6)
          0: begin beat_percent = 100; grant_percent = 0; end
          1: begin beat_percent = 100; grant_percent = 100; end
          2: begin beat_percent = 100; grant_percent = 25; end
          3: begin beat_percent = 50; grant_percent = 100; end
          4: begin beat_percent = $urandom % 101; grant_percent = $urandom % 101; end
          default: begin beat_percent = 90; grant_percent = 50; end
        endcase
      end
      phase_left--;
      if (!(rvalid && !rready)) begin
        rvalid = ($urandom % 100) < beat_percent;
      end
      grant = ($urandom % 100) < grant_percent;

      // Live slots, one in eight a leaf, a few internal nodes out of range
      rdata = '0;
      rdata[0] = 1'b1;
      rdata[1] = ($urandom % 8) == 0;
      rdata[6:4] = 3'($urandom);
      rdata[43:32] = 12'($urandom);
      rdata[44] = ($urandom % 16) == 0;
    end

    $display("pass %0d seed %0d: highest tag sent %0d, most tags out of the pool at a send %0d, queue count misses %0d",
             pass, seed, highest_tag, most_out, queue_misses);
    if (highest_tag > TAG_LIMIT || most_out > TAG_LIMIT || queue_misses != 0) begin
      $display("BOUND FAIL");
    end else begin
      $display("BOUND PASS");
    end
    $finish;
  end

endmodule
