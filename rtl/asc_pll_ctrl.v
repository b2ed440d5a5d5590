// PLL static controls and lock register on clk_ref, and the lock-gated core reset.
module asc_pll_ctrl (
  input  wire       clk,                  // ref_clk
  input  wire       rst_n,                // clk_ref domain, synchronized, asserted asynchronously
  input  wire       port_rst_n,           // rst_n port, asynchronous
  input  wire       test_mode,

  // PLL_CTRL handshake from hclk
  input  wire       request,
  input  wire       request_enable,
  input  wire [4:0] request_multiplier,
  output reg        acknowledge,

  // PLL pins
  output reg        pll_enable,
  output reg  [4:0] pll_multiplier,
  input  wire       pll_lock,

  output reg        lock,
  output wire       core_arst_n
);

  wire request_seen;

  asc_sync u_sync_pll_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // CONTROLS
  // The value from hclk is held until the acknowledge returns, so it is
  // stable when captured here on the synchronized request.
  always @(posedge clk) begin
    if (!rst_n) begin
      pll_enable     <= 1'b1;
      pll_multiplier <= 5'd11;
      acknowledge    <= 1'b0;
    end else if (request_seen && !acknowledge) begin
      pll_enable     <= request_enable;
      pll_multiplier <= request_multiplier;
      acknowledge    <= 1'b1;
    end else if (!request_seen) begin
      acknowledge    <= 1'b0;
    end
  end

  // LOCK
  // LOCK is valid 400 ps after REFCLK, so a plain register takes it. The
  // register is cleared with the domain's reset, without a clock: a rst_n
  // pulse that no ref_clk edge sees still clears it, so the core and the
  // hclk side see lock only once this domain has left its reset and taken
  // LOCK again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
    end else begin
      lock <= pll_lock;
    end
  end

  // CORE RESET
  // The PLL is bypassed in scan mode, so lock must not hold the core in reset there.
  assign core_arst_n = port_rst_n & (lock | test_mode);

endmodule
