set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_stage 5_place

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# CLOCK SINKS
# Every load of the core mux output is taken off it: the four slice clock
# pins go to the H, the spine registers to four leaf trees.
set mux [$block findInst u_core_clkmux/u_mux]
set core_net [[$mux findITerm Y] getNet]
set slice_pins {}
set spine_sinks {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
if {[llength $slice_pins] != 4} {
  error "cts: the core clock reaches [llength $slice_pins] slice pins"
}
foreach iterm [concat $slice_pins $spine_sinks] {
  $iterm disconnect
}

# H GEOMETRY
# The H centre is midway between the clock pins of the stacked slices and
# between the two columns. The vertical arms run in the channels, a few um
# off the slice edges.
set arm_inset [expr {round(3.0 * $dbu)}]
foreach iterm $slice_pins {
  lassign [center $iterm] x y
  lappend pin_x $x
  lappend pin_y $y
}
set west_x [expr {[tcl::mathfunc::min {*}$pin_x] + $arm_inset}]
set east_x [expr {[tcl::mathfunc::max {*}$pin_x] - $arm_inset}]
set south_y [tcl::mathfunc::min {*}$pin_y]
set north_y [tcl::mathfunc::max {*}$pin_y]
set center_x [expr {($west_x + $east_x) / 2}]
set center_y [expr {($south_y + $north_y) / 2}]

# CLOCK WIRES
# Trunk, H and leaf roots are routed on M5 to M7 at twice each layer's
# spacing. Their width stays the layer's own: the kit allows only the widths
# of each layer's width table (0.024, then 0.12 um on M5) and only
# rectangles, so a wider clock wire breaks the rules wherever it meets a
# pin or via of the narrow width.
set spacing_rule {}
foreach layer {M5 M6 M7} {
  lappend spacing_rule $layer [expr {2 * [um [[$tech findLayer $layer] getSpacing]]}]
}
create_ndr -name clock_double -spacing $spacing_rule

# Trunk, H and pin buffers are SLVT: with LVT ones CLKOUT to the slice pins
# took 320 to 330 ps, against the plan's 300, and the two levels together
# went over their 595 ps. The delay chains stay LVT.
set trunk_buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set delay_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set tree_cells {}
set tree_nets [list [$core_net getName] [[[[$block findInst u_pll] findITerm CLKOUT] getNet] getName]]

proc add_buffer {name master x y input} {
  global block tree_cells tree_nets
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend tree_cells $buffer
  lappend tree_nets [$output getName]
  return $output
}

# TRUNK
# East through the band just north of the PLL keep-out, then north along the
# spine centre to the H centre, one BUFx24 every 100 um or less. A stage
# costs about 38 ps at SS in LVT whatever its length up to there, so long
# stages keep the insertion down.
set trunk_step [expr {100.0 * $dbu}]
lassign [list {*}[$mux getLocation]] mux_x mux_y
set east_run [expr {$center_x - $mux_x}]
set north_run [expr {$center_y - $mux_y}]
set trunk_stages [expr {int(ceil(($east_run + $north_run) / $trunk_step))}]
set net $core_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  set run [expr {($east_run + $north_run) * $stage / $trunk_stages}]
  if {$run <= $east_run} {
    set x [expr {$mux_x + $run}]
    set y $mux_y
  } else {
    set x $center_x
    set y [expr {$mux_y + $run - $east_run}]
  }
  set net [add_buffer clk_trunk_$stage $trunk_buffer $x $y $net]
}
set trunk_end $net

# H
# The last trunk stage drives the centre of the H. A BUFx24 at the head of
# each vertical arm drives the arm, and a BUFx12 beside each slice pin keeps
# the slew at the pin low.
set arm(west) [add_buffer clk_h_west $trunk_buffer $west_x $center_y $trunk_end]
set arm(east) [add_buffer clk_h_east $trunk_buffer $east_x $center_y $trunk_end]
foreach iterm $slice_pins {
  lassign [center $iterm] x y
  set side [expr {$x < $center_x ? "west" : "east"}]
  set level [expr {$y < $center_y ? "south" : "north"}]
  $iterm connect [add_buffer clk_h_${side}_$level $clock_buffer [expr {$side eq "west" ? $west_x : $east_x}] $y $arm($side)]
}

