# HOLD PADS, ONE CORNER A SESSION
# The flow's scan-mode hold session loads SS and FF together. After its route
# it read +7.0 ps at FF and +13.8 ps at SS, where the drive-stage top's
# sign-off, one corner a session, found scan-mode hold at FF 5.7 ps short on
# 277 AXI inputs of the slices, whose func setup at SS had 172 to 201 ps to
# spare, and a removal miss of 2.3 ps at SS on the hclk reset synchronizer.
#
# This stage times each mode at each corner in a session of its own, with
# the sign-off form of the SDC, as sign-off does, and pads the endpoints
# whose hold or removal slack is under the margin with one delay cell each,
# where func setup at SS has room for it.
#
#   PAD_ROLE=measure PAD_STAGE=db SIGNOFF_MODE=mode PAD_CORNER=corner
#     writes reports/pad_<stage>_<mode>_<corner>.tsv: every endpoint with
#     hold slack under the margin, and the session's worst slacks
#   PAD_ROLE=edit
#     reads the measures of 9_drive, times func at SS, inserts the pads,
#     routes their nets and writes 9_pad.odb and 9_pad.spef
#
# A pad drives only the endpoints it serves, so no other path of the net
# changes. Endpoints on top-level ports are left to the port budgets.
set role $::env(PAD_ROLE)
if {$role eq "measure"} {
  set corners $::env(PAD_CORNER)
} elseif {$role eq "edit"} {
  set corners slow
} else {
  error "eco_pad: unknown PAD_ROLE '$role'"
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. route_recovery.tcl]

set margin 5.0
set ::clock_tree_built 1

proc measure_file {stage mode corner} {
  global build
  return $build/reports/pad_${stage}_${mode}_${corner}.tsv
}

# The sign-off form of the SDC for one mode
proc read_signoff_sdc {mode} {
  global sdc_file platform
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc_file
  source $platform/setRC.tcl
}

if {$role eq "measure"} {
  set stage $::env(PAD_STAGE)
  set mode $::env(SIGNOFF_MODE)
  set corner $::env(PAD_CORNER)
  if {$mode ni {func scan} || $corner ni {slow fast}} {
    error "eco_pad: measure wants SIGNOFF_MODE func or scan and PAD_CORNER slow or fast"
  }
  read_db $build/$stage.odb
  read_spef $build/$stage.spef
  read_signoff_sdc $mode
  set channel [open [measure_file $stage $mode $corner] w]
  puts $channel [format "worst\tsetup\t%.2f" [worst_slack -max]]
  puts $channel [format "worst\thold\t%.2f" [worst_slack -min]]
  set count 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [[$path_end path] pin]]
    puts $channel [format "hold\t%s\t%.2f" $pin [sta::time_sta_ui [$path_end slack]]]
    incr count
  }
  close $channel
  puts "eco_pad: $stage $mode $corner, $count endpoints under $margin ps of hold"
  exit
}

