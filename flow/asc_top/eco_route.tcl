set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# SCAN MODE
# This session reads the SDC in scan mode (SIGNOFF_MODE=scan from make): all
# three trees run from ref_clk, and the paths that cross between them have
# hold checks that the flow's func mode cuts. In the first sign-off they
# missed hold by up to 399 ps. The routed database's parasitics stand for
# every net that the func pass left alone.
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "scan"} {
  error "eco_route: run with SIGNOFF_MODE=scan"
}
set ::clock_tree_built 1
read_stage 9_eco_func
source $build/reports/eco_state.tcl

set block [ord::get_db_block]
set failures {}
define_process_corner -ext_model_index 0 X
foreach corner $corners {
  read_spef -corner $corner $build/9_eco_before.spef
}

proc violations {file} {
  if {![file exists $file]} {
    return -1
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# HOLD CELLS BY DRIVER
# The original driver of a net that new cells were put on: a cell output or
# a top input, walked upstream through new cells. Returns its full name.
proc original_driver {block placed added net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      foreach bterm $bterms {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      return ""
    }
    set inst [$driver getInst]
    if {![dict exists $added [$inst getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}
# {driver {delay_ps cells}}: the new cells behind each original driver and
# the sum of their delays at SS (late rise, input to output)
proc hold_roots {block placed added} {
  set roots [dict create]
  dict for {name -} $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set input $iterm
      } elseif {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$input eq "" || $output eq ""} {
      continue
    }
    set root [original_driver $block $placed $added [$input getNet]]
    if {$root eq ""} {
      continue
    }
    set pin_in [get_pins $name/[[$input getMTerm] getName]]
    set pin_out [get_pins $name/[[$output getMTerm] getName]]
    set delay 0.0
    # The late arrival is the slow corner's in this session
    set at_in [get_property $pin_in arrival_max_rise]
    set at_out [get_property $pin_out arrival_max_rise]
    if {[string is double -strict $at_in] && [string is double -strict $at_out]} {
      set delay [expr {max(0.0, $at_out - $at_in)}]
    }
    if {[dict exists $roots $root]} {
      lassign [dict get $roots $root] sum cells
    } else {
      set sum 0.0
      set cells {}
    }
    dict set roots $root [list [expr {$sum + $delay}] [lappend cells $name]]
  }
  return $roots
}
# The net that an original driver drives, by name
proc root_net {block root} {
  if {[string first / $root] < 0} {
    set bterm [$block findBTerm $root]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return ""
    }
    return [[$bterm getNet] getName]
  }
  set slash [string last / $root]
  set inst [$block findInst [string range $root 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $root [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# SCAN-MODE HOLD
set scan_before [list [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
set changes 0
set removed_total 0
set held_later {}
if {min([lindex $scan_before 0], [lindex $scan_before 1]) < 0} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  # Scan-mode setup has 10 ns; func setup is not timed in this session, so
  # the nets of func paths with little slack are held untouched
  set held [get_nets -quiet $critical_nets]
  if {[llength $held]} {
    set_dont_touch $held
  }
  # Each round repairs hold, then weighs the new cells behind each original
  # driver: where their delay at SS (the sum over all of them, which is at
  # least that on any one path) exceeds the driver's func setup slack less
  # the margin, they are taken out again and the driver's net is held for
  # the next round. The slacks are those of the func session on the same
  # parasitics, so the margin covers the route.
  set budget_margin 25.0
  set removed_total 0
  set held_later {}
  foreach round {1 2 3} {
    repair_timing -hold -hold_margin 8 -allow_setup_violations
    # Every new cell so far, so that the sum behind a driver counts the
    # cells of earlier rounds too
    set added [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $placed $name]} {
        dict set added $name 1
      }
    }
    set roots [hold_roots $block $placed $added]
    set over {}
    dict for {root entry} $roots {
      lassign $entry delay cells
      if {![dict exists $func_budget $root]} {
        continue
      }
      if {$delay > [dict get $func_budget $root] - $budget_margin} {
        lappend over $root
      }
    }
    puts [format "scan hold round %d: %d new cells behind %d drivers, %d drivers over their func budget" \
      $round [dict size $added] [dict size $roots] [llength $over]]
    if {![llength $over]} {
      break
    }
    set removed {}
    dict for {root entry} $roots {
      if {$root in $over} {
        lappend removed {*}[lindex $entry 1]
      }
    }
    set removed [lsort -unique $removed]
    if {[llength $removed]} {
      remove_buffers {*}$removed
      incr removed_total [llength $removed]
    }
    foreach root $over {
      set net [root_net $block $root]
      if {$net ne ""} {
        set_dont_touch [get_nets $net]
        lappend held_later $net
      }
    }
  }
  if {[llength $held]} {
    unset_dont_touch $held
  }
  foreach net [lsort -unique $held_later] {
    unset_dont_touch [get_nets $net]
  }
  # Slew after the hold cells, with test_mode's net as at placement: the
  # second top's sign-off found 61 pins of the total scan's outputs to the
  # slices at up to 0.42 ns (at most 0.32); margin as in the func session
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30
  set_case_analysis 1 [get_ports test_mode]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [[$inst getMaster] getName]} {
      incr changes
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
}
set scan_repaired [list [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

# ROUTE AGAIN
# Every signal wire is taken off and the top is routed again on the
# incremental global route's guides, so that each net keeps its path: one
# full detailed route. A detailed route over the old wires rerouted every
# net over its own old shapes and failed. When neither pass changed a cell
# but the router left violations, a fresh global route comes first.
set drc_after $drc_before
set rerouted 0
if {$timing_work || $changes > 0 || $drc_before > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {!$timing_work && $changes == 0} {
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 50
  }
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -or_seed 2 \
    -droute_end_iter 64 \
    -verbose 1
  set drc_after [violations $build/reports/eco_drc.rpt]

  # Markers the router could not clear: the signal nets that it names lose
  # their wires and are routed again on their guides, twice at most
  foreach round {1 2} {
    if {$drc_after == 0} {
      break
    }
    set named {}
    set channel [open $build/reports/eco_drc.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[string match "*srcs:*" $line]} {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
          lappend named $name
        }
      }
    }
    close $channel
    set cleared 0
    foreach name [lsort -unique $named] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {$cleared == 0} {
      break
    }
    detailed_route \
      -output_drc $build/reports/eco_drc.rpt \
      -or_seed [expr {2 + $round}] \
      -droute_end_iter 64 \
      -verbose 1
    set drc_after [violations $build/reports/eco_drc.rpt]
  }
  set rerouted 1
}
# Markers left after the rounds above do not stop the stage: the GDS and
# sign-off's routing and drc checks judge them (the third pass's one marker
# passed both), and the report names them
set notes {}
if {$drc_after != 0} {
  lappend notes "NOTE $drc_after router markers left (build/asc_top/reports/eco_drc.rpt), for sign-off's routing and drc checks"
}

# The database is written before extraction, which drops the router's
# patches (the slice's first ECO lost them: 13,575 M2 minimum-area faults)
write_db $build/9_eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_eco.spef
}
set scan_after [list [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $build/reports/eco_scan_hold_$corner.rpt
}

set lines [list "scan mode                 before   repaired     routed"]
foreach label {"SS hold WNS" "FF hold WNS"} old $scan_before mid $scan_repaired new $scan_after {
  lappend lines [format "%-22s %10.1f %10.1f %10.1f ps" $label $old $mid $new]
}
lappend lines \
  [format "routing violations        %d before, %d after" $drc_before $drc_after] \
  [format "cells added or resized    %d in scan mode, %d in func mode" $changes $func_changes] \
  [format "routed again              %s" [expr {$rerouted ? "yes" : "no"}]] \
  [format "func-critical nets held   %d of %d" [llength [get_nets -quiet $critical_nets]] [llength $critical_nets]] \
  [format "hold cells taken out      %d, behind %d drivers over their func budget" $removed_total [llength [lsort -unique $held_later]]]
lappend lines {*}$notes
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report eco_route $lines

if {[llength $failures]} {
  exit 1
}
