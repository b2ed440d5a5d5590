source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan

set block [ord::get_db_block]
set failures {}

# GLOBAL PLACEMENT
estimate_parasitics -placement
global_placement -timing_driven -density 0.60

# REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# CHECKS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
estimate_parasitics -placement
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "check_setup: [lindex $error 0] [lrange $error 1 10]"
}

# TIMING AT SS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/place_hold.rpt
set lines {}
foreach clock {clk_core hclk clk_ref} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]]
  if {[llength $paths]} {
    lappend lines [format "setup worst to %-10s %.1f ps" $clock [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
lappend lines \
  [format "setup WNS / TNS           %.1f / %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  [format "hold WNS / TNS            %.1f / %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

write_db $build/3_place.odb

foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report place $lines

# PICTURE
# save_image starts the GUI, which aborts the session without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 $build/3_place.png

if {[llength $failures]} {
  exit 1
}