# EDIT
set resume $build/9_pad_resume.odb
if {[info exists ::env(ROUTE_RESUME)]} {
  # A fresh session after a pin-access recovery: the padded and legalized
  # database, and the figures of the first session
  read_db $resume
  read_signoff_sdc func
  set block [ord::get_db_block]
  source $build/reports/pad_state.tcl
} else {
  read_db $build/9_drive.odb
  read_spef $build/9_drive.spef
  read_signoff_sdc func
  set block [ord::get_db_block]
  set setup_before [worst_slack -max]

  # Candidates: the least hold slack of each endpoint over the three sessions
  set need [dict create]
  set worst_before [dict create]
  foreach {mode corner} {scan fast scan slow func fast} {
    set file [measure_file 9_drive $mode $corner]
    if {![file exists $file]} {
      error "eco_pad: no measure $file"
    }
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line "\t"] kind name value
      if {$kind eq "worst"} {
        dict set worst_before "$mode $corner $name" $value
      } elseif {$kind eq "hold"} {
        set lack [expr {$margin - $value}]
        if {![dict exists $need $name] || [dict get $need $name] < $lack} {
          dict set need $name $lack
        }
      } else {
        error "eco_pad: unparsed line in $file: $line"
      }
    }
    close $channel
  }

  # Delay cells by their delay at FF with a 20 ps input slew and about 2 fF,
  # and the factor to SS taken as 2.5
  set pads {
    HB1xp67_ASAP7_75t_L 15.0
    HB2xp67_ASAP7_75t_L 22.0
    HB3xp67_ASAP7_75t_L 29.0
    HB4xp67_ASAP7_75t_L 36.0
  }
  set slow_factor 2.5
  set setup_reserve 30.0

  # Endpoints grouped by the net that drives them; one pad a group
  set groups [dict create]
  set skipped {}
  dict for {name lack} $need {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend skipped "$name: a port, left to its budget"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      lappend skipped "$name: no net"
      continue
    }
    dict lappend groups [get_full_name $net] $name
  }

  global_route -start_incremental
  set inserted {}
  set pad_names [dict create]
  set touched [dict create]
  set serial 0
  set short {}
  dict for {net_name names} $groups {
    set lack [tcl::mathfunc::max {*}[lmap name $names {dict get $need $name}]]
    set room [tcl::mathfunc::min {*}[lmap name $names {
      set slack [get_property [get_pins $name] slack_max]
      expr {[string is double -strict $slack] ? $slack : 1e9}
    }]]
    set chosen ""
    foreach {cell delay} $pads {
      if {$delay >= $lack} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      set chosen [lindex $pads end-1]
      set delay [lindex $pads end]
    }
    # Where that cell has no room, a smaller one is taken if it still
    # brings the endpoint to zero slack. In the Release 2.3 run axi1_wready
    # lacked 23.5 ps and had room for HB2xp67, which gained 23.8 to 24.6 ps
    # at FF on the other three slices' axi_wready pins.
    set index [lsearch -exact $pads $chosen]
    while {$room < $slow_factor * $delay + $setup_reserve && $index >= 2
           && [lindex $pads [expr {$index - 1}]] >= $lack - $margin} {
      incr index -2
      set chosen [lindex $pads $index]
      set delay [lindex $pads [expr {$index + 1}]]
      lappend short $names
    }
    if {$room < $slow_factor * $delay + $setup_reserve} {
      lappend skipped [format "%s: %.1f ps short of hold, %.1f ps of func setup at SS" [join $names ,] $lack $room]
      continue
    }
    # At the first endpoint: a macro pin's box, or the cell's origin
    set first [lindex $names 0]
    lassign [sta::sta_to_db_pin [get_pins $first]] iterm
    if {$iterm in {"" NULL}} {
      error "eco_pad: no database pin $first"
    }
    if {[$iterm getBBox] ne "NULL" && [[$iterm getInst] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      set x [expr {double($x) / [$block getDbUnitsPerMicron]}]
      set y [expr {double($y) / [$block getDbUnitsPerMicron]}]
    }
    incr serial
    insert_buffer -buffer_cell $chosen -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name hold_pad_$serial -net_name hold_pad_net_$serial
    # insert_buffer appends a number to the cell and net names it is given,
    # and puts the cell under the endpoint's level of the names
    # (u_hclk_reset_sync/hold_pad_N): the pad is read as the new driver of the
    # first endpoint
    set pad [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match *hold_pad_* [$pad getName]]} {
      error "eco_pad: $first is driven by [$pad getName] after insert_buffer, not by a pad"
    }
    lappend inserted [list [$pad getName] $chosen $lack $room $names]
    dict set pad_names [$pad getName] 1
    dict set touched $net_name 1
    dict set touched [[[$pad findITerm Y] getNet] getName] 1
  }

  # Only the pads may move, a site free on either side of each
  set padded {}
  foreach name [dict keys $pad_names] {
    lappend padded {*}[get_cells $name]
  }
  if {[llength $padded]} {
    set_placement_padding -left 1 -right 1 -instances $padded
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $pad_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

  set failures {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend failures "no net $name after the insertion"
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $build/reports/pad_state.tcl w]
  foreach name {setup_before need worst_before inserted skipped short touched failures} {
    puts $channel [list set $name [set $name]]
  }
  close $channel
}
set route_recovered [detailed_route_recovering $build/logs/pad_drt.log $resume \
  -output_drc $build/reports/pad_drc.rpt -droute_end_iter 30 -verbose 1]
set markers -1
if {[file exists $build/reports/pad_drc.rpt]} {
  set channel [open $build/reports/pad_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
} else {
  lappend failures "no DRC report from the detailed route"
}

# The database is written before extraction, which drops the router's patches
write_db $build/9_pad.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_pad.spef
read_spef $build/9_pad.spef

set lines [list \
  [format "margin                    %.1f ps of hold or removal, one corner a session" $margin] \
  [format "endpoints under it        %d" [dict size $need]] \
  [format "pads inserted             %d" [llength $inserted]] \
  [format "endpoints left            %d" [llength $skipped]] \
  [format "pads short of the margin  %d" [llength [lsort -unique $short]]] \
  [format "nets routed again         %d" [dict size $touched]] \
  [format "router markers            %d" $markers] \
  [format "func SS setup WNS         %.1f ps before, %.1f ps after" $setup_before [worst_slack -max]]]
foreach {mode corner} {scan fast scan slow func fast} {
  lappend lines [format "%-4s %-4s hold WNS before %8.1f ps" $mode $corner [dict get $worst_before "$mode $corner hold"]]
}
set counts [dict create]
foreach entry $inserted {
  dict incr counts [lindex $entry 1]
}
dict for {cell count} $counts {
  lappend lines [format "  %-22s %d" $cell $count]
}
lappend lines [format "pin-access recoveries     %d" [llength $route_recovered]]
foreach entry $route_recovered {
  lappend lines "recovered: $entry"
}
foreach entry $skipped {
  lappend lines "left: $entry"
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report eco_pad $lines

set channel [open $build/reports/eco_pad_cells.tsv w]
foreach entry $inserted {
  lassign $entry name cell lack room names
  puts $channel [format "%s\t%s\t%.1f\t%.1f\t%s" $name $cell $lack $room [join $names ,]]
}
close $channel

if {[llength $failures]} {
  exit 1
}
