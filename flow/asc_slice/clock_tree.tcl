# Clock tree helpers.

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# CLOCK-GATE CLONING
# Ahead of the tree. Synthesis gives one gate to each
# enable, so a few gates drive 250 to 290 flops while most drive 16 to 64.
# Their subtrees are a level deeper, and the tree builder's balancing then
# leaves them up to 100 ps apart from the rest. Each gate with more than
# max_sinks loads is cloned, its loads split by recursive bisection along
# the longer side of their box, and each copy placed at its group's centre.
# Every copy takes the original's CLK, ENA and SE nets.

proc sink_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {iterm x y} into groups of at most max_sinks, whose box
# has a half-perimeter of at most max_span (database units)
proc bisect_sinks {sinks max_sinks {max_span 1e12}} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  # Halves of sizes that both divide into full groups where possible
  set groups [expr {int(ceil([llength $sinks] / double($max_sinks)))}]
  set first [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
  if {[llength $sinks] <= $max_sinks} {
    set first [expr {[llength $sinks] / 2}]
  }
  return [concat \
    [bisect_sinks [lrange $sorted 0 [expr {$first - 1}]] $max_sinks $max_span] \
    [bisect_sinks [lrange $sorted $first end] $max_sinks $max_span]]
}

proc clone_clock_gates {block max_sinks {max_span_um 1e6}} {
  set max_span [expr {$max_span_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set clones 0
  set split 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICGx*_ASAP7_75t_* [$master getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [concat [list $iterm] [sink_center $iterm]]
      }
    }
    set groups [bisect_sinks $sinks $max_sinks $max_span]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set number 0
    foreach group $groups {
      set xs [lmap s $group {lindex $s 1}]
      set ys [lmap s $group {lindex $s 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {$number == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_clone$number"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr number
    }
  }
  return [list $split $clones]
}

# LATENCY TRIM
# The tree is built without the builder's own balancing of gated against
# free branches, which left sinks 140 ps apart. The tree is then walked from
# the clock port. Each register's lack is the target latency less its own
# late arrival, which is the slow corner's where both are loaded. A tree node (buffer, inverter or
# clock gate) whose whole subtree lacks at least one step gets a chain of
# delay buffers at its clock input, as many steps as the least lack allows,
# and its children are judged on what is left. A register that shares its
# net with later ones gets a chain at its own clock pin. The target is a quantile of
# the registers' latencies, so that a few late ones don't set it.

proc register_latencies {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
      continue
    }
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] $late
  }
  return $found
}

proc latency_quantile {latencies fraction} {
  set sorted [lsort -real [dict values $latencies]]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Least lack over every register below a net, and the tree nodes on it
proc subtree_lack {net latencies target} {
  global tree_lack tree_children
  set least 1e9
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $latencies $name]} {
      set tree_lack($name) [expr {$target - [dict get $latencies $name]}]
      lappend children $iterm
      set least [expr {min($least, $tree_lack($name))}]
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      set output [clock_output $inst]
      if {$output ne "NULL"} {
        set lack [subtree_lack $output $latencies $target]
        set tree_lack($name) $lack
        lappend children $iterm
        set least [expr {min($least, $lack)}]
      }
    }
  }
  set tree_children([$net getName]) $children
  return $least
}

