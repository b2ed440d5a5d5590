// Behavioural model of the cluster PLL for simulation.
`timescale 1ns/1ps

module cluster_pll (
  input  wire       REFCLK,
  input  wire       EN,
  input  wire [4:0] MULT,
  output reg        CLKOUT,
  output wire       LOCK
);

  localparam integer LOCK_EDGES = 16;
  localparam realtime LOCK_DELAY = 0.4;

  // A MULT of zero asks for no output, so the model never locks on it.
  wire run = (EN === 1'b1) && !cluster_pll_pkg::force_unlock && (MULT !== 5'd0) && (^MULT !== 1'bx);

  integer  change_count = 0;
  integer  lock_epoch = -1;
  integer  edge_count = 0;
  integer  count_epoch;
  realtime first_edge;
  realtime half_period;
  realtime next_edge;
  reg      unlocked = 1'b0;

  // LOCK CONTROL
  // Every change of the run condition or of MULT bumps change_count. LOCK only
  // holds while no change has been seen since it was set, so it falls in the
  // same time step as the change.
  assign LOCK = (lock_epoch == change_count);

  always begin
    @(run or MULT);
    change_count = change_count + 1;
  end

  always @(posedge REFCLK) begin
    if (!run) begin
      edge_count = 0;
    end else if (edge_count == 0 || count_epoch != change_count) begin
      edge_count = 1;
      count_epoch = change_count;
      first_edge = $realtime;
    end else if (edge_count < LOCK_EDGES) begin
      edge_count = edge_count + 1;
      if (edge_count == LOCK_EDGES) begin
        half_period = ($realtime - first_edge) / ((LOCK_EDGES - 1) * 2.0 * MULT);
        #(LOCK_DELAY);
        if (count_epoch == change_count) begin
          lock_epoch = change_count;
        end
      end
    end
  end

  // OUTPUT CLOCK
  // Edges are placed on an absolute time grid from the moment of lock, so the
  // 1 ps rounding of each half period does not accumulate.
  initial begin
    CLKOUT = 1'b0;
    forever begin
      wait (LOCK);
      next_edge = $realtime;
      while (LOCK || unlocked) begin
        next_edge = next_edge + (LOCK ? half_period : 0.9 * half_period);
        wait_until(next_edge);
        if (LOCK || unlocked) begin
          CLKOUT = 1'b1;
          next_edge = next_edge + (LOCK ? half_period : 0.9 * half_period);
          wait_until(next_edge);
          CLKOUT = 1'b0;
        end
      end
    end
  end

  // UNLOCKED OUTPUT
  // The output stops when LOCK falls, unless a bench sets unlocked_run_ns:
  // it then runs on for that long, 10% fast, as a VCO drifting off lock.
  always @(negedge LOCK) begin
    if (cluster_pll_pkg::unlocked_run_ns > 0.0) begin
      unlocked = 1'b1;
      wait_until($realtime + cluster_pll_pkg::unlocked_run_ns);
      unlocked = 1'b0;
    end
  end

  // The wait is made of fixed 100 ps, 10 ps and 1 ps steps, because a computed
  // delay stops a Verilator build unless the bench enables zero delays.
  task automatic wait_until(input realtime target);
    integer steps;
    begin
      steps = $rtoi((target - $realtime) * 1000.0 + 0.5);
      repeat (steps / 100) #0.1;
      repeat ((steps % 100) / 10) #0.01;
      repeat (steps % 10) #0.001;
    end
  endtask

endmodule