# SPINE LEAVES
# The spine registers split into the four quadrants around the H centre.
# Each quadrant's root buffer sits at the centroid of its registers and is
# fed from a buffer of its own at the centre; the delay chains that balance
# it to the slices go in front of that root.
set spine_root [add_buffer clk_spine $clock_buffer $center_x $center_y $trunk_end]
foreach iterm $spine_sinks {
  lassign [center $iterm] x y
  set quadrant [expr {$y < $center_y ? "south" : "north"}][expr {$x < $center_x ? "west" : "east"}]
  lappend quadrant_sinks($quadrant) $iterm
  lappend quadrant_x($quadrant) $x
  lappend quadrant_y($quadrant) $y
}
set leaf_nets {}
foreach quadrant [lsort [array names quadrant_sinks]] {
  set root [add_buffer clk_leaf_$quadrant $clock_buffer [mean $quadrant_x($quadrant)] [mean $quadrant_y($quadrant)] $spine_root]
  foreach iterm $quadrant_sinks($quadrant) {
    $iterm connect $root
  }
  lappend leaf_nets [$root getName]
  set leaf_root($quadrant) [$block findInst clk_leaf_$quadrant]
}

detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
foreach name $tree_nets {
  assign_ndr -ndr clock_double -net $name
}

# LEAF TREES
# The builder makes the spine leaf trees below the quadrant roots and the
# whole hclk and ref_clk trees. Buffers are LVT, the flops' Vt.
set ahb_clock [[[$block findInst u_hclk_clkmux/u_mux] findITerm Y] getNet]
set reference_clock [[$block findBTerm ref_clk] getNet]
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets [concat $leaf_nets [$ahb_clock getName] [$reference_clock getName]] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC counts the port budgets from the mean arrival of the clock at the
# registers once the tree is built, so it is read again here
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# SLICE INSERTION
# The spine registers are balanced to the slice pins plus the slice's mean
# register latency at SS, which the slice's views stage writes beside its
# SS view. The first top was balanced to the view's max_clock_tree_path, the
# slice's latest register, and flat timing then missed hold by 21.7 ps at FF
# from slice to spine.
proc slice_insertion {} {
  global slice_views
  set channel [open $slice_views/asc_slice_SS_latency.txt]
  set text [read $channel]
  close $channel
  if {![regexp {mean_register_latency_ps\s+([0-9.]+)} $text -> value]} {
    error "cts: no mean register latency in $slice_views/asc_slice_SS_latency.txt"
  }
  return $value
}
set insertion [slice_insertion]

# Timer pins of the clock sinks, by their database pin
set sta_pins [dict create]
foreach pin [concat [sta::all_registers -clock_pins] [get_pins -of_objects [get_cells u_slice*] -filter "name == clk"] \
  [get_pins u_pll/CLKOUT]] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}

