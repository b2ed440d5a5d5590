set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "axi_interface: CORNER must be SS or FF, not '$corner'"
}
set build build
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set axi_ports {axi0 axi1 axi2 axi3}
if {[info exists ::env(PORTS)]} {
  set axi_ports $::env(PORTS)
}
foreach axi $axi_ports {
  if {![regexp {^axi[0-3]$} $axi]} {
    error "axi_interface: no AXI port '$axi' (ports are axi0 to axi3)"
  }
}
set report_dir $build/axi_interface
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
set platform $::env(FLOW_HOME)/platforms/asap7

# FILES
set liberty_files {}
foreach vt {LVT SLVT} {
  lappend liberty_files \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend liberty_files $build/asc_slice/views/asc_slice_${corner}.lib views/cluster_pll/cluster_pll_${corner}.lib
set database $build/asc_top/final.odb
set netlist $build/asc_top/final.v
set spef $build/asc_top/final.spef
set sdc constraints/asc_top.sdc
set missing [lmap file [concat $liberty_files $database $netlist $spef $sdc] {
  if {[file exists $file]} continue
  set file
}]
if {[llength $missing]} {
  error "axi_interface: missing [join $missing {, }]"
}

# DESIGN
# One corner a session: with several loaded, a generated clock's latency
# mixes them.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach file $liberty_files {
  read_liberty $file
}
if {[info commands read_db] ne ""} {
  read_db $database
} else {
  read_verilog $netlist
  link_design asc_top
}
read_spef $spef

# PARASITICS
# A driver without parasitics is allowed only where its net has no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] "\n"]
set section ""
set sections 0
set loaded {}
foreach line $annotation {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "axi_interface: unannotated driver '$name' is not a pin"
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set count 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      $pins next
      incr count
    }
    $pins finish
    if {$count > 1 || $section ne "unannotated"} {
      lappend loaded $name
    }
  } elseif {![regexp {^  \S+$} $line] && $line ne ""} {
    error "axi_interface: report_parasitic_annotation line not understood: '$line'"
  }
}
if {$sections != 2} {
  error "axi_interface: report_parasitic_annotation not understood"
}
if {[llength $loaded]} {
  error "axi_interface: [llength $loaded] loaded drivers without parasitics ([lindex $loaded 0])"
}

# CONSTRAINTS
# The sign-off form of func mode, read as sign-off reads it: SPEF, SDC,
# then the SPEF again, since a load set after the first read is timed
# wrongly until the SPEF is read again.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $sdc
read_spef $spef
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# CHANNELS
set channels [dict create \
  AR {arvalid arready arid araddr arlen arsize arburst} \
  R  {rvalid rready rid rdata rresp rlast} \
  AW {awvalid awready awid awaddr awlen awsize awburst} \
  W  {wvalid wready wdata wstrb wlast} \
  B  {bvalid bready bid bresp}]

# WORST PATHS
# A path end lives only until the next search, so its figures are read at
# once.
proc worst_end {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  return [dict create \
    slack [get_property $end slack] \
    margin [sta::time_sta_ui [$end margin]] \
    launch [expr {$launch eq "NULL" ? "" : [get_full_name $launch]}] \
    capture [expr {$capture eq "NULL" ? "" : [get_full_name $capture]}] \
    start_arrival [get_property [lindex [get_property $end points] 0] arrival]]
}

