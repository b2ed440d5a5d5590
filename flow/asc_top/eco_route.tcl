set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
# A pin without access stops this stage's route with exit code 3 and the
# database in 9_eco_resume.odb; make then runs the session again with
# ROUTE_RESUME set, and that session routes the resumed database with the
# first session's figures (reports/eco_route_state.tcl)
source [file join [file dirname [info script]] .. route_recovery.tcl]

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
set resume $build/9_eco_resume.odb
set resuming [info exists ::env(ROUTE_RESUME)]
if {$resuming} {
  read_stage 9_eco_resume
} else {
  read_stage 9_eco_func
}
source $build/reports/eco_state.tcl

set block [ord::get_db_block]
set failures {}
define_process_corner -ext_model_index 0 X

proc violations {file} {
  if {![file exists $file]} {
    return -1
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

if {$resuming} {
  # The first session's figures; its repair is in the resumed database
  source $build/reports/eco_route_state.tcl
} else {
  foreach corner $corners {
    read_spef -corner $corner $build/9_eco_before.spef
  }

  # SCAN-MODE HOLD
  set scan_before [list [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
  set changes 0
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
    repair_timing -hold -hold_margin 8 -allow_setup_violations
    if {[llength $held]} {
      unset_dont_touch $held
    }
    # Slew after the hold cells, with test_mode's net as at placement: the
    # second top's sign-off found 61 pins of the total scan's outputs to the
    # slices at up to 0.42 ns (at most 0.32)
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10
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
  set channel [open $build/reports/eco_route_state.tcl w]
  puts $channel [list set scan_before $scan_before]
  puts $channel [list set scan_repaired $scan_repaired]
  puts $channel [list set changes $changes]
  close $channel
}

# ROUTE AGAIN
# Every signal wire is taken off and the top is routed again on the
# incremental global route's guides, so that each net keeps its path: one
# full detailed route. A detailed route over the old wires rerouted every
# net over its own old shapes and failed. When neither pass changed a cell
# but the router left violations, a fresh global route comes first.
set drc_after $drc_before
set rerouted 0
set route_recovered {}
if {$resuming || $timing_work || $changes > 0 || $drc_before > 0} {
  # A resumed session routes the database as the recovery left it
  if {!$resuming} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {!$timing_work && $changes == 0} {
      set_global_routing_layer_adjustment M2-M7 0.25
      global_route -congestion_iterations 50
    }
  }
  set route_recovered [detailed_route_recovering $build/logs/eco_drt.log $resume \
    -output_drc $build/reports/eco_drc.rpt \
    -or_seed 2 \
    -droute_end_iter 64 \
    -verbose 1]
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
    set route_recovered [detailed_route_recovering $build/logs/eco_drt.log $resume \
      -output_drc $build/reports/eco_drc.rpt \
      -or_seed [expr {2 + $round}] \
      -droute_end_iter 64 \
      -verbose 1]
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
  [format "func-critical nets held   %d of %d" [llength [get_nets -quiet $critical_nets]] [llength $critical_nets]]
lappend lines [format "pin-access recoveries     %d" [llength $route_recovered]]
foreach entry $route_recovered {
  lappend lines "recovered: $entry"
}
lappend lines {*}$notes
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report eco_route $lines

if {[llength $failures]} {
  exit 1
}
