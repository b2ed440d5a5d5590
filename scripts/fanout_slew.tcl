# Worst data slew pins and highest-fanout signal nets of one stage, at SS
#
#   FANOUT_STAGE=5_place|9_drive|... [FANOUT_LEVEL=asc_top|asc_slice]
#   [TOP_BUILD=folder | SLICE_BUILD=folder] [FANOUT_COUNT=20]
#     openroad -exit -no_init -threads 4 scripts/fanout_slew.tcl
#
# A stage after the detailed route reads its own SPEF (FANOUT_STAGE.spef);
# earlier stages are timed on placement estimates. Clock nets and the
# power nets are left out.
if {![info exists ::env(FANOUT_STAGE)]} {
  error "fanout_slew: set FANOUT_STAGE to a database of the top build, e.g. 5_place"
}
set stage $::env(FANOUT_STAGE)
set count 20
if {[info exists ::env(FANOUT_COUNT)]} {
  set count $::env(FANOUT_COUNT)
}
set level asc_top
if {[info exists ::env(FANOUT_LEVEL)]} {
  set level $::env(FANOUT_LEVEL)
}
if {$level ni {asc_top asc_slice}} {
  error "fanout_slew: FANOUT_LEVEL is asc_top or asc_slice, not $level"
}
source flow/$level/setup.tcl
if {![file exists $build/$stage.odb]} {
  error "fanout_slew: no database $build/$stage.odb"
}
set ::clock_tree_built [expr {![string match {[2-5]_*} $stage]}]
read_stage $stage
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set parasitics "extracted ($stage.spef)"
} elseif {[string match {[2-7]_*} $stage]} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  error "fanout_slew: no parasitics $build/$stage.spef for a routed stage"
}

# CLOCK NETS
# A pin of the clock network carries the clocks that reach it
proc on_clock_network {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

# SLEW
set pins {}
set macro_pins {}
set clock_nets [dict create]
foreach net [get_nets -hierarchical *] {
  set net_pins [get_pins -quiet -of_objects $net]
  if {![llength $net_pins]} {
    continue
  }
  if {[on_clock_network [lindex $net_pins 0]]} {
    dict set clock_nets [get_full_name $net] 1
    continue
  }
  foreach pin $net_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    set name [get_full_name $pin]
    if {[regexp {^u_(slice[0-3]|pll)/[^/]+$} $name]} {
      lappend macro_pins [list $name $slew [get_full_name $net]]
    } else {
      lappend pins [list $name $slew [get_full_name $net]]
    }
  }
}
set pins [lsort -real -decreasing -index 1 $pins]
set macro_pins [lsort -real -decreasing -index 1 $macro_pins]
if {![llength $pins]} {
  error "fanout_slew: no pin has a slew"
}

# FANOUT
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $clock_nets $name]} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads < 8} {
    continue
  }
  set driver [$net getFirstOutput]
  set cell [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
  lappend nets [list $name $loads $cell]
}
set nets [lsort -integer -decreasing -index 1 $nets]

set lines [list "stage $stage of $build, SS, $parasitics" "" "worst data slew at cell pins (ns)"]
foreach entry [lrange $pins 0 [expr {$count - 1}]] {
  lassign $entry pin slew net
  lappend lines [format "  %-60s %6.3f  net %s" $pin [expr {$slew / 1000.0}] $net]
}
if {[llength $macro_pins]} {
  lappend lines "" "worst data slew at macro pins (ns), which carry no slew limit"
  foreach entry [lrange $macro_pins 0 4] {
    lassign $entry pin slew net
    lappend lines [format "  %-60s %6.3f  net %s" $pin [expr {$slew / 1000.0}] $net]
  }
}
lappend lines "" "highest-fanout signal nets (loads, driver)"
foreach entry [lrange $nets 0 [expr {$count - 1}]] {
  lassign $entry name loads cell
  lappend lines [format "  %-60s %4d  %s" $name $loads $cell]
}
foreach bound {16 24 32} {
  lappend lines [format "signal nets over %d loads   %d" $bound \
    [llength [lmap entry $nets {if {[lindex $entry 1] > $bound} {set entry} else continue}]]]
}
puts [join $lines "\n"]
