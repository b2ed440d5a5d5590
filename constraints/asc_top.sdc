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
foreach port {0 1 2 3} {
  set axi_inputs($port) [get_ports -filter "direction == input" axi${port}_*]
  set axi_outputs($port) [get_ports -filter "direction == output && name != axi${port}_aclk" axi${port}_*]
}
set axi_clocks [get_ports {axi0_aclk axi1_aclk axi2_aclk axi3_aclk}]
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

# FORWARDED CLOCKS
# Each AXI port is launched and captured on its own copy of clk_core, so
# its budgets count from that port's edge. The flow times SS and FF in one
# session, where a generated clock's latency mixes the corners; there
# clk_core at the port names the same edge.
if {$mode eq "func"} {
  foreach port {0 1 2 3} {
    if {$signed_off} {
      # -combinational: with -divide_by 1 OpenSTA 26Q2 crashed on the
      # first path report (Genclks::copyGenClkSrcPaths)
      create_generated_clock -name axi${port}_aclk -source [get_pins u_pll/CLKOUT] -combinational \
        [get_ports axi${port}_aclk]
      set_clock_uncertainty -setup 30 [get_clocks axi${port}_aclk]
      set_clock_uncertainty -hold 8 [get_clocks axi${port}_aclk]
      set axi_clock($port) [list -clock axi${port}_aclk]
    } else {
      set axi_clock($port) [list -clock clk_core -reference_pin [get_ports axi${port}_aclk]]
    }
  }
}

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
  # test_mode holds each slice's forwarded-clock gate closed
  set_case_analysis 0 [get_pins {u_slice0/axi_aclk u_slice1/axi_aclk u_slice2/axi_aclk u_slice3/axi_aclk}]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The slice's timing views are written with the slice's own derates, so
# each of their delay arcs already carries the 5% either way; derated again
# here, the slice's clock-to-output arcs read about 20 ps late at SS (the
# drive-stage top's scan outputs, 413 ps in the view and 431.5 ps timed).
# Flat, the slice's cells take the derates above. Its checks are not
# derated at either level.
set slice_model_cells [get_lib_cells -quiet */asc_slice]
if {[llength $slice_model_cells]} {
  set_timing_derate -early -cell_delay 1.0 $slice_model_cells
  set_timing_derate -late -cell_delay 1.0 $slice_model_cells
}

# DRIVERS AND LOADS
# The hand-off timing model is written without drivers, which it would
# otherwise count into every arc, the clocks' included
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
if {$mode eq "func"} {
  foreach port {0 1 2 3} {
    set_input_delay {*}$axi_clock($port) -max 450 $axi_inputs($port)
    set_input_delay {*}$axi_clock($port) -min 0 $axi_inputs($port)
    set_output_delay {*}$axi_clock($port) -max 450 $axi_outputs($port)
    set_output_delay {*}$axi_clock($port) -min 0 $axi_outputs($port)
  }
  # The forwarded clocks' own delays leave no endpoint unconstrained. Under
  # the generated clocks they time no path.
  set_output_delay -clock clk_core -max 450 $axi_clocks
  set_output_delay -clock clk_core -min 0 $axi_clocks
  if {!$signed_off} {
    # Flow only: without the generated clocks, the ports would be timed as
    # data from both edges of clk_core; the flow balances them by hand
    set_false_path -to $axi_clocks
  }

  set core_outside [at_mean_arrival clk_core]
  set_input_delay {*}$core_outside -max 450 $scan_inputs
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  set_output_delay {*}$core_outside -max 450 $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs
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
  # The R and B channels' data inputs reach only the D pins of scan flops
  # in the slices, which take their scan inputs in shift mode, so no path
  # from them exists here. The slice's timing view, written in func mode,
  # still gives them hold arcs, which the top would otherwise pad. Proof:
  # the flat timing check reads this SDC with ::flat_timing set, without
  # the false path, and fails if any of these inputs has a timed path.
  set scan_unread_inputs [get_ports {axi*_rdata* axi*_rid* axi*_rlast axi*_rresp* axi*_bid*}]
  if {![info exists ::flat_timing]} {
    # Shift mode: these inputs reach no endpoint (proof above)
    set_false_path -from $scan_unread_inputs
  }
}

# CROSSINGS
if {$mode eq "func"} {
  set core_clocks [get_clocks clk_core]
  if {$signed_off} {
    set core_clocks [get_clocks {clk_core axi0_aclk axi1_aclk axi2_aclk axi3_aclk}]
  }
  # hclk to clk_core: job request, abort and hclk reset through two-stage
  # synchronizers, configuration held while BUSY and copied on the
  # synchronized request. Bounded by the faster period.
  set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to $core_clocks
  # hclk to clk_core is asynchronous: no hold relation exists
  set_false_path -hold -from [get_clocks hclk] -to $core_clocks

  # clk_core to hclk: job done, core active and core reset through two-stage
  # synchronizers, results held while done. Bounded by the faster period.
  set_max_delay 909 -ignore_clock_latency -from $core_clocks -to [get_clocks hclk]
  # clk_core to hclk is asynchronous: no hold relation exists
  set_false_path -hold -from $core_clocks -to [get_clocks hclk]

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
  set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ref] -to $core_clocks
  # clk_ref to clk_core is asynchronous: no hold relation exists
  set_false_path -hold -from [get_clocks clk_ref] -to $core_clocks

  # The core reset forces every AXI VALID and READY output low without a
  # clock, and each port's forwarded clock stops behind it, so L2's output
  # budget does not apply: the registered lock reaches the ports within one
  # core period, the 450 ps of external delay added back
  set axi_reset_outputs [get_ports {axi*_arvalid axi*_rready axi*_awvalid axi*_wvalid axi*_bready}]
  set_max_delay 1359 -ignore_clock_latency -from [get_clocks clk_ref] -to $axi_reset_outputs
  # rst_n forces the same outputs low, under the same bound
  set_max_delay 1359 -ignore_clock_latency -from [get_ports rst_n] -to $axi_reset_outputs
}
