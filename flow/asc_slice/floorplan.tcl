source [file join [file dirname [info script]] setup.tcl]

# DESIGN
foreach file $lef_files {
  read_lef $file
}
read_verilog $build/orfs/results/asap7/asc_slice/base/1_2_yosys.v
link_design asc_slice
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SYNTHESIZED AREA
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}

# MACROS BY ROLE
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {u_rbuf_(lo|hi)(/|$)} $name -> half]} {
    set rbuf($half) $inst
  } elseif {[regexp {u_bank([0-3])(/|$)} $name -> index]} {
    set bank($index) $inst
  } else {
    error "floorplan: macro $name has no place in the slice floorplan"
  }
}
if {[array size rbuf] != 2 || [array size bank] != 4} {
  error "floorplan: expected u_rbuf_lo, u_rbuf_hi and u_bank0 to u_bank3, found [llength $macros] macros"
}
set bank_width [expr {double([[$bank(0) getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[$bank(0) getMaster] getHeight]) / $dbu}]
set rbuf_width [expr {double([[$rbuf(lo) getMaster] getWidth]) / $dbu}]
set rbuf_height [expr {double([[$rbuf(lo) getMaster] getHeight]) / $dbu}]

# FLOORPLAN TARGETS
set utilization 0.53
set aspect [expr {140.0 / 130.0}]
set margin 2.16          ;# die edge to core edge, 8 rows
set halo 2.0
set bank_channel 12.0    ;# between the bank columns
set spine_strip 10.0     ;# bank block to the east core edge
set middle 22.0          ;# rbuf stack to bank block
set open_gap 20.0        ;# narrower gaps are channels
set x_grid 1.728         ;# sites and vertical tracks M1 to M7
set y_grid 2.16          ;# rows and M4 tracks

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Column of two stacked macros, the upper one on the next row and track
# boundary: centred when both ends leave an open gap, else flush with the
# south core edge (a 12 to 20 um sliver would be a dead channel)
proc stack_base {core_low core_high height} {
  global open_gap y_grid
  set stack [expr {[snap_up $height $y_grid] + $height}]
  set base [snap_up [expr {($core_low + $core_high - $stack) / 2.0}] $y_grid]
  if {$base - $core_low >= $open_gap && $core_high - $base - $stack >= $open_gap} {
    return $base
  }
  return [snap_up $core_low $y_grid]
}

# Macro boxes {name orient x0 y0 x1 y1} in die microns for a die of width x height
proc layout {width height} {
  global margin bank_width bank_height rbuf_width rbuf_height
  global bank_channel spine_strip middle y_grid
  set core_x1 [expr {$width - $margin}]
  set core_y1 [expr {$height - $margin}]

  set east_x [snap_down [expr {$core_x1 - $spine_strip - $bank_width}] 0.054]
  set west_x [snap_up [expr {$east_x - $bank_channel - $bank_width}] 0.054]
  set bank_y [stack_base $margin $core_y1 $bank_height]
  set bank_step [snap_up $bank_height $y_grid]
  set rbuf_x [snap_down [expr {$west_x - $middle - $rbuf_width}] 0.054]
  set rbuf_y [stack_base $margin $core_y1 $rbuf_height]
  set rbuf_step [snap_up $rbuf_height $y_grid]

  set boxes {}
  lappend boxes [list bank0 MY $west_x $bank_y]
  lappend boxes [list bank1 MY $west_x [expr {$bank_y + $bank_step}]]
  lappend boxes [list bank2 R0 $east_x $bank_y]
  lappend boxes [list bank3 R0 $east_x [expr {$bank_y + $bank_step}]]
  lappend boxes [list rbuf_lo R0 $rbuf_x $rbuf_y]
  lappend boxes [list rbuf_hi R0 $rbuf_x [expr {$rbuf_y + $rbuf_step}]]
  set placed {}
  foreach box $boxes {
    lassign $box role orient x y
    if {[string match bank* $role]} {
      lappend placed [list $role $orient $x $y [expr {$x + $bank_width}] [expr {$y + $bank_height}]]
    } else {
      lappend placed [list $role $orient $x $y [expr {$x + $rbuf_width}] [expr {$y + $rbuf_height}]]
    }
  }
  return $placed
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

proc blocked_area {width height} {
  global margin halo
  set boxes {}
  foreach box [layout $width $height] {
    lassign $box role orient x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  return [union_area $boxes [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]]
}

# OUTLINE
# Core = synthesized cell area / utilization + macros with their halos. The
# height follows the aspect ratio; the width is then solved against the halo
# union actually blocked, which depends on where the macros land.
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + (double([$master getWidth]) / $dbu + 2 * $halo) * (double([$master getHeight]) / $dbu + 2 * $halo)}]
}
set core_estimate [expr {$cell_area / $utilization + $macro_area}]
set die_height [snap [expr {sqrt($core_estimate / $aspect) + 2 * $margin}] $y_grid]
set core_height [expr {$die_height - 2 * $margin}]
set die_width [expr {$core_estimate / $core_height + 2 * $margin}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core_width [expr {($cell_area / $utilization + [blocked_area $die_width $die_height]) / $core_height}]
  set die_width [expr {$core_width + 2 * $margin}]
}
set die_width [snap $die_width $x_grid]
# The outline was frozen with the RTL: 141.696 x 136.080 um, the first
# synthesis at 53% utilization. The top's outline, its floorplan and the
# specification's die-area goal rest on it, so later netlists keep it; the
# report gives the outline that the netlist alone would ask for.
set sized_outline [list $die_width $die_height]
set die_width 141.696
set die_height 136.080
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$die_width - 2 * $margin}]
set blocked [blocked_area $die_width $die_height]
set free_area [expr {$core_width * $core_height - $blocked}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACRO PLACEMENT
set west_strip 0.0
foreach box [layout $die_width $die_height] {
  lassign $box role orient x0 y0 x1 y1
  if {[regexp {bank([0-3])} $role -> index]} {
    set inst $bank($index)
  } else {
    set inst $rbuf([string range $role 5 end])
  }
  place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  if {$role eq "rbuf_lo"} {
    set west_strip [expr {$x0 - $margin}]
  }
}
if {$west_strip < $open_gap} {
  error "floorplan: AXI strip west of the rewriter buffers is only $west_strip um"
}

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# PINS
proc ports {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Bank k of a four-bank bus owns bits k*W/4 to (k+1)*W/4-1
proc bank_ports {index} {
  global block
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(bank_(req|rsp)_[a-z]+)\[([0-9]+)\]$} $name -> base kind bit]} {
      lappend bits($base) [list $name $bit]
    }
  }
  set names {}
  foreach base [array names bits] {
    set width [expr {[llength $bits($base)] / 4}]
    foreach entry $bits($base) {
      lassign $entry name bit
      if {$bit / $width == $index} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

# West edge south to north: R, AR, B, the forwarded clock, AW, W. The
# clock sits in the middle of the AXI pins, so that its top-level buffer and
# wire match those of the data in each of the four placements.
set west_groups [list \
  [ports {axi_r*}] \
  [ports {axi_ar*}] \
  [ports {axi_b*}] \
  [ports {axi_aclk}] \
  [ports {axi_aw*}] \
  [ports {axi_w*}]]

# East edge south to north, bank ports level with their banks and the clock
# in the middle group
set east_groups [list \
  [bank_ports 0] \
  [bank_ports 2] \
  [ports {cfg_node_base* cfg_leaf_base*}] \
  [ports {xreq_* xrsp_*}] \
  [ports {clk rst_n ctl_* test_mode scan_en scan_in* scan_out*}] \
  [ports {sts_*}] \
  [ports {cfg_node_count* cfg_first* cfg_end* cfg_bound* cfg_inject_* cfg_src_base* cfg_node_dst* cfg_leaf_dst*}] \
  [bank_ports 1] \
  [bank_ports 3]]

set assigned {}
foreach group [concat $west_groups $east_groups] {
  lappend assigned {*}$group
}
if {[llength [lsort -unique $assigned]] != [llength $assigned] || [llength $assigned] != [llength [$block getBTerms]]} {
  error "floorplan: pin groups cover [llength [lsort -unique $assigned]] of [llength [$block getBTerms]] ports"
}

# Each group gets a span of its edge in proportion to its pin count
proc constrain_edge {edge groups} {
  global margin die_height
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set span [expr {$die_height - 2 * $margin}]
  set low $margin
  foreach group $groups {
    set high [expr {$low + $span * [llength $group] / $total}]
    set_io_pin_constraint -pin_names $group -region [format "%s:%.3f-%.3f" $edge $low $high]
    set low $high
  }
}
constrain_edge left $west_groups
constrain_edge right $east_groups
# Pins at least 0.15 um apart on each layer: at one track the placer packed
# the AXI read data into 7 um of the west edge, and global routing could not
# clear the overflow in front of it. The east edge holds 8.6 pins an um, so
# its groups fill about two thirds of their spans at this spacing.
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance $margin -min_distance 0.15

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

# RECORD
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block target_utilization $utilization
write_db $build/2_floorplan.odb

set utilization_now [expr {100.0 * $cell_area / $free_area}]
write_report floorplan [list \
  [format "synthesized cells         %d" $cell_count] \
  [format "synthesized cell area     %.1f um2" $cell_area] \
  [format "macros                    %d, %.1f um2 with %.1f um halos" [llength $macros] $macro_area $halo] \
  [format "die                       %.3f x %.3f um (frozen; the netlist alone asks for %.3f x %.3f)" $die_width $die_height {*}$sized_outline] \
  [format "core                      %.3f x %.3f um" $core_width $core_height] \
  [format "blocked by macros, halos  %.1f um2" $blocked] \
  [format "free core area            %.1f um2" $free_area] \
  [format "utilization at floorplan  %.2f %%" $utilization_now] \
  [format "AXI strip                 %.2f um" $west_strip] \
  [format "pins                      %d west, %d east" [llength [concat {*}$west_groups]] [llength [concat {*}$east_groups]]]]
