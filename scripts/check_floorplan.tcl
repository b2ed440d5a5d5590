set database build/asc_slice/5_place.odb
if {[info exists ::env(SLICE_DB)]} {
  set database $::env(SLICE_DB)
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failed 0

proc report {name ok detail} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Area of the union of boxes {x0 y0 x1 y1}, each clipped to the clip box
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $halo]
  }
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# UTILIZATION AT FLOORPLAN
# Synthesized standard-cell area (recorded by the floorplan stage) over the
# core area less the union of the macros grown by their halos
set blocked {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1 halo
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [um [$halo xMin]]}]
    set y0 [expr {$y0 - [um [$halo yMin]]}]
    set x1 [expr {$x1 + [um [$halo xMax]]}]
    set y1 [expr {$y1 + [um [$halo yMax]]}]
  }
  lappend blocked [list $x0 $y0 $x1 $y1]
}
lassign $core_box cx0 cy0 cx1 cy1
set free_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $blocked $core_box]}]
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  report utilization 0 "no synthesized cell area recorded in $database"
} else {
  set utilization [expr {100.0 * [$property getValue] / $free_area}]
  report utilization [expr {abs($utilization - 53.0) <= 2.0}] \
    [format "%.2f%% at floorplan (53 +- 2), %.1f um2 of cells over %.1f um2 free" $utilization [$property getValue] $free_area]
}

# MACRO LEGALITY
set problems {}
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set grid [$tech getManufacturingGrid]
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set name [$inst getName]
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    lappend problems "$name outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name off the manufacturing grid"
  }
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    lappend problems "$name off the placement grid"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "$name not fixed"
  }
  foreach other $macros {
    lassign $other other_inst ox0 oy0 ox1 oy1
    if {$other_inst == $inst} continue
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend problems "$name overlaps [$other_inst getName]"
    }
  }
}
report macros [expr {[llength $macros] == 6 && [llength $problems] == 0}] \
  "[llength $macros] macros inside the core, on grid, apart [lsort -unique $problems]"

# CHANNELS
# The gap on each side of a macro reaches the nearest macro that faces it, or
# the core edge. A gap under 20 um is a channel and must be at most 12 um.
set channels {}
set problems {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set gaps [list \
    east [expr {$cx1 - $x1}] west [expr {$x0 - $cx0}] \
    north [expr {$cy1 - $y1}] south [expr {$y0 - $cy0}]]
  array set gap $gaps
  foreach other $macros {
    lassign $other other_inst ox0 oy0 ox1 oy1
    if {$other_inst == $inst} continue
    if {$oy0 < $y1 && $y0 < $oy1} {
      if {$ox0 >= $x1} {
        set gap(east) [expr {min($gap(east), $ox0 - $x1)}]
      }
      if {$ox1 <= $x0} {
        set gap(west) [expr {min($gap(west), $x0 - $ox1)}]
      }
    }
    if {$ox0 < $x1 && $x0 < $ox1} {
      if {$oy0 >= $y1} {
        set gap(north) [expr {min($gap(north), $oy0 - $y1)}]
      }
      if {$oy1 <= $y0} {
        set gap(south) [expr {min($gap(south), $y0 - $oy1)}]
      }
    }
  }
  foreach side {east west north south} {
    set width $gap($side)
    if {$width > 1e-6 && $width < 20.0} {
      lappend channels [format "%s %s %.2f" [$inst getName] $side $width]
      if {$width > 12.0 + 1e-6} {
        lappend problems [format "%s %s %.2f" [$inst getName] $side $width]
      }
    }
  }
}