# Late arrival of the rising clock at a pin, at one corner or the worst
proc arrival {iterm {corner ""}} {
  global sta_pins
  # The path iterator reads arrivals as they stand: bring timing up to date
  sta::worst_slack_cmd max
  set vertex [lindex [[dict get $sta_pins $iterm] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner clock]} {
      continue
    }
    if {$clock ne "clk_core" || ($corner ne "" && $path_corner ne $corner)} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc slice_arrivals {{corner ""}} {
  global slice_pins
  return [lmap iterm $slice_pins {arrival $iterm $corner}]
}

proc quadrant_latency {quadrant} {
  global quadrant_sinks
  return [mean [lmap iterm $quadrant_sinks($quadrant) {arrival $iterm}]]
}

# LATENCY TRIM
# Each quadrant's registers must reach the mean slice pin arrival plus the
# slice insertion. The lack is made up by BUFx2 stages in front of the
# quadrant root. The first pass adds four fifths of it at an assumed 20 ps a
# stage; the later passes measure what each stage gave and add the rest.
set target [expr {[mean [slice_arrivals]] + $insertion}]
set trim_buffers 0
set trim_serial 0
foreach pass {1 2 3} {
  foreach quadrant [lsort [array names quadrant_sinks]] {
    set latency [quadrant_latency $quadrant]
    set step 20.0
    if {[info exists added($quadrant)] && $added($quadrant) > 0} {
      set step [expr {max(5.0, ($latency - $before($quadrant)) / $added($quadrant))}]
    }
    set share [expr {$pass == 1 ? 0.8 : 1.0}]
    set stages [expr {max(0, int(floor($share * ($target - $latency) / $step + 0.5)))}]
    set before($quadrant) $latency
    set added($quadrant) $stages
    set root $leaf_root($quadrant)
    set input [$root findITerm A]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr trim_serial
      set upstream [$input getNet]
      $input disconnect
      set output [add_buffer clk_trim_$trim_serial $delay_buffer {*}[$root getLocation] $upstream]
      $input connect $output
      incr trim_buffers
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# The port budgets follow the trimmed tree
read_sdc $sdc_file
estimate_parasitics -placement

# SCAN CLOCK BALANCE
# In scan mode ref_clk clocks all three trees through the clock muxes. The
# hclk and clk_ref trees are short (about 140 ps at SS) against the core
# tree's spine registers (about 650 ps), and the first sign-off missed hold
# by up to 399 ps in scan mode on the paths that cross between the trees, and
# port skew by 0.66 ns. A chain of delay cells on the hclk mux's ref_clk
# input delays the hclk tree in scan mode alone. The twelve clk_ref flops get
# a chain of their own, in both modes: in function their only same-clock
# paths are the PLL's static controls and LOCK, with a 10 ns period, and the
# repair below restores LOCK's hold.
proc clock_arrival {pin clock} {
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} {
      continue
    }
    if {$path_clock ne $clock || $path_corner ne "slow"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "cts: no $clock arrival at [get_full_name $pin]"
  }
  return $latest
}

proc mean_arrival {pins clock} {
  return [mean [lmap pin $pins {clock_arrival $pin $clock}]]
}

set hclk_mux u_hclk_clkmux/u_mux
set core_mux u_core_clkmux/u_mux
set ref_pins [get_pins -of_objects [get_cells {u_pll_ctrl/* u_pll_ctrl/*/* u_ref_reset_sync/*}] -filter "name == CLK"]
set hclk_pins [sta::all_registers -clock hclk -clock_pins]
if {[llength $ref_pins] != 12} {
  error "cts: expected the 12 clk_ref flops, found [llength $ref_pins]"
}
set spine_pins [lmap iterm $spine_sinks {dict get $sta_pins $iterm}]

# Scan-mode arrivals, estimated from the functional trees: each tree's
# registers less its mux input's own arrival, plus the ref_clk arrival there
proc scan_estimates {} {
  global hclk_mux core_mux ref_pins hclk_pins spine_pins
  set core [expr {[mean_arrival $spine_pins clk_core] - [clock_arrival [get_pins $core_mux/B1] clk_core] \
    + [clock_arrival [get_pins $core_mux/A1] clk_ref]}]
  set ahb [expr {[mean_arrival $hclk_pins hclk] - [clock_arrival [get_pins $hclk_mux/B1] hclk] \
    + [clock_arrival [get_pins $hclk_mux/A1] clk_ref]}]
  set reference [mean_arrival $ref_pins clk_ref]
  return [list $core $ahb $reference]
}

# A delay cell ahead of the given database pins, on their present net
set balance_cell [$db findMaster HB4xp67_ASAP7_75t_L]
set balance_serial 0
proc add_balance_stage {iterms} {
  global block balance_cell balance_serial tree_cells
  set upstream [[lindex $iterms 0] getNet]
  set xs [lmap iterm $iterms {lindex [center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [center $iterm] 1}]
  incr balance_serial
  set name clk_scan_balance_$balance_serial
  set buffer [odb::dbInst_create $block $balance_cell $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $buffer setPlacementStatus PLACED
  lappend tree_cells $buffer
}

# The tree builder gives the clk_ref flops a subtree of their own. Its
# chain goes ahead of that subtree's root: the input pin, on the deepest net
# above every flop, of the buffer that leads to them all.
proc tree_path {iterm} {
  set path {}
  while {1} {
    set net [$iterm getNet]
    set path [linsert $path 0 [list $net $iterm]]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return $path
    }
    set iterm [$driver findITerm A]
  }
}
set ref_iterms [lmap pin $ref_pins {sta::sta_to_db_pin $pin}]
set ref_paths [lmap iterm $ref_iterms {tree_path $iterm}]
set ref_root ""
for {set depth 0} {1} {incr depth} {
  set entries [lsort -unique [lmap path $ref_paths {lindex $path $depth}]]
  if {[llength $entries] != 1 || [lindex $entries 0] eq ""} {
    break
  }
  set ref_root [lindex $entries 0 1]
}
if {$ref_root eq ""} {
  error "cts: the clk_ref flops share no subtree"
}
set ref_root [list $ref_root]
set hclk_a1 [[$block findInst $hclk_mux] findITerm A1]
lassign [scan_estimates] scan_core scan_ahb scan_reference
set balance_before [list $scan_core $scan_ahb $scan_reference]
set balance_stages [dict create hclk 0 ref 0]
foreach pass {1 2 3} {
  lassign [scan_estimates] scan_core scan_ahb scan_reference
  foreach tree {hclk ref} lack [list [expr {$scan_core - $scan_ahb}] [expr {$scan_core - $scan_reference}]] {
    # An HB4xp67 stage takes about 60 ps at SS; later passes use the measured one
    set step 60.0
    if {[dict get $balance_stages $tree] > 0} {
      set step [expr {max(20.0, $balance_gain($tree) / [dict get $balance_stages $tree])}]
    }
    set stages [expr {max(0, int(floor(($pass == 1 ? 0.8 : 1.0) * $lack / $step + 0.5)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      if {$tree eq "hclk"} {
        add_balance_stage [list $hclk_a1]
      } else {
        add_balance_stage $ref_root
      }
    }
    dict incr balance_stages $tree $stages
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [scan_estimates] core_now ahb_now reference_now
  set balance_gain(hclk) [expr {$ahb_now - [lindex $balance_before 1]}]
  set balance_gain(ref) [expr {$reference_now - [lindex $balance_before 2]}]
}
set balance_after [scan_estimates]
read_sdc $sdc_file
estimate_parasitics -placement

# FORWARDED CLOCK BALANCE
# Each axiN_aclk port must arrive within 10 ps of the mean clock arrival of
# its slice's AXI port registers: the slice pin plus that mean, which the
# slice's views stage writes beside its SS view. The slice's own pin leads
# by about 50 ps; BUFx2 stages ahead of the port buffer make up the rest,
# and later passes use the measured gain a stage.
proc slice_latency {key} {
  global slice_views
  set channel [open $slice_views/asc_slice_SS_latency.txt]
  set text [read $channel]
  close $channel
  if {![regexp "$key\\s+(\[0-9.\]+)" $text -> value]} {
    error "cts: no $key in $slice_views/asc_slice_SS_latency.txt"
  }
  return $value
}
set axi_register_latency [slice_latency mean_axi_register_latency_ps]
set forwarded_stages [dict create]
set forwarded_lines {}
foreach port {0 1 2 3} {
  set bterm [$block findBTerm axi${port}_aclk]
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  # A BUFx2 port buffer took 54 ps into the port's 10 fF; the clock's own
  # top delay must stay near the data's, which the slice's budgets assume
  $port_buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
  set port_input [$port_buffer findITerm A]
  set slice_pin [get_pins u_slice${port}/clk]
  set forwarded_target [expr {[clock_arrival $slice_pin clk_core] + $axi_register_latency}]
  set output_pin [get_pins [$port_buffer getName]/Y]
  set start [clock_arrival $output_pin clk_core]
  set step 20.0
  set stages 0
  foreach pass {1 2 3} {
    set lack [expr {$forwarded_target - [clock_arrival $output_pin clk_core]}]
    set count [expr {max(0, int(floor($lack / $step + 0.5)))}]
    for {set stage 0} {$stage < $count} {incr stage} {
      incr trim_serial
      set upstream [$port_input getNet]
      $port_input disconnect
      set output [add_buffer clk_forward_$trim_serial $delay_buffer {*}[$port_buffer getLocation] $upstream]
      $port_input connect $output
    }
    incr stages $count
    detailed_placement
    estimate_parasitics -placement
    if {$stages > 0} {
      set step [expr {max(5.0, ([clock_arrival $output_pin clk_core] - $start) / $stages)}]
    }
  }
  dict set forwarded_stages $port $stages
  lappend forwarded_lines [format "axi%d_aclk                 %d stages, port %.1f ps against the AXI registers' %.1f ps (SS)" \
    $port $stages [clock_arrival $output_pin clk_core] $forwarded_target]
}
read_sdc $sdc_file
estimate_parasitics -placement

# CLOCK FIGURES BEFORE REPAIR
proc clock_figures {} {
  global quadrant_sinks target insertion corners
  set lines {}
  set clock_source [[ord::get_db_block] findInst u_pll]
  foreach corner $corners {
    set source [arrival [$clock_source findITerm CLKOUT] $corner]
    set arrivals [slice_arrivals $corner]
    lappend lines [format "%-5s CLKOUT to slice pins %s ps, spread %.1f ps" $corner \
      [join [lmap value $arrivals {format %.1f [expr {$value - $source}]}] ", "] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
  set source [arrival [$clock_source findITerm CLKOUT]]
  lappend lines [format "slice insertion           %.1f ps (SS view), target at the spine registers %.1f ps" \
    $insertion [expr {$target - $source}]]
  foreach quadrant [lsort [array names quadrant_sinks]] {
    set values [lmap iterm $quadrant_sinks($quadrant) {arrival $iterm}]
    lappend lines [format "spine %-10s %4d regs  min %.1f, mean %.1f, max %.1f ps (SS)" $quadrant [llength $values] \
      [expr {[tcl::mathfunc::min {*}$values] - $source}] [expr {[mean $values] - $source}] \
      [expr {[tcl::mathfunc::max {*}$values] - $source}]]
  }
  return $lines
}
set clock_lines [clock_figures]
report_clock_skew -setup > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_clock_latency >> $build/reports/cts_skew.rpt

# REPAIR
# Setup at SS, hold at FF; test_mode's net as at placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
optimize_mirroring
global_connect

# CHECKS
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach net {VDD VSS VDDA VSSA} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
estimate_parasitics -placement
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "check_setup: [lindex $error 0] [lrange $error 1 10]"
}

# REPORTS
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $build/reports/cts_hold_$corner.rpt
}
set lines {}
foreach corner $corners {
  lappend lines [format "%-5s setup WNS / TNS      %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  lappend lines [format "%-5s hold WNS / TNS       %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
lappend lines "before repair:" {*}$clock_lines {*}$forwarded_lines "after repair:" {*}[clock_figures]
lappend lines [format "scan balance              %d HB4 stages on the hclk mux's ref_clk input, %d ahead of the clk_ref flops" \
  [dict get $balance_stages hclk] [dict get $balance_stages ref]]
lappend lines [format "scan-mode estimate (SS)   core spine %.1f, hclk %.1f, clk_ref %.1f ps before; %.1f, %.1f, %.1f after" \
  {*}$balance_before {*}$balance_after]

write_db $build/6_cts.odb

set buffers 0
set holds 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clk* $name]} {
    incr buffers
  } elseif {[string match hold* $name]} {
    incr holds
  }
}
lappend lines \
  [format "trunk stages              %d of BUFx24, a BUFx24 at the head of each H arm, a BUFx12 at each pin" $trunk_stages] \
  [format "trim buffers              %d" $trim_buffers] \
  [format "clock buffers             %d" $buffers] \
  [format "hold buffers              %d" $holds]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report cts $lines

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/6_cts.png

if {[llength $failures]} {
  exit 1
}
