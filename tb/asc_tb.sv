module asc_tb;

  localparam int PORTS = 4;
  localparam int MAX_SLOTS = 4096;
  localparam int NO_RESULT = 'hFFFF;

  // CASE PARAMETER WORDS
  localparam int CASE_IMAGE = 0;
  localparam int CASE_IMAGE_FIRST = 1;
  localparam int CASE_COPY_SLOTS = 2;
  localparam int CASE_NODE_COUNT = 3;
  localparam int CASE_SRC_BASE = 4;
  localparam int CASE_NODE_DST = 5;
  localparam int CASE_LEAF_DST = 6;
  localparam int CASE_ECC_INJECT = 7;
  localparam int CASE_RESULT = 9;
  localparam int CASE_NODE_BYTES = 10;
  localparam int CASE_LEAF_BYTES = 11;
  localparam int CASE_ERROR_COUNT = 12;
  localparam int CASE_ERROR_SLOT = 13;
  localparam int CASE_LOOKUP_ERROR = 14;
  localparam int CASE_NODE_BASE = 15;   // four words, slice 0 first
  localparam int CASE_LEAF_BASE = 19;
  localparam int CASE_LOOKUPS = 23;

  // REGISTER MAP
  localparam bit [31:0] ID = 'h00;
  localparam bit [31:0] CTRL = 'h04;
  localparam bit [31:0] STATUS = 'h08;
  localparam bit [31:0] IRQ_ENABLE = 'h0C;
  localparam bit [31:0] NODE_COUNT = 'h10;
  localparam bit [31:0] SRC_BASE_LO = 'h14;
  localparam bit [31:0] SRC_BASE_HI = 'h18;
  localparam bit [31:0] NODE_DST_LO = 'h1C;
  localparam bit [31:0] NODE_DST_HI = 'h20;
  localparam bit [31:0] LEAF_DST_LO = 'h24;
  localparam bit [31:0] LEAF_DST_HI = 'h28;
  localparam bit [31:0] PLL_CTRL = 'h2C;
  localparam bit [31:0] NODE_BYTES = 'h30;
  localparam bit [31:0] LEAF_BYTES = 'h34;
  localparam bit [31:0] ERROR_COUNT = 'h38;
  localparam bit [31:0] ERROR_SLOT = 'h3C;
  localparam bit [31:0] PASS1_CYCLES = 'h40;
  localparam bit [31:0] PASS2_CYCLES = 'h44;
  localparam bit [31:0] LOOKUP_LATENCY = 'h48;
  localparam bit [31:0] ECC_INJECT = 'h4C;

  localparam bit [31:0] START = 'h1;
  localparam bit [31:0] ABORT = 'h2;
  localparam bit [31:0] PLL_RESET_VALUE = 'h0000_0B01;

  // STATUS BITS
  localparam bit [31:0] BUSY = 1 << 0;
  localparam bit [31:0] DONE = 1 << 1;
  localparam bit [31:0] CFG_ERROR = 1 << 2;
  localparam bit [31:0] LOOKUP_ERROR = 1 << 3;
  localparam bit [31:0] BUS_ERROR = 1 << 4;
  localparam bit [31:0] ABORTED = 1 << 5;
  localparam bit [31:0] LOCK = 1 << 6;
  localparam bit [31:0] LOCK_LOST = 1 << 7;
  localparam bit [31:0] CORE_RESET = 1 << 8;
  localparam bit [31:0] PLL_PENDING = 1 << 9;
  localparam bit [31:0] JOB_BITS = BUSY | DONE | CFG_ERROR | LOOKUP_ERROR | BUS_ERROR | ABORTED;

  // PORTS OF THE DESIGN
  logic ref_clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic test_mode = 1;
  logic scan_en = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  logic        ahb_hsel = 0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic        ahb_hmastlock = 0;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresetn = 1;
  logic        ahb_rst_done;
  logic        irq;

  logic         aclk    [PORTS];
  logic         arvalid [PORTS];
  logic         arready [PORTS];
  logic [3:0]   arid    [PORTS];
  logic [39:0]  araddr  [PORTS];
  logic [7:0]   arlen   [PORTS];
  logic [2:0]   arsize  [PORTS];
  logic [1:0]   arburst [PORTS];
  logic         rvalid  [PORTS];
  logic         rready  [PORTS];
  logic [3:0]   rid     [PORTS];
  logic [255:0] rdata   [PORTS];
  logic [1:0]   rresp   [PORTS];
  logic         rlast   [PORTS];
  logic         awvalid [PORTS];
  logic         awready [PORTS];
  logic [3:0]   awid    [PORTS];
  logic [39:0]  awaddr  [PORTS];
  logic [7:0]   awlen   [PORTS];
  logic [2:0]   awsize  [PORTS];
  logic [1:0]   awburst [PORTS];
  logic         wvalid  [PORTS];
  logic         wready  [PORTS];
  logic [255:0] wdata   [PORTS];
  logic [31:0]  wstrb   [PORTS];
  logic         wlast   [PORTS];
  logic         bvalid  [PORTS];
  logic         bready  [PORTS];
  logic [3:0]   bid     [PORTS];
  logic [1:0]   bresp   [PORTS];

  assign ahb_hready = ahb_hreadyout;

