# DETAILED ROUTE WITH PIN-ACCESS RECOVERY
# The router stops on DRT-1231 when a pin has lost every access point. The
# top's drive stage stopped so on u_xbar/response_entry[509]$_SDFF_PN0_/SE in
# a clean rebuild on another machine, and on
# u_xbar/g_queue[0].u_queue/entries[255]$_SDFFE_PN0P_/SE in the first
# Release 2.1 run, in its first pass of routing, after cells near the flop
# were resized and legalized.
#
# The router cannot be run again in the session that it stopped in: it
# resumes its stopped pass and writes thousands of markers. So the pin's
# cell and the movable cells beside it in its row are padded and legalized
# again with every other cell locked, their nets lose their wires, the
# database goes to RESUME and the session exits with code 3. Make then runs
# the stage's route again from RESUME in a fresh session (ROUTE_RESUME set).
# The second time on the same cell the reach and the padding grow to 2 um
# and two sites, and the cell itself is shifted along its row, further each
# round. Past six recoveries the stage fails.
#
#   detailed_route_recovering LOG RESUME ARGS
#     runs detailed_route ARGS, its messages copied to LOG, and returns the
#     list of pins recovered in this stage's earlier sessions

proc recovery_file {resume} {
  return $resume.recovered
}

proc recovered_pins {resume} {
  set file [recovery_file $resume]
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lmap line $lines {if {$line eq ""} continue; set line}]
}

proc detailed_route_recovering {log resume args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::env(ROUTE_RESUME)]} {
    file delete [recovery_file $resume]
  }
  set recovered [recovered_pins $resume]

  utl::teeFileBegin $log
  set failed [catch {detailed_route {*}$args} message]
  utl::teeFileEnd
  if {!$failed} {
    return $recovered
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "detailed_route: $message"
  }
  if {[llength $recovered] >= 6} {
    error "detailed_route: DRT-1231 on $pin after [llength $recovered] recoveries ([join $recovered {, }])"
  }
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst isFixed]} {
    error "detailed_route: DRT-1231 on $pin, whose cell cannot move"
  }
  set round 1
  foreach entry $recovered {
    if {[string first "$pin " $entry] == 0} {
      incr round
    }
  }
  set sites [expr {min($round, 2)}]
  set reach [expr {$sites * $dbu}]
  puts "route recovery: $pin has no access point, round $round, cells within $sites um padded by $sites sites"

  # The cell and its neighbours in the row
  set box [$inst getBBox]
  set movers [list $inst]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isBlock] || [$other isFixed]} {
      continue
    }
    if {[[$other getMaster] getType] ne "CORE"} {
      continue
    }
    set near [$other getBBox]
    if {[$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} {
      continue
    }
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} {
      continue
    }
    lappend movers $other
  }

  # Legalize the movers alone, padded. From the second round the pin's
  # cell is also shifted along its row, in case its own spot is the cause.
  global_route -start_incremental
  if {$round > 1} {
    set site [[[$inst getMaster] getSite] getWidth]
    lassign [$inst getLocation] x y
    set step [expr {($round % 2 ? 1 : -1) * 4 * ($round - 1) * $site}]
    $inst setLocation [expr {$x + $step}] $y
  }
  set cells {}
  foreach mover $movers {
    lappend cells {*}[get_cells [$mover getName]]
  }
  set_placement_padding -left $sites -right $sites -instances $cells
  set locked {}
  foreach other [$block getInsts] {
    if {$other ni $movers && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  set illegal [catch {detailed_placement} message]
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  if {$illegal} {
    error "route recovery: legalization failed for $pin, round $round: $message"
  }
  set_placement_padding -left 0 -right 0 -instances $cells
  global_connect
  global_route -end_incremental

  foreach mover $movers {
    foreach iterm [$mover getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set channel [open [recovery_file $resume] a]
  puts $channel "$pin (round $round, [llength $movers] cells moved)"
  close $channel
  write_db $resume
  puts "route recovery: database for the next session in $resume"
  exit 3
}