proc insert_delay {iterm cell count} {
  global trim_serial
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set location [[$iterm getInst] getLocation]
  for {set i 0} {$i < $count} {incr i} {
    incr trim_serial
    set upstream [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clktrim_$trim_serial]
    set net [odb::dbNet_create $block clktrim_net_$trim_serial]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

proc trim_subtree {net inserted step cell} {
  global tree_lack tree_children
  set added 0
  foreach iterm $tree_children([$net getName]) {
    set inst [$iterm getInst]
    set lack [expr {$tree_lack([$inst getName]) - $inserted}]
    set count [expr {int(floor($lack / $step + 0.25))}]
    if {$count > 0} {
      insert_delay $iterm $cell $count
      incr added $count
    }
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      incr added [trim_subtree [clock_output $inst] [expr {$inserted + max(0, $count) * $step}] $step $cell]
    }
  }
  return $added
}

# One pass from the clk port; returns the number of buffers added
proc trim_latency {target step cell} {
  global tree_lack tree_children trim_serial
  if {![info exists trim_serial]} {
    set trim_serial 0
  }
  array unset tree_lack
  array unset tree_children
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set latencies [register_latencies]
  subtree_lack $root $latencies $target
  return [trim_subtree $root 0.0 $step $cell]
}

# SCAN RESTITCH BY CLOCK LEAF
# Chains stitched by location before the tree cross from one clock leaf to
# another at almost every link, and each such link is a short path between
# registers whose clocks part early: at FF nearly every scan input missed
# hold. The two chains keep their members (split at the median row) and are
# stitched again leaf by leaf: the leaves in a serpentine of eight bands from
# the east edge, and the registers of a leaf one after another, so that most
# links share the whole clock path.

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc restitch_chains {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set members(0) [lrange $flops 0 [expr {$half - 1}]]
  set members(1) [lrange $flops $half end]

  set bands 8
  set links 0
  set shared 0
  foreach chain {0 1} {
    # Leaves and their centres
    array unset leaf_flops
    foreach flop $members($chain) {
      lappend leaf_flops([clock_leaf [lindex $flop 0]]) $flop
    }
    set low [lindex $members($chain) 0 2]
    set high [lindex $members($chain) end 2]
    set band_height [expr {max(1, ($high - $low + 1) / double($bands))}]
    set keyed {}
    foreach leaf [array names leaf_flops] {
      set xs [lmap f $leaf_flops($leaf) {lindex $f 1}]
      set ys [lmap f $leaf_flops($leaf) {lindex $f 2}]
      set x [expr {[tcl::mathfunc::sum {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathfunc::sum {*}$ys] / [llength $ys]}]
      set from_middle [expr {$chain == 0 ? $high - $y : $y - $low}]
      set band [expr {min($bands - 1, int($from_middle / $band_height))}]
      set sign [expr {$band % 2 == 0 ? -1 : 1}]
      lappend keyed [list $leaf $band [expr {$sign * $x}] $sign]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lassign $entry leaf band along sign
      set direction [expr {$sign < 0 ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer -index 1 $direction $leaf_flops($leaf)] {
        lappend ordered [lindex $flop 0]
      }
    }

    # Head: the scan input after its port buffer; tail: the load of the old
    # last register that drives the scan output (its port buffer)
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set head [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tail [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tail [[$iterm getInst] findITerm A]
      }
    }

    set net $head
    set previous ""
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set leaf [clock_leaf $inst]
      if {$previous ne ""} {
        incr links
        if {$leaf eq $previous} {
          incr shared
        }
      }
      set previous $leaf
      set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
  }
  return [list $links $shared]
}

# LEAF BUFFERS BESIDE THEIR REGISTERS
# The builder places a leaf buffer at its branch point of the tree, and the
# legalizer then moves it out of crowded rows. In the first routed slice a
# leaf buffer of a clock gate's subtree stood 40 um east of its 13 registers
# in the AXI port band, and their clock pins saw 131 ps of slew at TT (at
# most 60). A leaf buffer (one that drives no other tree buffer) whose
# registers' centre lies more than limit um away is moved onto that centre;
# the net from its parent, a stronger buffer with few loads, takes the
# length instead. Returns the number of buffers moved.
proc relocate_leaf_buffers {block limit} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [clock_output $inst]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match clkbuf* [$sink getName]]} {
        set leaf 0
        break
      }
      set box [$sink getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$leaf || [llength $xs] == 0} {
      continue
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($cx - $bx) + abs($cy - $by) <= $limit * $dbu} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# CLOCK GATE SIZES
# Synthesis maps every gate to ICGx1. At SS an ICGx1 took 151 ps to drive
# an SRAM's clock pin (25 fF), and the banks and ring buffers were the
# slice's latest sinks by 40 ps. Gates in front of a macro become ICGx5
# (about 45 ps there), the others ICGx4, which drive their registers
# directly (the tree builds no subtree below a gate).
proc size_clock_gates {block} {
  set db [ord::get_db]
  set macro_gate [$db findMaster ICGx5_ASAP7_75t_L]
  set register_gate [$db findMaster ICGx4_ASAP7_75t_L]
  set sized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} {
      continue
    }
    set master $register_gate
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set master $macro_gate
      }
    }
    $inst swapMaster $master
    incr sized
  }
  return $sized
}

