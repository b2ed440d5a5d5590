# Global routing, repair on global-route parasitics, antenna repair
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# The tree is built: the SDC counts port budgets from its mean arrival
set ::clock_tree_built 1
read_stage 6_cts

set failures {}

# GLOBAL ROUTE
# Signals on M2 to M6, clocks on M4 to M6 (setup.tcl); M1 carries the rails
# and cell pins only. A quarter of each layer's tracks is held back for the
# detailed router, as the platform does.
set_global_routing_layer_adjustment M2-M6 0.25
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build/reports/grt_congestion.rpt \
  -verbose

# REPAIR ON GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold delay cells, which the platform bars with its *xp* pattern: one
# HB4xp67 does the work of three or four BUFx2, and most hold repair is on
# the 1,100 input ports, whose budget starts at the mean clock arrival
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 30
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_incremental.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30

# CHECKS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
estimate_parasitics -global_routing
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "check_setup: [lindex $error 0] [lrange $error 1 10]"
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
# LOCAL DENSITY
# Cell area (taps left out) in 10 um squares of the core, outside the SRAMs.
# The detailed router's run time follows the densest squares.
set bins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr bins "[expr {$x / 10000}],[expr {$y / 10000}]" [expr {[$master getWidth] * [$master getHeight]}]
}
set densities [lsort -real -decreasing [lmap {key area} $bins {expr {$area / 1e8}}]]
lappend lines [format "densest 10 um squares     %.0f%%, %.0f%%, %.0f%% of their area" \
  [expr {100 * [lindex $densities 0]}] [expr {100 * [lindex $densities 1]}] [expr {100 * [lindex $densities 2]}]]
set crowded [llength [lmap density $densities {if {$density > 0.75} {set density} else continue}]]
lappend lines [format "squares over 75%%          %d of %d" $crowded [llength $densities]]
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