# FIGURES
# Outputs count from the slack against the SDC's own output delay, inputs
# from the data's arrival at the pin less the forwarded clock's arrival at
# its own pin, as the timer pairs them. Each figure keeps sign-off's clock
# uncertainty and so lies on the safe side of the bare path by that much.
set rows {}
set unparsed {}
foreach axi $axi_ports {
  set aclk [get_ports -quiet ${axi}_aclk]
  if {$aclk eq ""} {
    error "axi_interface: the netlist has no port ${axi}_aclk"
  }
  set aclk_clock [get_clocks -quiet ${axi}_aclk]
  if {$aclk_clock eq ""} {
    error "axi_interface: the SDC makes no clock ${axi}_aclk"
  }
  set period [get_property $aclk_clock period]
  set aclk_pin [sta::get_port_pin $aclk]
  set port_bits {}
  set pattern [format {^%s_([a-z]+)(\[\d+\])?$} $axi]
  foreach port [get_ports ${axi}_*] {
    if {![regexp $pattern [get_full_name $port] -> signal]} {
      error "axi_interface: port name [get_full_name $port] not understood"
    }
    dict lappend port_bits $signal $port
  }
  set known [concat aclk {*}[dict values $channels]]
  foreach signal [dict keys $port_bits] {
    if {$signal ni $known} {
      error "axi_interface: port ${axi}_$signal is in no channel"
    }
  }
  set aclk_late [get_property $aclk_pin arrival_max_rise]
  set aclk_early [get_property $aclk_pin arrival_min_rise]
  dict for {channel signals} $channels {
    set out_early ""
    set out_late ""
    set in_setup ""
    set in_hold ""
    set counts [dict create output 0 input 0 constant 0 unread 0]
    foreach signal $signals {
      if {![dict exists $port_bits $signal]} {
        error "axi_interface: no port ${axi}_$signal"
      }
      foreach port [dict get $port_bits $signal] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        if {[get_property $port direction] eq "output"} {
          if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict incr counts constant
            continue
          }
          set setup [worst_end max -from [get_clocks clk_core] -to $port]
          set hold [worst_end min -from [get_clocks clk_core] -to $port]
          if {$setup eq "" || $hold eq ""} {
            lappend unparsed "$name: no path from clk_core"
            continue
          }
          foreach end [list $setup $hold] {
            if {[dict get $end capture] ne "${axi}_aclk"} {
              lappend unparsed "$name: captured by '[dict get $end capture]'"
            }
          }
          # The hold margin is the output's -min delay with its sign turned
          set latest [expr {$period - [dict get $setup margin] - [dict get $setup slack]}]
          set earliest [expr {[dict get $hold slack] + [dict get $hold margin]}]
          dict incr counts output
          if {$out_late eq "" || $latest > [lindex $out_late 0]} {
            set out_late [list $latest $name]
          }
          if {$out_early eq "" || $earliest < [lindex $out_early 0]} {
            set out_early [list $earliest $name]
          }
        } else {
          set setup [worst_end max -from $port -to [get_clocks clk_core]]
          set hold [worst_end min -from $port -to [get_clocks clk_core]]
          if {$setup eq "" && $hold eq ""} {
            # An input that the slice's model gives no arc reaches no check
            if {[llength [find_timing_paths -path_delay min_max -from $port]]} {
              lappend unparsed "$name: timed, but not against clk_core"
            } else {
              dict incr counts unread
            }
            continue
          }
          if {$setup eq "" || $hold eq ""} {
            lappend unparsed "$name: no setup or no hold path to clk_core"
            continue
          }
          foreach end [list $setup $hold] {
            if {[dict get $end launch] ne "${axi}_aclk"} {
              lappend unparsed "$name: launched by '[dict get $end launch]'"
            }
          }
          set setup_delay [expr {[dict get $setup start_arrival] - $aclk_late}]
          set hold_delay [expr {[dict get $hold start_arrival] - $aclk_early}]
          set needed_setup [expr {$period - $setup_delay - [dict get $setup slack]}]
          set needed_hold [expr {$hold_delay - [dict get $hold slack]}]
          dict incr counts input
          if {$in_setup eq "" || $needed_setup > [lindex $in_setup 0]} {
            set in_setup [list $needed_setup $name]
          }
          if {$in_hold eq "" || $needed_hold > [lindex $in_hold 0]} {
            set in_hold [list $needed_hold $name]
          }
        }
      }
    }
    lappend rows [list $axi $channel $counts $out_early $out_late $in_setup $in_hold]
  }
}
if {[llength $unparsed]} {
  error "axi_interface: [llength $unparsed] signals not timed as expected: [join [lrange $unparsed 0 4] {; }]"
}

# REPORT
file mkdir $report_dir
set report [open $report_dir/axi_interface_$corner.rpt w]
proc figure {item} {
  if {$item eq ""} {
    return [format "%8s %-24s" - -]
  }
  return [format "%8.1f %-24s" [lindex $item 0] [lindex $item 1]]
}
set heading [format "%-5s %-3s %4s %4s %4s %4s  %-33s %-33s %-33s %-33s" port ch out in tied none \
  "output earliest (ps)" "output latest (ps)" "input setup (ps)" "input hold (ps)"]
puts $report "corner $corner, $build/asc_top, times from axiN_aclk at its own pin"
puts $report $heading
puts $heading
foreach row $rows {
  lassign $row axi channel counts out_early out_late in_setup in_hold
  set line [format "%-5s %-3s %4d %4d %4d %4d  %s %s %s %s" $axi $channel [dict get $counts output] \
    [dict get $counts input] [dict get $counts constant] [dict get $counts unread] [figure $out_early] \
    [figure $out_late] [figure $in_setup] [figure $in_hold]]
  puts $report $line
  puts $line
}
close $report
