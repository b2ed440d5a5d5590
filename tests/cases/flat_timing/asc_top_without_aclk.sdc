source /opt/signoff/sdc.tcl

# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk_ref -period 10000 [get_ports ref_clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  create_clock -name clk_core -period 909 [get_pins u_pll/CLKOUT]
  set_clock_latency -source 60 [get_clocks clk_core]
} else {
  create_clock -name clk_scan -period 10000 [get_ports ref_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
set_case_analysis [expr {$mode eq "scan"}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "scan"}] [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Scan ports are timed in shift mode only
if {$mode eq "func"} {
  # AXI against the mean arrival of clk_core, as before the forwarded clocks
  set axi_inputs [get_ports -filter "direction == input" axi*]
  set axi_outputs [get_ports -filter "direction == output" axi*]
  set core_outside [at_mean_arrival clk_core]
  set_input_delay {*}$core_outside -max 450 $axi_inputs
  set_input_delay {*}$core_outside -min 0 $axi_inputs
  set_output_delay {*}$core_outside -max 450 $axi_outputs
  set_output_delay {*}$core_outside -min 0 $axi_outputs
  set ahb_outside [at_mean_arrival hclk]
  set_input_delay {*}$ahb_outside -max 1000 [get_ports ahb_hsel]
  set_input_delay {*}$ahb_outside -min 0 [get_ports ahb_hsel]
  set_output_delay {*}$ahb_outside -max 1000 [get_ports {ahb_hreadyout irq}]
  set_output_delay {*}$ahb_outside -min 0 [get_ports {ahb_hreadyout irq}]
} else {
  set outside [at_mean_arrival clk_scan]
  set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  # hclk reaches only its clock mux, which test_mode turns to ref_clk in
  # shift mode, so it has no timed path there: a scan-mode false path with
  # nothing behind it, as the top SDC sets on its unread inputs
  set scan_unread_inputs [get_ports hclk]
  if {![info exists ::flat_timing]} {
    set_false_path -from $scan_unread_inputs
  }
}
