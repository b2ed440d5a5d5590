set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set files [dict create \
  slice_netlist build/asc_slice/final.v \
  slice_spef build/asc_slice/final.spef \
  top_netlist build/asc_top/final.v \
  top_spef build/asc_top/final.spef \
  sdc constraints/asc_top.sdc \
  pll_views views/cluster_pll]
foreach {key variable} {slice_netlist FLAT_SLICE_NETLIST slice_spef FLAT_SLICE_SPEF top_netlist FLAT_TOP_NETLIST
                        top_spef FLAT_TOP_SPEF sdc FLAT_SDC pll_views FLAT_PLL_VIEWS} {
  if {[info exists ::env($variable)]} {
    dict set files $key $::env($variable)
  }
}
set insertion_limit 595.0
set skew_limit 100.0
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set failed 0

proc report {name ok detail} {
  global failed mode corner
  if {!$ok} {
    set failed 1
  }
  puts [format "%-5s %-4s %-2s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $name $detail]
}

if {$mode ni {func scan} || $corner ni {SS FF}} {
  report session 0 "unknown mode $mode or corner $corner"
  exit 1
}
set missing {}
dict for {key path} $files {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  report session 0 "can't run: [join $missing {, }] missing"
  exit 1
}

# LIBRARIES
# One corner a session. The SRAMs have typical views only, which stand in
# at both corners.
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty [dict get $files pll_views]/cluster_pll_$corner.lib

# NETLISTS AND PARASITICS
# The slice enters as its netlist, so the four copies are timed flat with
# the top, each with the slice's own parasitics under its instance
read_verilog [dict get $files slice_netlist]
read_verilog [dict get $files top_netlist]
link_design asc_top
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    report session 0 "no instance $slice in [dict get $files top_netlist]"
    exit 1
  }
  read_spef -path $slice [dict get $files slice_spef]
}
read_spef [dict get $files top_spef]

# CONSTRAINTS
# The tree is built, so the SDC counts its port budgets from the mean
# arrival of the propagated clock
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [dict get $files sdc]
set_propagated_clock [all_clocks]
# The SRAM views are typical only, so their delays take 10% either way, as
# in the slice's own constraints
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# SETUP AND HOLD
# Setup is judged at SS, hold at both corners
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set endpoints [llength [all_registers -data_pins]]
if {$endpoints == 0 || abs($setup_wns) > 1e20} {
  report timing 0 "no timed path ($endpoints register data pins)"
  exit 1
}
report setup [expr {$corner ne "SS" || $setup_wns >= 0.0}] \
  [format "WNS %.1f ps, TNS %.1f ps%s" $setup_wns $setup_tns [expr {$corner eq "SS" ? "" : " (not judged at FF)"}]]
report hold [expr {$hold_wns >= 0.0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# CLOCK INSERTION
# From u_pll/CLKOUT to the clock pin of every flop on clk_core, both levels.
# The 60 ps source latency on CLKOUT is not part of the budget and is taken
# off. SRAM clock pins are not registers of the budget.
if {$mode eq "func"} {
  set root [get_pins u_pll/CLKOUT]
  set origin [get_property $root arrival_max_rise]
  set groups [dict create top {}]
  foreach slice $slices {
    dict set groups $slice {}
  }
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set name [get_full_name $pin]
    set group [lindex [split $name /] 0]
    if {![dict exists $groups $group]} {
      set group top
    }
    dict lappend groups $group [list [expr {$arrival - $origin}] $name]
  }
  set all {}
  foreach group [dict keys $groups] {
    set latencies [lsort -real -index 0 [dict get $groups $group]]
    if {![llength $latencies]} {
      report $group 0 "no flop on clk_core reached"
      continue
    }
    lappend all {*}$latencies
    set early [lindex $latencies 0 0]
    set late [lindex $latencies end 0]
    report $group [expr {$late <= $insertion_limit}] \
      [format "%d flops, insertion %.1f to %.1f ps, latest %s" [llength $latencies] $early $late [lindex $latencies end 1]]
  }
  if {[llength $all]} {
    set all [lsort -real -index 0 $all]
    set early [lindex $all 0 0]
    set late [lindex $all end 0]
    report insertion [expr {$late <= $insertion_limit}] \
      [format "%.1f ps of at most %.0f, %s" $late $insertion_limit [lindex $all end 1]]
    report skew [expr {$late - $early <= $skew_limit}] \
      [format "%.1f ps of at most %.0f, %s (%.1f) to %s (%.1f)" [expr {$late - $early}] $skew_limit \
        [lindex $all 0 1] $early [lindex $all end 1] $late]
  }
}

# The wrapper takes a session without this line as one that stopped early
puts "flat timing session done"
exit $failed
