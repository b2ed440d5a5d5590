// Treelet sequencer: job handshake with the AHB port, pass control and result collection.
module asc_sequencer (
  input  wire         clk,
  input  wire         rst_n,

  // AHB side
  input  wire         job_request,
  input  wire         job_abort,
  input  wire         hclk_rst_n,
  input  wire [12:0]  ahb_node_count,
  input  wire [39:0]  ahb_src_base,
  input  wire [39:0]  ahb_node_dst,
  input  wire [39:0]  ahb_leaf_dst,
  input  wire [1:0]   ahb_inject_mode,
  input  wire [11:0]  ahb_inject_slot,
  output reg          job_done,
  output reg          core_active,

  // results, held while job_done is high
  output reg  [27:0]  result_node_bytes,
  output reg  [27:0]  result_leaf_bytes,
  output reg  [12:0]  result_error_count,
  output reg  [11:0]  result_error_slot,
  output reg          result_error_valid,
  output reg  [31:0]  result_pass1_cycles,
  output reg  [31:0]  result_pass2_cycles,
  output reg  [31:0]  result_latency,
  output reg          result_bus_error,
  output reg          result_aborted,

  // scan of totals
  output wire         scan_enable,
  input  wire [27:0]  node_sum,
  input  wire [27:0]  leaf_sum,

  // slices
  output reg          ctl_pass1_start,
  output reg          ctl_pass2_start,
  output reg          ctl_abort,
  output reg  [12:0]  cfg_node_count,
  output wire [51:0]  cfg_first,            // slice s at [13s +: 13]
  output wire [51:0]  cfg_end,
  output wire [38:0]  cfg_bound,
  output reg  [1:0]   cfg_inject_mode,
  output reg  [11:0]  cfg_inject_slot,
  output reg  [39:0]  cfg_src_base,
  output reg  [39:0]  cfg_node_dst,
  output reg  [39:0]  cfg_leaf_dst,
  input  wire [3:0]   sts_pass_done,
  input  wire [3:0]   sts_bus_error,
  input  wire [51:0]  sts_error_count,
  input  wire [47:0]  sts_error_slot,
  input  wire [15:0]  sts_latency_min,
  input  wire [15:0]  sts_latency_max
);

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] SETUP = 3'd1;
  localparam [2:0] PASS1 = 3'd2;
  localparam [2:0] SCAN  = 3'd3;
  localparam [2:0] PASS2 = 3'd4;
  localparam [2:0] DONE  = 3'd5;

  // SYNCHRONIZERS
  wire request_seen;
  wire abort_seen;
  wire hclk_up;

  asc_sync u_sync_job_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (job_request),
    .q     (request_seen)
  );

  asc_sync u_sync_job_abort (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (job_abort),
    .q     (abort_seen)
  );

  asc_sync u_sync_hclk_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_rst_n),
    .q     (hclk_up)
  );

  // STATE
  reg  [2:0] state;
  reg  [2:0] state_next;
  reg  [2:0] step;             // cycles in the state, saturating
  reg  [3:0] done_fell;
  reg        ran_pass2;

  // A slice drops sts_pass_done only once the start pulse has reached it, and
  // a slice with an empty range may raise it again at once. Done therefore
  // counts once it has fallen, or once the state is seven cycles old.
  wire [3:0] slice_finished = sts_pass_done & (done_fell | {4{step == 3'd7}});
  wire       all_finished   = &slice_finished;

  always @(*) begin
    state_next = state;
    case (state)
      IDLE:    if (request_seen && hclk_up) state_next = SETUP;
      SETUP:   if (ctl_abort) state_next = DONE;
               else if (step == 3'd3) state_next = PASS1;
      PASS1:   if (all_finished) state_next = SCAN;
      SCAN:    if (step == 3'd3) state_next = (result_bus_error || ctl_abort) ? DONE : PASS2;
      PASS2:   if (all_finished) state_next = DONE;
      DONE:    if (job_done && (!request_seen || !hclk_up)) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  wire job_start  = (state == IDLE) && (state_next == SETUP);
  wire pass1_end  = (state == PASS1) && (state_next != PASS1);
  wire pass2_end  = (state == PASS2) && (state_next != PASS2);
  wire scan_end   = (state == SCAN) && (state_next != SCAN);
  wire collect    = (state == DONE) && (step == 3'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      step            <= 3'd0;
      done_fell       <= 4'b0000;
      ran_pass2       <= 1'b0;
      core_active     <= 1'b0;
      job_done        <= 1'b0;
      ctl_pass1_start <= 1'b0;
      ctl_pass2_start <= 1'b0;
      ctl_abort       <= 1'b0;
    end else begin
      state           <= state_next;
      step            <= (state_next != state) ? 3'd0 : step + {2'b00, step != 3'd7};
      done_fell       <= (state_next != state) ? 4'b0000 : done_fell | ~sts_pass_done;
      ran_pass2       <= (ran_pass2 && !job_start) || (state_next == PASS2);
      core_active     <= state_next != IDLE;
      job_done        <= (state == DONE) && (state_next == DONE) && (job_done || step == 3'd3);
      ctl_pass1_start <= (state == SETUP) && (state_next == PASS1);
      ctl_pass2_start <= (state == SCAN) && (state_next == PASS2);
      ctl_abort       <= (state_next != IDLE) && (ctl_abort || abort_seen || !hclk_up);
    end
  end

  assign scan_enable = state == SCAN;

  // CONFIGURATION
  // The AHB side holds these stable while BUSY, so they are copied once the
  // synchronized request is seen.
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_node_count  <= 13'd0;
      cfg_src_base    <= 40'd0;
      cfg_node_dst    <= 40'd0;
      cfg_leaf_dst    <= 40'd0;
      cfg_inject_mode <= 2'd0;
      cfg_inject_slot <= 12'd0;
    end else if (job_start) begin
      cfg_node_count  <= ahb_node_count;
      cfg_src_base    <= ahb_src_base;
      cfg_node_dst    <= ahb_node_dst;
      cfg_leaf_dst    <= ahb_leaf_dst;
      cfg_inject_mode <= ahb_inject_mode;
      cfg_inject_slot <= ahb_inject_slot;
    end
  end

  // SLOT RANGES
  // Q, 3Q and the range boundaries settle within three cycles of the copy,
  // which SETUP waits for.
  reg  [12:0] quarter;
  reg  [12:0] three_quarters;
  reg  [12:0] boundary1;
  reg  [12:0] boundary2;
  reg  [12:0] boundary3;

  wire [13:0] rounded_count = {1'b0, cfg_node_count} + 14'd3;
  wire [12:0] half          = {quarter[11:0], 1'b0};

  always @(posedge clk) begin
    if (!rst_n) begin
      quarter        <= 13'd0;
      three_quarters <= 13'd0;
      boundary1      <= 13'd0;
      boundary2      <= 13'd0;
      boundary3      <= 13'd0;
    end else begin
      quarter        <= {1'b0, rounded_count[13:2]};
      three_quarters <= quarter + half;
      boundary1      <= (quarter < cfg_node_count) ? quarter : cfg_node_count;
      boundary2      <= (half < cfg_node_count) ? half : cfg_node_count;
      boundary3      <= (three_quarters < cfg_node_count) ? three_quarters : cfg_node_count;
    end
  end

  assign cfg_first = {boundary3, boundary2, boundary1, 13'd0};
  assign cfg_end   = {cfg_node_count, boundary3, boundary2, boundary1};
  assign cfg_bound = {three_quarters, half, quarter};

  // ERROR SUMS
  // The sum of the four counts never exceeds N, so 13 bits hold it.
  reg  [12:0] errors_low;
  reg  [12:0] errors_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      errors_low  <= 13'd0;
      errors_high <= 13'd0;
    end else begin
      errors_low  <= sts_error_count[12:0] + sts_error_count[25:13];
      errors_high <= sts_error_count[38:26] + sts_error_count[51:39];
    end
  end

  wire [3:0] slice_failed = {|sts_error_count[51:39],
                             |sts_error_count[38:26],
                             |sts_error_count[25:13],
                             |sts_error_count[12:0]};

  wire [11:0] lowest_slot = slice_failed[0] ? sts_error_slot[11:0]
                          : slice_failed[1] ? sts_error_slot[23:12]
                          : slice_failed[2] ? sts_error_slot[35:24]
                          : sts_error_slot[47:36];

  wire [31:0] latency = {sts_latency_max[15:12], sts_latency_min[15:12],
                         sts_latency_max[11:8],  sts_latency_min[11:8],
                         sts_latency_max[7:4],   sts_latency_min[7:4],
                         sts_latency_max[3:0],   sts_latency_min[3:0]};

  // RESULTS
  always @(posedge clk) begin
    if (!rst_n) begin
      result_node_bytes   <= 28'd0;
      result_leaf_bytes   <= 28'd0;
      result_error_count  <= 13'd0;
      result_error_slot   <= 12'd0;
      result_error_valid  <= 1'b0;
      result_pass1_cycles <= 32'd0;
      result_pass2_cycles <= 32'd0;
      result_latency      <= 32'd0;
      result_bus_error    <= 1'b0;
      result_aborted      <= 1'b0;
    end else if (job_start) begin
      result_node_bytes   <= 28'd0;
      result_leaf_bytes   <= 28'd0;
      result_error_count  <= 13'd0;
      result_error_slot   <= 12'd0;
      result_error_valid  <= 1'b0;
      result_pass1_cycles <= 32'd0;
      result_pass2_cycles <= 32'd0;
      result_latency      <= 32'h0F0F0F0F;    // least 15 and most 0: no lookup yet
      result_bus_error    <= 1'b0;
      result_aborted      <= 1'b0;
    end else begin
      if (state == PASS1) begin
        result_pass1_cycles <= result_pass1_cycles + 32'd1;
      end
      if (state == PASS2) begin
        result_pass2_cycles <= result_pass2_cycles + 32'd1;
      end
      if (pass1_end || pass2_end) begin
        result_bus_error <= result_bus_error || (|sts_bus_error);
      end
      if (scan_end) begin
        result_node_bytes <= node_sum;
        result_leaf_bytes <= leaf_sum;
      end
      if (collect) begin
        result_aborted <= ctl_abort;
      end
      if (collect && ran_pass2) begin
        result_error_count <= errors_low + errors_high;
        result_error_slot  <= (|slice_failed) ? lowest_slot : 12'd0;
        result_error_valid <= |slice_failed;
        result_latency     <= latency;
      end
    end
  end

endmodule
