// Test hooks that let the testbench pull the cluster PLL model out of lock.
`timescale 1ns/1ps

package cluster_pll_pkg;

  bit force_unlock;               // while 1 the model behaves as if EN were low
  realtime unlocked_run_ns = 0.0; // how long the output runs on, unlocked, once LOCK falls

endpackage
