# Clock tree and timing repair at both corners
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

read_stage 5_place

set block [ord::get_db_block]
set failures {}

# CLOCK GATES
# Gates with more than 16 loads, or loads spread over more than 24 um of
# half-perimeter, are cloned and every gate is sized (clock_tree.tcl). Each
# gate then drives its registers itself: with a subtree of three levels
# below each gate, as the builder made them, the gated registers were the
# latest by about 100 ps, and the trim lifted the whole slice to them. Split
# by count alone, the gates whose 15 to 17 registers lay far apart gave 95
# clock pins 61 to 119 ps of slew at TT (at most 60).
lassign [clone_clock_gates $block 16 24.0] gates_split gate_clones
set gates_sized [size_clock_gates $block]

# FORWARDED CLOCK GATE
# Beside its port buffer at the west edge, and off the tree while it is
# built: its tap is chosen below
set aclk_gate [$block findInst u_aclk_gate/u_cell]
set aclk_input [$aclk_gate findITerm CLK]
set aclk_buffer ""
foreach iterm [[[$block findBTerm axi_aclk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set aclk_buffer [$iterm getInst]
  }
}
if {$aclk_gate eq "NULL" || $aclk_buffer eq ""} {
  error "cts: forwarded clock gate or port buffer not found"
}
$aclk_buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [$aclk_buffer getLocation] x y
$aclk_gate setLocation [expr {$x + 2000}] $y
$aclk_gate setPlacementStatus PLACED
$aclk_input disconnect
detailed_placement

# CLOCK TREE
# One tree from the clk port. Buffers are SLVT: with LVT ones the insertion
# was 355 to 383 ps, and the plan gives the slice 250 of the 595 ps from the
# PLL. Clock wires are estimated on M5 (setup.tcl). The builder's balancing of gated branches
# against free ones is left out, since the trim below does it closer.
# Only the root nets keep double spacing: with it on all 3,000 clock nets the
# global router gave it up one net at a time, for half an hour.
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets clk \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -no_insertion_delay \
  -apply_ndr root_only \
  -repair_clock_nets
# The builder counts each clock gate's output as a root too, which put
# double spacing on 414 short local nets. The detailed router's last
# violations sat on those nets, in the clusters of gates beside the
# packers and the ingest port: only the port's root keeps the rule.
set ndr_dropped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni {clk clknet_0_clk}} {
    $net setNonDefaultRule NULL
    incr ndr_dropped
  }
}
set leaves_moved [relocate_leaf_buffers $block 10.0]
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC counts the port budgets from the mean arrival of the clock at the
# registers once the tree is built, so it is read again here
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# LATENCY TRIM
# Target: the 95th percentile of the registers' latency at SS. BUFx4 stages
# of about 25 ps; each pass measures again and adds what is still lacking.
set latencies [register_latencies]
set latency_built [list [latency_quantile $latencies 0.0] [latency_quantile $latencies 0.5] [latency_quantile $latencies 1.0]]
set latency_target [latency_quantile $latencies 0.95]
set trim_buffers 0
foreach pass {1 2 3} {
  incr trim_buffers [trim_latency $latency_target 25.0 BUFx4_ASAP7_75t_L]
  detailed_placement
  estimate_parasitics -placement
}
set latencies [register_latencies]
set latency_trimmed [list [latency_quantile $latencies 0.0] [latency_quantile $latencies 0.01] \
  [latency_quantile $latencies 0.5] [latency_quantile $latencies 0.99] [latency_quantile $latencies 1.0]]
set sorted [lsort -real -stride 2 -index 1 $latencies]
set latest [lrange $sorted end-19 end]

