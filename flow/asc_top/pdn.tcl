source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set pll_halo 8.0

# SUPPLY NETS
# VDD and VSS for the cells and the slices. The PLL has its own pair, which
# must never join the core grid.
foreach {net type} {VDD POWER VSS GROUND VDDA POWER VSSA GROUND} {
  if {[$block findNet $net] eq "NULL"} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType $type
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# CORE GRID
# Rails on M1 and M2 under every row, M7 straps that also join the slices,
# and M8 and M9 meshes under the bumps. The cells reach M7 by via stacks on
# the rails. V6 and V8 arrays take a wider cut pitch than pdngen's default,
# which breaks the kit's cut spacing.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -nets {VDD VSS} -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 -nets {VDD VSS} -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The slice supply pins are M6 straps across the block. The core M7 straps
# that pass over it take them by V6 arrays.
define_pdn_grid -name slice -macro -cells asc_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# PLL
# VDDA and VSSA each get a bus of five 1.6 um straps on M9 and on M8 over
# the PLL, under their own bumps, and M7 and M6 straps down to the M5 pin
# columns. The core grid is kept out of the PLL and its 8 um halo. Offsets
# are strap centres from the PLL origin: VDDA in the southwest quarter,
# VSSA in the northeast one.
set pll_master [$pll getMaster]
define_pdn_grid -name pll -macro -cells [$pll_master getName] -voltage_domains CORE \
  -halo [list $pll_halo $pll_halo $pll_halo $pll_halo]
foreach {net bus_x bus_y} {VDDA 1.0 1.0 VSSA 20.0 14.0} {
  set columns {}
  foreach mpin [[$pll_master findMTerm $net] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend columns [um [$geometry xMin]] [um [$geometry xMax]]
    }
  }
  set column_x0 [tcl::mathfunc::min {*}$columns]
  set column_x1 [tcl::mathfunc::max {*}$columns]
  add_pdn_stripe -grid pll -layer M9 -nets $net -width 1.6 -spacing 0.5 -pitch 2.1 -number_of_straps 5 -offset $bus_x
  add_pdn_stripe -grid pll -layer M8 -nets $net -width 1.6 -spacing 0.5 -pitch 2.1 -number_of_straps 5 -offset $bus_y
  add_pdn_stripe -grid pll -layer M7 -nets $net -width 0.544 -spacing 0.096 -pitch 0.64 \
    -number_of_straps [expr {int(($column_x1 - $column_x0 + 0.096) / 0.64)}] -offset [expr {$column_x0 + 0.272}]
}
add_pdn_stripe -grid pll -layer M6 -nets {VDDA VSSA} -width 0.544 -spacing 0.736 -pitch 2.56 -offset 1.2
add_pdn_connect -grid pll -layers {M5 M6}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# BUMPS
# 16 um bumps, each a pin on the M9 straps of its net under its pad. VDD and
# VSS each lie on a 50 um grid, the VSS grid shifted by half a pitch in both
# directions, so that no point of the die is more than 18 um from a bump of
# either net. Sites over the PLL and its halo are left out. VDDA and VSSA
# each sit over their own bus, moved inside the die where needed.
set bump 16.0
set bump_pitch 50.0
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set keep_out [list [expr {[um [$pll_box xMin]] - $pll_halo}] [expr {[um [$pll_box yMin]] - $pll_halo}] \
  [expr {[um [$pll_box xMax]] + $pll_halo}] [expr {[um [$pll_box yMax]] + $pll_halo}]]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc m9_straps {net} {
  global block
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
  return $straps
}

set bump_sites {}
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set columns [expr {int(($die_width - $bump - $shift * 2 * $bump_pitch) / $bump_pitch) + 1}]
  set rows [expr {int(($die_height - $bump - $shift * 2 * $bump_pitch) / $bump_pitch) + 1}]
  set x_first [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
  set y_first [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
  if {$shift > 0} {
    set x_first [expr {$vdd_x_first + $shift * $bump_pitch}]
    set y_first [expr {$vdd_y_first + $shift * $bump_pitch}]
  } else {
    set vdd_x_first $x_first
    set vdd_y_first $y_first
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x_first + $column * $bump_pitch}]
      set y [expr {$y_first + $row * $bump_pitch}]
      set pad [list [expr {$x - $bump / 2}] [expr {$y - $bump / 2}] [expr {$x + $bump / 2}] [expr {$y + $bump / 2}]]
      if {[lindex $pad 2] > $die_width || [lindex $pad 3] > $die_height || [overlaps $pad $keep_out]} {
        continue
      }
      lappend bump_sites $net $pad
    }
  }
}
foreach net {VDDA VSSA} {
  set straps [m9_straps $net]
  set x0 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]]
  set x [expr {min(max(($x0 + $x1) / 2, $bump / 2), $die_width - $bump / 2)}]
  set y [expr {min(max(($y0 + $y1) / 2, $bump / 2), $die_height - $bump / 2)}]
  lappend bump_sites $net [list [expr {$x - $bump / 2}] [expr {$y - $bump / 2}] [expr {$x + $bump / 2}] [expr {$y + $bump / 2}]]
}

set m9 [$tech findLayer M9]
set sources {}
foreach {net pad} $bump_sites {
  set supply [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply $net]
    $bterm setIoType INOUT
    $bterm setSigType [$supply getSigType]
  }
  lassign $pad px0 py0 px1 py1
  set covered 0
  foreach strap [m9_straps $net] {
    lassign $strap sx0 sy0 sx1 sy1
    set x0 [expr {max($px0, $sx0)}]
    set y0 [expr {max($py0, $sy0)}]
    set x1 [expr {min($px1, $sx1)}]
    set y1 [expr {min($py1, $sy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr covered
    # Source points for sign-off: three along each strap under the pad
    set x [expr {($x0 + $x1) / 2}]
    foreach fraction {0.2 0.5 0.8} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
  }
  if {$covered == 0} {
    error "pdn: the $net bump at $pad covers no $net strap"
  }
  dict incr bump_count $net
}

# CHECKS
set failures {}
foreach net {VDD VSS VDDA VSSA} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

write_db $build/3_pdn.odb

# REPORT
set lines {}
foreach net {VDD VSS VDDA VSSA} {
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        dict incr shapes via
      } else {
        dict incr shapes [[$wire getTechLayer] getName]
      }
    }
  }
  set summary {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 via} {
    if {[dict exists $shapes $layer]} {
      lappend summary "$layer [dict get $shapes $layer]"
    }
  }
  lappend lines [format "%-5s bumps %-3d shapes: %s" $net [dict get $bump_count $net] [join $summary ", "]]
}
lappend lines \
  "core grid                 M1/M2 rails; M7 0.544 um, M8 and M9 1.6 um straps, pairs at 10.8, 5.4 and 5.4 um" \
  "slices                    M6 pins joined by V6 arrays under every M7 strap" \
  "PLL                       VDDA, VSSA buses of 5 x 1.6 um on M9 and M8, core grid kept 8 um away" \
  [format "bumps                     %.0f um on a %.0f um grid for each of VDD and VSS" $bump $bump_pitch]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report pdn $lines

# The sources as sign-off reads them
set channel [open $build/reports/pdn_sources.toml w]
puts $channel "\[power.sources\]"
foreach net {VDD VSS VDDA VSSA} {
  puts $channel "$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $channel

if {[llength $failures]} {
  exit 1
}