# Bank to bank: the two bank columns must face each other across one channel
set bank_x {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  if {[regexp {u_bank[0-3]/} [$inst getName]]} {
    lappend bank_x [list $x0 $x1]
  }
}
set bank_x [lsort -unique -real -index 0 $bank_x]
if {[llength $bank_x] == 2} {
  set bank_channel [expr {[lindex $bank_x 1 0] - [lindex $bank_x 0 1]}]
} else {
  set bank_channel -1
}
report channels [expr {[llength $problems] == 0 && $bank_channel > 0 && $bank_channel <= 12.0 + 1e-6}] \
  [format "bank channel %.2f um, %d channel sides under 20 um, widest %s" $bank_channel [llength $channels] \
    [lindex [lsort -real -decreasing -index 2 $channels] 0]]

# KEEP-OUTS
set problems {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1 halo
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    lappend problems "[$inst getName] has no halo"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $blocked {
    lassign $keepout kx0 ky0 kx1 ky1
    if {[um [$box xMin]] < $kx1 - 1e-6 && $kx0 + 1e-6 < [um [$box xMax]] && [um [$box yMin]] < $ky1 - 1e-6 && $ky0 + 1e-6 < [um [$box yMax]]} {
      lappend problems "[$inst getName] in a halo"
      break
    }
  }
}
report keepouts [expr {[llength $problems] == 0}] \
  "[llength $macros] halos, [llength $problems] problems [lrange $problems 0 4]"

# PIN SIDES
set west 0
set east 0
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend problems "$name unplaced"
    continue
  }
  set box [$bpin getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
    incr west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    incr east
  } else {
    set side other
  }
  set wanted [expr {[string match axi_* $name] ? "west" : "east"}]
  if {$side ne $wanted} {
    lappend problems "$name $side"
  }
}
report pins [expr {[llength $problems] == 0}] \
  "$west west (axi_*), $east east, [llength $problems] misplaced [lrange $problems 0 4]"

# MACRO ORIENTATION
set problems {}
set bank_columns [lsort -real [lmap pair $bank_x {lindex $pair 0}]]
foreach macro $macros {
  lassign $macro inst x0
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[regexp {u_rbuf_(lo|hi)/} $name]} {
    set wanted R0
  } elseif {$x0 == [lindex $bank_columns 0]} {
    set wanted MY
  } else {
    set wanted R0
  }
  if {$orient ne $wanted} {
    lappend problems "$name $orient, not $wanted"
  }
}
report orientation [expr {[llength $problems] == 0}] \
  "rbufs R0, west banks MY, east banks R0 [lsort $problems]"

# SCAN CHAINS
# From a net, the scan inputs and scan_out ports it reaches through buffers
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend found [list si $inst]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[reached $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set problems {}
set lengths {}
array set visited {}
foreach chain {0 1} {
  set length 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next [reached $net]
    set inputs [lsearch -all -inline -index 0 $next si]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $inputs] == 1} {
      set inst [lindex $inputs 0 1]
      if {[info exists visited($inst)]} {
        lappend problems "[$inst getName] twice"
        break
      }
      set visited($inst) $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $inputs] == 0 && [lsearch -exact $ports [list port "scan_out\[$chain\]"]] >= 0} {
      break
    } else {
      lappend problems "chain $chain breaks after $length flops ([llength $inputs] scan inputs, ports [lmap port $ports {lindex $port 1}])"
      break
    }
  }
  lappend lengths $length
}
set stitched [array size visited]
report scan [expr {[llength $problems] == 0 && $stitched == $flops && $flops > 0}] \
  "chains of [join $lengths { and }] flops, $stitched of $flops scan flops stitched [lrange $problems 0 2]"

# ROUTING LAYERS
set top_level [$block getMaxRoutingLayer]
set limit [[$tech findLayer M6] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        lappend problems "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M6"} {
        lappend problems "[$bterm getName] supply pin on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {![$wire isVia] && [$layer getRoutingLevel] > $limit} {
        lappend problems "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
set top_name [expr {$top_level > 0 ? [[$tech findRoutingLayer $top_level] getName] : "unset"}]
report layers [expr {$top_level > 0 && $top_level <= $limit && [llength $problems] == 0}] \
  "routing up to $top_name, pins and straps at most M6 [lsort -unique $problems]"

exit $failed
