# ECO on the routed slice: timing repair on extracted parasitics, then the
# slice is routed again
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
# A pin without access stops this stage's route with exit code 3 and the
# database in 9_eco_resume.odb; make then runs the stage again with
# ROUTE_RESUME set, and that session routes the resumed database with the
# first session's figures (reports/eco_state.tcl)
source [file join [file dirname [info script]] .. route_recovery.tcl]

# The tree is built: the SDC counts port budgets from its mean arrival
set ::clock_tree_built 1
set resume $build/9_eco_resume.odb
set resuming [info exists ::env(ROUTE_RESUME)]
if {$resuming} {
  read_stage 9_eco_resume
} else {
  read_stage 8_route
}

set block [ord::get_db_block]
set failures {}

# AXI_BVALID AGAINST THE TOP'S SCAN-MODE LAUNCH
# The top times scan mode with the slice's one set of views, whose hold arcs
# come from the functional paths. In scan mode the top launches the AXI
# inputs from its spine registers, which at FF reach the slice's pin about
# 113 ps after its clk pin, 18 ps before axi_aclk (131.4 ps): 38 ps earlier
# than the functional budget's 20 ps after axi_aclk. The top's pad stage
# pads its AXI inputs where func setup has room. axi_bvalid has none: its
# long path (the outstanding count) leaves the views 2 ps of room at FF, and
# the fourth pass's top missed scan hold on it by up to 5.2 ps. Its short
# path (the response flag) ends at another register, so a pad here costs
# the long path nothing. This stage's hold repair takes its earliest arrival
# as 30 ps before axi_aclk, the top's scan launch less 12 ps for the spread
# between the four slices' places.
# Taken for all AXI inputs, the same requirement put 569 delay cells in the
# AXI port band and the route that followed stood at 7,300 markers after
# eight passes (stopped): the top pads the other inputs.
set_input_delay -clock clk_core -reference_pin [get_ports axi_aclk] -min -30 [get_ports axi_bvalid]

# EXTRACTION
# One RC set on this kit; each corner reads it, since a single read leaves
# the fast corner's hold a few ps off
define_process_corner -ext_model_index 0 X

proc extract {name} {
  global build platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $build/$name.spef
  }
}

