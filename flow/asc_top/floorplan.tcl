source [file join [file dirname [info script]] setup.tcl]

# DESIGN
foreach file $lef_files {
  read_lef $file
}
read_verilog $build/orfs/results/asap7/asc_top/base/1_2_yosys.v
link_design asc_top
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# MACROS BY ROLE
set slices {}
set pll NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch [$master getName] {
    asc_slice   { lappend slices $inst }
    cluster_pll { set pll $inst }
    default     { error "floorplan: macro [$inst getName] ([$master getName]) has no place in the top" }
  }
}
if {[llength $slices] != 4 || $pll eq "NULL"} {
  error "floorplan: expected four asc_slice and one cluster_pll, found [llength $slices] slices"
}
foreach inst $slices {
  if {![regexp {u_slice([0-3])$} [$inst getName] -> index]} {
    error "floorplan: slice instance [$inst getName] has no index"
  }
  set slice($index) $inst
}
set slice_master [$slice(0) getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set pll_master [$pll getMaster]
set pll_width [um [$pll_master getWidth]]
set pll_height [um [$pll_master getHeight]]

# FLOORPLAN TARGETS
set margin 2.16          ;# die edge to core edge, 8 rows
set edge_strip 10.0      ;# slice to die edge, for the AXI port buffers
set channel 10.0         ;# slice to spine
set spine 30.0
set band 43.2            ;# south band up to the south slices
set pll_halo 8.0
set slice_halo 0.54      ;# rows cut beside the slices, two rows
set x_grid 1.728         ;# sites and vertical tracks M1 to M7
set y_grid 8.64          ;# rows and the M4 and M6 tracks of the slice pins

# OUTLINE
# The slice rows and its pins on M4 and M6 stay on the top's grid when a
# slice sits on multiples of x_grid and y_grid. The stacked slices then
# leave 4.32 um between them, since the slice is 15.5 steps of y_grid tall.
set west_x [snap_up $edge_strip $x_grid]
set die_width [snap_up [expr {2 * ($west_x + $slice_width + $channel) + $spine}] $x_grid]
set east_x [expr {$die_width - $west_x - $slice_width}]
set south_y [snap_up $band $y_grid]
set north_y [snap_up [expr {$south_y + $slice_height}] $y_grid]
set die_height [snap_up [expr {$north_y + $slice_height + $edge_strip}] $margin]
if {$north_y - $south_y - $slice_height > 12.0} {
  error "floorplan: stacked slices [expr {$north_y - $south_y - $slice_height}] um apart"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SLICES
# Slices 0 and 1 west of the spine as drawn, 2 and 3 east of it mirrored,
# so that every slice has its AXI edge outside and its spine edge inside
set placements [list \
  0 R0 $west_x $south_y \
  1 R0 $west_x $north_y \
  2 MY $east_x $south_y \
  3 MY $east_x $north_y]
foreach {index orient x y} $placements {
  place_macro -macro_name [$slice($index) getName] -location [list $x $y] -orientation $orient -exact
  $slice($index) setPlacementStatus FIRM
  odb::dbBox_create $slice($index) [dbu $slice_halo] [dbu $slice_halo] [dbu $slice_halo] [dbu $slice_halo]
}

# PLL
# In the southwest corner of the core with its pins facing north. Cells
# keep 8 um away (an instance halo, and the rows are cut by it).
place_macro -macro_name [$pll getName] -location [list $margin $margin] -orientation R0 -exact
$pll setPlacementStatus FIRM
odb::dbBox_create $pll [dbu $pll_halo] [dbu $pll_halo] [dbu $pll_halo] [dbu $pll_halo]
set pll_box [$pll getBBox]
set pll_x0 [um [$pll_box xMin]]
set pll_y0 [um [$pll_box yMin]]
set pll_x1 [um [$pll_box xMax]]
set pll_y1 [um [$pll_box yMax]]

# PLL ROUTING BLOCKAGE
# M1 to M5 are blocked over the PLL for every signal. Two openings are kept,
# as in the PLL's own obstructions: on M4 and M5 the window over the signal
# pins on the north edge, which are reached by vias to M5, and on M5 the
# supply pin columns, which the VDDA and VSSA grid reaches from above.
set signal_box {}
array set supply_columns {}
foreach mterm [$pll_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
      set box [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_columns($layer) $box
      } elseif {$layer eq "M4"} {
        if {$signal_box eq ""} {
          set signal_box $box
        } else {
          lassign $signal_box x0 y0 x1 y1
          set signal_box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
            [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
        }
      }
    }
  }
}
lassign $signal_box x0 y0 x1 y1
set window [list [expr {$x0 - [dbu 0.48]}] [expr {$y0 - [dbu 0.36]}] [expr {$x1 + [dbu 0.48]}] [$pll_master getHeight]]

# Cuts a box {x0 y0 x1 y1} into the parts that lie outside the holes
proc box_minus {box holes} {
  set parts [list $box]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set remaining {}
    foreach part $parts {
      lassign $part x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend remaining $part
        continue
      }
      if {$hx0 > $x0} { lappend remaining [list $x0 $y0 $hx0 $y1] }
      if {$hx1 < $x1} { lappend remaining [list $hx1 $y0 $x1 $y1] }
      set mx0 [expr {max($x0, $hx0)}]
      set mx1 [expr {min($x1, $hx1)}]
      if {$hy0 > $y0} { lappend remaining [list $mx0 $y0 $mx1 $hy0] }
      if {$hy1 < $y1} { lappend remaining [list $mx0 $hy1 $mx1 $y1] }
    }
    set parts $remaining
  }
  return $parts
}

