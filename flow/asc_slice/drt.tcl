# Detailed routing
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# The tree is built: the SDC counts port budgets from its mean arrival
set ::clock_tree_built 1
read_stage 7_grt
if {![grt::have_routes]} {
  read_guides $build/7_grt.guide
}

set failures {}

# At most 30 passes: with the M5 straps at 2.7 um the router held one M3
# spacing marker against a VSS via stack from its 28th pass, and its passes
# from the 41st took over ten minutes each. The ECO routes the slice again.
detailed_route \
  -output_drc $build/reports/drt_drc.rpt \
  -output_maze $build/logs/drt_maze.log \
  -or_seed 1 \
  -droute_end_iter 30 \
  -drc_report_iter_step 5 \
  -verbose 1

# Antenna faults left after routing get diodes and one more route
if {[check_antennas]} {
  repair_antennas
  detailed_route \
    -output_drc $build/reports/drt_drc.rpt \
    -or_seed 1 \
    -droute_end_iter 30 \
    -verbose 1
}
set antenna_nets [check_antennas]

write_db $build/8_route.odb

# The router's own count of violations left
set violations 0
if {[file exists $build/reports/drt_drc.rpt]} {
  set channel [open $build/reports/drt_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
} else {
  lappend failures "no DRC report from detailed_route"
}
if {$violations > 0} {
  lappend failures "$violations routing violations"
}
set lines [list \
  [format "routing violations        %d" $violations] \
  [format "nets with antenna faults  %d" $antenna_nets]]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report drt $lines

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/8_route.png
