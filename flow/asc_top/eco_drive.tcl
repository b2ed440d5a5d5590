set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. route_recovery.tcl]

# WEAK DRIVERS ON THE ROUTED TOP
# After the ECO's route, buffers of the smallest sizes still drive long
# nets: each total-scan output is a BUFx2 driving the same configuration
# input of all four slices (64 fF), 0.418 ns of slew at SS in the Release
# 1.0 sign-off, and a BUFx2 on scan_in[3] drives 29.7 fF into slice 1
# (-32.4 ps of func setup). The ECO's repair_design, at a 10% or a 30%
# margin, does not reach them. Here every buffer whose output slew at SS
# is over 200 ps on the extracted parasitics, and every buffer on a failing
# setup path with over 80 ps, is resized in place to BUFx6f or BUFx8, and
# only the nets on their pins are routed again.
#
# Logic cells too: in the fifth pass's clean-clone run an INVx1 of the
# crossbar drove 100 um of wire to slice 1's bank_req_row[28] (27.5 fF),
# 0.356 ns of slew at SS in sign-off against 0.32. A logic cell whose output
# slew at SS is over 200 ps takes the smallest drive of its own family
# (the same name but for the drive, same Vt) that is at least three times
# its own, or the family's largest, never a barred cell.
#
# A cell whose output reads under 200 ps but whose net slews over 250 ps at
# a cell load counts too (the second-start trial's sign-off read 0.3096 ns
# against 0.32 at such loads). Cells are found in the database by their STA
# objects: the escaped names of generated blocks (g_queue\[3\]) were
# missed before, and their AO21x1 cells stayed at up to 285 ps.
proc slacks {} {
  return [list [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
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

set ::clock_tree_built 1
set resume $build/9_drive_resume.odb
if {[info exists ::env(ROUTE_RESUME)]} {
  # A fresh session after a pin-access recovery: the resized and legalized
  # database, and the figures of the first session
  read_stage 9_drive_resume
  define_process_corner -ext_model_index 0 X
  source $build/reports/drive_state.tcl
  set block [ord::get_db_block]
  set failures {}
} else {
  read_stage 9_eco
  define_process_corner -ext_model_index 0 X
  foreach corner $corners {
    read_spef -corner $corner $build/9_eco.spef
  }
  set block [ord::get_db_block]
  set failures {}

  # CANDIDATES
  set larger [dict create \
    BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL]
  # Drive strengths of each logic family: NAME x DRIVE (f) _ASAP7_75t_ VT,
  # where a p in the drive stands for a decimal point
  set family_drives [dict create]
  proc drive_value {text} {
    return [expr {double([string map {p .} $text])}]
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(L|SL)$} $name -> base drive suffix vt]} {
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $name]} {
            set barred 1
          }
        }
        if {!$barred} {
          dict lappend family_drives "$base $suffix $vt" [list [drive_value $drive] $name]
        }
      }
    }
  }
  proc stronger_logic_cell {name} {
    global family_drives
    if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(L|SL)$} $name -> base drive suffix vt]} {
      return ""
    }
    set key "$base $suffix $vt"
    if {![dict exists $family_drives $key]} {
      return ""
    }
    set own [drive_value $drive]
    set sizes [lsort -real -index 0 [dict get $family_drives $key]]
    set pick ""
    foreach entry $sizes {
      if {[lindex $entry 0] > $own} {
        set pick [lindex $entry 1]
        if {[lindex $entry 0] >= 3.0 * $own} {
          break
        }
      }
    }
    return $pick
  }

  set chosen [dict create]
  set new_master [dict create]
  set left {}
  set load_chosen 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    # The database's names keep the escapes of generated blocks
    # (g_queue\[3\]), which get_full_name drops
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {$slew < 200.0} {
      # A long net slews at its far loads: on the second-start trial's
      # database an AHB input buffer (BUFx2) read 181 ps at its output and
      # 303 ps at its last load. Cell loads only: macro pins carry no limit.
      # An output without a net (a spare or tie output) has no loads
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set far 0.0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        if {$load_inst eq "NULL" || [[$load_inst getMaster] isBlock]} {
          continue
        }
        set load_slew [get_property $load slew_max]
        if {[string is double -strict $load_slew] && $load_slew > $far} {
          set far $load_slew
        }
      }
      if {$far < 250.0} {
        continue
      }
      set slew $far
      incr load_chosen
    }
    set name [[$inst getMaster] getName]
    if {[dict exists $larger $name]} {
      dict set chosen [$inst getName] $inst
      dict set new_master [$inst getName] [dict get $larger $name]
    } elseif {[string match *DFF* $name] || [string match SDF* $name] || [string match ICG* $name] || [string match DLL* $name]} {
      continue
    } else {
      set stronger [stronger_logic_cell $name]
      if {$stronger ne ""} {
        dict set chosen [$inst getName] $inst
        dict set new_master [$inst getName] $stronger
      } else {
        lappend left "[$inst getName] ($name): [format %.1f $slew] ps of slew at SS, no stronger cell of its family"
      }
    }
  }
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [dict exists $larger [[$inst getMaster] getName]] && [get_property $pin slew_max] > 80.0} {
        dict set chosen [$inst getName] $inst
        dict set new_master [$inst getName] [dict get $larger [[$inst getMaster] getName]]
      }
    }
  }
  set logic_resized 0
  dict for {name inst} $chosen {
    if {![dict exists $larger [[$inst getMaster] getName]]} {
      incr logic_resized
    }
  }
  set before [slacks]

  # RESIZE
  global_route -start_incremental
  set touched [dict create]
  dict for {name inst} $chosen {
    $inst swapMaster [[ord::get_db] findMaster [dict get $new_master $name]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  # Only the resized cells may move. Each keeps a site free on either side,
  # so that a wider cell does not close a neighbour's pin access.
  set padded {}
  foreach name [dict keys $chosen] {
    lappend padded {*}[get_cells $name]
  }
  if {[llength $padded]} {
    set_placement_padding -left 1 -right 1 -instances $padded
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $chosen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $build/reports/drive_state.tcl w]
  puts $channel [list set before $before]
  puts $channel [list set resized_count [dict size $chosen]]
  puts $channel [list set logic_resized $logic_resized]
  puts $channel [list set load_chosen $load_chosen]
  puts $channel [list set touched_count [dict size $touched]]
  puts $channel [list set left $left]
  close $channel
}

# ROUTE
set route_recovered [detailed_route_recovering $build/logs/drive_drt.log $resume \
  -output_drc $build/reports/drive_drc.rpt -droute_end_iter 30 -verbose 1]
set markers [violations $build/reports/drive_drc.rpt]
if {$markers < 0} {
  lappend failures "no DRC report from the detailed route"
}

# The database is written before extraction, which drops the router's patches
write_db $build/9_drive.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_drive.spef
foreach corner $corners {
  read_spef -corner $corner $build/9_drive.spef
}
set after [slacks]

set lines [list "                          before      after"]
foreach label {"SS setup WNS" "FF hold WNS"} old $before new $after {
  lappend lines [format "%-22s %10.1f %10.1f ps" $label $old $new]
}
lappend lines \
  [format "cells resized             %d (%d logic cells, %d for a far load's slew)" $resized_count $logic_resized $load_chosen] \
  [format "nets routed again         %d" $touched_count] \
  [format "router markers            %d" $markers]
lappend lines [format "pin-access recoveries     %d" [llength $route_recovered]]
foreach entry $route_recovered {
  lappend lines "recovered: $entry"
}
foreach entry $left {
  lappend lines "left: $entry"
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report eco_drive $lines

if {[llength $failures]} {
  exit 1
}
