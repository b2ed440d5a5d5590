# Clock tree and timing repair at both corners
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_stage 5_place

set block [ord::get_db_block]
set failures {}

# CLOCK TREE
# One tree from the clk port. Buffers are LVT, the flops' Vt. Clock wires are
# estimated on M5 (setup.tcl). The inferred clock gates and the SRAM
# wrappers' gates are branch points of the tree.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC counts the port budgets from the mean arrival of the clock at the
# registers once the tree is built, so it is read again here
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# CLOCK REPORTS BEFORE REPAIR
report_clock_skew -setup > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_clock_latency >> $build/reports/cts_skew.rpt

# REPAIR
# Setup at SS, hold at FF; a little hold margin for the slice's use at the
# top, where the flat hold is a few ps worse than the block's own
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
optimize_mirroring
global_connect

# CHECKS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
estimate_parasitics -placement
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "check_setup: [lindex $error 0] [lrange $error 1 10]"
}

# REPORTS
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $build/reports/cts_hold_$corner.rpt
}
set lines {}
foreach corner $corners {
  lappend lines [format "%-5s setup WNS / TNS      %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  lappend lines [format "%-5s hold WNS / TNS       %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

write_db $build/6_cts.odb

set buffers 0
set holds 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    incr buffers
  } elseif {[string match hold* $name]} {
    incr holds
  }
}
lappend lines [format "clock buffers             %d" $buffers]
lappend lines [format "hold buffers              %d" $holds]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report cts $lines

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_cts.png

if {[llength $failures]} {
  exit 1
}
