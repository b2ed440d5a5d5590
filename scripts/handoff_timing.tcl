# Read-back of one level's hand-off netlist, SPEF and the SDC of one mode,
# at SS, on the kit's views and the hand-off's own macro views. LEVEL is
# asc_slice or asc_top, MODE func or scan. Prints PASS or FAIL lines and
# fails on a missing file, a netlist that does not link, a loaded driver
# without parasitics, a constraint that matches nothing, a missing clock or
# a slack that is not computed.
set level $::env(LEVEL)
set mode $::env(MODE)
set handoff build/handoff
if {[info exists ::env(HANDOFF)]} {
  set handoff $::env(HANDOFF)
}
set views $handoff/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set failed 0
set lines {}

proc report {name ok detail} {
  global failed lines
  if {!$ok} {
    set failed 1
  }
  set line [format "%-5s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  lappend lines $line
  puts $line
}

# Clocks that each mode must define. In func mode each forwarded clock
# port of the netlist must also carry its own clock.
set required_clocks [dict create \
  asc_slice,func {clk_core} \
  asc_slice,scan {clk_scan} \
  asc_top,func {clk_ref hclk clk_core} \
  asc_top,scan {clk_scan}]

# FILES
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
# The SEQ files are the hand-off's copies without the clock gates' arc
# conditions (scripts/icg_liberty.py): with the kit's, scan mode left 19,544
# of the slice's 23,839 endpoints untimed
set liberty_files {}
foreach vt {LVT SLVT} {
  lappend liberty_files \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $handoff/libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# The slice's SRAMs have only the kit's typical views; the top's macros are
# the hand-off's own
if {$level eq "asc_slice"} {
  lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef
  lappend liberty_files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
} else {
  lappend lef_files $handoff/asc_slice/asc_slice.lef $handoff/cluster_pll/cluster_pll.lef
  lappend liberty_files $handoff/asc_slice/asc_slice_SS.lib $handoff/cluster_pll/cluster_pll_SS.lib
}
set netlist $views/$level.v
set spef $views/$level.spef
set sdc $views/${level}_$mode.sdc
set missing [lmap file [concat $lef_files $liberty_files $netlist $spef $sdc] {
  if {[file exists $file]} continue
  set file
}]
if {[llength $missing]} {
  report files 0 "missing: [join $missing {, }]"
  exit 1
}

# NETLIST
suppress_message STA 1212
foreach file $lef_files {
  read_lef $file
}
foreach file $liberty_files {
  read_liberty $file
}
read_verilog $netlist
link_design $level
report netlist 1 [format "%s linked: %d instances, %d nets, %d ports" $level \
  [llength [get_cells *]] [llength [get_nets *]] [llength [get_ports *]]]

# PARASITICS
read_spef $spef
# A driver with no load has no wire and so no parasitics: unread inputs,
# the tree's dummy loads and slice outputs that the top leaves open
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set count -1
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr count
  }
  $pins finish
  return $count
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] "\n"]
set section ""
set counts {}
set loaded {}
set unloaded 0
set unparsed {}
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set loads [load_count $name]
    if {$loads < 0} {
      lappend unparsed $line
    } elseif {$section eq "unannotated"} {
      if {$loads == 0} {
        incr unloaded
      } else {
        lappend loaded $name
      }
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
    # A load without parasitics, under its driver
  } elseif {$line ne ""} {
    lappend unparsed $line
  }
}
if {[dict size $counts] != 2 || [llength $unparsed]} {
  report spef 0 "report_parasitic_annotation not understood: [join [lrange $unparsed 0 2] { | }]"
} else {
  report spef [expr {![llength $loaded] && [dict get $counts "partially unannotated"] == 0}] [format "%s: %d unannotated drivers without a load, %d with loads%s, %d partially annotated" \
    [file tail $spef] $unloaded [llength $loaded] \
    [expr {[llength $loaded] ? " ([join [lrange $loaded 0 4] {, }])" : ""}] [dict get $counts "partially unannotated"]]
}

# CONSTRAINTS
# A constraint that matches nothing only warns: the warnings are caught
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.?$} $messages]
report sdc [expr {![llength $unmatched]}] \
  "[file tail $sdc]: [llength $unmatched] constraints that match nothing[expr {[llength $unmatched] ? " ([lindex $unmatched 0])" : ""}]"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set required [dict get $required_clocks $level,$mode]
if {$mode eq "func"} {
  lappend required {*}[lsort -unique [lmap port [get_ports -quiet {axi_aclk axi*_aclk}] {get_name $port}]]
}
set absent [lmap clock $required {
  if {$clock in $clocks} continue
  set clock
}]
report clocks [expr {![llength $absent]}] \
  "[file tail $sdc]: [join $clocks {, }][expr {[llength $absent] ? "; missing [join $absent {, }]" : ""}]"

# TIMING
# The slacks are figures of the read-back, not judged here. One beyond a
# microsecond means that nothing was timed.
foreach side {max min} {
  set slack [worst_slack -$side]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  report $check [expr {abs($slack) < 1e6}] [format "worst %s slack at SS %.1f ps" $check $slack]
}

file mkdir $handoff/readback
set channel [open $handoff/readback/${level}_${mode}_timing.rpt w]
puts $channel [join $lines "\n"]
close $channel
if {$failed} {
  exit 1
}
