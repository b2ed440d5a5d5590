source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow leaves SIGNOFF_MODE unset and runs func
# with scan_en free, so that hold repair also covers the shift paths.
set mode func
set signed_off 0
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
  set signed_off 1
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set signed_off 1
}
if {$mode ni {func scan}} {
  error "asc_top.sdc: unknown mode '$mode'"
}

# PORT GROUPS
set axi_inputs  [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set ahb_inputs  [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports irq]]
# Chain 11 of the spine shifts the hclk flops and ends on the clk_ref ones;
# every other chain is on clk_core
set hclk_scan_input [get_ports {scan_in[11]}]
set ref_scan_output [get_ports {scan_out[11]}]
set scan_inputs [lsearch -all -inline -exact -not [get_ports scan_in*] $hclk_scan_input]
set scan_outputs [lsearch -all -inline -exact -not [get_ports scan_out*] $ref_scan_output]

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk_ref -period 10000 [get_ports ref_clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  create_clock -name clk_core -period 909 [get_pins u_pll/CLKOUT]
  set_clock_latency -source 60 [get_clocks clk_core]
  set clocks [get_clocks {clk_ref hclk clk_core}]
} else {
  create_clock -name clk_scan -period 10000 [get_ports ref_clk]
  set clocks [get_clocks clk_scan]
}
set_clock_uncertainty -setup 30 $clocks
set_clock_uncertainty -hold 8 $clocks

# CASE ANALYSIS
if {$mode eq "func"} {
  # Functional mode: PLL and hclk selected by the clock muxes, reset
  # synchronizers in use, clock gates under their enables
  set_case_analysis 0 [get_ports test_mode]
  if {$signed_off} {
    # Functional mode holds the scan enable low
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # The flow's setup check counts the clocks that reach a register without
    # case analysis, so it sees ref_clk through both clock muxes as well. The
    # flow cuts the muxes' ref_clk arcs, which test_mode low leaves unused.
    set_disable_timing -from A1 -to Y [get_cells {u_core_clkmux/u_mux u_hclk_clkmux/u_mux}]
  }
} else {
  # Shift mode: ref_clk through both clock muxes, resets passed through,
  # clock gates open
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
if {$mode eq "func"} {
  set core_outside [at_mean_arrival clk_core]
  set_input_delay {*}$core_outside -max 450 [concat $axi_inputs $scan_inputs]
  set_input_delay {*}$core_outside -min 0 [concat $axi_inputs $scan_inputs]
  set_output_delay {*}$core_outside -max 450 [concat $axi_outputs $scan_outputs]
  set_output_delay {*}$core_outside -min 0 [concat $axi_outputs $scan_outputs]
  if {!$signed_off} {
    # scan_en is static in every sign-off mode. In the flow it counts from
    # the clock edge, which times its tree loosely and keeps the enable pins
    # from being unconstrained endpoints
    set_input_delay {*}$core_outside 0 [get_ports scan_en]
    # scan_en is static, so the flow bounds it to two core periods. That
    # leaves room for each slice's own enable tree (about 700 ps) and holds
    # the clk_ref flops to a bound where clk_core and clk_ref have no common
    # period.
    set_max_delay 1818 -from [get_ports scan_en]
  }

  # ahb_hresetn comes from the fabric on hclk and is released through the
  # hclk reset synchronizer, so it is timed as an AHB input
  set ahb_outside [at_mean_arrival hclk]
  set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
  set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
  set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
  set_output_delay {*}$ahb_outside -min 0 $ahb_outputs
  set_input_delay {*}$ahb_outside -max 450 $hclk_scan_input
  set_input_delay {*}$ahb_outside -min 0 $hclk_scan_input
  set ref_outside [at_mean_arrival clk_ref]
  set_output_delay {*}$ref_outside -max 450 $ref_scan_output
  set_output_delay {*}$ref_outside -min 0 $ref_scan_output

  # rst_n has no clock. It is asserted asynchronously and released through a
  # reset synchronizer in each domain, so its arrival counts from zero and a
  # bound of the fastest period covers the wire to every reset pin
  set_input_delay 0 [get_ports rst_n]
  # rst_n is asynchronous: bounded to one clk_core period, clock latency aside
  set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
  # rst_n is asynchronous: no hold relation to any clock exists
  set_false_path -hold -from [get_ports rst_n]
} else {
  set outside [at_mean_arrival clk_scan]
  set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# CROSSINGS
if {$mode eq "func"} {
  # hclk to clk_core: job request, abort and hclk reset through two-stage
  # synchronizers, configuration held while BUSY and copied on the
  # synchronized request. Bounded by the faster period.
  set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
  # hclk to clk_core is asynchronous: no hold relation exists
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

  # clk_core to hclk: job done, core active and core reset through two-stage
  # synchronizers, results held while done. Bounded by the faster period.
  set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
  # clk_core to hclk is asynchronous: no hold relation exists
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

  # hclk to clk_ref: PLL_CTRL request through a synchronizer, its value held
  # until acknowledged. Bounded by the faster period.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_ref]
  # hclk to clk_ref is asynchronous: no hold relation exists
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_ref]

  # clk_ref to hclk: PLL_CTRL acknowledge and lock through two-stage
  # synchronizers. Bounded by the faster period.
  set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks hclk]
  # clk_ref to hclk is asynchronous: no hold relation exists
  set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks hclk]

  # clk_ref to clk_core: the registered lock asserts the core reset, which
  # each slice and the spine release through their own synchronizers.
  # Bounded by the faster period.
  set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
  # clk_ref to clk_core is asynchronous: no hold relation exists
  set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
}