proc slacks {} {
  return [list \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -max] \
    [worst_slack -corner slow -min] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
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

if {$resuming} {
  # The first session's figures; its repair is in the resumed database
  source $build/reports/eco_state.tcl
} else {
  # BEFORE
  extract 9_eco_before
  set before [slacks]
  set drc_before [violations $build/reports/drt_drc.rpt]
  if {$drc_before < 0} {
    error "eco: no DRC report from the detailed route"
  }
  lassign $before setup_slow setup_tns setup_fast hold_slow hold_fast hold_tns
  set timing_work [expr {min($setup_slow, $setup_fast) < 0 || min($hold_slow, $hold_fast) < 0}]

  # TIMING REPAIR
  # Setup at SS, then hold at FF, on the extracted parasitics. Only new and
  # resized cells move: every other cell is locked around the legalization.
  set changed {}
  set moved {}
  if {$timing_work} {
    set placed [dict create]
    foreach inst [$block getInsts] {
      dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental

    # Slew and capacitance. test_mode is held low by case analysis in the
    # flow, and repair_design passes over constant nets, which left the scan
    # enable and select nets of the node packer at 0.39 ns of slew in the first
    # sign-off: the case is lifted for this step.
    # A 10% slew margin: a 56 um net from the node packer's rotator to eight
    # word registers was left at 0.358 ns at SS (at most 0.32) without one.
    # Splitting long nets instead (-max_wire_length 40, at the tree and global
    # route) strung a dozen buffers on the rewriter's phase path, which then
    # missed setup by 177 ps.
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports test_mode]

    # Removal on the reset synchronizer. In scan mode rst_n resets its two
    # flops directly, and in the first sign-off it arrived 33.6 ps too early at
    # SS against their late clock. The flow's func mode has no such check, so
    # two delay cells go ahead of their reset pins, leaving 0.88 ns of recovery.
    # The forwarded clock's enable flop is a third stage of the synchronizer.
    set reset_pins [concat \
      [get_pins -of_objects [get_cells u_reset_sync/*] -filter "direction == input && name == RESETN"] \
      [get_pins -of_objects [get_cells aclk_enable*] -filter "direction == input && name == RESETN"]]
    if {[llength $reset_pins] != 3} {
      error "eco: expected the reset pins of u_reset_sync and aclk_enable, found [llength $reset_pins]"
    }
    set reset_nets {}
    foreach pin $reset_pins {
      dict lappend reset_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set serial 0
    dict for {net pins} $reset_nets {
      foreach stage {1 2} {
        incr serial
        insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
          -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name eco_reset_delay$serial -net_name eco_reset_delay$serial
      }
    }

    # 15 ps of setup and 8 ps of hold margin for the change between this
    # estimate and the new route. The hold pass may not spend setup: allowed
    # to, it put an HB4 at the root of the rewriter's phase select (fanout
    # over 100), and the slice went from -27.9 to -63.0 ps at SS.
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 8

    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] ne [$inst getLocation]} {
        lappend moved $inst
      }
    }
    global_connect
    global_route -end_incremental
  }
  set channel [open $build/reports/eco_state.tcl w]
  puts $channel [list set before $before]
  puts $channel [list set drc_before $drc_before]
  puts $channel [list set timing_work $timing_work]
  puts $channel [list set changed [lmap inst $changed {$inst getName}]]
  puts $channel [list set moved [lmap inst $moved {$inst getName}]]
  close $channel
}

# ROUTE AGAIN
# Every signal wire is taken off and the slice is routed again on the
# incremental global route's guides: one full detailed route whose nets keep
# their old paths. A detailed route over the old wires met 1.27 million
# markers by its first pass's 60%, since it routed every net again over its
# own old shapes, and a fresh global route moved hold by up to 20 ps.
set drc_after $drc_before
set after $before
set rerouted 0
set route_recovered {}
if {$resuming || $timing_work || $drc_before > 0} {
  # A resumed session routes the database as the recovery left it
  if {!$resuming} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {!$timing_work} {
      set_global_routing_layer_adjustment M2-M6 0.25
      global_route -congestion_iterations 50
    }
  }
  # At most 30 passes, as in the first route
  set route_recovered [detailed_route_recovering $build/logs/eco_drt.log $resume \
    -output_drc $build/reports/eco_drc.rpt \
    -or_seed 2 \
    -droute_end_iter 30 \
    -verbose 1]
  set drc_after [violations $build/reports/eco_drc.rpt]

  # Markers the router could not clear: the signal nets that it names lose
  # their wires and are routed again on their guides, twice at most. The
  # slice's second detailed route kept one M3 spacing marker against a VSS
  # via stack in the west port band from its 28th pass to its 64th.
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
      -droute_end_iter 20 \
      -verbose 1]
    set drc_after [violations $build/reports/eco_drc.rpt]
  }
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    lappend failures "$antenna_nets nets with antenna faults"
  }
  # The database is written before extraction, which drops the router's
  # patches (the slice's first ECO lost them: 13,575 M2 minimum-area faults)
  write_db $build/9_eco.odb
  set rerouted 1
  extract 9_eco
  set after [slacks]
}

# SETUP RECOVERY
# The new route can leave setup at SS short where a delay cell of the hold
# pass came to drive a long wire. In the empty-build run of 8ee983c, the
# slice's pad ahead of the egress's response flag drove 10.3 fF
# in 157 ps, and setup at SS read -46.0 ps here (the flow's form, 25 ps
# inside the budgets) and -12.4 ps in sign-off. Then one more round runs on
# the routed database: setup at SS and hold at FF repaired on the extracted
# parasitics as above (hold may not spend setup), only new and resized cells
# moved, and only the nets whose pins changed or moved routed again. It runs
# once a build: a resumed session that finds its record routes on.
set recovery_file $build/reports/eco_recovery.tcl
if {!$resuming} {
  file delete -force $recovery_file
}
set recovery_lines {}
if {[file exists $recovery_file]} {
  source $recovery_file
} elseif {$rerouted && [lindex $after 0] < 0} {
  set recovery_before $after
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # A fresh global route first, and setup repair by sizing and pin swaps
  # alone: on the routes that the first round left, and on fresh ones too,
  # the repair's rebuffering stopped with RSZ-0074 (a route tree that reached
  # one pin of a net in the egress). On the run's routed slice this sizing
  # took the flow's setup at SS from -46.0 to +9.6 ps before the new route
  # (13 cells resized, 3 pin swaps, then 33 hold cells), in a session of our
  # own.
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -congestion_iterations 50
  global_route -start_incremental
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -skip_buffering
  repair_timing -hold -hold_margin 8
  set recovery_changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
      lappend recovery_changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [$inst getLocation]
        && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  global_connect
  global_route -end_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set recovery_lines [list \
    [format "setup recovery: SS setup WNS %.1f ps before it" [lindex $recovery_before 0]] \
    [format "setup recovery: cells added or resized %d, nets routed again %d" \
      [llength $recovery_changed] [dict size $touched]]]
  set channel [open $recovery_file w]
  puts $channel [list set recovery_lines $recovery_lines]
  close $channel
  set route_recovered [concat $route_recovered [detailed_route_recovering $build/logs/eco_recovery_drt.log $resume \
    -output_drc $build/reports/eco_drc.rpt \
    -or_seed 5 \
    -droute_end_iter 30 \
    -verbose 1]]
  set drc_after [violations $build/reports/eco_drc.rpt]
  set antenna_nets [check_antennas]
  if {$antenna_nets > 0} {
    lappend failures "$antenna_nets nets with antenna faults after the setup recovery"
  }
  write_db $build/9_eco.odb
  extract 9_eco
  set after [slacks]
}
# Markers left after the rounds above do not stop the stage: the GDS and
# sign-off's routing and drc checks judge them, and the report names them
set notes {}
if {$drc_after != 0} {
  lappend notes "NOTE $drc_after router markers left (build/asc_slice/reports/eco_drc.rpt), for sign-off's routing and drc checks"
}

if {!$rerouted} {
  write_db $build/9_eco.odb
}

foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/eco_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $build/reports/eco_hold_$corner.rpt
}
set lines [list "                          before       after"]
foreach label {"SS setup WNS" "SS setup TNS" "FF setup WNS" "SS hold WNS" "FF hold WNS" "FF hold TNS"} old $before new $after {
  lappend lines [format "%-22s %10.1f %10.1f ps" $label $old $new]
}
lappend lines \
  [format "%-22s %10d %10d" "routing violations" $drc_before $drc_after] \
  [format "cells added or resized    %d" [llength $changed]] \
  [format "cells moved               %d" [llength $moved]]
lappend lines {*}$recovery_lines
lappend lines [format "pin-access recoveries     %d" [llength $route_recovered]]
foreach entry $route_recovered {
  lappend lines "recovered: $entry"
}
lappend lines {*}$notes
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report eco $lines

if {[llength $failures]} {
  exit 1
}
