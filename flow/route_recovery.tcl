# DETAILED ROUTE WITH PIN-ACCESS RECOVERY
# The router stops on DRT-1231 when a pin has lost every access point. A
# clean rebuild of main on another machine of this kind stopped so in the
# top's drive stage, on u_xbar/response_entry[509]$_SDFF_PN0_/SE, after cells
# near it were resized and legalized. Each time it happens, the pin's cell
# and the movable cells beside it in its row are padded and legalized again
# with every other cell locked, their nets lose their wires and get fresh
# guides, and the route runs again. The second time on the same cell the
# reach and the padding grow to 2 um and two sites, and the cell itself is
# shifted along its row, further each round. Past six recoveries the stage
# fails.
#
#   detailed_route_recovering LOG ARGS
#     runs detailed_route ARGS, its messages copied to LOG, and returns the
#     list of pins that were recovered
proc detailed_route_recovering {log args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set recovered {}
  set tries [dict create]
  for {set attempt 0} {1} {incr attempt} {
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
    if {$attempt >= 6} {
      error "detailed_route: DRT-1231 on $pin after $attempt recoveries ([join $recovered {, }])"
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM" || [$inst isFixed]} {
      error "detailed_route: DRT-1231 on $pin, whose cell cannot move"
    }
    dict incr tries $name
    set round [dict get $tries $name]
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
      set type [[$other getMaster] getType]
      if {$type ne "CORE"} {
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
    set names [lmap mover $movers {$mover getName}]

    # Legalize the movers alone, padded. From the second round the pin's
    # cell is also shifted along its row, in case its own spot is the cause.
    global_route -start_incremental
    if {$round > 1} {
      set site [[[$inst getMaster] getSite] getWidth]
      lassign [$inst getLocation] x y
      set step [expr {($round % 2 ? 1 : -1) * 4 * ($round - 1) * $site}]
      $inst setLocation [expr {$x + $step}] $y
    }
    set_placement_padding -left $sites -right $sites -instances [get_cells $names]
    set locked {}
    foreach other [$block getInsts] {
      if {$other ni $movers && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend locked $other
      }
    }
    set legal [catch {detailed_placement} message]
    foreach other $locked {
      $other setPlacementStatus PLACED
    }
    if {$legal != 0} {
      error "route recovery: legalization failed for $pin, round $round: $message"
    }
    set_placement_padding -left 0 -right 0 -instances [get_cells $names]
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
    lappend recovered "$pin (round $round, [llength $movers] cells moved)"
  }
}