`define ASC_TB_AXI(n) \
    .axi``n``_aclk (aclk[n]), \
    .axi``n``_arvalid (arvalid[n]), .axi``n``_arready (arready[n]), .axi``n``_arid (arid[n]), \
    .axi``n``_araddr (araddr[n]), .axi``n``_arlen (arlen[n]), .axi``n``_arsize (arsize[n]), \
    .axi``n``_arburst (arburst[n]), .axi``n``_rvalid (rvalid[n]), .axi``n``_rready (rready[n]), \
    .axi``n``_rid (rid[n]), .axi``n``_rdata (rdata[n]), .axi``n``_rresp (rresp[n]), \
    .axi``n``_rlast (rlast[n]), .axi``n``_awvalid (awvalid[n]), .axi``n``_awready (awready[n]), \
    .axi``n``_awid (awid[n]), .axi``n``_awaddr (awaddr[n]), .axi``n``_awlen (awlen[n]), \
    .axi``n``_awsize (awsize[n]), .axi``n``_awburst (awburst[n]), .axi``n``_wvalid (wvalid[n]), \
    .axi``n``_wready (wready[n]), .axi``n``_wdata (wdata[n]), .axi``n``_wstrb (wstrb[n]), \
    .axi``n``_wlast (wlast[n]), .axi``n``_bvalid (bvalid[n]), .axi``n``_bready (bready[n]), \
    .axi``n``_bid (bid[n]), .axi``n``_bresp (bresp[n]),

  asc_top dut (
    `ASC_TB_AXI(0)
    `ASC_TB_AXI(1)
    `ASC_TB_AXI(2)
    `ASC_TB_AXI(3)
    .ref_clk       (ref_clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_rst_done  (ahb_rst_done),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

`undef ASC_TB_AXI

  // REPORTING
  string test_name = "workload";
  int errors = 0;
  int fail_limit = 12;

  function automatic void fail(string message);
    errors++;
    if (errors <= fail_limit) begin
      $display("BENCH FAIL %0.1f ns %s", $realtime / 1.0, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  realtime ref_period = 10.0;
  realtime core_period = 10.0 / 11.0;
  bit clocks_ready = 0;
  bit ref_clk_held = 0;

  // +period_ns gives the period of the first clock of the level under test:
  // ref_clk for asc_top, and the core clock for a slice (+level=slice), which
  // the PLL makes at eleven times the reference
  realtime given_period;
  initial begin
    if ($value$plusargs("period_ns=%f", given_period)) begin
      ref_period = $test$plusargs("level=slice") ? given_period * 11.0 : given_period;
    end
    core_period = ref_period / 11.0;
    clocks_ready = 1;
    forever begin
      #(ref_period / 2.0);
      if (ref_clk || !ref_clk_held) begin
        ref_clk = ~ref_clk;
      end
    end
  end

  initial begin
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  // L2 CLOCKS
  // Each port's L2 runs on the port's own forwarded clock, axiN_aclk, and acts
  // on its falling edge: it samples what the slice launched on the rising edge
  // and answers before the next one, which keeps zero-delay races out. The
  // forwarded clocks are held off in test mode, where ref_clk clocks the
  // slices and the L2 side follows it.
  longint cycle [PORTS] = '{default: 0};

  // L2 MEMORY
  bit [255:0] memory [bit [34:0]];
  bit [31:0]  written [bit [34:0]];

  function automatic bit [255:0] read_beat(bit [39:0] address);
    bit [31:0] pattern;
    if (memory.exists(address[39:5])) begin
      return memory[address[39:5]];
    end
    // Unwritten memory reads as garbage with the valid bit set in every word
    pattern = (address[36:5] * 32'h9E37_79B1) | 32'h1;
    return {8{pattern}};
  endfunction

  // L2 OPTIONS
  int read_latency = 40;
  int ar_stall = 0;
  int r_gap = 0;
  int aw_stall = 0;
  int w_stall = 0;
  int b_stall = 0;
  int write_latency = 3;
  int write_latency_spread = 3;
  bit bad_read_armed = 0;
  bit [39:0] bad_read_address = '0;
  int bad_read_pass = 0;
  bit bad_write_armed = 0;
  bit [39:0] bad_write_address = '0;

  function automatic bit stall(int percent);
    return percent > 0 && ($urandom % 100) < percent;
  endfunction

  // JOB UNDER CHECK
  string case_name;
  bit [63:0] params [0:31];
  bit [511:0] image [0:MAX_SLOTS-1];
  bit [63:0] expect_nodes [0:MAX_SLOTS*8-1];
  bit [63:0] expect_leaves [0:MAX_SLOTS*6-1];

  int node_count = 0;
  bit [39:0] src_base = '0;
  bit [39:0] node_dst = '0;
  bit [39:0] leaf_dst = '0;
  longint node_bytes = 0;
  longint leaf_bytes = 0;
  int range_first [PORTS];
  int range_end [PORTS];
  bit [39:0] node_window_low [PORTS];
  bit [39:0] node_window_high [PORTS];
  bit [39:0] leaf_window_low [PORTS];
  bit [39:0] leaf_window_high [PORTS];
  bit job_regions_known = 0;

  byte read_pass1 [0:MAX_SLOTS-1];
  byte read_pass2 [0:MAX_SLOTS-1];
  int slots_read [PORTS] = '{default: 0};
  int ar_count = 0;
  int aw_count = 0;
  longint first_ar1 = -1;
  longint last_r1 = -1;
  longint last_header1 = -1;
  longint first_ar2 = -1;
  longint last_b2 = -1;
  longint abort_cycle = -1;
  int abort_slack = 24;

  // RESET STATE SEEN BY THE CHECKER
  bit reset_acted = 0;
  bit core_reset_expected = 0;
  bit l2_frozen = 0;
  bit job_lost = 0;
  bit lock_pending = 0;
  realtime first_active = -1.0;

  // L2 MODEL AND AXI CHECKER
  localparam int WRITE_BURSTS_LIMIT = 32;

  typedef struct {
    bit [39:0] address;
    int        beats;
    int        sent;
    longint    ready;
    int        pass;
  } read_burst_t;

  typedef struct {
    bit [39:0] address;
    int        beats;
    int        received;
    bit        error;
  } write_burst_t;

  typedef struct {
    longint ready;
    bit     error;
  } response_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strobe;
    bit         last;
  } write_beat_t;

  read_burst_t  read_queue [PORTS][$];
  write_burst_t write_queue [PORTS][$];
  response_t    response_queue [PORTS][$];
  write_beat_t  early_beats [PORTS][$];
  int  writes_open [PORTS];
  int  write_peak [PORTS] = '{default: 0};
  int  write_peak_run = 0;
  int  reads_open [PORTS];
  int  read_slots_open [PORTS];
  bit  r_hold [PORTS];
  bit  b_hold [PORTS];
  bit  ar_wait [PORTS];
  bit  aw_wait [PORTS];
  bit  w_wait [PORTS];
  bit  w_in_burst [PORTS];
  bit [39:0]  ar_address_seen [PORTS];
  bit [7:0]   ar_length_seen [PORTS];
  bit [39:0]  aw_address_seen [PORTS];
  bit [7:0]   aw_length_seen [PORTS];
  bit [255:0] w_data_seen [PORTS];
  bit [31:0]  w_strobe_seen [PORTS];
  bit         w_last_seen [PORTS];

  // EGRESS BURST MODEL
  // Slots retire in order and hand their node and leaf parts to both packers
  // in the same cycle, and an AW goes out only once all its beats are held.
  // Each AW therefore shows that the slot holding the last stream word of
  // its burst has retired, and so how far the other stream has been filled.
  // From that lower bound the bench checks the two burst rules that the
  // ports can show: when both packers hold a complete window they take
  // turns, and a packer holding a complete beat closes a burst early while
  // no burst waits and the AW channel is idle.
  localparam int NODE_STREAM = 0;
  localparam int LEAF_STREAM = 1;
  localparam int QUIET_LIMIT = 6;

  int     stream_end_words [PORTS][2][$];
  longint stream_start [PORTS][2];
  longint stream_cover [PORTS][2];
  int     retired [PORTS];
  int     last_stream [PORTS];
  int     quiet_cycles [PORTS];
  bit     egress_watch [PORTS] = '{default: 0};
  int     early_bursts [PORTS];
  int     turns_taken [PORTS];
  int     early_seen = 0;
  int     turns_seen = 0;

  function automatic int node_words_of(bit [31:0] header);
    int children;
    children = header[6:4] == 3'd7 ? 6 : int'(header[6:4]);
    if (!header[0]) begin
      return 0;
    end
    return header[1] ? 2 : 2 + children;
  endfunction

  function automatic int leaf_words_of(bit [31:0] header);
    int primitives;
    primitives = header[10:8] == 3'd7 ? 6 : int'(header[10:8]);
    return (header[0] && header[1]) ? primitives : 0;
  endfunction

  function automatic longint stream_words(int p, int s);
    int size;
    size = stream_end_words[p][s].size();
    return size == 0 ? 0 : longint'(stream_end_words[p][s][size - 1]);
  endfunction

  // Least write pointer of a stream
  function automatic longint filled_to(int p, int s);
    if (retired[p] < 0) begin
      return stream_start[p][s];
    end
    return stream_start[p][s] + stream_end_words[p][s][retired[p]];
  endfunction

  // Slot holding a stream word
  function automatic int slot_of_word(int p, int s, longint word);
    int low;
    int high;
    int middle;
    longint offset;
    low = 0;
    high = stream_end_words[p][s].size() - 1;
    offset = word - stream_start[p][s];
    while (low < high) begin
      middle = (low + high) / 2;
      if (stream_end_words[p][s][middle] > offset) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // Stream layout of each slice
  task automatic egress_begin();
    bit [31:0] header;
    int total [2];
    bit [39:0] slot_address;
    for (int p = 0; p < PORTS; p++) begin
      egress_watch[p] = 0;
      stream_end_words[p][NODE_STREAM].delete();
      stream_end_words[p][LEAF_STREAM].delete();
      total[NODE_STREAM] = 0;
      total[LEAF_STREAM] = 0;
      for (int slot = range_first[p]; slot < range_end[p]; slot++) begin
        slot_address = src_base + 64 * slot;
        header = read_beat(slot_address)[31:0];
        total[NODE_STREAM] += node_words_of(header);
        total[LEAF_STREAM] += leaf_words_of(header);
        stream_end_words[p][NODE_STREAM].push_back(total[NODE_STREAM]);
        stream_end_words[p][LEAF_STREAM].push_back(total[LEAF_STREAM]);
      end
      stream_start[p][NODE_STREAM] = longint'(node_window_low[p]) >> 3;
      stream_start[p][LEAF_STREAM] = longint'(leaf_window_low[p]) >> 3;
      stream_cover[p] = stream_start[p];
      retired[p] = -1;
      last_stream[p] = -1;
      quiet_cycles[p] = 0;
      early_bursts[p] = 0;
      turns_taken[p] = 0;
      if (params[CASE_RESULT] == NO_RESULT) begin
        continue;
      end
      if (8 * longint'(total[NODE_STREAM]) != longint'(node_window_high[p] - node_window_low[p])
          || 8 * longint'(total[LEAF_STREAM]) != longint'(leaf_window_high[p] - leaf_window_low[p])) begin
        fail($sformatf("egress model: slice %0d headers give %0d node and %0d leaf bytes, the case %0d and %0d", p,
                       8 * total[NODE_STREAM], 8 * total[LEAF_STREAM], node_window_high[p] - node_window_low[p],
                       leaf_window_high[p] - leaf_window_low[p]));
        continue;
      end
      egress_watch[p] = 1;
    end
  endtask

  // Model off for aborted jobs
  function automatic void egress_stop();
    for (int p = 0; p < PORTS; p++) begin
      egress_watch[p] = 0;
    end
  endfunction

  task automatic egress_burst(int p, bit [39:0] address, int beats);
    longint first_word;
    longint end_word;
    longint stream_end;
    longint last_word;
    int s;
    int other;
    int slot;
    if (!egress_watch[p]) begin
      return;
    end
    first_word = longint'(address) >> 3;
    end_word = first_word + 4 * beats;
    s = -1;
    for (int k = 0; k < 2; k++) begin
      stream_end = stream_start[p][k] + stream_words(p, k);
      if (first_word < stream_end && end_word > stream_start[p][k]) begin
        s = k;
      end
    end
    if (s < 0) begin
      return;
    end
    other = 1 - s;
    stream_end = stream_start[p][s] + stream_words(p, s);

    // Streams covered in order
    if (first_word != (stream_cover[p][s] & ~longint'(3))) begin
      fail($sformatf("AW %0d: %s burst at %h, where the stream's first uncovered word is at %h", p,
                     s == LEAF_STREAM ? "leaf" : "node", address, 8 * stream_cover[p][s]));
    end

    // Turns seen
    if (last_stream[p] == other && filled_to(p, s) / 16 > stream_cover[p][s] / 16) begin
      turns_taken[p]++;
    end

    // Slots retired
    last_word = (end_word < stream_end ? end_word : stream_end) - 1;
    slot = slot_of_word(p, s, last_word);
    if (slot > retired[p]) begin
      retired[p] = slot;
    end

    // Turns between the packers
    // The burst's own last slot had retired when the burst was chosen, so it
    // bounds the other stream at that cycle, however late the handshake.
    if (filled_to(p, other) / 16 > stream_cover[p][other] / 16) begin
      if (last_stream[p] == s) begin
        fail($sformatf("AW %0d: two %s bursts in a row, the second at %h, while the %s packer held a complete window at %h",
                       p, s == LEAF_STREAM ? "leaf" : "node", address, other == LEAF_STREAM ? "leaf" : "node",
                       8 * stream_cover[p][other]));
      end
    end

    stream_cover[p][s] = last_word + 1;
    if (end_word % 16 != 0 && end_word < stream_end) begin
      early_bursts[p]++;
    end
    last_stream[p] = s;
  endtask

  // A complete beat held while the write side is idle must leave early. The
  // limit allows for wready and bvalid reaching the packers a cycle or two
  // after the port.
  task automatic egress_idle_check(int p);
    bit quiet;
    bit held;
    if (!egress_watch[p] || retired[p] < 0) begin
      quiet_cycles[p] = 0;
      return;
    end
    quiet = !awvalid[p] && write_queue[p].size() == 0 && early_beats[p].size() == 0 && !w_in_burst[p]
            && writes_open[p] < 32;
    held = 0;
    for (int s = 0; s < 2; s++) begin
      if (filled_to(p, s) / 4 > stream_cover[p][s] / 4) begin
        held = 1;
      end
    end
    quiet_cycles[p] = (quiet && held) ? quiet_cycles[p] + 1 : 0;
    if (quiet_cycles[p] == QUIET_LIMIT) begin
      fail($sformatf("W %0d: %0d idle cycles with a complete beat held (node filled to %h, covered to %h; leaf %h, %h)",
                     p, QUIET_LIMIT, 8 * filled_to(p, NODE_STREAM), 8 * stream_cover[p][NODE_STREAM],
                     8 * filled_to(p, LEAF_STREAM), 8 * stream_cover[p][LEAF_STREAM]));
    end
  endtask

  // Streams covered to their ends
  task automatic egress_end();
    int early_total;
    int turn_total;
    early_total = 0;
    turn_total = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!egress_watch[p]) begin
        continue;
      end
      for (int s = 0; s < 2; s++) begin
        if (stream_cover[p][s] != stream_start[p][s] + stream_words(p, s)) begin
          fail($sformatf("AW %0d: %s stream covered to %h of %h", p, s == LEAF_STREAM ? "leaf" : "node",
                         8 * stream_cover[p][s], 8 * (stream_start[p][s] + stream_words(p, s))));
        end
      end
      early_total += early_bursts[p];
      turn_total += turns_taken[p];
    end
    early_seen += early_total;
    turns_seen += turn_total;
    $display("egress %s: %0d bursts closed early, %0d turns between complete windows", case_name, early_total,
             turn_total);
  endtask

  task automatic l2_reset_port(int p);
    egress_watch[p] = 0;
    read_queue[p].delete();
    write_queue[p].delete();
    response_queue[p].delete();
    early_beats[p].delete();
    writes_open[p] = 0;
    reads_open[p] = 0;
    read_slots_open[p] = 0;
    r_hold[p] = 0;
    b_hold[p] = 0;
    ar_wait[p] = 0;
    aw_wait[p] = 0;
    w_wait[p] = 0;
    w_in_burst[p] = 0;
    arready[p] = 0;
    rvalid[p] = 0;
    rid[p] = '0;
    rdata[p] = '0;
    rresp[p] = '0;
    rlast[p] = 0;
    awready[p] = 0;
    wready[p] = 0;
    bvalid[p] = 0;
    bid[p] = '0;
    bresp[p] = '0;
  endtask

  task automatic l2_reset();
    for (int p = 0; p < PORTS; p++) begin
      l2_reset_port(p);
    end
  endtask

  function automatic bit l2_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (read_queue[p].size() != 0 || write_queue[p].size() != 0 || response_queue[p].size() != 0
          || early_beats[p].size() != 0) begin
        return 0;
      end
      if (writes_open[p] != 0 || w_in_burst[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit in_window(bit [39:0] address, bit [39:0] low, bit [39:0] high);
    return address >= low && address < high;
  endfunction

  task automatic accept_read(int p);
    read_burst_t burst;
    longint offset;
    int first_slot;
    int slots;
    int limit;

    burst.address = araddr[p];
    burst.beats = arlen[p] + 1;
    burst.sent = 0;
    burst.ready = cycle[p] + read_latency;
    burst.pass = slots_read[p] < range_end[p] - range_first[p] ? 1 : 2;
    ar_count++;

    if (arid[p] != 0 || arsize[p] != 3'd5 || arburst[p] != 2'b01) begin
      fail($sformatf("AR %0d: arid %0d arsize %0d arburst %0d", p, arid[p], arsize[p], arburst[p]));
    end
    limit = burst.pass == 1 ? 127 : 15;
    if (arlen[p] > limit) begin
      fail($sformatf("AR %0d: arlen %0d in pass %0d", p, arlen[p], burst.pass));
    end
    if ((araddr[p] & 40'hFFF) + 32 * burst.beats > 4096) begin
      fail($sformatf("AR %0d: burst at %h of %0d beats crosses 4 KB", p, araddr[p], burst.beats));
    end
    if (abort_cycle >= 0 && !ar_wait[p] && cycle[p] > abort_cycle + abort_slack) begin
      fail($sformatf("AR %0d: new read burst at %h %0d cycles after ABORT", p, araddr[p], cycle[p] - abort_cycle));
    end

    offset = longint'(araddr[p]) - longint'(src_base);
    slots = burst.beats / 2;
    first_slot = offset / 64;
    if (offset < 0 || offset % 64 != 0 || burst.beats % 2 != 0) begin
      fail($sformatf("AR %0d: burst at %h of %0d beats is not made of whole slots", p, araddr[p], burst.beats));
    end else if (first_slot < range_first[p] || first_slot + slots > range_end[p]) begin
      fail($sformatf("AR %0d: slots %0d to %0d outside the range %0d to %0d", p, first_slot,
                     first_slot + slots - 1, range_first[p], range_end[p] - 1));
    end else begin
      for (int slot = first_slot; slot < first_slot + slots; slot++) begin
        if (burst.pass == 1) begin
          read_pass1[slot]++;
        end else begin
          read_pass2[slot]++;
        end
      end
    end
    slots_read[p] += slots;

    if (burst.pass == 1 && first_ar1 < 0) begin
      first_ar1 = cycle[p];
    end
    if (burst.pass == 2 && first_ar2 < 0) begin
      first_ar2 = cycle[p];
    end

    reads_open[p]++;
    read_slots_open[p] += slots;
    if (burst.pass == 1 && reads_open[p] > 2) begin
      fail($sformatf("AR %0d: %0d read bursts outstanding in pass one", p, reads_open[p]));
    end
    if (burst.pass == 2 && read_slots_open[p] > 64) begin
      fail($sformatf("AR %0d: %0d slots outstanding in pass two", p, read_slots_open[p]));
    end
    read_queue[p].push_back(burst);
  endtask

  task automatic accept_write_address(int p);
    write_burst_t burst;
    burst.address = awaddr[p];
    burst.beats = awlen[p] + 1;
    burst.received = 0;
    burst.error = bad_write_armed && bad_write_address >= awaddr[p]
                  && bad_write_address < awaddr[p] + 32 * burst.beats;
    aw_count++;
    egress_burst(p, awaddr[p], burst.beats);
    if (awid[p] != 0 || awsize[p] != 3'd5 || awburst[p] != 2'b01) begin
      fail($sformatf("AW %0d: awid %0d awsize %0d awburst %0d", p, awid[p], awsize[p], awburst[p]));
    end
    if (awaddr[p][4:0] != 0) begin
      fail($sformatf("AW %0d: address %h is not beat aligned", p, awaddr[p]));
    end
    if (awlen[p] > 3 || awaddr[p][6:5] + awlen[p] > 3) begin
      fail($sformatf("AW %0d: burst at %h of %0d beats leaves its 128-byte window", p, awaddr[p], burst.beats));
    end
    writes_open[p]++;
    if (writes_open[p] > write_peak[p]) begin
      write_peak[p] = writes_open[p];
    end
    if (writes_open[p] > write_peak_run) begin
      write_peak_run = writes_open[p];
    end
    if (writes_open[p] > WRITE_BURSTS_LIMIT) begin
      fail($sformatf("AW %0d: %0d write bursts in flight, above %0d", p, writes_open[p], WRITE_BURSTS_LIMIT));
    end
    write_queue[p].push_back(burst);
    while (early_beats[p].size() != 0 && write_queue[p].size() != 0) begin
      write_beat_t early;
      early = early_beats[p].pop_front();
      apply_write_beat(p, early.data, early.strobe, early.last);
    end
  endtask

  // AXI4 lets a manager offer a W beat before its AW. The slice does so only
  // for the burst behind an AW that waits for AWREADY (Interface
  // specification, AXI4 manager ports). An early beat is kept for its AW. A
  // beat offered while no AW is offered at all is reported and kept, so one
  // fault does not turn into a stream of mismatches; a beat of a later burst
  // offered while an AW waits is not reported here.
  task automatic accept_write_data(int p);
    write_beat_t early;
    w_in_burst[p] = !wlast[p];
    if (write_queue[p].size() == 0) begin
      if (!awvalid[p]) begin
        fail($sformatf("W %0d: beat offered before its write address", p));
      end
      early.data = wdata[p];
      early.strobe = wstrb[p];
      early.last = wlast[p];
      early_beats[p].push_back(early);
      return;
    end
    apply_write_beat(p, wdata[p], wstrb[p], wlast[p]);
  endtask

  task automatic apply_write_beat(int p, bit [255:0] data, bit [31:0] strobe, bit data_last);
    bit [39:0] address;
    bit [39:0] byte_address;
    bit [255:0] beat;
    bit last;
    int outside;
    response_t response;

    address = write_queue[p][0].address + 32 * write_queue[p][0].received;
    last = write_queue[p][0].received + 1 == write_queue[p][0].beats;
    if (data_last != last) begin
      fail($sformatf("W %0d: wlast %0d on beat %0d of %0d at %h", p, data_last, write_queue[p][0].received,
                     write_queue[p][0].beats, address));
    end

    outside = 0;
    beat = read_beat(address);
    for (int k = 0; k < 32; k++) begin
      if (strobe[k]) begin
        byte_address = address + k;
        if (!job_regions_known
            || !(in_window(byte_address, node_window_low[p], node_window_high[p])
                 || in_window(byte_address, leaf_window_low[p], leaf_window_high[p]))) begin
          outside++;
        end
        beat[8*k +: 8] = data[8*k +: 8];
      end
    end
    if (outside != 0) begin
      fail($sformatf("W %0d: %0d strobed bytes of the beat at %h lie outside the slice's part of the output",
                     p, outside, address));
    end
    memory[address[39:5]] = beat;
    if (written.exists(address[39:5])) begin
      written[address[39:5]] |= strobe;
    end else begin
      written[address[39:5]] = strobe;
    end

    write_queue[p][0].received++;
    if (last) begin
      response.ready = cycle[p] + write_latency + ($urandom % write_latency_spread);
      response.error = write_queue[p][0].error;
      response_queue[p].push_back(response);
      void'(write_queue[p].pop_front());
    end
  endtask

  task automatic drive_read(int p);
    bit [39:0] address;
    if (r_hold[p]) begin
      return;
    end
    rvalid[p] = 0;
    if (read_queue[p].size() == 0 || cycle[p] < read_queue[p][0].ready || stall(r_gap)) begin
      return;
    end
    address = read_queue[p][0].address + 32 * read_queue[p][0].sent;
    rvalid[p] = 1;
    rdata[p] = read_beat(address);
    rlast[p] = read_queue[p][0].sent + 1 == read_queue[p][0].beats;
    rid[p] = '0;
    rresp[p] = 2'b00;
    if (bad_read_armed && address == bad_read_address && read_queue[p][0].pass == bad_read_pass) begin
      rresp[p] = 2'b10;
      bad_read_armed = 0;
    end
  endtask

  task automatic drive_response(int p);
    if (b_hold[p]) begin
      return;
    end
    bvalid[p] = 0;
    if (response_queue[p].size() == 0 || cycle[p] < response_queue[p][0].ready || stall(b_stall)) begin
      return;
    end
    bvalid[p] = 1;
    bid[p] = '0;
    bresp[p] = response_queue[p][0].error ? 2'b10 : 2'b00;
  endtask

  task automatic l2_cycle(int p);
    cycle[p]++;
    if (reset_acted && (!rst_n || core_reset_expected)
        && (arvalid[p] !== 1'b0 || rready[p] !== 1'b0 || awvalid[p] !== 1'b0 || wvalid[p] !== 1'b0
            || bready[p] !== 1'b0)) begin
      fail($sformatf("AXI %0d: VALID or READY high while the core is in reset", p));
    end
    if (job_lost && rst_n && (arvalid[p] || awvalid[p] || wvalid[p])) begin
      fail($sformatf("AXI %0d: transfer offered after the job was lost", p));
    end
    if (lock_pending && first_active < 0.0
        && (arvalid[p] || rready[p] || awvalid[p] || wvalid[p] || bready[p])) begin
      first_active = $realtime;
    end

    if (!reset_acted || !rst_n || l2_frozen) begin
      l2_reset_port(p);
      return;
    end

    // AR
    if (ar_wait[p] && (!arvalid[p] || araddr[p] != ar_address_seen[p] || arlen[p] != ar_length_seen[p])) begin
      fail($sformatf("AR %0d: arvalid or payload changed before arready", p));
    end
    arready[p] = !stall(ar_stall);
    if (arvalid[p] && arready[p]) begin
      accept_read(p);
    end
    ar_wait[p] = arvalid[p] && !arready[p];
    ar_address_seen[p] = araddr[p];
    ar_length_seen[p] = arlen[p];

    // R
    drive_read(p);
    if (rvalid[p] && rready[p]) begin
      if (read_queue[p][0].pass == 1) begin
        last_r1 = cycle[p];
        if (read_queue[p][0].sent % 2 == 0) begin
          last_header1 = cycle[p];
        end
      end
      read_queue[p][0].sent++;
      if (read_queue[p][0].sent == read_queue[p][0].beats) begin
        reads_open[p]--;
        read_slots_open[p] -= read_queue[p][0].beats / 2;
        void'(read_queue[p].pop_front());
      end
    end
    r_hold[p] = rvalid[p] && !rready[p];

    // AW
    if (aw_wait[p] && (!awvalid[p] || awaddr[p] != aw_address_seen[p] || awlen[p] != aw_length_seen[p])) begin
      fail($sformatf("AW %0d: awvalid or payload changed before awready", p));
    end
    awready[p] = !stall(aw_stall);
    if (awvalid[p] && awready[p]) begin
      accept_write_address(p);
    end
    aw_wait[p] = awvalid[p] && !awready[p];
    aw_address_seen[p] = awaddr[p];
    aw_length_seen[p] = awlen[p];

    // W
    if (w_wait[p] && (!wvalid[p] || wdata[p] != w_data_seen[p] || wstrb[p] != w_strobe_seen[p]
                      || wlast[p] != w_last_seen[p])) begin
      fail($sformatf("W %0d: wvalid or payload changed before wready", p));
    end
    if (w_in_burst[p] && !wvalid[p]) begin
      fail($sformatf("W %0d: gap in the middle of a write burst", p));
    end
    wready[p] = !stall(w_stall);
    if (wvalid[p] && wready[p]) begin
      accept_write_data(p);
    end
    w_wait[p] = wvalid[p] && !wready[p];
    w_data_seen[p] = wdata[p];
    w_strobe_seen[p] = wstrb[p];
    w_last_seen[p] = wlast[p];

    // B
    drive_response(p);
    if (bvalid[p] && bready[p]) begin
      void'(response_queue[p].pop_front());
      writes_open[p]--;
      last_b2 = cycle[p];
    end
    b_hold[p] = bvalid[p] && !bready[p];

    egress_idle_check(p);
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : l2_port
    always @(negedge aclk[p]) begin
      if (!test_mode) begin
        l2_cycle(p);
      end
    end

    always @(negedge ref_clk) begin
      if (test_mode) begin
        l2_cycle(p);
      end
    end
  end

  // L2 RESET
  // L2 takes rst_n asynchronously, since its clock stops with the core's
  // reset. A job lost to a lock loss holds it in reset as well.
  realtime l2_reset_time = -1.0;

  always @(negedge rst_n or posedge l2_frozen) begin
    l2_reset();
    l2_reset_time = $realtime;
  end

  // FORWARDED CLOCK CHECKS
  // No axiN_aclk edge while test_mode is high or the slice is in reset. The
  // slice's reset is rst_n and the lock registered on ref_clk: it falls with
  // rst_n or at the first ref_clk edge after LOCK falls, and rises only at a
  // ref_clk edge. The gate enable trails the synchronized reset by one core
  // edge, so a restart comes at the fourth core edge after that ref_clk edge,
  // three core periods or more after it; an edge leaking through an enable
  // left set comes sooner. The 2 ps allow for the PLL model's rounding. A
  // gap of one and a half periods of the slowest core clock that the run
  // sets up marks a stop.
  realtime ref_rise = -1.0;
  realtime lock_fall = -1.0;
  realtime lock_reset = -1.0;
  realtime aclk_rise [PORTS] = '{default: -1.0};
  realtime aclk_period [PORTS] = '{default: -1.0};
  realtime restart [PORTS] = '{default: -1.0};
  int starts_since_release [PORTS] = '{default: 0};
  int slowest_multiplier = 11;
  int unlocked_edges [PORTS] = '{default: 0};
  realtime unlocked_last [PORTS] = '{default: -1.0};

  always @(posedge ref_clk) begin
    ref_rise = $realtime;
    if (lock_fall >= 0.0 && lock_reset < 0.0) begin
      lock_reset = $realtime;
    end
  end

  task automatic check_aclk_rise(int p);
    if (test_mode !== 1'b0) begin
      fail($sformatf("axi%0d_aclk rose with test_mode high", p));
    end else if (rst_n !== 1'b1) begin
      fail($sformatf("axi%0d_aclk rose with rst_n low", p));
    end else if (lock_reset >= 0.0 && $realtime > lock_reset) begin
      fail($sformatf("axi%0d_aclk rose %0.3f ns after the ref_clk edge that took the lock loss into the core reset",
                     p, $realtime - lock_reset));
    end else if (aclk_rise[p] < 0.0 || $realtime - aclk_rise[p] > 1.5 * ref_period / slowest_multiplier) begin
      starts_since_release[p]++;
      if ($realtime - ref_rise < 3.0 * core_period - 0.002) begin
        fail($sformatf("axi%0d_aclk restarted %0.3f ns after a ref_clk edge, before the fourth core edge", p,
                       $realtime - ref_rise));
      end
      if (restart[p] < 0.0) begin
        restart[p] = $realtime;
      end
    end
    if (lock_fall >= 0.0) begin
      unlocked_edges[p]++;
      unlocked_last[p] = $realtime;
    end
    if (aclk_rise[p] >= 0.0) begin
      aclk_period[p] = $realtime - aclk_rise[p];
    end
    aclk_rise[p] = $realtime;
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : aclk_check
    always @(posedge aclk[p]) begin
      check_aclk_rise(p);
    end
  end

  // LOCK LOSS
  // LOCK falls in the time step that the PLL model is pulled out of lock. By
  // default its output stops there too; unlocked_ns keeps it running,
  // unlocked, for that long.
  task automatic drop_lock(realtime unlocked_ns = 0.0);
    cluster_pll_pkg::unlocked_run_ns = unlocked_ns;
    lock_fall = $realtime;
    lock_reset = -1.0;
    for (int p = 0; p < PORTS; p++) begin
      unlocked_edges[p] = 0;
      unlocked_last[p] = -1.0;
      restart[p] = -1.0;
    end
    cluster_pll_pkg::force_unlock = 1;
  endtask

  task automatic restore_lock();
    cluster_pll_pkg::force_unlock = 0;
    cluster_pll_pkg::unlocked_run_ns = 0.0;
    lock_fall = -1.0;
    lock_reset = -1.0;
  endtask

  // AHB-LITE MANAGER
  // Transfers are driven on the falling edge of hclk and the response is read
  // shortly after, both ahead of the rising edge that the subordinate uses.
  typedef struct {
    bit        write;
    bit [31:0] address;
    bit [31:0] data;
    bit [2:0]  size;
    bit        expect_error;
    bit        clear_done_until_irq;
    bit [31:0] read_data;
    bit        error;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];

  // In scan mode the hclk registers run on ref_clk, and so does the manager
  bit ahb_on_ref_clk = 0;

  task automatic ahb_clock_fall();
    if (ahb_on_ref_clk) begin
      @(negedge ref_clk);
    end else begin
      @(negedge hclk);
    end
  endtask

  function automatic void ahb_queue(bit write, bit [31:0] address, bit [31:0] data, bit expect_error = 0,
                                    bit [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.size = size;
    op.expect_error = expect_error;
    op.clear_done_until_irq = 0;
    ahb_ops.push_back(op);
  endfunction

  // Runs the queued transfers back to back. With aligned set the first address
  // phase goes out on the current falling edge, and with until_irq set no new
  // transfer starts once irq is high.
  task automatic ahb_run(bit aligned = 0, bit until_irq = 0);
    int address_index = -1;
    int data_index = -1;
    int next_index = 0;
    bit sampled = 1;
    bit error_cycle = 0;
    int guard = 0;

    if (!aligned) begin
      ahb_clock_fall();
    end
    forever begin
      // Operation whose address was taken at the last rising edge
      if (sampled) begin
        data_index = address_index;
        address_index = -1;
        if (data_index >= 0 && ahb_ops[data_index].write) begin
          ahb_hwdata = ahb_ops[data_index].data;
        end
      end
      if (data_index >= 0 && ahb_ops[data_index].clear_done_until_irq) begin
        ahb_hwdata = irq ? 32'h0 : DONE;
      end

      // Address phase
      if (sampled) begin
        if (next_index < ahb_ops.size() && !(until_irq && irq)) begin
          address_index = next_index;
          next_index++;
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          ahb_haddr = ahb_ops[address_index].address;
          ahb_hwrite = ahb_ops[address_index].write;
          ahb_hsize = ahb_ops[address_index].size;
        end else begin
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 0;
          ahb_hsize = 3'd2;
        end
      end

      // Response for the coming rising edge, read once the subordinate has
      // settled on the new address phase
      #0.5;
      sampled = ahb_hready;
      if (data_index >= 0) begin
        if (ahb_hreadyout) begin
          if (error_cycle && !ahb_hresp) begin
            fail($sformatf("AHB %h: ERROR response not held for its second cycle", ahb_ops[data_index].address));
          end
          if (!error_cycle && ahb_hresp) begin
            fail($sformatf("AHB %h: ERROR response without its first cycle", ahb_ops[data_index].address));
          end
          ahb_ops[data_index].error = ahb_hresp;
          ahb_ops[data_index].read_data = ahb_hrdata;
          if (ahb_hresp != ahb_ops[data_index].expect_error) begin
            fail($sformatf("AHB %s %h size %0d: %s response where %s is required",
                           ahb_ops[data_index].write ? "write" : "read", ahb_ops[data_index].address,
                           ahb_ops[data_index].size, ahb_hresp ? "ERROR" : "OKAY",
                           ahb_ops[data_index].expect_error ? "ERROR" : "OKAY"));
          end
          error_cycle = 0;
          data_index = -1;
        end else if (ahb_hresp) begin
          if (error_cycle) begin
            fail("AHB: ERROR response longer than two cycles");
          end
          error_cycle = 1;
        end else begin
          fail($sformatf("AHB %h: wait state", ahb_ops[data_index].address));
        end
      end
      if (data_index < 0 && address_index < 0 && (next_index >= ahb_ops.size() || (until_irq && irq))) begin
        break;
      end
      guard++;
      if (guard > 10 * ahb_ops.size() + 100) begin
        fail("AHB: transfers never completed");
        break;
      end
      ahb_clock_fall();
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_write(bit [31:0] address, bit [31:0] data, bit expect_error = 0);
    ahb_ops.delete();
    ahb_queue(1, address, data, expect_error);
    ahb_run();
  endtask

  task automatic ahb_read(bit [31:0] address, output bit [31:0] data, input bit expect_error = 0);
    ahb_ops.delete();
    ahb_queue(0, address, 0, expect_error);
    ahb_run();
    data = ahb_ops[0].read_data;
  endtask

  task automatic expect_register(bit [31:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    ahb_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic read_status(output bit [31:0] value);
    ahb_read(STATUS, value);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // CASES
  // The cases of model/gen_cases.py are .hex files that share images and
  // results by number. A case with a generator of its own keeps its files
  // under its own name as .mem, since gen_cases.py removes every .hex file
  // that it did not write.
  function automatic string case_path(string name, bit own_files, string part = "", int number = 0);
    if (own_files && part == "") begin
      return {"tests/cases/", name, ".mem"};
    end else if (own_files) begin
      return {"tests/cases/", name, "_", part, ".mem"};
    end else if (part == "") begin
      return {"tests/cases/", name, ".hex"};
    end
    return $sformatf("tests/cases/%s%0d.hex", part, number);
  endfunction

  task automatic load_case(string name, bit load_memory = 1, bit own_files = 0);
    int image_first;
    int copy_slots;
    int result;
    bit [39:0] beat_address;

    case_name = name;
    foreach (params[i]) begin
      params[i] = '1;
    end
    $readmemh(case_path(name, own_files), params);
    if (params[CASE_NODE_COUNT] == '1) begin
      fail($sformatf("case %s could not be read", name));
      return;
    end
    image_first = int'(params[CASE_IMAGE_FIRST]);
    copy_slots = int'(params[CASE_COPY_SLOTS]);
    node_count = int'(params[CASE_NODE_COUNT]);
    src_base = params[CASE_SRC_BASE][39:0];
    node_dst = params[CASE_NODE_DST][39:0];
    leaf_dst = params[CASE_LEAF_DST][39:0];
    result = int'(params[CASE_RESULT]);
    node_bytes = params[CASE_NODE_BYTES];
    leaf_bytes = params[CASE_LEAF_BYTES];

    if (load_memory) begin
      foreach (image[i]) begin
        image[i] = '0;
      end
      $readmemh(case_path(name, own_files, "image", int'(params[CASE_IMAGE])), image);
      for (int i = 0; i < copy_slots; i++) begin
        beat_address = src_base + 64 * i;
        memory[beat_address[39:5]] = image[image_first + i][255:0];
        memory[beat_address[39:5] + 1] = image[image_first + i][511:256];
      end
    end
    if (result != NO_RESULT) begin
      if (node_bytes > 0) begin
        $readmemh(case_path(name, own_files, "nodes", result), expect_nodes, 0, int'(node_bytes / 8) - 1);
      end
      if (leaf_bytes > 0) begin
        $readmemh(case_path(name, own_files, "leaves", result), expect_leaves, 0, int'(leaf_bytes / 8) - 1);
      end
    end
  endtask

  task automatic configure(bit [31:0] inject = '1);
    ahb_ops.delete();
    ahb_queue(1, NODE_COUNT, node_count);
    ahb_queue(1, SRC_BASE_LO, src_base[31:0]);
    ahb_queue(1, SRC_BASE_HI, {24'h0, src_base[39:32]});
    ahb_queue(1, NODE_DST_LO, node_dst[31:0]);
    ahb_queue(1, NODE_DST_HI, {24'h0, node_dst[39:32]});
    ahb_queue(1, LEAF_DST_LO, leaf_dst[31:0]);
    ahb_queue(1, LEAF_DST_HI, {24'h0, leaf_dst[39:32]});
    ahb_queue(1, ECC_INJECT, inject == '1 ? params[CASE_ECC_INJECT][31:0] : inject);
    ahb_run();
  endtask

  // Clears the tracking of the previous job and sets the windows that the
  // checker allows each port to write.
  task automatic job_begin();
    int quarter;
    longint node_end;
    longint leaf_end;

    quarter = (node_count + 3) / 4;
    for (int p = 0; p < PORTS; p++) begin
      range_first[p] = p * quarter < node_count ? p * quarter : node_count;
      range_end[p] = (p + 1) * quarter < node_count ? (p + 1) * quarter : node_count;
      node_end = p == PORTS - 1 ? node_bytes : longint'(params[CASE_NODE_BASE + p + 1]);
      leaf_end = p == PORTS - 1 ? leaf_bytes : longint'(params[CASE_LEAF_BASE + p + 1]);
      node_window_low[p] = node_dst + params[CASE_NODE_BASE + p];
      node_window_high[p] = node_dst + node_end;
      leaf_window_low[p] = leaf_dst + params[CASE_LEAF_BASE + p];
      leaf_window_high[p] = leaf_dst + leaf_end;
      slots_read[p] = 0;
      write_peak[p] = 0;
    end
    job_regions_known = 1;
    foreach (read_pass1[i]) begin
      read_pass1[i] = 0;
      read_pass2[i] = 0;
    end
    ar_count = 0;
    aw_count = 0;
    first_ar1 = -1;
    last_r1 = -1;
    last_header1 = -1;
    first_ar2 = -1;
    last_b2 = -1;
    abort_cycle = -1;
    written.delete();
    egress_begin();
  endtask

  // Writes START and reads STATUS in the very next transfer
  task automatic start_job(bit expect_refused = 0);
    bit [31:0] status;
    job_begin();
    ahb_ops.delete();
    ahb_queue(1, CTRL, START);
    ahb_queue(0, STATUS, 0);
    ahb_run();
    status = ahb_ops[1].read_data;
    if (expect_refused) begin
      if ((status & (BUSY | CFG_ERROR)) != CFG_ERROR) begin
        fail($sformatf("refused START: STATUS %h, expected CFG_ERROR and not BUSY", status));
      end
    end else if ((status & JOB_BITS) != BUSY) begin
      fail($sformatf("STATUS right after START reads %h, expected BUSY alone among bits 5:0", status));
    end
  endtask

  task automatic wait_not_busy(output bit [31:0] status, input int limit_us = 20);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      read_status(status);
      if (!(status & BUSY)) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("BUSY did not fall within %0d us", limit_us));
        break;
      end
      hclk_wait(8);
    end
  endtask

  // Polls STATUS until DONE and not BUSY
  task automatic wait_job_end(output bit [31:0] status, input int limit_us = 60);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      read_status(status);
      if ((status & (DONE | BUSY)) == DONE) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("job did not end within %0d us, STATUS %h", limit_us, status));
        break;
      end
      hclk_wait(16);
    end
  endtask

  task automatic check_regions();
    bit [39:0] address;
    bit [7:0] expected;
    int wrong;
    int unwritten;

    wrong = 0;
    unwritten = 0;
    for (longint k = 0; k < node_bytes + leaf_bytes; k++) begin
      if (k < node_bytes) begin
        address = node_dst + k;
        expected = expect_nodes[k / 8][8 * (k % 8) +: 8];
      end else begin
        address = leaf_dst + (k - node_bytes);
        expected = expect_leaves[(k - node_bytes) / 8][8 * ((k - node_bytes) % 8) +: 8];
      end
      if (!written.exists(address[39:5]) || !written[address[39:5]][address[4:0]]) begin
        unwritten++;
        if (unwritten <= 3) begin
          fail($sformatf("output byte %h (%s region offset %0d) was not written", address,
                         k < node_bytes ? "node" : "leaf", k < node_bytes ? k : k - node_bytes));
        end
      end else if (read_beat(address)[8 * address[4:0] +: 8] != expected) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("output byte %h (%s region offset %0d) is %h, expected %h", address,
                         k < node_bytes ? "node" : "leaf", k < node_bytes ? k : k - node_bytes,
                         read_beat(address)[8 * address[4:0] +: 8], expected));
        end
      end
    end
    if (wrong + unwritten > 0) begin
      fail($sformatf("%0d output bytes wrong and %0d not written", wrong, unwritten));
    end
  endtask

  task automatic check_reads(bit pass_two);
    int missing;
    missing = 0;
    for (int slot = 0; slot < node_count; slot++) begin
      if (read_pass1[slot] != 1 || read_pass2[slot] != (pass_two ? 1 : 0)) begin
        missing++;
        if (missing <= 3) begin
          fail($sformatf("slot %0d read %0d times in pass one and %0d in pass two", slot, read_pass1[slot],
                         read_pass2[slot]));
        end
      end
    end
  endtask

  // Least length of pass one after the last header beat: its write leaves
  // the requester three stages after the input register and is answered at
  // edge 9, and the slice's done status and the sequencer's state take one
  // register each, 14 edges in all. The first AR is loaded two edges after
  // the pass's first edge, behind the slice's start register, and L2 counts
  // an AR one cycle later than a beat taken on the same edge: 3 more.
  localparam int PASS1_TAIL = 17;

  task automatic check_cycles(bit pass_two, output bit [31:0] pass1, output bit [31:0] pass2);
    longint span;
    ahb_read(PASS1_CYCLES, pass1);
    ahb_read(PASS2_CYCLES, pass2);
    span = last_r1 - first_ar1;
    if (first_ar1 < 0 || pass1 < span || pass1 > span + 200) begin
      fail($sformatf("PASS1_CYCLES %0d against %0d cycles from the first AR to the last R beat", pass1, span));
    end
    if (last_header1 >= 0 && pass1 < last_header1 - first_ar1 + PASS1_TAIL) begin
      fail($sformatf("PASS1_CYCLES %0d: pass one ended before the write of the header taken %0d cycles after the first AR could have its response",
                     pass1, last_header1 - first_ar1));
    end
    if (!pass_two) begin
      if (pass2 != 0 || first_ar2 >= 0 || aw_count != 0) begin
        fail($sformatf("pass two ran: PASS2_CYCLES %0d, %0d write bursts", pass2, aw_count));
      end
    end else begin
      span = last_b2 - first_ar2;
      if (first_ar2 < 0 || last_b2 < 0 || pass2 < span || pass2 > span + 200) begin
        fail($sformatf("PASS2_CYCLES %0d against %0d cycles from the first AR to the last B", pass2, span));
      end
    end
  endtask

  // A lookup takes at least the 10 edges of its path, a slice that made one
  // lookup has its least equal to its most, and one that made none reads 0x0F.
  task automatic check_latency(output bit [31:0] latency);
    ahb_read(LOOKUP_LATENCY, latency);
    for (int p = 0; p < PORTS; p++) begin
      if (params[CASE_LOOKUPS + p] != 0) begin
        if (latency[8*p +: 4] < 10 || latency[8*p +: 4] > latency[8*p + 4 +: 4]
            || (params[CASE_LOOKUPS + p] == 1 && latency[8*p +: 4] != latency[8*p + 4 +: 4])) begin
          fail($sformatf("LOOKUP_LATENCY %h: slice %0d made %0d lookups, least %0d most %0d", latency, p,
                         params[CASE_LOOKUPS + p], latency[8*p +: 4], latency[8*p + 4 +: 4]));
        end
      end else if (latency[8*p +: 8] != 8'h0F) begin
        fail($sformatf("LOOKUP_LATENCY %h: slice %0d made no lookup, expected byte 0f", latency, p));
      end
    end
  endtask

  // A job that ended before pass two made no lookup in any slice
  task automatic expect_no_lookups(string job);
    bit [31:0] latency;
    ahb_read(LOOKUP_LATENCY, latency);
    if (latency != 32'h0F0F_0F0F) begin
      fail($sformatf("LOOKUP_LATENCY %h after %s, expected 0f0f0f0f since no slice made a lookup", latency, job));
    end
  endtask

  // Checks a job that ran both passes against the case's expected output
  task automatic check_job(bit [31:0] status, bit bus_error = 0);
    bit [31:0] expected;
    bit [31:0] pass1;
    bit [31:0] pass2;
    bit [31:0] latency;
    if (!l2_idle()) begin
      fail("L2 still has transfers open after the job ended");
    end
    expected = DONE | (params[CASE_LOOKUP_ERROR] != 0 ? LOOKUP_ERROR : 0) | (bus_error ? BUS_ERROR : 0);
    if ((status & JOB_BITS) != expected) begin
      fail($sformatf("STATUS %h at the end of the job, expected %h in bits 5:0", status, expected));
    end
    if ((status & (LOCK | CORE_RESET | PLL_PENDING)) != LOCK) begin
      fail($sformatf("STATUS %h: LOCK, CORE_RESET or PLL_PENDING wrong after a job", status));
    end
    ahb_ops.delete();
    ahb_queue(0, NODE_BYTES, 0);
    ahb_queue(0, LEAF_BYTES, 0);
    ahb_queue(0, ERROR_COUNT, 0);
    ahb_queue(0, ERROR_SLOT, 0);
    ahb_run();
    if (ahb_ops[0].read_data != node_bytes || ahb_ops[1].read_data != leaf_bytes) begin
      fail($sformatf("NODE_BYTES %0d LEAF_BYTES %0d, expected %0d and %0d", ahb_ops[0].read_data,
                     ahb_ops[1].read_data, node_bytes, leaf_bytes));
    end
    if (ahb_ops[2].read_data != params[CASE_ERROR_COUNT] || ahb_ops[3].read_data != params[CASE_ERROR_SLOT]) begin
      fail($sformatf("ERROR_COUNT %0d ERROR_SLOT %h, expected %0d and %h", ahb_ops[2].read_data,
                     ahb_ops[3].read_data, params[CASE_ERROR_COUNT], params[CASE_ERROR_SLOT]));
    end
    check_regions();
    check_reads(1);
    check_cycles(1, pass1, pass2);
    check_latency(latency);
    egress_end();
    $display("job %s: N %0d, pass one %0d cycles, pass two %0d cycles, LOOKUP_LATENCY %h, %0d errors",
             case_name, node_count, pass1, pass2, latency, params[CASE_ERROR_COUNT]);
    $display("job %s: at most %0d, %0d, %0d and %0d write bursts in flight on ports 0 to 3", case_name,
             write_peak[0], write_peak[1], write_peak[2], write_peak[3]);
  endtask

  task automatic run_case(string name, bit load_memory = 1, bit own_files = 0);
    bit [31:0] status;
    load_case(name, load_memory, own_files);
    configure();
    start_job();
    wait_job_end(status);
    check_job(status);
  endtask

  task automatic clear_done();
    ahb_write(STATUS, DONE | CFG_ERROR | LOCK_LOST);
  endtask

  // RESET AND LOCK
  // Polls STATUS until the core is out of reset. The AXI ports may wake a few
  // cycles before STATUS shows it, but never much earlier.
  task automatic wait_lock(int limit_us = 20);
    bit [31:0] status;
    realtime limit;
    realtime lock_seen;
    limit = $realtime + limit_us * 1000.0;
    lock_seen = -1.0;
    forever begin
      read_status(status);
      if ((status & LOCK) && lock_seen < 0.0) begin
        lock_seen = $realtime;
      end
      if ((status & (LOCK | CORE_RESET)) == LOCK) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("no lock within %0d us, STATUS %h", limit_us, status));
        break;
      end
    end
    if (lock_pending && first_active >= 0.0 && first_active < lock_seen - 30.0) begin
      fail($sformatf("AXI VALID or READY high at %0.1f ns, before lock was reported at %0.1f ns", first_active,
                     lock_seen));
    end
    lock_pending = 0;
  endtask

  // rst_n rises with the forwarded clocks stopped; the ref_clk phase is as
  // good as any
  task automatic release_rst_n();
    @(negedge ref_clk);
    lock_pending = 1;
    first_active = -1.0;
    rst_n = 1;
    wait_rst_done();
    wait_lock();
  endtask

  // Returns 100 ps after the next L2 action of port 0, between L2's edges and
  // the core's. A stopped forwarded clock fails here rather than at the
  // watchdog.
  task automatic after_l2_edge();
    fork : edge_or_limit
      @(negedge aclk[0]);
      begin
        #(40.0 * core_period);
        fail("axi0_aclk stopped where the bench needs it running");
      end
    join_any
    disable edge_or_limit;
    #0.1;
  endtask

  task automatic wait_rst_done();
    int guard;
    guard = 0;
    while (ahb_rst_done !== 1'b1) begin
      @(negedge hclk);
      guard++;
      if (guard > 200) begin
        fail("ahb_rst_done did not rise");
        break;
      end
    end
  endtask

  // The reset starts high so that its falling edge reaches the asynchronous
  // reset synchronizers whatever their starting state. test_mode starts high
  // for the same reason: the slices' reset is also held by the lock register,
  // and a start at 0 there would leave them no edge, so a flop cleared by it,
  // such as the forwarded clock's gate enable, would keep its starting value
  // in simulation until a clock edge. test_mode falls while rst_n is low, as
  // the clock muxes require.
  task automatic power_on();
    #1.0 rst_n = 0;
    #0.5 test_mode = 0;
    repeat (2) @(posedge hclk);
    reset_acted = 1;
    repeat (3) @(posedge ref_clk);
    release_rst_n();
  endtask

  // Checks the hclk side while rst_n or ahb_hresetn is low
  always @(negedge hclk) begin
    if (reset_acted && ahb_rst_done === 1'b0 && ahb_hreadyout !== 1'b0) begin
      fail("ahb_hreadyout high while ahb_rst_done is low");
    end
  end

  // Checks the AXI ports while the core is in reset, on hclk because the
  // forwarded clocks stop then. A fall of rst_n in the same time step is left
  // to the next edge, when the outputs it gates have settled.
  realtime rst_n_fall = -1.0;
  realtime rst_n_rise = -1.0;
  int ref_edges_since_release = 0;

  always @(negedge rst_n) begin
    rst_n_fall = $realtime;
  end

  always @(posedge rst_n) begin
    rst_n_rise = $realtime;
    ref_edges_since_release = 0;
    for (int p = 0; p < PORTS; p++) begin
      starts_since_release[p] = 0;
    end
  end

  always @(negedge hclk) begin
    if (reset_acted && ((rst_n === 1'b0 && $realtime > rst_n_fall) || core_reset_expected)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (arvalid[p] !== 1'b0 || rready[p] !== 1'b0 || awvalid[p] !== 1'b0 || wvalid[p] !== 1'b0
            || bready[p] !== 1'b0) begin
          fail($sformatf("AXI %0d: VALID or READY high while the core is in reset", p));
        end
      end
    end
  end

  // CLK_REF RESET SEEN AT THE AXI PORTS
  // After rst_n rises the clk_ref synchronizer holds its domain for two
  // ref_clk edges, so the registered lock can take LOCK again at the third
  // edge at the earliest, and never while ref_clk stands still. The core
  // reset is rst_n and that lock, so no forwarded clock edge and no AXI VALID
  // or READY may come before then. Test mode takes lock out of the core
  // reset and is left out.
  always @(posedge ref_clk) begin
    ref_edges_since_release++;
  end

  task automatic check_release_quiet(int p, string what);
    if (reset_acted && test_mode === 1'b0 && rst_n === 1'b1 && ref_edges_since_release < 3) begin
      fail($sformatf("axi%0d: %s %0.3f ns after rst_n rose, %0d ref_clk edges later, before the clk_ref domain could take LOCK again",
                     p, what, $realtime - rst_n_rise, ref_edges_since_release));
    end
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : release_check
    always @(posedge aclk[p]) begin
      check_release_quiet(p, "aclk rose");
    end

    always @(posedge arvalid[p] or posedge rready[p] or posedge awvalid[p] or posedge wvalid[p]
             or posedge bready[p]) begin
      check_release_quiet(p, "VALID or READY rose");
    end
  end

  // WATCHDOG
  initial begin
    wait (clocks_ready);
    #(400_000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // TESTS
  localparam real GOAL_SLOTS_PER_CYCLE = 1.9;

  // Both passes of the last job against the locked goal
  task automatic check_rate(output bit [31:0] pass1, output bit [31:0] pass2);
    real rate [2];
    ahb_read(PASS1_CYCLES, pass1);
    ahb_read(PASS2_CYCLES, pass2);
    rate[0] = pass1 == 0 ? 0.0 : real'(node_count) / real'(pass1);
    rate[1] = pass2 == 0 ? 0.0 : real'(node_count) / real'(pass2);
    for (int pass = 0; pass < 2; pass++) begin
      if (rate[pass] < GOAL_SLOTS_PER_CYCLE) begin
        fail($sformatf("job %s: pass %s at %0.3f slots a cycle (%0d slots in %0d cycles), below %0.1f", case_name,
                       pass == 0 ? "one" : "two", rate[pass], node_count, pass == 0 ? pass1 : pass2,
                       GOAL_SLOTS_PER_CYCLE));
      end
    end
    $display("job %s: %0.3f slots a cycle in pass one, %0.3f in pass two", case_name, rate[0], rate[1]);
  endtask

  // Both jobs meet the goals' L2 timing: the first read beat 32 cycles after
  // its AR, and the B of each burst 32 cycles after its last W beat
  task automatic test_workload();
    bit [31:0] pass1;
    bit [31:0] pass2;
    read_latency = 32;
    write_latency = 32;
    write_latency_spread = 1;

    // Random counts
    run_case("workload");
    if (early_seen == 0 || turns_seen == 0) begin
      fail($sformatf("egress checks idle in the workload: %0d bursts closed early, %0d turns", early_seen,
                     turns_seen));
    end
    check_rate(pass1, pass2);
    $display("FIGURE slots %0d", node_count);
    $display("FIGURE pass1_cycles %0d", pass1);
    $display("FIGURE pass2_cycles %0d", pass2);

    // Every live slot 64 bytes
    run_case("full_size", 1, 1);
    check_rate(pass1, pass2);
    $display("FIGURE full_size_slots %0d", node_count);
    $display("FIGURE full_size_pass1_cycles %0d", pass1);
    $display("FIGURE full_size_pass2_cycles %0d", pass2);

    // Full-size slots at 40 cycles each way, beyond the goals' timing:
    // measured and printed, not held to the goal
    read_latency = 40;
    write_latency = 40;
    run_case("full_size", 1, 1);
    ahb_read(PASS1_CYCLES, pass1);
    ahb_read(PASS2_CYCLES, pass2);
    $display("FIGURE full_size_pass1_cycles_latency40 %0d", pass1);
    $display("FIGURE full_size_pass2_cycles_latency40 %0d", pass2);
    $display("FIGURE write_bursts_peak %0d", write_peak_run);
  endtask

  task automatic test_odd();
    string names [6] = '{"odd_n1", "odd_n3", "odd_n5", "odd_n100", "odd_n4000", "odd_n4096"};
    foreach (names[i]) begin
      run_case(names[i]);
    end
  endtask

  task automatic test_errors();
    string names [7] = '{"lookup_errors", "range_errors", "ecc_single", "ecc_double", "ecc_double_leaf",
                         "ecc_mode3", "ecc_outside"};
    run_case("workload");
    foreach (names[i]) begin
      run_case(names[i]);
    end
  endtask

  task automatic test_axi_errors();
    bit [31:0] status;
    bit [31:0] pass1;
    bit [31:0] pass2;

    // SLVERR on a read in pass one: the pass completes, pass two does not run
    load_case("lookup_errors");
    configure();
    bad_read_address = src_base + 64 * 600;
    bad_read_pass = 1;
    bad_read_armed = 1;
    start_job();
    wait_job_end(status);
    if (bad_read_armed) begin
      fail("the SLVERR read was never made");
    end
    if ((status & JOB_BITS) != (DONE | BUS_ERROR)) begin
      fail($sformatf("STATUS %h after a pass-one read error, expected DONE and BUS_ERROR", status));
    end
    if (!l2_idle()) begin
      fail("L2 still has transfers open after the job ended");
    end
    check_reads(0);
    check_cycles(0, pass1, pass2);
    expect_no_lookups("a pass-one read error");

    // SLVERR on a write response in pass two: the job completes with BUS_ERROR
    load_case("lookup_errors", 0);
    configure();
    bad_write_address = node_dst + node_bytes / 2;
    bad_write_armed = 1;
    start_job();
    wait_job_end(status);
    bad_write_armed = 0;
    check_job(status, 1);

    // SLVERR on a read in pass two: the data is used as it arrived
    load_case("ecc_double", 1);
    configure();
    bad_read_address = src_base + 64 * 70 + 32;
    bad_read_pass = 2;
    bad_read_armed = 1;
    start_job();
    wait_job_end(status);
    if (bad_read_armed) begin
      fail("the SLVERR read was never made");
    end
    check_job(status, 1);

    // The next START clears BUS_ERROR
    run_case("ecc_single");

    // SLVERR on beat 1 of slot 10, in slice 0's first read burst, after a job
    // that made lookups
    load_case("odd_n100");
    configure();
    bad_read_address = src_base + 64 * 10 + 32;
    bad_read_pass = 1;
    bad_read_armed = 1;
    start_job();
    wait_job_end(status);
    if (bad_read_armed) begin
      fail("the SLVERR read was never made");
    end
    if ((status & JOB_BITS) != (DONE | BUS_ERROR)) begin
      fail($sformatf("STATUS %h after a pass-one read error, expected DONE and BUS_ERROR", status));
    end
    check_reads(0);
    check_cycles(0, pass1, pass2);
    expect_no_lookups("a pass-one read error in a job of 100 slots");
  endtask

  task automatic test_config();
    bit [31:0] status;
    bit [31:0] value;
    string refused [5] = '{"refuse_n0", "refuse_n4097", "refuse_src", "refuse_node", "refuse_leaf"};

    // Refused STARTs: OKAY response, CFG_ERROR, no job
    foreach (refused[i]) begin
      load_case(refused[i], 0);
      configure();
      start_job(1);
      hclk_wait(200);
      read_status(status);
      if ((status & JOB_BITS) != CFG_ERROR) begin
        fail($sformatf("%s: STATUS %h, expected CFG_ERROR alone", refused[i], status));
      end
      if (ar_count != 0) begin
        fail($sformatf("%s: a refused START read %0d bursts", refused[i], ar_count));
      end
      ahb_write(STATUS, CFG_ERROR);
      expect_register(STATUS, 0, JOB_BITS);
    end

    // A node count above 13 bits wraps to 0 and is refused
    ahb_write(NODE_COUNT, 32'h0000_2000);
    expect_register(NODE_COUNT, 0);
    start_job(1);
    ahb_write(STATUS, CFG_ERROR);

    // ERROR responses that change nothing
    ahb_write(IRQ_ENABLE, 32'h0000_0001);
    ahb_ops.delete();
    ahb_queue(0, ID, 0, 1, 3'd0);
    ahb_queue(0, ID, 0, 1, 3'd1);
    ahb_queue(1, IRQ_ENABLE, 32'h3, 1, 3'd1);
    ahb_queue(1, IRQ_ENABLE, 32'h3, 1, 3'd0);
    ahb_queue(1, IRQ_ENABLE, 32'h3, 1, 3'd3);
    ahb_queue(0, IRQ_ENABLE + 1, 0, 1);
    ahb_queue(1, IRQ_ENABLE + 2, 32'h3, 1);
    ahb_queue(0, 32'h50, 0, 1);
    ahb_queue(1, 32'h54, 32'h3, 1);
    ahb_queue(0, 32'hFC, 0, 1);
    ahb_queue(1, 32'h80, 32'h3, 1);
    ahb_queue(1, ID, 32'h3, 1);
    ahb_queue(1, NODE_BYTES, 32'h3, 1);
    ahb_queue(1, LEAF_BYTES, 32'h3, 1);
    ahb_queue(1, ERROR_COUNT, 32'h3, 1);
    ahb_queue(1, ERROR_SLOT, 32'h3, 1);
    ahb_queue(1, PASS1_CYCLES, 32'h3, 1);
    ahb_queue(1, PASS2_CYCLES, 32'h3, 1);
    ahb_queue(1, LOOKUP_LATENCY, 32'h3, 1);
    ahb_queue(0, IRQ_ENABLE, 0);
    ahb_queue(0, NODE_BYTES, 0);
    ahb_queue(0, CTRL, 0);
    ahb_queue(0, 32'hABCD_EF00, 0);
    ahb_run();
    if (ahb_ops[19].read_data != 1) begin
      fail($sformatf("IRQ_ENABLE reads %h after refused writes, expected 1", ahb_ops[19].read_data));
    end
    if (ahb_ops[20].read_data != 0 || ahb_ops[21].read_data != 0) begin
      fail("a write to a read-only register or CTRL read changed a value");
    end
    if (ahb_ops[22].read_data != 32'h4153_4301) begin
      fail($sformatf("address bits 31:8 are not ignored: %h", ahb_ops[22].read_data));
    end
    ahb_write(IRQ_ENABLE, 0);
    ahb_write(32'h60, 0, 1);
    ahb_ops.delete();
    ahb_queue(0, IRQ_ENABLE, 0, 1, 3'd1);
    ahb_run();

    // ABORT while idle does nothing
    ahb_write(CTRL, ABORT);
    read_status(status);
    if ((status & JOB_BITS) != 0) begin
      fail($sformatf("ABORT while idle: STATUS %h", status));
    end

    // START and configuration writes while BUSY, the first one followed by an
    // idle bus so that the second ERROR cycle cannot lean on the next transfer
    load_case("odd_n4000");
    configure();
    start_job();
    ahb_write(CTRL, START, 1);
    ahb_ops.delete();
    ahb_queue(1, CTRL, START, 1);
    ahb_queue(1, NODE_COUNT, 32'h5, 1);
    ahb_queue(1, SRC_BASE_LO, 32'h0, 1);
    ahb_queue(1, SRC_BASE_HI, 32'h0, 1);
    ahb_queue(1, NODE_DST_LO, 32'h0, 1);
    ahb_queue(1, NODE_DST_HI, 32'h0, 1);
    ahb_queue(1, LEAF_DST_LO, 32'h0, 1);
    ahb_queue(1, LEAF_DST_HI, 32'h0, 1);
    ahb_queue(1, ECC_INJECT, 32'h0001_0002, 1);
    ahb_queue(0, NODE_COUNT, 0);
    ahb_queue(0, NODE_DST_LO, 0);
    ahb_queue(0, ECC_INJECT, 0);
    ahb_queue(1, STATUS, DONE);
    ahb_run();
    if (ahb_ops[9].read_data != node_count || ahb_ops[10].read_data != node_dst[31:0]
        || ahb_ops[11].read_data != 0) begin
      fail("a configuration write while BUSY changed its register");
    end
    wait_job_end(status);
    check_job(status);
    clear_done();
  endtask

  task automatic test_abort();
    bit [31:0] status;

    // Abort in pass one with read bursts owed
    read_latency = 90;
    load_case("workload");
    configure();
    start_job();
    wait (slots_read[0] >= 300);
    egress_stop();
    ahb_write(CTRL, ABORT);
    abort_cycle = cycle[0];
    wait_job_end(status);
    if ((status & JOB_BITS) != (DONE | ABORTED)) begin
      fail($sformatf("STATUS %h after an abort in pass one, expected DONE and ABORTED", status));
    end
    if (!l2_idle()) begin
      fail("read beats or write responses still owed after the aborted job ended");
    end
    expect_register(PASS2_CYCLES, 0);
    if (aw_count != 0) begin
      fail("pass two wrote after an abort in pass one");
    end
    expect_no_lookups("an abort in pass one");

    // A new job at once takes no stale read data
    read_latency = 40;
    run_case("odd_n100");

    // Abort in pass two with reads and writes in flight
    read_latency = 90;
    load_case("workload");
    configure();
    start_job();
    wait (slots_read[2] >= 1024 + 200);
    egress_stop();
    ahb_write(CTRL, ABORT);
    abort_cycle = cycle[0];
    wait_job_end(status);
    if ((status & JOB_BITS) != (DONE | ABORTED)) begin
      fail($sformatf("STATUS %h after an abort in pass two, expected DONE and ABORTED", status));
    end
    if (!l2_idle()) begin
      fail("read beats or write responses still owed after the aborted job ended");
    end
    read_latency = 40;
    run_case("lookup_errors");

    // Abort in pass one of 100 slots, after a job that made lookups, while
    // slice 0 waits for its first read beat
    read_latency = 90;
    load_case("odd_n100");
    configure();
    start_job();
    wait (slots_read[0] > 0);
    egress_stop();
    ahb_write(CTRL, ABORT);
    abort_cycle = cycle[0];
    wait_job_end(status);
    if ((status & JOB_BITS) != (DONE | ABORTED)) begin
      fail($sformatf("STATUS %h after an abort in pass one, expected DONE and ABORTED", status));
    end
    if (!l2_idle()) begin
      fail("read beats still owed after the aborted job ended");
    end
    expect_register(PASS2_CYCLES, 0);
    if (aw_count != 0) begin
      fail("pass two wrote after an abort in pass one");
    end
    expect_no_lookups("an abort in pass one of 100 slots");
    read_latency = 40;
  endtask

  // BANK CONTENTION JOB
  // A treelet made by the bench, every slot live, whose lookups crowd one
  // offset bank, so that they wait at its arbiter and back up into all four
  // requesters. In the burst form slice 2 sends only every eighth lookup to
  // that bank and the rest to seven others, so that its requests bunch up
  // behind the crowded one and then leave together. Internal nodes at every
  // 37th slot point past N.
  function automatic int crowd_target(int slot, int count, int crowded_bank, bit burst);
    int rows;
    rows = count / 16;
    if (slot % 37 == 36) begin
      return count + slot;
    end
    if (burst && slot / (count / 4) == 2 && slot % 8 != 0) begin
      return 16 * ((slot * 3) % rows) + (crowded_bank + slot % 8) % 16;
    end
    return 16 * ((slot * 5) % rows) + crowded_bank;
  endfunction

  task automatic build_crowd_case(int count, int crowded_bank, bit burst);
    bit [511:0] slot_data;
    bit [31:0]  header;
    bit [31:0]  field_value;
    bit [39:0]  address;
    bit         leaf;
    int quarter;
    int owner;
    int children;
    int primitives;
    int target;
    int node_offset [];
    int leaf_offset [];
    int node_total [PORTS];
    int leaf_total [PORTS];
    int node_base_of [PORTS];
    int leaf_base_of [PORTS];
    int errors_made;
    int first_error;
    int word;

    case_name = burst ? "crowd_burst" : "crowd";
    foreach (params[i]) begin
      params[i] = '0;
    end
    node_count = count;
    src_base = 40'h44_0000_0000;
    node_dst = 40'h45_0000_0008;
    leaf_dst = 40'h46_0000_0010;
    quarter = (count + 3) / 4;
    node_offset = new[count];
    leaf_offset = new[count];
    node_total = '{default: 0};
    leaf_total = '{default: 0};

    // Source slots and local offsets
    for (int slot = 0; slot < count; slot++) begin
      owner = slot / quarter;
      leaf = slot % 5 == 3;
      children = slot % 4;
      primitives = 1 + slot % 6;
      header = {slot[15:0], 5'd0, leaf ? primitives[2:0] : 3'd0, 1'b0, leaf ? 3'd0 : children[2:0], 2'd0, leaf, 1'b1};
      slot_data = '0;
      slot_data[31:0] = header;
      slot_data[63:32] = leaf ? (32'hC0DE_0000 | slot) : crowd_target(slot, count, crowded_bank, burst);
      slot_data[95:64] = 32'h5A5A_0000 | slot;
      slot_data[127:96] = ~slot;
      for (int k = 0; k < 6; k++) begin
        slot_data[128 + 64 * k +: 64] = {16'hA000 | k[15:0], slot[15:0], 32'h1234_5678 ^ slot};
      end
      address = src_base + 64 * slot;
      memory[address[39:5]] = slot_data[255:0];
      memory[address[39:5] + 1] = slot_data[511:256];
      image[slot] = slot_data;
      node_offset[slot] = node_total[owner];
      leaf_offset[slot] = leaf_total[owner];
      node_total[owner] += leaf ? 16 : 16 + 8 * children;
      leaf_total[owner] += leaf ? 8 * primitives : 0;
      params[CASE_LOOKUPS + owner] += (leaf || int'(slot_data[63:32]) < count) ? 1 : 0;
    end

    // Bases from the totals
    node_bytes = 0;
    leaf_bytes = 0;
    for (int p = 0; p < PORTS; p++) begin
      node_base_of[p] = node_bytes;
      leaf_base_of[p] = leaf_bytes;
      params[CASE_NODE_BASE + p] = node_bytes;
      params[CASE_LEAF_BASE + p] = leaf_bytes;
      node_bytes += node_total[p];
      leaf_bytes += leaf_total[p];
    end

    // Expected regions
    errors_made = 0;
    first_error = -1;
    for (int slot = 0; slot < count; slot++) begin
      owner = slot / quarter;
      slot_data = image[slot];
      leaf = slot_data[1];
      children = slot_data[6:4];
      primitives = slot_data[10:8];
      if (leaf) begin
        field_value = leaf_base_of[owner] + leaf_offset[slot];
        slot_data[95:64] = field_value;
      end else begin
        target = slot_data[63:32];
        if (target < count) begin
          field_value = node_base_of[target / quarter] + node_offset[target];
        end else begin
          field_value = 32'hFFFF_FFFF;
          errors_made++;
          if (first_error < 0) begin
            first_error = slot;
          end
        end
        slot_data[63:32] = field_value;
      end
      word = (node_base_of[owner] + node_offset[slot]) / 8;
      for (int k = 0; k < (leaf ? 2 : 2 + children); k++) begin
        expect_nodes[word + k] = slot_data[64 * k +: 64];
      end
      if (leaf) begin
        word = (leaf_base_of[owner] + leaf_offset[slot]) / 8;
        for (int k = 0; k < primitives; k++) begin
          expect_leaves[word + k] = slot_data[128 + 64 * k +: 64];
        end
      end
    end
    params[CASE_ERROR_COUNT] = errors_made;
    params[CASE_ERROR_SLOT] = first_error < 0 ? 0 : (64'h8000_0000 | first_error);
    params[CASE_LOOKUP_ERROR] = errors_made != 0;
    params[CASE_RESULT] = 0;
  endtask

  task automatic run_crowd_case(int count, int crowded_bank, bit burst);
    bit [31:0] status;
    build_crowd_case(count, crowded_bank, burst);
    configure();
    start_job();
    wait_job_end(status);
    check_job(status);
  endtask

  task automatic test_stress();
    bit [31:0] pass2;

    ar_stall = 30;
    r_gap = 30;
    aw_stall = 30;
    w_stall = 30;
    b_stall = 30;
    run_case("workload");

    ar_stall = 0;
    r_gap = 0;
    aw_stall = 0;
    b_stall = 0;
    w_stall = 50;
    run_case("leaves");
    run_case("alternating");

    w_stall = 0;
    read_latency = 90;
    run_case("workload", 0);
    ahb_read(PASS2_CYCLES, pass2);
    $display("FIGURE pass2_cycles_latency90 %0d", pass2);

    read_latency = 40;
    run_crowd_case(1024, 6, 0);
    run_crowd_case(1024, 9, 1);
  endtask

  task automatic test_reset_hclk();
    bit [31:0] status;

    // hclk reset in mid-traffic: the core aborts and drains, BUSY holds
    read_latency = 90;
    ahb_write(IRQ_ENABLE, 32'h3);
    load_case("workload");
    configure();
    start_job();
    wait (slots_read[1] >= 1024 + 100);
    @(negedge hclk);
    egress_stop();
    ahb_hresetn = 0;
    hclk_wait(3);
    if (ahb_rst_done !== 1'b0) begin
      fail("ahb_rst_done high during ahb_hresetn");
    end
    ahb_hresetn = 1;
    abort_cycle = cycle[0];
    wait_rst_done();

    // First cycle after the reset: a write that must take effect
    ahb_ops.delete();
    ahb_queue(1, IRQ_ENABLE, 32'h1);
    ahb_queue(0, STATUS, 0);
    ahb_queue(0, IRQ_ENABLE, 0);
    ahb_queue(0, PLL_CTRL, 0);
    ahb_queue(0, NODE_COUNT, 0);
    ahb_queue(1, NODE_COUNT, 32'h10, 1);
    ahb_run(1);
    status = ahb_ops[1].read_data;
    if ((status & JOB_BITS) != BUSY || (status & (LOCK | LOCK_LOST | CORE_RESET)) != LOCK) begin
      fail($sformatf("STATUS %h after the hclk reset, expected BUSY while the core drains", status));
    end
    if (ahb_ops[2].read_data != 1) begin
      fail($sformatf("IRQ_ENABLE written in the first cycle after reset reads %h", ahb_ops[2].read_data));
    end
    if (ahb_ops[3].read_data != PLL_RESET_VALUE || ahb_ops[4].read_data != 0) begin
      fail("PLL_CTRL or NODE_COUNT not at reset value after the hclk reset");
    end

    // BUSY until the core is idle, then no results
    wait_not_busy(status);
    if ((status & JOB_BITS) != 0 || irq !== 1'b0) begin
      fail($sformatf("STATUS %h irq %b once the drained job is idle, expected no results", status, irq));
    end
    if (!l2_idle()) begin
      fail("transfers still open after the drained job");
    end
    expect_register(NODE_BYTES, 0);

    // A START as soon as allowed gives a correct job
    read_latency = 40;
    load_case("odd_n100");
    configure();
    start_job();
    wait_job_end(status);
    check_job(status);
    if (irq !== 1'b1) begin
      fail("irq low with DONE and IRQ_ENABLE[0] set");
    end
    clear_done();

    pll_write_reset_checks();
    run_case("odd_n100");
    clear_done();
  endtask

  // PLL_CTRL WRITE MET BY A FABRIC RESET
  // Waits for a PLL_CTRL write to land and for the core to leave the reset
  // that the new multiplier's lock loss brings. LOCK falls at the ref_clk
  // edge after the controls change, which can be after PLL_PENDING has
  // fallen, hence the four edges before the wait for lock.
  task automatic settle_pll();
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_status(status);
      tries++;
    end while ((status & PLL_PENDING) && tries < 400);
    if (status & PLL_PENDING) begin
      fail("PLL_PENDING never fell");
    end
    repeat (4) @(posedge ref_clk);
    hclk_wait(4);
    wait_lock();
  endtask

  task automatic set_multiplier(int multiplier);
    ahb_write(PLL_CTRL, {19'd0, multiplier[4:0], 7'd0, 1'b1});
    settle_pll();
    ahb_write(STATUS, LOCK_LOST);
  endtask

  // Multiplier of a running forwarded clock, from its last period
  function automatic int aclk_multiplier(int p);
    if (aclk_rise[p] < 0.0 || $realtime - aclk_rise[p] > 1.5 * ref_period / slowest_multiplier) begin
      fail($sformatf("axi%0d_aclk stopped where its period is measured", p));
      return 0;
    end
    return $rtoi(ref_period / aclk_period[p] + 0.5);
  endfunction

  // Locked at MULT 8, PLL_CTRL is written 0x501 at hclk edge t0, and
  // ahb_hresetn pulses low for 1 to 2,000 ps starting 0 to 30 ns after t0,
  // while the request crosses to clk_ref. The PLL keeps its controls through
  // the fabric reset: it runs at MULT 8 if the write was lost and at MULT 5
  // if it was taken, and PLL_CTRL reads the value that the clock shows.
  task automatic pll_write_reset_checks();
    realtime offset;
    realtime width;
    bit [31:0] value;
    int multiplier [PORTS];
    int taken;

    slowest_multiplier = 5;
    set_multiplier(8);
    taken = 0;
    for (int trial = 0; trial < 16; trial++) begin
      offset = 0.001 * $urandom_range(0, 30_000);
      width = 0.001 * $urandom_range(1, 2_000);

      // Write and fabric reset
      ahb_write(PLL_CTRL, 32'h0000_0501);
      @(posedge hclk);
      #(offset) ahb_hresetn = 0;
      #(width) ahb_hresetn = 1;
      wait_rst_done();
      settle_pll();

      // Clock and PLL_CTRL agree
      #20.0;
      for (int p = 0; p < PORTS; p++) begin
        multiplier[p] = aclk_multiplier(p);
      end
      ahb_read(PLL_CTRL, value);
      if (multiplier[0] != 8 && multiplier[0] != 5) begin
        fail($sformatf("ahb_hresetn %0.3f ns after the PLL_CTRL write, for %0.3f ns: the core clock runs at MULT %0d, neither the old 8 nor the written 5",
                       offset, width, multiplier[0]));
      end
      for (int p = 1; p < PORTS; p++) begin
        if (multiplier[p] != multiplier[0]) begin
          fail($sformatf("axi%0d_aclk runs at MULT %0d and axi0_aclk at %0d", p, multiplier[p], multiplier[0]));
        end
      end
      if (value != {19'd0, multiplier[0][4:0], 7'd0, 1'b1}) begin
        fail($sformatf("ahb_hresetn %0.3f ns after the PLL_CTRL write, for %0.3f ns: PLL_CTRL reads %h with the core clock at MULT %0d",
                       offset, width, value, multiplier[0]));
      end
      if (multiplier[0] == 5) begin
        taken++;
      end

      // Back to MULT 8
      if (multiplier[0] != 8) begin
        set_multiplier(8);
      end else begin
        ahb_write(STATUS, LOCK_LOST);
      end
    end
    $display("PLL_CTRL write met by ahb_hresetn: taken in %0d of 16 trials", taken);
    set_multiplier(11);
    slowest_multiplier = 11;
  endtask

  task automatic test_reset_core();
    bit [31:0] status;
    realtime lock_lost;

    // Lock loss in mid-traffic. The PLL's output stops with LOCK, a reference
    // period before the core reset reaches the gate enable, so the enable is
    // cleared with no clock running.
    ahb_write(IRQ_ENABLE, 32'h2);
    load_case("workload");
    configure();
    start_job();
    wait (slots_read[3] >= 1024 + 300);
    @(posedge ref_clk);
    #0.5;
    l2_frozen = 1;
    drop_lock();
    lost_lock_checks();
    restore_lock();
    core_back_checks();
    recover_with_rst_n();

    // PLL_CTRL.EN cleared during a job
    ahb_write(IRQ_ENABLE, 32'h2);
    load_case("odd_n4000");
    configure();
    start_job();
    wait (slots_read[0] >= 1000 + 100);
    l2_frozen = 1;
    ahb_write(PLL_CTRL, PLL_RESET_VALUE & ~32'h1);
    lost_lock_checks();
    ahb_write(PLL_CTRL, PLL_RESET_VALUE);
    core_back_checks();
    recover_with_rst_n();

    // Lock loss with the PLL's output running on, unlocked, for six reference
    // periods: the forwarded clocks stop at the ref_clk edge that registers
    // the loss
    ahb_write(IRQ_ENABLE, 32'h2);
    load_case("workload");
    configure();
    start_job();
    wait (slots_read[2] >= 1024 + 200);
    @(posedge ref_clk);
    #0.5;
    l2_frozen = 1;
    drop_lock(6.0 * ref_period);
    lost_lock_checks();
    unlocked_edge_checks();
    restore_lock();
    core_back_checks();
    recover_with_rst_n();

    // Lock loss, then rst_n while the PLL is still out of lock, and lock back
    // with rst_n low. The gate enable holds 1 when the clock stops and meets
    // its clear with no clock, as it does at power-up; the PLL then runs with
    // the slices held in reset by rst_n. L2 is reset with its clock stopped
    // and sees no edge before rst_n has risen.
    load_case("odd_n4000");
    configure();
    start_job();
    wait (slots_read[1] >= 1000 + 100);
    @(posedge ref_clk);
    #0.5;
    lock_lost = $realtime;
    drop_lock();
    repeat (4) @(posedge ref_clk);
    #0.5 rst_n = 0;
    repeat (3) @(posedge ref_clk);
    #0.5 restore_lock();
    repeat (24) @(posedge ref_clk);
    release_rst_n();
    for (int p = 0; p < PORTS; p++) begin
      if (restart[p] < 0.0) begin
        fail($sformatf("axi%0d_aclk did not stop and restart across the lock loss and rst_n", p));
      end else if (l2_reset_time < lock_lost || restart[p] <= rst_n_rise) begin
        fail($sformatf("axi%0d_aclk restarted at %0.1f ns; L2 was reset at %0.1f ns and rst_n rose at %0.1f ns",
                       p, restart[p], l2_reset_time, rst_n_rise));
      end
    end
    expect_register(STATUS, LOCK, 32'h3FF);
    run_case("odd_n100");
    clear_done();
  endtask

  // Edges of the unlocked clock that reached L2 before the gate closed
  task automatic unlocked_edge_checks();
    for (int p = 0; p < PORTS; p++) begin
      if (unlocked_edges[p] == 0) begin
        fail($sformatf("axi%0d_aclk: no unlocked edge after LOCK fell, with the PLL's output running on", p));
      end else if (unlocked_last[p] - lock_fall > 3.0 * ref_period) begin
        fail($sformatf("axi%0d_aclk: %0d unlocked edges, the last %0.3f ns after LOCK fell, beyond three reference periods",
                       p, unlocked_edges[p], unlocked_last[p] - lock_fall));
      end
      $display("lock loss: axi%0d_aclk gave %0d unlocked edges, the last %0.3f ns after LOCK fell", p,
               unlocked_edges[p], unlocked_last[p] - lock_fall);
    end
  endtask

  // Core in reset: LOCK_LOST with irq, BUSY falls, START and configuration refused
  task automatic lost_lock_checks();
    bit [31:0] status;
    realtime limit;
    limit = $realtime + 2000.0;
    forever begin
      read_status(status);
      if (status & CORE_RESET) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("CORE_RESET not set after lock loss, STATUS %h", status));
        break;
      end
    end
    core_reset_expected = 1;
    hclk_wait(40);
    read_status(status);
    if ((status & (BUSY | LOCK | LOCK_LOST | CORE_RESET)) != (LOCK_LOST | CORE_RESET)) begin
      fail($sformatf("STATUS %h with the core in reset, expected LOCK_LOST and CORE_RESET, not BUSY or LOCK",
                     status));
    end
    if (irq !== 1'b1) begin
      fail("irq low with LOCK_LOST and IRQ_ENABLE[1] set");
    end
    ahb_ops.delete();
    ahb_queue(1, NODE_COUNT, 32'h10, 1);
    ahb_queue(1, ECC_INJECT, 32'h1, 1);
    ahb_queue(1, CTRL, START, 1);
    ahb_queue(0, NODE_COUNT, 0);
    ahb_run();
    if (ahb_ops[3].read_data != node_count) begin
      fail("a configuration write while CORE_RESET changed its register");
    end
    repeat (8) @(posedge ref_clk);
    core_reset_expected = 0;
  endtask

  // Lock back: the core leaves reset, LOCK_LOST stays until cleared
  task automatic core_back_checks();
    bit [31:0] status;
    realtime limit;
    limit = $realtime + 5000.0;
    forever begin
      read_status(status);
      if ((status & (LOCK | CORE_RESET)) == LOCK) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("the core did not leave reset after lock returned, STATUS %h", status));
        break;
      end
    end

    // First transfer after the core reset ends
    job_lost = 1;
    ahb_ops.delete();
    ahb_queue(1, NODE_COUNT, 32'h10);
    ahb_queue(0, NODE_COUNT, 0);
    ahb_queue(0, STATUS, 0);
    ahb_run(1);
    if (ahb_ops[1].read_data != 32'h10) begin
      fail("a configuration write right after the core reset ended did not take effect");
    end
    if ((ahb_ops[2].read_data & (BUSY | LOCK_LOST)) != LOCK_LOST || irq !== 1'b1) begin
      fail($sformatf("STATUS %h irq %b after lock returned, expected LOCK_LOST held and not BUSY",
                     ahb_ops[2].read_data, irq));
    end
    ahb_write(STATUS, LOCK_LOST);
    hclk_wait(2);
    if (irq !== 1'b0) begin
      fail("irq still high after LOCK_LOST was cleared");
    end
  endtask

  // L2 transfers were lost, so rst_n resets both sides before the next job
  task automatic recover_with_rst_n();
    after_l2_edge();
    rst_n = 0;
    job_lost = 0;
    repeat (3) @(posedge ref_clk);
    l2_frozen = 0;
    release_rst_n();
    expect_register(STATUS, LOCK, 32'h3FF);
    run_case("odd_n100");
    clear_done();
  endtask

  task automatic test_reset_port();
    bit [31:0] status;

    // rst_n in mid-traffic, in pass two with writes open
    load_case("workload");
    configure();
    start_job();
    wait (aw_count >= 50);
    after_l2_edge();
    rst_n = 0;
    hclk_wait(2);
    if (ahb_rst_done !== 1'b0) begin
      fail("ahb_rst_done high while rst_n is low");
    end
    repeat (4) @(posedge ref_clk);
    @(negedge ref_clk);
    lock_pending = 1;
    first_active = -1.0;
    rst_n = 1;

    // An AHB write in the first cycle with ahb_rst_done high must take effect
    wait_rst_done();
    ahb_ops.delete();
    ahb_queue(1, IRQ_ENABLE, 32'h1);
    ahb_queue(0, IRQ_ENABLE, 0);
    ahb_run(1);
    if (ahb_ops[1].read_data != 1) begin
      fail($sformatf("IRQ_ENABLE written in the first cycle after rst_n reads %h", ahb_ops[1].read_data));
    end
    wait_lock();
    expect_register(STATUS, LOCK, 32'h3FF);
    run_case("odd_n3");
    if (irq !== 1'b1) begin
      fail("irq low with DONE and IRQ_ENABLE[0] set");
    end
    clear_done();
    run_case("alternating");

    short_rst_n_checks();
    run_case("odd_n100");
    clear_done();
  endtask

  // SHORT RST_N PULSES
  // rst_n falls 0.5 ns after a ref_clk edge and rises 1 to 8 ns later, so no
  // ref_clk edge comes while it is low; the last four pulses come with
  // ref_clk stopped from before the pulse to 30 ns after it. The clk_ref
  // domain must still go through its reset: each forwarded clock starts once,
  // no sooner than the third ref_clk edge, and LOCK_LOST stays clear, since
  // the core stays in reset while the lock register is cleared.
  task automatic short_rst_n_checks();
    realtime width;
    bit [31:0] status;
    bit held;
    string pulse_name;

    for (int pulse = 0; pulse < 24; pulse++) begin
      width = 0.001 * $urandom_range(1_000, 8_000);
      held = pulse >= 20;
      pulse_name = $sformatf("rst_n pulse %0d of %0.3f ns", pulse, width);
      if (held) begin
        pulse_name = {pulse_name, " with ref_clk stopped"};
      end

      // Pulse
      if (!held) begin
        @(posedge ref_clk);
        #0.5 rst_n = 0;
        #(width) rst_n = 1;
      end else begin
        @(negedge ref_clk);
        ref_clk_held = 1;
        #2.0 rst_n = 0;
        #(width) rst_n = 1;
        #30.0 ref_clk_held = 0;
      end

      // Status and forwarded clocks
      wait_rst_done();
      read_status(status);
      if (status & LOCK_LOST) begin
        fail($sformatf("%s: STATUS %h with LOCK_LOST once ahb_rst_done rose", pulse_name, status));
      end
      wait_lock();
      wait (ref_edges_since_release >= 6);
      for (int p = 0; p < PORTS; p++) begin
        if (starts_since_release[p] != 1) begin
          fail($sformatf("%s: axi%0d_aclk started %0d times", pulse_name, p, starts_since_release[p]));
        end
      end
      read_status(status);
      if ((status & 32'h3FF) != LOCK) begin
        fail($sformatf("%s: STATUS %h once locked, expected LOCK alone", pulse_name, status));
      end
    end
  endtask

  task automatic test_latency();
    bit [31:0] latency;
    bit [3:0] first_value;
    for (int s = 0; s < PORTS; s++) begin
      run_case($sformatf("latency%0d", s));
      ahb_read(LOOKUP_LATENCY, latency);
      if (latency[8*s +: 4] != latency[8*s + 4 +: 4]) begin
        fail($sformatf("slice %0d alone: least %0d and most %0d differ", s, latency[8*s +: 4],
                       latency[8*s + 4 +: 4]));
      end
      if (latency[8*s + 4 +: 4] > 13) begin
        fail($sformatf("slice %0d: lookup latency %0d above 13", s, latency[8*s + 4 +: 4]));
      end
      if (s == 0) begin
        first_value = latency[3:0];
      end else if (latency[8*s +: 4] != first_value) begin
        fail($sformatf("slice %0d: lookup latency %0d, slice 0 gave %0d", s, latency[8*s +: 4], first_value));
      end
    end
  endtask

  task automatic test_registers();
    bit [31:0] status;
    bit [31:0] value;
    int tries;

    // Reset values
    ahb_ops.delete();
    ahb_queue(0, ID, 0);
    ahb_queue(0, CTRL, 0);
    ahb_queue(0, STATUS, 0);
    for (bit [31:0] address = IRQ_ENABLE; address <= ECC_INJECT; address += 4) begin
      ahb_queue(0, address, 0);
    end
    ahb_run();
    foreach (ahb_ops[i]) begin
      value = 0;
      case (ahb_ops[i].address)
        ID: value = 32'h4153_4301;
        STATUS: value = LOCK;
        PLL_CTRL: value = PLL_RESET_VALUE;
        default: value = 0;
      endcase
      if (ahb_ops[i].read_data != value) begin
        fail($sformatf("register %h resets to %h, expected %h", ahb_ops[i].address, ahb_ops[i].read_data, value));
      end
    end

    // Writable fields
    ahb_ops.delete();
    for (bit [31:0] address = IRQ_ENABLE; address <= LEAF_DST_HI; address += 4) begin
      ahb_queue(1, address, 32'hFFFF_FFFF);
      ahb_queue(0, address, 0);
    end
    ahb_queue(1, ECC_INJECT, 32'hFFFF_FFFF);
    ahb_queue(0, ECC_INJECT, 0);
    ahb_run();
    for (int i = 0; i < ahb_ops.size(); i += 2) begin
      case (ahb_ops[i].address)
        IRQ_ENABLE: value = 32'h3;
        NODE_COUNT: value = 32'h1FFF;
        SRC_BASE_HI, NODE_DST_HI, LEAF_DST_HI: value = 32'hFF;
        ECC_INJECT: value = 32'h0FFF_0003;
        default: value = 32'hFFFF_FFFF;
      endcase
      if (ahb_ops[i + 1].read_data != value) begin
        fail($sformatf("register %h reads %h after writing ones, expected %h", ahb_ops[i].address,
                       ahb_ops[i + 1].read_data, value));
      end
    end
    if (irq !== 1'b0) begin
      fail("irq high with no DONE or LOCK_LOST");
    end
    ahb_write(IRQ_ENABLE, 0);

    // DONE masked, then enabled, then cleared
    run_case("odd_n100");
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    ahb_write(IRQ_ENABLE, 32'h2);
    hclk_wait(2);
    if (irq !== 1'b0) begin
      fail("irq high for DONE with only IRQ_ENABLE[1] set");
    end
    ahb_write(IRQ_ENABLE, 32'h1);
    hclk_wait(2);
    if (irq !== 1'b1) begin
      fail("irq low with DONE and IRQ_ENABLE[0] set");
    end
    ahb_write(STATUS, 32'hFFFF_FFFF & ~DONE);
    expect_register(STATUS, DONE | LOCK | (params[CASE_LOOKUP_ERROR] != 0 ? LOOKUP_ERROR : 0), 32'h3FF);
    ahb_write(STATUS, DONE);
    hclk_wait(2);
    if (irq !== 1'b0) begin
      fail("irq high after DONE was cleared");
    end

    // W1C of DONE in the cycle the job ends: the job's end wins
    load_case("odd_n5");
    configure();
    start_job();
    ahb_ops.delete();
    for (int i = 0; i < 4000; i++) begin
      ahb_queue(1, STATUS, DONE);
      ahb_ops[i].clear_done_until_irq = 1;
    end
    ahb_run(0, 1);
    if (irq !== 1'b1) begin
      fail("irq did not rise at the end of the job");
    end
    read_status(status);
    if ((status & (DONE | BUSY)) == 0) begin
      fail($sformatf("STATUS %h: a W1C in the cycle the job ended cleared DONE", status));
    end
    wait_job_end(status);
    check_job(status);

    // PLL_CTRL write: PLL_PENDING, and a second write while pending is refused
    ahb_ops.delete();
    ahb_queue(1, PLL_CTRL, 32'hFFFF_EBFF);
    ahb_queue(0, STATUS, 0);
    ahb_queue(1, PLL_CTRL, PLL_RESET_VALUE, 1);
    ahb_queue(0, PLL_CTRL, 0);
    ahb_run();
    if (!(ahb_ops[1].read_data & PLL_PENDING)) begin
      fail($sformatf("STATUS %h right after a PLL_CTRL write, expected PLL_PENDING", ahb_ops[1].read_data));
    end
    if (ahb_ops[3].read_data != PLL_RESET_VALUE) begin
      fail($sformatf("PLL_CTRL reads %h, expected %h", ahb_ops[3].read_data, PLL_RESET_VALUE));
    end
    tries = 0;
    do begin
      read_status(status);
      tries++;
    end while ((status & PLL_PENDING) && tries < 200);
    if (status & PLL_PENDING) begin
      fail("PLL_PENDING never fell");
    end
    if ((status & (LOCK | LOCK_LOST | CORE_RESET)) != LOCK) begin
      fail($sformatf("STATUS %h after rewriting PLL_CTRL with its own value", status));
    end
    ahb_write(PLL_CTRL, PLL_RESET_VALUE);
    run_case("odd_n1");

    scan_capture_checks();
    run_case("odd_n1");
  endtask

  // With test_mode high and scan_en low every register works as in functional
  // mode, clocked by ref_clk. test_mode changes only while rst_n is low,
  // because the clock muxes are plain AND-OR cells and glitch on a change.
  task automatic scan_capture_checks();
    after_l2_edge();
    rst_n = 0;
    hclk_wait(4);
    test_mode = 1;
    ahb_on_ref_clk = 1;
    repeat (2) @(negedge ref_clk);
    #0.1 rst_n = 1;

    wait_rst_done();
    ahb_ops.delete();
    ahb_queue(0, ID, 0);
    ahb_queue(1, IRQ_ENABLE, 32'h3);
    ahb_queue(0, IRQ_ENABLE, 0);
    ahb_queue(1, IRQ_ENABLE, 32'h2);
    ahb_queue(0, IRQ_ENABLE, 0);
    ahb_run();
    if (ahb_ops[0].read_data != 32'h4153_4301 || ahb_ops[2].read_data != 32'h3 || ahb_ops[4].read_data != 32'h2) begin
      fail($sformatf("scan mode: ID %h and IRQ_ENABLE %h, %h, expected 41534301, 3 and 2", ahb_ops[0].read_data,
                     ahb_ops[2].read_data, ahb_ops[4].read_data));
    end
    capture_reset_checks();

    // Back to function through rst_n
    @(negedge ref_clk);
    #0.1 rst_n = 0;
    repeat (2) @(negedge ref_clk);
    test_mode = 0;
    ahb_on_ref_clk = 0;
    repeat (3) @(posedge ref_clk);
    release_rst_n();
    expect_register(STATUS, LOCK, 32'h3FF);
    expect_register(IRQ_ENABLE, 0);
  endtask

  // In test mode the reset synchronizers pass rst_n straight through, so one
  // ref_clk edge with rst_n low is a whole reset. It comes in mid-traffic,
  // on the edge after slice 0 has taken a read beat, and the next job must
  // still run as after any reset. The L2 side follows ref_clk meanwhile.
  task automatic capture_reset_checks();
    bit [31:0] status;
    int guard;

    // Read traffic on ref_clk
    load_case("odd_n100");
    configure();
    start_job();
    guard = 0;
    do begin
      @(negedge ref_clk);
      #1.0;
      guard++;
    end while (!(rvalid[0] && rready[0]) && guard < 2000);
    if (guard >= 2000) begin
      fail("test mode: slice 0 took no read beat");
    end

    // One edge of reset
    @(posedge ref_clk);
    #1.0 rst_n = 0;
    @(posedge ref_clk);
    #1.0 rst_n = 1;
    wait_rst_done();
    wait_lock();
    expect_register(STATUS, LOCK, 32'h3FF);

    // The next job, which takes about 3 us on ref_clk
    load_case("odd_n100");
    configure();
    start_job();
    wait_job_end(status, 20);
    check_job(status);
    clear_done();
  endtask

  // MAIN
  initial begin
    bit known;
    void'($value$plusargs("test=%s", test_name));
    l2_reset();
    wait (clocks_ready);
    power_on();
    known = 1;
    case (test_name)
      "workload": test_workload();
      "odd": test_odd();
      "errors": test_errors();
      "axi_errors": test_axi_errors();
      "config": test_config();
      "abort": test_abort();
      "stress": test_stress();
      "reset_hclk": test_reset_hclk();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      "latency": test_latency();
      "registers": test_registers();
      default: known = 0;
    endcase
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
