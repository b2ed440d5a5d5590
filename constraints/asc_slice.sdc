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
  error "asc_slice.sdc: unknown mode '$mode'"
}

# PORT GROUPS
set axi_inputs    [get_ports -filter "direction == input" axi_*]
set axi_outputs   [get_ports -filter "direction == output && name != axi_aclk" axi_*]
set spine_inputs  [get_ports {xreq_credit xrsp_* bank_req_* ctl_* cfg_*}]
set spine_outputs [get_ports {xreq_valid xreq_write xreq_leaf xreq_index* xreq_data* xreq_tag* bank_rsp_* sts_*}]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]

# CLOCKS
if {$mode eq "func"} {
  set clock clk_core
  create_clock -name clk_core -period 909 [get_ports clk]
} else {
  set clock clk_scan
  create_clock -name clk_scan -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]

# FORWARDED CLOCK
# L2 launches and captures the AXI port on axi_aclk, so its budgets count
# from that pin's edge. In scan mode the gate is held off by test_mode.
if {$mode eq "func" && $signed_off} {
  # -combinational: with -divide_by 1 OpenSTA 26Q2 crashed on the first
  # path report (Genclks::copyGenClkSrcPaths)
  create_generated_clock -name axi_aclk -source [get_ports clk] -combinational [get_ports axi_aclk]
  set_clock_uncertainty -setup 30 [get_clocks axi_aclk]
  set_clock_uncertainty -hold 8 [get_clocks axi_aclk]
  set axi_clock [list -clock axi_aclk]
} elseif {$mode eq "func"} {
  # The flow times SS and FF in one session, where OpenSTA crashed on the
  # generated clock (report_clock_skew after the tree). clk_core at the pin
  # names the same edge.
  set axi_clock [list -clock clk_core -reference_pin [get_ports axi_aclk]]
}

# CASE ANALYSIS
if {$mode eq "func"} {
  # Functional mode: reset synchronizers in use, clock gates under their enables
  set_case_analysis 0 [get_ports test_mode]
  if {$signed_off} {
    # Functional mode holds the scan enable low
    set_case_analysis 0 [get_ports scan_en]
  }
} else {
  # Shift mode: reset passed through, clock gates open, chains selected
  set_case_analysis 1 [get_ports test_mode]
  # Shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM views exist only at the typical corner, so they carry twice the
# on-chip variation margin of the standard cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# DRIVERS AND LOADS
# The timing model for the top is written without drivers, which it would
# otherwise count into every arc, the clock's included
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The flow builds the slice's port paths 25 ps faster than its budgets. At
# the top, the port buffer, a hold cell and the wire to the slice's pin took
# 35 to 45 ps of the 50 ps between the top's AXI budget and the slice's, and
# the first routed top missed setup into the slices by up to 14.7 ps.
# Sign-off judges the budgets themselves.
set flow_margin [expr {$signed_off ? 0 : 25}]
set outside [at_mean_arrival $clock]
if {$mode eq "func"} {
  # AXI against axi_aclk, from the top's 450 ps each way (specification,
  # Timing budgets): inputs 450 plus the top's clock and data delays, outputs
  # 450 plus the data's less the clock's. The output -min of -5 ps allows
  # for a late top clock against early data at FF. The input -min of 20 ps
  # is half the top's clock and data delays at FF, which L2's earliest
  # launch at the top's port adds.
  set_input_delay {*}$axi_clock -max [expr {550 + $flow_margin}] $axi_inputs
  set_input_delay {*}$axi_clock -min 20 $axi_inputs
  set_output_delay {*}$axi_clock -max [expr {450 + $flow_margin}] $axi_outputs
  set_output_delay {*}$axi_clock -min -5 $axi_outputs
  # axi_aclk's own delays leave no endpoint unconstrained. Under the
  # generated clock they time no path.
  set_output_delay -clock $clock -max [expr {450 + $flow_margin}] [get_ports axi_aclk]
  set_output_delay -clock $clock -min 0 [get_ports axi_aclk]
  if {!$signed_off} {
    # Flow only: without the generated clock, axi_aclk would be timed as
    # data from both edges of clk_core; the flow balances it in the tree
    set_false_path -to [get_ports axi_aclk]
  }

  if {!$signed_off} {
    # scan_en is static in every sign-off mode. In the flow it counts from
    # the clock edge, which times its tree loosely and keeps the enable pins
    # from being unconstrained endpoints
    set_input_delay {*}$outside 0 [get_ports scan_en]
  }
  set_input_delay {*}$outside -max [expr {550 + $flow_margin}] [concat $spine_inputs $scan_inputs]
  set_input_delay {*}$outside -min 0 [concat $spine_inputs $scan_inputs]
  set_output_delay {*}$outside -max [expr {550 + $flow_margin}] [concat $spine_outputs $scan_outputs]
  set_output_delay {*}$outside -min 0 [concat $spine_outputs $scan_outputs]

  # rst_n has no clock. It is asserted asynchronously and released through
  # the slice's own reset synchronizer, so its arrival counts from zero and a
  # bound of one core clock period covers the wire to every reset pin
  set_input_delay 0 [get_ports rst_n]
  # rst_n is asynchronous: bounded to one clk_core period, clock latency aside
  set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
  # rst_n is asynchronous: no hold relation to clk_core exists
  set_false_path -hold -from [get_ports rst_n]
} else {
  set scan_mode_inputs [concat $axi_inputs $spine_inputs $scan_inputs [get_ports rst_n]]
  set scan_mode_outputs [concat $axi_outputs $spine_outputs $scan_outputs]
  # test_mode holds the forwarded clock's gate closed
  set_case_analysis 0 [get_pins u_aclk_gate/u_cell/GCLK]
  set_input_delay {*}$outside -max 3000 $scan_mode_inputs
  set_input_delay {*}$outside -min 0 $scan_mode_inputs
  set_output_delay {*}$outside -max 3000 $scan_mode_outputs
  set_output_delay {*}$outside -min 0 $scan_mode_outputs
}
