source [file join [file dirname [info script]] setup.tcl]

read_stage 4_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# GLOBAL PLACEMENT
# scan_en reaches every flop. A fanout limit on its port makes repair build
# a tree; without it the slew repair strings a chain of 800 buffers.
set_max_fanout 16 [get_ports scan_en]
estimate_parasitics -placement
# A target density of 0.60, the platform's own: at 0.70 the bands along the
# port edges, where the port buffers, the port registers and later the hold
# cells crowd, reached 80 to 89% of each 10 um square after global routing,
# and the detailed router spent hours on them.
global_placement -timing_driven -routability_driven -density 0.60

# SCAN CHAINS
# Two chains split at the median row of the flops, each a serpentine of eight
# bands that starts and ends at the east edge, beside its scan ports. One
# clock reaches every flop of the slice, so no lockup latch is needed.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set half [expr {[llength $flops] / 2}]
set chain_flops(0) [lrange $flops 0 [expr {$half - 1}]]
set chain_flops(1) [lrange $flops $half end]

set bands 8
foreach chain {0 1} {
  set members $chain_flops($chain)
  set low [lindex $members 0 2]
  set high [lindex $members end 2]
  set band_height [expr {max(1, ($high - $low + 1) / double($bands))}]
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set from_middle [expr {$chain == 0 ? $high - $y : $y - $low}]
    set band [expr {min($bands - 1, int($from_middle / $band_height))}]
    set along [expr {$band % 2 == 0 ? -$x : $x}]
    lappend keyed [list $inst $band $along]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  $scan_output disconnect
  $scan_output connect $net
  set chain_length($chain) [llength $ordered]
}

# The constant that held scan_out low before stitching is now dead
eliminate_dead_logic

# REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect

# CHECKS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Every category of check_setup must be clean
estimate_parasitics -placement
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "check_setup: [lindex $error 0] [lrange $error 1 10]"
}

# TIMING AT SS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/place_hold.rpt
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]

write_db $build/5_place.odb

# UTILIZATION NOW
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

set lines [list \
  [format "cells placed              %d, %.1f um2 without taps" $cells $cell_area] \
  [format "scan chains               %d and %d flops" $chain_length(0) $chain_length(1)] \
  [format "setup WNS / TNS           %.1f / %.1f ps" [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns]] \
  [format "hold WNS / TNS            %.1f / %.1f ps" [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report place $lines

# PICTURE
# save_image starts the GUI, which aborts the session without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/5_place.png

if {[llength $failures]} {
  exit 1
}
