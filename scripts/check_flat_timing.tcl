set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set files [dict create \
  slice_netlist build/asc_slice/final.v \
  slice_spef build/asc_slice/final.spef \
  top_netlist build/asc_top/final.v \
  top_spef build/asc_top/final.spef \
  boundary_spef build/checks/flat_timing/boundary.spef \
  sdc constraints/asc_top.sdc \
  pll_views views/cluster_pll]
foreach {key variable} {slice_netlist FLAT_SLICE_NETLIST slice_spef FLAT_SLICE_SPEF top_netlist FLAT_TOP_NETLIST
                        top_spef FLAT_TOP_SPEF boundary_spef FLAT_BOUNDARY_SPEF sdc FLAT_SDC pll_views FLAT_PLL_VIEWS} {
  if {[info exists ::env($variable)]} {
    dict set files $key $::env($variable)
  }
}
set insertion_limit 595.0
set skew_limit 100.0
set balance_limit 10.0
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set failed 0

proc report {name ok detail} {
  global failed mode corner
  if {!$ok} {
    set failed 1
  }
  puts [format "%-5s %-4s %-2s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $name $detail]
}

# A figure that is shown and not judged
proc inform {name detail} {
  global mode corner
  puts [format "%-5s %-4s %-2s %-10s %s" INFO $mode $corner $name $detail]
}

# Full names of objects
proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

# Late rising arrival of any of the clocks at a pin, in ps; empty if none
# of them reaches it. The path tag is read as the SDC's mean-arrival helper
# reads it.
proc clock_arrival {pin clocks} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock] && $clock in $clocks} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# The slice copy's AXI port registers: those whose D takes an axi_* input
# or whose Q reaches an axi_* output, through the port's combinational cone
# (buffers, hold cells, the reset gates of VALID and READY). Returns
# {instance latency} of those among the given registers.
proc axi_port_registers {slice latencies data_pins} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -quiet $slice/axi_*] {
    if {[get_full_name $pin] eq "$slice/axi_aclk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set pins {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      if {[dict exists $data_pins [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only]
  }
  set found {}
  foreach pin $pins {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[string match $slice/* $instance] && [dict exists $latencies $instance]} {
      dict set found $instance [dict get $latencies $instance]
    }
  }
  return $found
}

if {$mode ni {func scan} || $corner ni {SS FF}} {
  report session 0 "unknown mode $mode or corner $corner"
  exit 1
}
set missing {}
dict for {key path} $files {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  report session 0 "can't run: [join $missing {, }] missing"
  exit 1
}

# LIBRARIES
# One corner a session. The SRAMs have typical views only, which stand in
# at both corners.
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty [dict get $files pll_views]/cluster_pll_$corner.lib

# NETLISTS AND PARASITICS
# The slice enters as its netlist, so the four copies are timed flat with
# the top, each with the slice's own parasitics under its instance
read_verilog [dict get $files slice_netlist]
read_verilog [dict get $files top_netlist]
link_design asc_top
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    report session 0 "no instance $slice in [dict get $files top_netlist]"
    exit 1
  }
  read_spef -path $slice [dict get $files slice_spef]
}
read_spef [dict get $files top_spef]
# The nets that cross a slice's edge are in both files, each with its own
# half, and the later read replaces the earlier: the drive-stage top's flat
# timing had no wire on them (404 unannotated and 6,082 partly annotated
# drivers). scripts/stitch_spef.py joins the two halves of each, and this
# read replaces them.
read_spef [dict get $files boundary_spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  report parasitics 0 "no count of partly annotated drivers in report_parasitic_annotation"
  exit 1
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
# A partly annotated driver whose missing load lies across a slice's edge
# is a boundary net that was not joined
proc level_of {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
    return $slice
  }
  return top
}
set crossing {}
set in_partial 0
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set in_partial 1
    continue
  } elseif {[string match "Found *" $line]} {
    set in_partial 0
    continue
  }
  if {!$in_partial} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> load]} {
    if {[level_of $load] ne [level_of $driver]} {
      lappend crossing "$driver to $load"
    }
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
  } elseif {[string trim $line] ne ""} {
    report parasitics 0 "unparsed line of report_parasitic_annotation: $line"
    exit 1
  }
}
if {[llength $crossing]} {
  report parasitics 0 "[llength $crossing] loads across a slice's edge without parasitics, first [lindex $crossing 0]"
  exit 1
}
inform parasitics "no load across a slice's edge without parasitics; $partial drivers partly annotated and [expr {[info exists unannotated] ? $unannotated : {no count of}}] without parasitics elsewhere"

# CONSTRAINTS
# The tree is built, so the SDC counts its port budgets from the mean
# arrival of the propagated clock
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# The top SDC then leaves out its scan-mode false paths, which this check
# proves instead (SCAN-MODE FALSE PATHS below)
set ::flat_timing 1
read_sdc [dict get $files sdc]
set_propagated_clock [all_clocks]
# The SRAM views are typical only, so their delays take 10% either way, as
# in the slice's own constraints
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# SETUP AND HOLD
# Setup is judged at SS, hold at both corners
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set endpoints [llength [all_registers -data_pins]]
if {$endpoints == 0 || abs($setup_wns) > 1e20} {
  report timing 0 "no timed path ($endpoints register data pins)"
  exit 1
}
report setup [expr {$corner ne "SS" || $setup_wns >= 0.0}] \
  [format "WNS %.1f ps, TNS %.1f ps%s" $setup_wns $setup_tns [expr {$corner eq "SS" ? "" : " (not judged at FF)"}]]
report hold [expr {$hold_wns >= 0.0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# CLOCK INSERTION
# From u_pll/CLKOUT to the clock pin of every flop on clk_core, both levels,
# and to the four forwarded clock ports axiN_aclk. The 60 ps source latency
# on CLKOUT is not part of the budget and is taken off. SRAM clock pins are
# not registers of the budget.
if {$mode eq "func"} {
  set root [get_pins u_pll/CLKOUT]
  set origin [get_property $root arrival_max_rise]
  set groups [dict create top {}]
  foreach slice $slices {
    dict set groups $slice {}
  }
  set latencies {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set name [get_full_name $pin]
    set group [lindex [split $name /] 0]
    if {![dict exists $groups $group]} {
      set group top
    }
    dict lappend groups $group [list [expr {$arrival - $origin}] $name]
    dict set latencies [get_full_name $cell] [expr {$arrival - $origin}]
  }
  set all {}
  foreach group [dict keys $groups] {
    set group_latencies [lsort -real -index 0 [dict get $groups $group]]
    if {![llength $group_latencies]} {
      report $group 0 "no flop on clk_core reached"
      continue
    }
    lappend all {*}$group_latencies
    set early [lindex $group_latencies 0 0]
    set late [lindex $group_latencies end 0]
    report $group [expr {$late <= $insertion_limit}] \
      [format "%d flops, insertion %.1f to %.1f ps, latest %s" [llength $group_latencies] $early $late \
        [lindex $group_latencies end 1]]
  }

  # FORWARDED CLOCKS
  # Each port axiN_aclk must arrive within 10 ps of the mean arrival of its
  # slice copy's AXI port registers, from which L2's budgets count. The port
  # carries clk_core, or the SDC's generated clock of the same name, whose
  # latency is clk_core's to the port. Port and mean are late arrivals, as
  # in the insertion. The slice's axi_aclk pin is not a leaf pin, so its lead
  # is taken at the slice's port buffer that drives it.
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set missing_ports {}
  foreach slice $slices {
    set port_name axi[string index $slice end]_aclk
    set registers [axi_port_registers $slice $latencies $data_pins]
    set count [dict size $registers]
    set mean ""
    set registers_found "no AXI port register of $slice on clk_core"
    if {$count} {
      set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / double($count)}]
      set registers_found [format "mean of %s's %d AXI port registers %.1f ps" $slice $count $mean]
    }
    # Port against its registers
    set port [get_ports -quiet $port_name]
    set arrival ""
    if {$port ne ""} {
      set arrival [clock_arrival [sta::get_port_pin $port] [list clk_core $port_name]]
    }
    if {$port eq ""} {
      lappend missing_ports $port_name
      report $port_name 0 "no port $port_name in [dict get $files top_netlist]; $registers_found"
    } elseif {$arrival eq ""} {
      lappend missing_ports $port_name
      report $port_name 0 "clk_core does not reach the port; $registers_found"
    } else {
      lappend all [list [expr {$arrival - $origin}] $port_name]
      if {!$count} {
        report $port_name 0 [format "arrival %.1f ps, %s" [expr {$arrival - $origin}] $registers_found]
      } else {
        set difference [expr {$arrival - $origin - $mean}]
        report $port_name [expr {abs($difference) <= $balance_limit}] \
          [format "arrival %.1f ps, %s, difference %+.1f ps of at most %.0f" [expr {$arrival - $origin}] \
            $registers_found $difference $balance_limit]
      }
    }

    # Slice pin lead
    set pin_name $slice/axi_aclk
    set pin [get_pins -quiet $pin_name]
    set net NULL
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    }
    set drivers {}
    if {$net ni {"" NULL}} {
      set drivers [sta::net_driver_pins $net]
    }
    set driver_arrival ""
    if {[llength $drivers] == 1} {
      set driver_arrival [clock_arrival [lindex $drivers 0] clk_core]
    }
    if {$pin eq ""} {
      report $pin_name 0 "no pin axi_aclk on $slice in [dict get $files slice_netlist]"
    } elseif {$net in {"" NULL}} {
      report $pin_name 0 "the pin is not connected in [dict get $files top_netlist]"
    } elseif {$driver_arrival eq ""} {
      report $pin_name 0 "clk_core does not reach the pin's driver ([join [names $drivers] {, }])"
    } elseif {!$count} {
      report $pin_name 0 $registers_found
    } else {
      inform $pin_name [format "leads the mean of its AXI port registers by %.1f ps (%s %.1f ps, mean %.1f ps)" \
        [expr {$mean - ($driver_arrival - $origin)}] [get_full_name [lindex $drivers 0]] \
        [expr {$driver_arrival - $origin}] $mean]
    }
  }

  # Both levels and the ports
  if {[llength $all]} {
    set all [lsort -real -index 0 $all]
    set early [lindex $all 0 0]
    set late [lindex $all end 0]
    set complete [expr {![llength $missing_ports]}]
    set note [expr {$complete ? "" : ", without [join $missing_ports {, }]"}]
    report insertion [expr {$complete && $late <= $insertion_limit}] \
      [format "%.1f ps of at most %.0f, %s%s" $late $insertion_limit [lindex $all end 1] $note]
    report skew [expr {$complete && $late - $early <= $skew_limit}] \
      [format "%.1f ps of at most %.0f, %s (%.1f) to %s (%.1f)%s" [expr {$late - $early}] $skew_limit \
        [lindex $all 0 1] $early [lindex $all end 1] $late $note]
  }
}

# AXI PORTS
# The paths to and from each placement's axiN_* ports, timed against the
# SDC's generated clock axiN_aclk on the forwarded clock port: setup judged
# at SS, hold at FF. A path timed against any other clock fails.
if {$mode eq "func"} {
  set core_period [get_property [get_clocks clk_core] period]
  set delay [expr {$corner eq "SS" ? "max" : "min"}]
  set check [expr {$corner eq "SS" ? "setup" : "hold"}]
  foreach slice $slices {
    set index [string index $slice end]
    # Generated clock
    set clock_name axi${index}_aclk
    set problems {}
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
      lappend problems "no generated clock $clock_name in [dict get $files sdc]"
    } elseif {![get_property $clock is_generated] || [names [get_property $clock sources]] ne $clock_name} {
      lappend problems "$clock_name is not a generated clock on the port $clock_name"
    } elseif {[get_property $clock period] != $core_period} {
      lappend problems [format "%s has a period of %.1f ps, not clk_core's %.1f" $clock_name \
        [get_property $clock period] $core_period]
    }

    # Port paths
    set inputs [get_ports -quiet -filter "direction == input" axi${index}_*]
    set outputs [get_ports -quiet -filter "direction == output && name != $clock_name" axi${index}_*]
    set paths {}
    set others {}
    foreach {side ports port_clock} [list from $inputs startpoint_clock to $outputs endpoint_clock] {
      if {![llength $ports]} {
        continue
      }
      report_checks -$side $ports -path_delay $delay -format full_clock_expanded -digits 1
      foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count $endpoints \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend paths [list [get_property $path slack] $start $end]
        set clock [get_property $path $port_clock]
        set timed_against [expr {$clock eq "" ? "no clock" : [get_name $clock]}]
        if {$timed_against ne $clock_name} {
          dict lappend others $timed_against [expr {$side eq "from" ? $start : $end}]
        }
      }
    }
    dict for {other ports} $others {
      lappend problems [format "%d paths timed against %s, first at %s" [llength $ports] $other [lindex $ports 0]]
    }
    if {![llength $paths]} {
      report axi$index 0 [join [list {*}$problems "no timed path to or from the axi${index}_* ports"] "; "]
      continue
    }
    lassign [lindex [lsort -real -index 0 $paths] 0] slack start end
    report axi$index [expr {![llength $problems] && $slack >= 0.0}] \
      [join [list {*}$problems [format "%s WNS %.1f ps over %d paths, %s to %s" $check $slack [llength $paths] \
        $start $end]] "; "]
  }
}

# SCAN-MODE FALSE PATHS
# The top SDC's shift mode gives the inputs in scan_unread_inputs a false
# path, since the slice's timing view still times them there. Read with
# ::flat_timing set, the SDC names them without the false path, and none of
# them may have a timed path to any endpoint in flat timing, at either edge
# or check. The proof rests on the mode's case analysis. A slack of a pin
# without a load or under a constant reads finite, so such an input fails.
if {$mode eq "scan"} {
  if {![info exists scan_unread_inputs] || ![llength $scan_unread_inputs]} {
    report unread 0 "the SDC sets no scan_unread_inputs in scan mode"
  } else {
    set timed {}
    foreach port $scan_unread_inputs {
      set pin [sta::get_port_pin $port]
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          lappend timed [format "%s (%s %.1f ps)" [get_full_name $port] $property $slack]
          break
        }
      }
    }
    report unread [expr {![llength $timed]}] [expr {[llength $timed] \
      ? [format "%d of %d inputs with a scan-mode false path have a timed path in flat timing, first %s" \
          [llength $timed] [llength $scan_unread_inputs] [lindex $timed 0]] \
      : [format "none of the %d inputs with a scan-mode false path has a timed path without it" \
          [llength $scan_unread_inputs]]}]
  }
}

# The wrapper takes a session without this line as one that stopped early
puts "flat timing session done"
exit $failed
