set slice_database build/asc_slice/2_floorplan.odb
if {[info exists ::env(SLICE_DB)]} {
  set slice_database $::env(SLICE_DB)
}
set top_database build/asc_top/final.odb
if {![file exists $top_database]} {
  set top_database build/asc_top/2_floorplan.odb
}
if {[info exists ::env(TOP_DB)]} {
  set top_database $::env(TOP_DB)
}
set channel_limit 12.0
set spine_width 30.0
set failed 0

proc report {name ok detail} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# SLICE UTILIZATION
# check_floorplan.tcl owns this figure. It runs in a session of its own on the
# slice database and only its utilization line is taken, since its other
# lines judge a placed slice.
set floorplan_check [file join [file dirname [info script]] check_floorplan.tcl]
set ::env(SLICE_DB) $slice_database
if {![file exists $slice_database]} {
  report utilization 0 "can't run: $slice_database is missing"
} else {
  catch {exec openroad -exit -no_init -threads 4 $floorplan_check 2>@1} output
  if {[regexp -line {^(PASS|FAIL)\s+utilization\s+(.*)$} $output -> verdict detail]} {
    report utilization [expr {$verdict eq "PASS"}] "slice $detail ($slice_database)"
  } else {
    report utilization 0 "no utilization line from check_floorplan.tcl on $slice_database"
    puts [join [lrange [split [string trim $output] "\n"] end-5 end] "\n"]
  }
}

# TOP DATABASE
if {![file exists $top_database]} {
  report slices 0 "can't run: $top_database is missing"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $top_database
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# SLICE PLACEMENT
# u_slice0 SW and u_slice1 NW in R0, u_slice2 SE and u_slice3 NE in MY
set wanted {u_slice0 {west south R0} u_slice1 {west north R0} u_slice2 {east south MY} u_slice3 {east north MY}}
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "asc_slice"} {
    set box [$inst getBBox]
    dict set found [$inst getName] [list \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
  }
}
set problems {}
if {[lsort [dict keys $found]] ne [lsort [dict keys $wanted]]} {
  lappend problems "slice instances [lsort [dict keys $found]]"
} else {
  foreach name [dict keys $wanted] {
    lassign [dict get $found $name] x0 y0 x1 y1 orient
    set slice($name) [list $x0 $y0 $x1 $y1]
    lassign [dict get $wanted $name] column row wanted_orient
    if {$orient ne $wanted_orient} {
      lappend problems "$name $orient, not $wanted_orient"
    }
  }
  lassign $slice(u_slice0) sw_x0 sw_y0 sw_x1 sw_y1
  lassign $slice(u_slice1) nw_x0 nw_y0 nw_x1 nw_y1
  lassign $slice(u_slice2) se_x0 se_y0 se_x1 se_y1
  lassign $slice(u_slice3) ne_x0 ne_y0 ne_x1 ne_y1
  if {max($sw_x1, $nw_x1) > min($se_x0, $ne_x0)} {
    lappend problems "the west slices do not lie west of the east slices"
  }
  if {$nw_y0 < $sw_y1 || $ne_y0 < $se_y1} {
    lappend problems "a north slice does not lie above its south slice"
  }
}
report slices [expr {[llength $problems] == 0}] \
  [string trim "[dict size $found] slices in $top_database [join $problems {, }]"]
if {[llength $problems]} {
  exit 1
}

proc judge {name widths} {
  global channel_limit
  set ok 1
  set text {}
  foreach {label width} $widths {
    if {$width < 0.0 || $width > $channel_limit + 1e-6} {
      set ok 0
    }
    lappend text [format "%s %.2f" $label $width]
  }
  report $name $ok "[join $text {, }] um (0 to $channel_limit)"
}

# STACKED SLICES
judge stacked [list west [expr {$nw_y0 - $sw_y1}] east [expr {$ne_y0 - $se_y1}]]

# SLICES TO SPINE
# The spine is placed without a fence, so it is taken as the band of its
# planned width at the die centre, and each channel is measured to that band
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set spine_west [expr {$centre - $spine_width / 2.0}]
set spine_east [expr {$centre + $spine_width / 2.0}]
judge spine [list \
  u_slice0 [expr {$spine_west - $sw_x1}] u_slice1 [expr {$spine_west - $nw_x1}] \
  u_slice2 [expr {$se_x0 - $spine_east}] u_slice3 [expr {$ne_x0 - $spine_east}]]

# DIE EDGE STRIPS
# Outer edges of all four slices and the north edges of the north slices;
# the south slices face the south band, not the die edge
judge edges [list \
  "u_slice0 west" [expr {$sw_x0 - $die_x0}] "u_slice1 west" [expr {$nw_x0 - $die_x0}] \
  "u_slice2 east" [expr {$die_x1 - $se_x1}] "u_slice3 east" [expr {$die_x1 - $ne_x1}] \
  "u_slice1 north" [expr {$die_y1 - $nw_y1}] "u_slice3 north" [expr {$die_y1 - $ne_y1}]]

exit $failed
