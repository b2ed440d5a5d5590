// AHB-Lite subordinate with the register file, the START and PLL_CTRL handshakes and the interrupt.
module asc_ahb_regs (
  input  wire         clk,                    // hclk, or ref_clk in scan mode
  input  wire         rst_n,                  // hclk domain, synchronized
  input  wire         pll_rst_n,              // hclk domain, synchronized from rst_n alone

  // AHB-Lite
  input  wire         ahb_hsel,
  input  wire [31:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire         ahb_hready,
  input  wire [31:0]  ahb_hwdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output reg  [31:0]  ahb_hrdata,
  output wire         ahb_rst_done,
  output wire         irq,

  // job handshake
  output reg          job_request,
  output reg          job_abort,
  output reg  [12:0]  node_count,
  output reg  [39:0]  src_base,
  output reg  [39:0]  node_dst,
  output reg  [39:0]  leaf_dst,
  output reg  [1:0]   inject_mode,
  output reg  [11:0]  inject_slot,
  input  wire         job_done,
  input  wire         core_active,
  input  wire         core_rst_n,

  // core results, held while job_done is high
  input  wire [27:0]  core_node_bytes,
  input  wire [27:0]  core_leaf_bytes,
  input  wire [12:0]  core_error_count,
  input  wire [11:0]  core_error_slot,
  input  wire         core_error_valid,
  input  wire [31:0]  core_pass1_cycles,
  input  wire [31:0]  core_pass2_cycles,
  input  wire [31:0]  core_latency,
  input  wire         core_bus_error,
  input  wire         core_aborted,

  // PLL_CTRL handshake
  output reg          pll_request,
  output reg          pll_enable,
  output reg  [4:0]   pll_multiplier,
  input  wire         pll_acknowledge,
  input  wire         pll_lock
);

  localparam [5:0] ID             = 6'd0;
  localparam [5:0] CTRL           = 6'd1;
  localparam [5:0] STATUS         = 6'd2;
  localparam [5:0] IRQ_ENABLE     = 6'd3;
  localparam [5:0] NODE_COUNT     = 6'd4;
  localparam [5:0] SRC_BASE_LO    = 6'd5;
  localparam [5:0] SRC_BASE_HI    = 6'd6;
  localparam [5:0] NODE_DST_LO    = 6'd7;
  localparam [5:0] NODE_DST_HI    = 6'd8;
  localparam [5:0] LEAF_DST_LO    = 6'd9;
  localparam [5:0] LEAF_DST_HI    = 6'd10;
  localparam [5:0] PLL_CTRL       = 6'd11;
  localparam [5:0] NODE_BYTES     = 6'd12;
  localparam [5:0] LEAF_BYTES     = 6'd13;
  localparam [5:0] ERROR_COUNT    = 6'd14;
  localparam [5:0] ERROR_SLOT     = 6'd15;
  localparam [5:0] PASS1_CYCLES   = 6'd16;
  localparam [5:0] PASS2_CYCLES   = 6'd17;
  localparam [5:0] LOOKUP_LATENCY = 6'd18;
  localparam [5:0] ECC_INJECT     = 6'd19;

  // SYNCHRONIZERS
  wire done_seen;
  wire active_seen;
  wire core_up;
  wire lock_seen;
  wire pll_acknowledge_seen;

  asc_sync u_sync_job_done (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (job_done),
    .q     (done_seen)
  );

  asc_sync u_sync_core_active (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_active),
    .q     (active_seen)
  );

  asc_sync u_sync_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  asc_sync u_sync_lock (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pll_lock),
    .q     (lock_seen)
  );

  // The PLL_CTRL handshake is reset with rst_n alone, so a fabric reset
  // leaves a request and its value held until acknowledged.
  asc_sync u_sync_pll_acknowledge (
    .clk   (clk),
    .rst_n (pll_rst_n),
    .d     (pll_acknowledge),
    .q     (pll_acknowledge_seen)
  );

  // PORT OPEN
  // The port opens two cycles after the synchronized reset releases, when
  // every synchronizer above holds a current value. Without that wait a
  // START in the first cycle would see the core idle and not in reset.
  reg settle1;
  reg settle2;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle1 <= 1'b0;
      settle2 <= 1'b0;
    end else begin
      settle1 <= 1'b1;
      settle2 <= settle1;
    end
  end

  // The synchronized reset is asserted without a clock, so it gates the
  // registered state directly.
  assign ahb_rst_done = rst_n & settle2;

  // STATE SEEN FROM HCLK
  // A core in reset may have no clock, so its done and active levels count
  // only while it is up.
  reg  done;
  reg  cfg_error;
  reg  lookup_error;
  reg  bus_error;
  reg  aborted;
  reg  lock_lost;
  reg  lock_previous;
  reg  [1:0] irq_enable;

  wire busy        = job_request | (core_up & (done_seen | active_seen));
  wire blocked     = busy | ~core_up;
  wire pll_pending = pll_request | pll_acknowledge_seen;
  wire job_end     = job_request & core_up & done_seen;

  // ADDRESS PHASE
  wire [5:0] word          = ahb_haddr[7:2];
  wire       take          = ahb_rst_done & ahb_hsel & ahb_hready & ahb_htrans[1];
  wire       word_transfer = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  wire       mapped        = word <= ECC_INJECT;
  wire       read_only     = (word == ID) || ((word >= NODE_BYTES) && (word <= LOOKUP_LATENCY));
  wire       config_word   = ((word >= NODE_COUNT) && (word <= LEAF_DST_HI)) || (word == ECC_INJECT);

  reg        phase_valid;
  reg        phase_write;
  reg  [5:0] phase_word;
  reg        phase_bad;            // size, alignment, map or read-only
  reg        phase_config;
  reg        phase_ctrl;
  reg        phase_pll;
  reg        error_second;
  wire       error_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase_valid  <= 1'b0;
      phase_write  <= 1'b0;
      phase_word   <= 6'd0;
      phase_bad    <= 1'b0;
      phase_config <= 1'b0;
      phase_ctrl   <= 1'b0;
      phase_pll    <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
      if (error_first) begin
        phase_valid <= 1'b0;
      end else if (ahb_hready) begin
        phase_valid <= take;
        if (take) begin
          phase_write  <= ahb_hwrite;
          phase_word   <= word;
          phase_bad    <= ~word_transfer | ~mapped | (ahb_hwrite & read_only);
          phase_config <= ahb_hwrite & config_word;
          phase_ctrl   <= ahb_hwrite & (word == CTRL);
          phase_pll    <= ahb_hwrite & (word == PLL_CTRL);
        end
      end
    end
  end

  // DATA PHASE RESPONSE
  // A START is only known from hwdata, so hwdata[0] reaches hreadyout and
  // hresp through a few gates in the same cycle.
  wire refused = (phase_config & blocked)
               | (phase_ctrl & ahb_hwdata[0] & blocked)
               | (phase_pll & pll_pending);

  assign error_first   = phase_valid & (phase_bad | refused);
  assign ahb_hreadyout = ahb_rst_done & ~error_first;
  assign ahb_hresp     = ahb_rst_done & (error_first | error_second);

  // WRITE DECODE
  wire write_ok      = phase_valid & phase_write & ~error_first;
  wire write_ctrl    = write_ok & (phase_word == CTRL);
  wire write_status  = write_ok & (phase_word == STATUS);
  wire config_valid  = (node_count != 13'd0)
                     && (node_count <= 13'd4096)
                     && (src_base[5:0] == 6'd0)
                     && (node_dst[2:0] == 3'd0)
                     && (leaf_dst[2:0] == 3'd0);
  wire start         = write_ctrl & ahb_hwdata[0];
  wire start_taken   = start & config_valid;
  wire start_refused = start & ~config_valid;
  wire abort_written = write_ctrl & ahb_hwdata[1];
  wire lock_fell     = lock_previous & ~lock_seen;

  // CONFIGURATION REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      irq_enable     <= 2'b00;
      node_count     <= 13'd0;
      src_base       <= 40'd0;
      node_dst       <= 40'd0;
      leaf_dst       <= 40'd0;
      inject_mode    <= 2'd0;
      inject_slot    <= 12'd0;
    end else if (write_ok) begin
      case (phase_word)
        IRQ_ENABLE:  irq_enable       <= ahb_hwdata[1:0];
        NODE_COUNT:  node_count       <= ahb_hwdata[12:0];
        SRC_BASE_LO: src_base[31:0]   <= ahb_hwdata;
        SRC_BASE_HI: src_base[39:32]  <= ahb_hwdata[7:0];
        NODE_DST_LO: node_dst[31:0]   <= ahb_hwdata;
        NODE_DST_HI: node_dst[39:32]  <= ahb_hwdata[7:0];
        LEAF_DST_LO: leaf_dst[31:0]   <= ahb_hwdata;
        LEAF_DST_HI: leaf_dst[39:32]  <= ahb_hwdata[7:0];
        ECC_INJECT:  begin
          inject_mode <= ahb_hwdata[1:0];
          inject_slot <= ahb_hwdata[27:16];
        end
        default:     ;
      endcase
    end
  end

  // PLL_CTRL HANDSHAKE
  // Reset with rst_n alone: the request and its value stay held through a
  // fabric reset until the clk_ref side acknowledges them.
  always @(posedge clk) begin
    if (!pll_rst_n) begin
      pll_request    <= 1'b0;
      pll_enable     <= 1'b1;
      pll_multiplier <= 5'd11;
    end else if (write_ok && (phase_word == PLL_CTRL)) begin
      pll_request    <= 1'b1;
      pll_enable     <= ahb_hwdata[0];
      pll_multiplier <= ahb_hwdata[12:8];
    end else if (pll_acknowledge_seen) begin
      pll_request    <= 1'b0;
    end
  end

  // JOB HANDSHAKE
  // A core reset ends the job with no results, and a job that ends without
  // a request (after an hclk reset) is not reported.
  always @(posedge clk) begin
    if (!rst_n) begin
      job_request <= 1'b0;
      job_abort   <= 1'b0;
    end else begin
      job_request <= core_up & (start_taken | (job_request & ~done_seen));
      job_abort   <= job_request & core_up & ~done_seen & (job_abort | abort_written);
    end
  end

  // RESULTS
  reg [27:0] node_bytes;
  reg [27:0] leaf_bytes;
  reg [12:0] error_count;
  reg [11:0] error_slot;
  reg        error_valid;
  reg [31:0] pass1_cycles;
  reg [31:0] pass2_cycles;
  reg [31:0] lookup_latency;

  always @(posedge clk) begin
    if (!rst_n) begin
      node_bytes     <= 28'd0;
      leaf_bytes     <= 28'd0;
      error_count    <= 13'd0;
      error_slot     <= 12'd0;
      error_valid    <= 1'b0;
      pass1_cycles   <= 32'd0;
      pass2_cycles   <= 32'd0;
      lookup_latency <= 32'd0;
    end else if (job_end) begin
      node_bytes     <= core_node_bytes;
      leaf_bytes     <= core_leaf_bytes;
      error_count    <= core_error_count;
      error_slot     <= core_error_slot;
      error_valid    <= core_error_valid;
      pass1_cycles   <= core_pass1_cycles;
      pass2_cycles   <= core_pass2_cycles;
      lookup_latency <= core_latency;
    end
  end

  // STATUS
  // A job that ends in the cycle of a W1C keeps DONE set.
  always @(posedge clk) begin
    if (!rst_n) begin
      done          <= 1'b0;
      cfg_error     <= 1'b0;
      lookup_error  <= 1'b0;
      bus_error     <= 1'b0;
      aborted       <= 1'b0;
      lock_lost     <= 1'b0;
      lock_previous <= 1'b0;
    end else begin
      done          <= job_end | (done & ~(write_status & ahb_hwdata[1]) & ~start_taken);
      cfg_error     <= start_refused | (cfg_error & ~(write_status & ahb_hwdata[2]) & ~start_taken);
      lock_lost     <= lock_fell | (lock_lost & ~(write_status & ahb_hwdata[7]));
      lock_previous <= lock_seen;
      if (job_end) begin
        lookup_error <= core_error_valid;
        bus_error    <= core_bus_error;
        aborted      <= core_aborted;
      end else if (start_taken) begin
        lookup_error <= 1'b0;
        bus_error    <= 1'b0;
        aborted      <= 1'b0;
      end
    end
  end

  wire [31:0] status = {22'd0,
                        pll_pending,
                        ~core_up,
                        lock_lost,
                        lock_seen,
                        aborted,
                        bus_error,
                        lookup_error,
                        cfg_error,
                        done,
                        busy};

  assign irq = (done & irq_enable[0]) | (lock_lost & irq_enable[1]);

  // READ DATA
  // Read data comes from the current registers in the data phase, so a read
  // right after a write already sees it.
  always @(*) begin
    case (phase_word)
      ID:              ahb_hrdata = 32'h41534301;
      STATUS:          ahb_hrdata = status;
      IRQ_ENABLE:      ahb_hrdata = {30'd0, irq_enable};
      NODE_COUNT:      ahb_hrdata = {19'd0, node_count};
      SRC_BASE_LO:     ahb_hrdata = src_base[31:0];
      SRC_BASE_HI:     ahb_hrdata = {24'd0, src_base[39:32]};
      NODE_DST_LO:     ahb_hrdata = node_dst[31:0];
      NODE_DST_HI:     ahb_hrdata = {24'd0, node_dst[39:32]};
      LEAF_DST_LO:     ahb_hrdata = leaf_dst[31:0];
      LEAF_DST_HI:     ahb_hrdata = {24'd0, leaf_dst[39:32]};
      PLL_CTRL:        ahb_hrdata = {19'd0, pll_multiplier, 7'd0, pll_enable};
      NODE_BYTES:      ahb_hrdata = {4'd0, node_bytes};
      LEAF_BYTES:      ahb_hrdata = {4'd0, leaf_bytes};
      ERROR_COUNT:     ahb_hrdata = {19'd0, error_count};
      ERROR_SLOT:      ahb_hrdata = {error_valid, 19'd0, error_slot};
      PASS1_CYCLES:    ahb_hrdata = pass1_cycles;
      PASS2_CYCLES:    ahb_hrdata = pass2_cycles;
      LOOKUP_LATENCY:  ahb_hrdata = lookup_latency;
      ECC_INJECT:      ahb_hrdata = {4'd0, inject_slot, 14'd0, inject_mode};
      default:         ahb_hrdata = 32'd0;
    endcase
  end

endmodule