# FORWARDED CLOCK TAP (clock_tree.tcl)
# The top's buffer and wire ahead of axiN_aclk take about 50 ps at SS, so
# the slice's pin leads its AXI port registers by that much. A tap that
# came out late is chosen again with the measured path; delay buffers at
# the gate's clock input then make up what is lacking.
set aclk_lead 50.0
set axi_pins [axi_register_clock_pins]
set axi_arrivals [lmap pin $axi_pins {late_arrival $pin}]
set axi_mean [expr {[tcl::mathfunc::sum {*}$axi_arrivals] / [llength $axi_arrivals]}]
set aclk_target [expr {$axi_mean - $aclk_lead}]
set aclk_estimate 45.0
foreach pass {1 2 3} {
  set aclk_tap [tap_forwarded_clock $block $aclk_input $aclk_target $aclk_estimate]
  read_sdc $sdc_file
  estimate_parasitics -placement
  set tap_driver [[[$block findNet $aclk_tap] getFirstOutput] getInst]
  set tap_arrival [late_arrival [get_pins [$tap_driver getName]/Y]]
  set aclk_arrival [forwarded_arrival]
  if {$aclk_arrival <= $aclk_target + 12.5} {
    break
  }
  set aclk_estimate [expr {$aclk_arrival - $tap_arrival}]
  $aclk_input disconnect
}
set aclk_padding 0
foreach pass {1 2} {
  set count [expr {int(floor(($aclk_target - [forwarded_arrival]) / 25.0 + 0.5))}]
  if {$count > 0} {
    insert_delay $aclk_input BUFx4_ASAP7_75t_L $count
    incr aclk_padding $count
  }
  detailed_placement
  estimate_parasitics -placement
}
set aclk_arrival [forwarded_arrival]

# ROW ENDS (clock_tree.tcl)
set row_end_moves [clear_row_ends $block 2.7]

# SCAN CHAINS BY CLOCK LEAF (clock_tree.tcl)
lassign [restitch_chains $block] scan_links scan_links_shared
eliminate_dead_logic
detailed_placement

# The port budgets follow the trimmed tree
read_sdc $sdc_file
estimate_parasitics -placement
write_db $build/6_cts_tree.odb

# CLOCK REPORTS BEFORE REPAIR
report_clock_skew -setup > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_clock_latency >> $build/reports/cts_skew.rpt

# REPAIR
# Setup at SS, hold at FF; 5 ps of hold margin for the slice's use at the
# top, where the flat hold is a few ps worse than the block's own
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold delay cells, which the platform bars with its *xp* pattern: one
# HB4xp67 does the work of three or four BUFx2, and most hold repair is on
# the 1,100 input ports, whose budget starts at the mean clock arrival
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 30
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
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match clktrim* $name]} {
    incr buffers
  } elseif {[string match hold* $name]} {
    incr holds
  }
}
lappend lines [format "clock gates cloned        %d into %d more, %d sized" $gates_split $gate_clones $gates_sized]
lappend lines [format "gate roots without NDR    %d" $ndr_dropped]
lappend lines [format "leaf buffers moved        %d, to their registers' centre" $leaves_moved]
lappend lines [format "latency as built          min %.1f, median %.1f, max %.1f ps (SS)" {*}$latency_built]
lappend lines [format "latency target            %.1f ps" $latency_target]
lappend lines [format "trim buffers              %d" $trim_buffers]
lappend lines [format "latency trimmed           min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps (SS)" {*}$latency_trimmed]
foreach {name latency} $latest {
  lappend lines [format "  late  %-50s %.1f" $name $latency]
}
lappend lines [format "clock cells off row ends  %d" $row_end_moves]
lappend lines [format "AXI port registers        %d, mean clock arrival %.1f ps (SS)" [llength $axi_pins] $axi_mean]
lappend lines [format "axi_aclk                  tap %s (%.1f ps), %d delay buffers, %.1f ps at the pin (target %.1f, lead %.1f)" \
  $aclk_tap $tap_arrival $aclk_padding $aclk_arrival $aclk_target [expr {$axi_mean - $aclk_arrival}]]
lappend lines [format "scan links                %d, %d within one clock leaf" $scan_links $scan_links_shared]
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
