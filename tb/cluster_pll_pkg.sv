// Test hook that lets the testbench pull the cluster PLL model out of lock.
`timescale 1ns/1ps

package cluster_pll_pkg;

  bit force_unlock;  // while 1 the model behaves as if EN were low

endpackage