# FORWARDED CLOCK TAP
# axi_aclk must lead the mean clock arrival of the AXI port registers by
# the top's clock buffer and wire, so that the top's port axiN_aclk meets
# that mean. The gate is kept off the tree while it is built; its clock
# input is then joined to the latest tree net that leaves room for the gate,
# the port buffer and the wire, nearest first, and delay buffers make up the
# rest. Arrivals are the late ones at SS.

proc late_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Registers within a few cells of a port, walked in the database
proc port_registers {net input depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$input != [$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach next [$inst getITerms] {
        if {[$next isSpecial] || [$next getNet] eq "NULL" || [$next isInputSignal] == $input} {
          continue
        }
        lappend found {*}[port_registers [$next getNet] $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc axi_register_clock_pins {} {
  set block [ord::get_db_block]
  set insts {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match axi_* $name] || $name eq "axi_aclk" || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend insts {*}[port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 3]
  }
  set names {}
  foreach inst $insts {
    dict set names [$inst getName] 1
  }
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[dict exists $names [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] < 100} {
    error "cts: only [llength $pins] AXI port registers found"
  }
  return $pins
}

# At the port buffer's output: the port itself carries no arrival
proc forwarded_arrival {} {
  set net [[ord::get_db_block] findNet axi_aclk]
  if {$net eq "NULL"} {
    set net [[[ord::get_db_block] findBTerm axi_aclk] getNet]
  }
  set driver [[$net getFirstOutput] getInst]
  return [late_arrival [get_pins [$driver getName]/Y]]
}

proc tap_forwarded_clock {block gate_input target path_estimate} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[$gate_input getInst] getLocation] gx gy
  set best ""
  set best_score -1e9
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clktrim)} [$inst getName]]} {
      continue
    }
    set net [clock_output $inst]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [late_arrival [get_pins [$inst getName]/Y]]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
    # About 0.4 ps an um of clock wire at SS
    set expected [expr {$arrival + $path_estimate + 0.4 * $distance}]
    if {$expected > $target} {
      continue
    }
    set score [expr {$expected - 0.2 * $distance}]
    if {$score > $best_score} {
      set best_score $score
      set best $net
    }
  }
  if {$best eq ""} {
    error "cts: no tree net leaves room for the forwarded clock (target $target ps)"
  }
  $gate_input connect $best
  return [$best getName]
}

# CLOCK CELLS AWAY FROM ROW ENDS
# A row's M1 and M2 rails end at a macro's halo and are fed from one side
# only. In the second routed slice the worst static drop (0.427% on VDD,
# at most 0.4%) sat on a leaf clock buffer 0.4 um from such a row end, and
# the next worst on delay buffers beside an east bank. Tree buffers and
# clock gates closer than limit um to a row end are moved inward to that
# distance; the legalizer then finds them a site.
proc clear_row_ends {block limit} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($limit * $dbu)}]
  set ends {}
  foreach inst [$block getInsts] {
    if {[string match PHY_EDGE_ROW_* [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend ends [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|clktrim)} $name] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $ends [$box yMin]]} {
      continue
    }
    set shift 0
    foreach end [dict get $ends [$box yMin]] {
      lassign $end x0 x1
      if {$x0 >= [$box xMax]} {
        set gap [expr {$x0 - [$box xMax]}]
        if {$gap < $reach} {
          set shift [expr {$gap - $reach}]
        }
      } elseif {$x1 <= [$box xMin]} {
        set gap [expr {[$box xMin] - $x1}]
        if {$gap < $reach} {
          set shift [expr {$reach - $gap}]
        }
      }
    }
    if {$shift != 0} {
      $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  return $moved
}
