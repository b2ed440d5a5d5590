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
set dbu [$block getDbUnitsPerMicron]

# FLOORPLAN TARGETS
set margin 2.16          ;# die edge to core edge, 8 rows
set edge_strip 10.0      ;# slice to die edge, holds the AXI port buffers
set channel 10.0         ;# slice to spine and between stacked slices
set spine 30.0
set band 43.2            ;# south band, the nearest slice row that is on track
set pll_halo 8.0
set x_grid 1.728         ;# sites and vertical tracks M1 to M7
set y_grid 8.64          ;# rows and the M4 and M6 tracks of the slice pins

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

set slice_master [$db findMaster asc_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# OUTLINE
set west_x [snap_up $edge_strip $x_grid]
set die_width [snap_up [expr {2 * ($west_x + $slice_width + $channel) + $spine}] $x_grid]
set east_x [expr {$die_width - $west_x - $slice_width}]
set south_y $band
set north_y [snap_up [expr {$south_y + $slice_height + $channel}] $y_grid]
set die_height [snap_up [expr {$north_y + $slice_height + $edge_strip}] 2.16]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SLICES
set placements [list \
  u_slice0 R0 $west_x $south_y \
  u_slice1 R0 $west_x $north_y \
  u_slice2 MY $east_x $south_y \
  u_slice3 MY $east_x $north_y]
foreach {name orient x y} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# PLL
# The analog block keeps standard cells 8 um away and signal wires off
# M1 to M5 over its area
set pll [$block findInst u_pll]
place_macro -macro_name u_pll -location [list $margin $margin] -orientation R0 -exact
$pll setPlacementStatus FIRM
set halo_dbu [expr {round($pll_halo * $dbu)}]
odb::dbBox_create $pll $halo_dbu $halo_dbu $halo_dbu $halo_dbu
set box [$pll getBBox]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set pll_east [expr {double([$box xMax]) / $dbu + $pll_halo}]

# TAPS
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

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

set south_low [expr {$south_y}]
set south_high [expr {$south_y + $slice_height}]
set north_low [expr {$north_y}]
set north_high [expr {$north_y + $slice_height}]
set_io_pin_constraint -pin_names [ports axi0_*] -region [format "left:%.3f-%.3f" $south_low $south_high]
set_io_pin_constraint -pin_names [ports axi1_*] -region [format "left:%.3f-%.3f" $north_low $north_high]
set_io_pin_constraint -pin_names [ports axi2_*] -region [format "right:%.3f-%.3f" $south_low $south_high]
set_io_pin_constraint -pin_names [ports axi3_*] -region [format "right:%.3f-%.3f" $north_low $north_high]
set_io_pin_constraint -pin_names [ports ref_clk] -region [format "bottom:%.3f-%.3f" $pll_east [expr {$pll_east + 4.0}]]
set_io_pin_constraint -pin_names [ports {ahb_* irq hclk rst_n test_mode scan_en scan_in* scan_out*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$pll_east + 6.0}] [expr {$die_width - $margin}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $margin -min_distance 1 -min_distance_in_tracks

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $build/2_floorplan.odb

set spine_west [expr {$west_x + $slice_width}]
set spine_east $east_x
write_report floorplan [list \
  [format "die                       %.3f x %.3f um" $die_width $die_height] \
  [format "slice                     %.3f x %.3f um" $slice_width $slice_height] \
  [format "slices at x               %.3f (R0) and %.3f (MY)" $west_x $east_x] \
  [format "slices at y               %.3f and %.3f" $south_y $north_y] \
  [format "edge strips               west %.3f, east %.3f, north %.3f um" $west_x [expr {$die_width - $east_x - $slice_width}] [expr {$die_height - $north_y - $slice_height}]] \
  [format "stacked slice channel     %.3f um" [expr {$north_y - $south_y - $slice_height}]] \
  [format "between the slice columns %.3f um (spine %.1f and two channels)" [expr {$spine_east - $spine_west}] $spine] \
  [format "south band                %.3f um" $south_y] \
  [format "PLL                       at %.3f %.3f, %.1f um halo, M1-M5 blocked" $margin $margin $pll_halo]]
