set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# The tree is built: the SDC counts port budgets from its mean arrival
set ::clock_tree_built 1
read_stage 6_cts

set failures {}

# GLOBAL ROUTE
# Signals on M2 to M7, clocks on M5 to M7 (setup.tcl); M1 carries the rails
# and cell pins only. A quarter of each layer's tracks is held back for the
# detailed router, as the platform does.
set_global_routing_layer_adjustment M2-M7 0.25
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build/reports/grt_congestion.rpt \
  -verbose

# REPAIR ON GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_incremental.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing here
repair_antennas -iterations 5 -ratio_margin 30

# CHECKS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
estimate_parasitics -global_routing
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "check_setup: [lindex $error 0] [lrange $error 1 10]"
}

# The congestion report lists every global-route tile over capacity
set overflow 0
foreach file [list $build/reports/grt_congestion.rpt $build/reports/grt_congestion_incremental.rpt] {
  if {[file exists $file]} {
    set channel [open $file]
    set overflow [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
}
if {$overflow > 0} {
  lappend failures "$overflow global-route tiles over capacity"
}

# REPORTS
set lines {}
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $build/reports/grt_hold_$corner.rpt
  lappend lines [format "%-5s setup WNS / TNS      %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  lappend lines [format "%-5s hold WNS / TNS       %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
lappend lines [format "tiles over capacity       %d" $overflow]
foreach failure $failures {
  lappend lines "FAIL $failure"
}

write_db $build/7_grt.odb
write_guides $build/7_grt.guide
write_report grt $lines

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/7_grt.png

if {[llength $failures]} {
  exit 1
}
