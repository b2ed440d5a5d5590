source [file join [file dirname [info script]] setup.tcl]

read_stage 4_scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# TIE CELLS
# Synthesis gives one tie cell of each kind for the whole top, and it drives
# the fixed AXI fields of all four ports on both edges. Each output port
# gets a tie cell of its own beside its pin.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# GLOBAL PLACEMENT
# scan_en reaches every flop of the spine and the four slices. A fanout
# limit on its port makes repair build a tree.
set_max_fanout 16 [get_ports scan_en]
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density 0.60

# CORE CLOCK MUX
# The mux and its select inverter stand just north of the PLL keep-out,
# over the CLKOUT pin, so that the clock leaves the PLL on the shortest wire
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set clock_pin [[$pll findITerm CLKOUT] getBBox]
set mux_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set mux_y [expr {[$pll_box yMax] + round(8.4 * $dbu)}]
foreach {name offset} {u_core_clkmux/u_mux 0.0 u_core_clkmux/u_inv -1.0} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$mux_x + round($offset * $dbu)}] $mux_y
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Four chains through the spine flops, stitched by location. The clk_core
# flops are split by height into chains 8 to 10. Chain 11 takes the hclk
# flops, then a lockup latch on the hclk tree, then the clk_ref flops, since
# those two trees differ in scan mode. Each chain runs north through the
# west half of its flops and back south through the east half, in bands of
# 4 um that alternate direction, so that both ends lie near the south edge.
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_order {insts} {
  global dbu
  if {[llength $insts] < 2} {
    return $insts
  }
  set entries [lmap inst $insts {concat [list $inst] [flop_center $inst]}]
  set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band [expr {round(4.0 * $dbu)}]
  set west {}
  set east {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    if {$x < $middle} {
      lappend west [list $inst $row $along]
    } else {
      lappend east [list $inst [expr {-$row}] [expr {-$along}]]
    }
  }
  set ordered {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# A synchronizer's first stage never ends a chain: its output would reach a
# port directly
proc first_stage {inst} {
  return [regexp {(^|/)u_sync_[a-z_]+/stage1} [$inst getName]]
}

set flops_of [dict create clk_core {} hclk {} clk_ref {}]
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $flops_of [lindex $clocks 0]]} {
    error "place: [$inst getName] is clocked by '$clocks'"
  }
  dict lappend flops_of [lindex $clocks 0] $inst
}

set core_flops [lsort -integer -index 2 [lmap inst [dict get $flops_of clk_core] {concat [list $inst] [flop_center $inst]}]]
set third [expr {([llength $core_flops] + 2) / 3}]
set chains [dict create]
foreach chain {8 9 10} {
  set first [expr {($chain - 8) * $third}]
  set members [lmap entry [lrange $core_flops $first [expr {$first + $third - 1}]] {lindex $entry 0}]
  dict set chains $chain [chain_order $members]
}
dict set chains 11 [concat [chain_order [dict get $flops_of hclk]] lockup [chain_order [dict get $flops_of clk_ref]]]

set lockups 0
dict for {chain members} $chains {
  if {[first_stage [lindex $members end]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous NULL
  foreach member $members {
    if {$member eq "lockup"} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
      continue
    }
    set scan_input [$member findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$member findITerm QN] getNet]
    set previous $member
  }
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  $scan_output disconnect
  $scan_output connect $net
  dict set chain_length $chain [expr {[llength $members] - ("lockup" in $members)}]
}

# The constant that held scan_out[11:8] low before stitching is now dead
eliminate_dead_logic

# REPAIR
# test_mode is held low by case analysis in the flow, and both buffer_ports
# and repair_design pass over a constant net: in the first top its port
# drove the clock muxes, reset synchronizers and slices straight, with 1.1 ns
# of slew. The case is lifted for these two steps.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

# CHECKS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach net {VDD VSS VDDA VSSA} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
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

write_db $build/5_place.odb

# UTILIZATION NOW
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
lappend lines \
  [format "cells placed              %d, %.1f um2 without taps" $cells $cell_area] \
  [format "utilization               %.1f %% of the core less the macros" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] \
  [format "scan chains               %s flops, %d lockup latch" \
    [join [lmap chain {8 9 10 11} {dict get $chain_length $chain}] ", "] $lockups] \
  [format "setup WNS / TNS           %.1f / %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  [format "hold WNS / TNS            %.1f / %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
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
