set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# The tree is built: the SDC counts port budgets from its mean arrival
set ::clock_tree_built 1
read_stage 8_route

set block [ord::get_db_block]
set failures {}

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

# BEFORE
extract 9_eco_before
set before [slacks]
set drc_before [violations $build/reports/drt_drc.rpt]
if {$drc_before < 0} {
  error "eco: no DRC report from the detailed route"
}
lassign $before setup_slow setup_tns setup_fast hold_slow hold_fast hold_tns
set timing_work [expr {min($setup_slow, $setup_fast) < 0 || min($hold_slow, $hold_fast) < 0}]

# FORWARDED CLOCK TRIM
# The clock-tree stage pads each axiN_aclk port in BUFx2 steps of about
# 25 ps, and the second top came out 12.8 ps late of its slice's AXI
# registers (at most 10). On the extracted parasitics each port's stage
# cells are resized to the master that brings the port nearest its target.
proc forwarded_targets {} {
  global slice_views block
  set channel [open $slice_views/asc_slice_SS_latency.txt]
  set text [read $channel]
  close $channel
  if {![regexp {mean_axi_register_latency_ps\s+([0-9.]+)} $text -> latency]} {
    error "eco: no mean_axi_register_latency_ps in $slice_views/asc_slice_SS_latency.txt"
  }
  set targets {}
  foreach port {0 1 2 3} {
    set port_buffer [[[[$block findBTerm axi${port}_aclk] getNet] getFirstOutput] getInst]
    set output [get_pins [$port_buffer getName]/Y]
    set target [expr {[get_property [get_pins u_slice${port}/clk] arrival_max_rise] + $latency}]
    set stages {}
    set net [[$port_buffer findITerm A] getNet]
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match clk_forward_* [$driver getName]]} {
        break
      }
      lappend stages $driver
      set net [[$driver findITerm A] getNet]
    }
    lappend targets [list $port $output $target $stages]
  }
  return $targets
}
proc forwarded_offsets {} {
  set offsets {}
  foreach entry [forwarded_targets] {
    lassign $entry port output target stages
    lappend offsets [expr {[get_property $output arrival_max_rise] - $target}]
  }
  return $offsets
}
set forwarded_before [forwarded_offsets]
if {[tcl::mathfunc::max {*}[lmap offset $forwarded_before {expr {abs($offset)}}]] > 5.0} {
  set timing_work 1
}
proc trim_forwarded_clocks {} {
  set masters [lmap name {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {
    [ord::get_db] findMaster $name
  }]
  foreach entry [forwarded_targets] {
    lassign $entry port output target stages
    foreach stage $stages {
      set best [$stage getMaster]
      set best_offset [expr {abs([get_property $output arrival_max_rise] - $target)}]
      foreach master $masters {
        $stage swapMaster $master
        set offset [expr {abs([get_property $output arrival_max_rise] - $target)}]
        if {$offset < $best_offset} {
          set best $master
          set best_offset $offset
        }
      }
      $stage swapMaster $best
    }
  }
}

# TIMING REPAIR
# Slew and capacitance, then setup at SS and hold at FF, on the extracted
# parasitics. Only new and resized cells move: every other cell is locked
# around the legalization. The repair runs inside an incremental global
# route, which the resizer needs, and that route ends after the legalization
# so that its guides hold the cells where they stand.
set changes 0
set setup_passes 0
if {$timing_work} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # test_mode's net as at placement. Nets over 150 um get buffers (the
  # resizer's own bound for this kit is 151 um): the first top's scan input
  # to the north-west slice ran 250 um behind one buffer, 21.7 ps short of
  # setup at SS.
  trim_forwarded_clocks

  unset_case_analysis [get_ports test_mode]
  repair_design -max_wire_length 150 -slew_margin 10
  set_case_analysis 0 [get_ports test_mode]

  # Removal on the core reset synchronizer. In scan mode rst_n resets its
  # flops directly, and the first sign-off missed removal at FF by 3.2 ps;
  # the flow's func mode has no such check. One delay cell goes ahead of
  # their reset pins.
  set reset_pins [get_pins -of_objects [get_cells u_core_reset_sync/*] -filter "direction == input && name == RESETN"]
  if {[llength $reset_pins] != 2} {
    error "eco: expected the two reset pins of u_core_reset_sync, found [llength $reset_pins]"
  }
  insert_buffer -net [get_nets -of_objects [lindex $reset_pins 0]] -load_pins $reset_pins \
    -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name eco_reset_delay -net_name eco_reset_delay

  # Buffer removal crashes the resizer on this database (a segmentation
  # fault in stitchTrees), so the setup pass keeps every buffer
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
  # A second pass where the first left a miss: a clean rebuild on another
  # machine started this stage at -44.6 ps, where Release 2.0's read -0.3 ps
  set setup_passes 1
  if {[worst_slack -corner slow -max] < 0} {
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
    set setup_passes 2
  }
  # The hold pass may not spend setup (the slice's ECO lost 35 ps so)
  repair_timing -hold -hold_margin 8

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [[$inst getMaster] getName]} {
      incr changes
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
}

# HAND-OVER TO THE SCAN-MODE PASS
# The second session (eco_route.tcl) reads this database in scan mode, where
# all three trees run from ref_clk and the crossing paths have hold checks,
# repairs hold there and routes the top again
write_db $build/9_eco_func.odb

# FUNC-CRITICAL NETS
# Nets on func paths with under 40 ps of setup slack at SS. The scan-mode
# pass may not put hold cells on them: in the second top it did, on AXI
# inputs into the slices and on slice scan outputs, and func setup fell to
# -63 ps.
set critical_nets {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 40 -group_path_count 20000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    # Port pins and pins without a net give no net object
    if {[catch {get_full_name [get_nets -quiet -of_objects $pin]} name] || $name eq ""} {
      continue
    }
    lappend critical_nets $name
  }
}

# AXI WREADY
# The scan-mode pass put an HB4xp67 on each AXI input of the slices, about
# 76 ps at SS, without timing func. axiN_wready ends in each slice at the
# enables of the egress clock gates, whose setup the slice's timing view
# reads about 21 ps more slack than flat timing: in the Release 2.2 run the
# top's sign-off read +15.9 ps there and flat timing -5.3 ps. Flat timing
# read 89.6 ps of func hold at FF on the same input with the HB4xp67 in, so
# the pass's cell served scan-mode hold alone. The nets from these ports to
# the slices are held from that pass. The pad stage, which times func and
# each scan corner as sign-off does, pads them by need where func setup at
# SS has room. The other AXI inputs keep the pass's cell: several of them
# need all of it and more at FF.
set wready_nets {}
foreach path_end [find_timing_paths -path_delay max -corner slow -from [get_ports axi*_wready] \
    -group_path_count 100 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} {
      set name [get_full_name $pin]
    } elseif {[catch {get_full_name [get_nets -quiet -of_objects $pin]} name]} {
      continue
    }
    if {$name ne ""} {
      lappend wready_nets $name
    }
  }
}
set wready_nets [lsort -unique $wready_nets]
if {[llength $wready_nets] < 8} {
  lappend failures "only [llength $wready_nets] nets found from axi*_wready to the slices (at least 8)"
}
lappend critical_nets {*}$wready_nets
set critical_nets [lsort -unique $critical_nets]
set channel [open $build/reports/eco_state.tcl w]
puts $channel [list set critical_nets $critical_nets]
puts $channel [list set timing_work $timing_work]
puts $channel [list set drc_before $drc_before]
puts $channel [list set func_changes $changes]
close $channel
set after [slacks]
set lines [list "                          before   repaired (estimate)"]
foreach label {"SS setup WNS" "SS setup TNS" "FF setup WNS" "SS hold WNS" "FF hold WNS" "FF hold TNS"} old $before new $after {
  lappend lines [format "%-22s %10.1f %10.1f ps" $label $old $new]
}
lappend lines \
  [format "%-22s %10d" "routing violations" $drc_before] \
  [format "cells added or resized    %d" $changes] \
  [format "setup repair passes       %d" $setup_passes] \
  [format "func-critical nets        %d (setup slack under 40 ps at SS, and the %d from axi*_wready)" \
    [llength $critical_nets] [llength $wready_nets]] \
  [format "axi0..3_aclk against AXI registers  before %s, after %s ps (SS)" \
    [join [lmap value $forwarded_before {format %+.1f $value}] " "] \
    [join [lmap value [forwarded_offsets] {format %+.1f $value}] " "]]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report eco $lines

if {[llength $failures]} {
  exit 1
}