set outline [list 0 0 [$pll_master getWidth] [$pll_master getHeight]]
set blockages 0
foreach layer {M1 M2 M3 M4 M5} {
  set holes {}
  if {$layer in {M4 M5}} {
    lappend holes $window
  }
  if {[info exists supply_columns($layer)]} {
    lappend holes {*}$supply_columns($layer)
  }
  foreach part [box_minus $outline $holes] {
    lassign $part x0 y0 x1 y1
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$pll_box xMin] + $x0}] [expr {[$pll_box yMin] + $y0}] \
      [expr {[$pll_box xMin] + $x1}] [expr {[$pll_box yMin] + $y1}]
    incr blockages
  }
}

# TAPS
# Rows are cut around each macro by its own halo first, so that no tap lands
# in the PLL keep-out, and every row piece then gets end caps and taps at
# 25 um
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# PINS
proc ports {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Each AXI port on the outer edge beside its slice; ref_clk on the south
# edge just east of the PLL keep-out; test and scan pins under the spine,
# where the slices' scan ports face; AHB-Lite, its clock and the resets west
# of them. The north slices' chains (1 and 3, ports 2, 3, 6 and 7) leave by
# the north edge over the spine: their slice pins lie about 77 um below it
# and 250 um above the south edge, and from the south edge the drive-stage
# top missed func setup by 8.8 ps into slice 1 and 13.4 ps out of slice 3.
set pll_east [expr {$pll_x1 + $pll_halo}]
set die_middle [expr {$die_width / 2.0}]
set south_low [expr {$south_y}]
set south_high [expr {$south_y + $slice_height}]
set north_low [expr {$north_y}]
set north_high [expr {$north_y + $slice_height}]
set north_scan {}
set south_scan {}
foreach name [ports {scan_in* scan_out*}] {
  if {![regexp {\[([0-9]+)\]$} $name -> chain]} {
    error "floorplan: scan port $name has no chain index"
  }
  if {$chain in {2 3 6 7}} {
    lappend north_scan $name
  } else {
    lappend south_scan $name
  }
}
if {[llength $north_scan] != 8} {
  error "floorplan: [llength $north_scan] scan ports of the north slices' chains, expected 8"
}
set pin_groups [list \
  [ports axi0_*] [format "left:%.3f-%.3f" $south_low $south_high] \
  [ports axi1_*] [format "left:%.3f-%.3f" $north_low $north_high] \
  [ports axi2_*] [format "right:%.3f-%.3f" $south_low $south_high] \
  [ports axi3_*] [format "right:%.3f-%.3f" $north_low $north_high] \
  [ports ref_clk] [format "bottom:%.3f-%.3f" $pll_x1 $pll_east] \
  [ports {ahb_* irq hclk rst_n}] [format "bottom:%.3f-%.3f" [expr {$die_middle - 120.0}] [expr {$die_middle - 20.0}]] \
  [concat [ports {test_mode scan_en}] $south_scan] \
    [format "bottom:%.3f-%.3f" [expr {$die_middle - 15.0}] [expr {$die_middle + 15.0}]] \
  $north_scan [format "top:%.3f-%.3f" [expr {$die_middle - 15.0}] [expr {$die_middle + 15.0}]]]
set assigned {}
foreach {names region} $pin_groups {
  set_io_pin_constraint -pin_names $names -region $region
  lappend assigned {*}$names
}
set signal_ports [ports *]
if {[llength [lsort -unique $assigned]] != [llength $signal_ports]} {
  error "floorplan: pin groups cover [llength [lsort -unique $assigned]] of [llength $signal_ports] ports"
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $margin -min_distance 1 -min_distance_in_tracks

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M5-M7

write_db $build/2_floorplan.odb

# REPORT
set core [$block getCoreArea]
set rows [llength [$block getRows]]
set taps 0
set end_caps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    if {[string match TAP_* [$inst getName]]} {
      incr taps
    } else {
      incr end_caps
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set spine_west [expr {$west_x + $slice_width}]
set spine_east $east_x
set spine_width [expr {$spine_east - $spine_west - 2 * $channel}]
set edge_count {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == 0} {
      dict incr edge_count west
    } elseif {[$box xMax] == [dbu $die_width]} {
      dict incr edge_count east
    } elseif {[$box yMin] == 0} {
      dict incr edge_count south
    } else {
      dict incr edge_count north
    }
  }
}
set lines [list \
  [format "die                       0 0 %.3f %.3f um" $die_width $die_height] \
  [format "core                      %.3f %.3f %.3f %.3f um" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
  [format "slice                     %.3f x %.3f um" $slice_width $slice_height] \
  [format "slices at x               %.3f (R0) and %.3f (MY)" $west_x $east_x] \
  [format "slices at y               %.3f and %.3f" $south_y $north_y] \
  [format "edge strips               west %.3f, east %.3f, north %.3f um" $west_x [expr {$die_width - $east_x - $slice_width}] [expr {$die_height - $north_y - $slice_height}]] \
  [format "stacked slice channel     %.3f um" [expr {$north_y - $south_y - $slice_height}]] \
  [format "between slice columns     %.3f um: channels %.1f, spine %.3f" [expr {$spine_east - $spine_west}] $channel $spine_width] \
  [format "south band                %.3f um" $south_y] \
  [format "PLL                       %.3f %.3f %.3f %.3f um, halo %.1f um" $pll_x0 $pll_y0 $pll_x1 $pll_y1 $pll_halo] \
  [format "PLL routing blockage      M1-M5, %d boxes, M4 and M5 pin window %.3f-%.3f um" $blockages \
    [expr {$pll_x0 + [um [lindex $window 0]]}] [expr {$pll_x0 + [um [lindex $window 2]]}]] \
  [format "rows, taps, end caps      %d, %d, %d" $rows $taps $end_caps] \
  [format "synthesized cell area     %.1f um2" $cell_area] \
  [format "pins                      %d west, %d east, %d south, %d north" \
    [dict get $edge_count west] [dict get $edge_count east] [dict get $edge_count south] \
    [expr {[dict exists $edge_count north] ? [dict get $edge_count north] : 0}]]]
write_report floorplan $lines
