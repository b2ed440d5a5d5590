set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# The tree is built: the SDC counts port budgets from its mean arrival
set ::clock_tree_built 1
read_stage 9_pad

set block [ord::get_db_block]
set failures {}

# FILL
# Filler and decap cells close every row; the kit's decaps take the gaps that
# are wide enough first. Each Vt has its own set, since the placer fills a
# gap beside an SLVT cell with one of its implant.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach net {VDD VSS VDDA VSSA} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
write_sdc $build/final.sdc

# EXTRACTION
# One RC set on this kit; each corner reads it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# TIMING
set lines {}
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $build/reports/final_hold_$corner.rpt
  lappend lines [format "%-5s setup WNS / TNS      %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  lappend lines [format "%-5s hold WNS / TNS       %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_clock_skew -setup > $build/reports/final_clock.rpt
report_clock_latency >> $build/reports/final_clock.rpt

# CLOCK AT THE SLICE PINS
# Late rising arrival of clk_core at each slice clock pin, less that at
# u_pll/CLKOUT, from the extracted tree
proc clock_arrival {pin corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop} [$path tag] -> path_corner] && $path_corner eq $corner} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}
sta::worst_slack_cmd max
foreach corner $corners {
  set source [clock_arrival [get_pins u_pll/CLKOUT] $corner]
  set insertions {}
  foreach pin [get_pins {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk}] {
    lappend insertions [expr {[clock_arrival $pin $corner] - $source}]
  }
  lappend lines [format "%-5s CLKOUT to slice pins %s ps, spread %.1f ps" $corner \
    [join [lmap value $insertions {format %.1f $value}] ", "] \
    [expr {[tcl::mathfunc::max {*}$insertions] - [tcl::mathfunc::min {*}$insertions]}]]
}

# STATIC DROP
# M8 and M9 carry no resistance in the platform; they take the values of the
# extraction rules. The slices are timing models without power, so each is
# given the slice's own estimate of 30 mW, and the PLL its 3 mW on VDDA.
# Supplies at the typical 0.7 V, fed at the bump pins.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set slice_power 0.030
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "asc_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
  }
}
set_pdnsim_inst_power -inst u_pll -power 0.003
foreach net {VDD VSS VDDA VSSA} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net in {VDD VDDA} ? 0.7 : 0.0}]
  analyze_power_grid -net $net -corner slow -voltage_file $build/reports/final_ir_$net.csv
  set channel [open $build/reports/final_ir_$net.csv]
  set worst 0.0
  foreach line [lrange [split [read $channel] "\n"] 1 end] {
    set fields [split $line ","]
    if {[llength $fields] < 5} {
      continue
    }
    set volts [lindex $fields end]
    set drop [expr {$net in {VDD VDDA} ? 0.7 - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  lappend lines [format "%-5s static drop          %.2f mV, %.2f %% of 0.7 V (estimate)" $net \
    [expr {1000 * $worst}] [expr {100 * $worst / 0.7}]]
}

foreach failure $failures {
  lappend lines "FAIL $failure"
}
write_report final $lines

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png

if {[llength $failures]} {
  exit 1
}
