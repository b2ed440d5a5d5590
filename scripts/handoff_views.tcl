# Read-back of one level's hand-off abstract and timing models in a fresh
# session: the LEF on the kit's technology, then the Liberty of each corner.
# LEVEL is asc_slice, asc_top or cluster_pll. Prints PASS or FAIL lines and
# fails on a missing file, a pin that the two views do not share, a corner
# without arcs, or a missing required arc.
set level $::env(LEVEL)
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

# Arcs that the hand-off needs: {level {from to}}, with a rise at the
# output after a rise at the input, as a combinational or a clock-to-output
# arc. The slice forwards its core clock to L2 as axi_aclk.
set required_arcs [dict create \
  asc_slice {{clk axi_aclk}}]

# LEF
foreach file [list $views/$level.lef $views/${level}_SS.lib $views/${level}_TT.lib $views/${level}_FF.lib] {
  if {![file exists $file]} {
    report files 0 "$file is missing"
    exit 1
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  report lef 0 "$level.lef holds no macro $level"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
set lef_set {}
foreach pin [concat $lef_pins $supplies] {
  dict set lef_set $pin 1
}
report lef [expr {[llength $lef_pins] > 0}] [format "%s %.3f x %.3f um, class %s, %d signal pins, %d supply pins" \
  $level [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [$master getType] [llength $lef_pins] [llength $supplies]]

# LIBERTY
foreach tag {SS TT FF} {
  set library ${level}_$tag
  read_liberty $views/$library.lib
  set cell [get_lib_cells -quiet $library/$level]
  if {$cell eq ""} {
    report lib_$tag 0 "$library.lib holds no cell $level in a library $library"
    continue
  }

  # Pins, bus members one by one
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_pins [[$members next] name]
      }
      $members finish
    } else {
      lappend lib_pins [$port name]
    }
  }
  $ports finish
  set lib_set {}
  foreach pin $lib_pins {
    dict set lib_set $pin 1
  }
  set lib_pins [lsort $lib_pins]
  set only_lef [lmap pin $lef_pins {if {[dict exists $lib_set $pin]} continue; set pin}]
  set only_lib [lmap pin $lib_pins {if {[dict exists $lef_set $pin]} continue; set pin}]
  # A timing model carries the supplies as plain pins
  set plain_supplies [lmap pin $supplies {if {![dict exists $lib_set $pin]} continue; set pin}]
  report pins_$tag [expr {![llength $only_lef] && ![llength $only_lib]}] \
    [format "%d pins%s; %d only in the LEF%s, %d only in the Liberty%s" [llength $lib_pins] \
      [expr {[llength $plain_supplies] ? " ([join $plain_supplies {, }] as plain pins)" : ""}] \
      [llength $only_lef] [expr {[llength $only_lef] ? " ([join [lrange $only_lef 0 4] {, }])" : ""}] \
      [llength $only_lib] [expr {[llength $only_lib] ? " ([join [lrange $only_lib 0 4] {, }])" : ""}]]

  # Arcs by role. Clock tree path arcs have no related pin.
  set roles {}
  set arcs {}
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set to [[$arc_set to] name]
    set role [$arc_set role]
    dict incr roles $role
    dict set timed $to 1
    if {$from ne "NULL"} {
      dict set timed [$from name] 1
      foreach arc [$arc_set timing_arcs] {
        if {$role in {combinational {Reg Clk to Q}} && [$arc from_edge_name] eq "rise"
            && [$arc to_edge_name] eq "rise"} {
          dict lappend arcs [list [$from name] $to] $role
        }
      }
    }
  }
  set untimed [lmap pin $lib_pins {if {[dict exists $timed $pin] || $pin in $supplies} continue; set pin}]
  set counts [lmap role [lsort [dict keys $roles]] {format "%d %s" [dict get $roles $role] $role}]
  report arcs_$tag [expr {[dict size $roles] > 0}] \
    [format "%s: %s; %d signal pins without an arc%s" $library.lib [join $counts ", "] [llength $untimed] \
      [expr {[llength $untimed] ? " ([join [lrange $untimed 0 4] {, }])" : ""}]]

  if {[dict exists $required_arcs $level]} {
    foreach arc [dict get $required_arcs $level] {
      lassign $arc from to
      if {[dict exists $arcs $arc]} {
        report arc_$tag 1 "$from rise -> $to rise ([join [lsort -unique [dict get $arcs $arc]] {, }])"
      } else {
        report arc_$tag 0 "$from rise -> $to rise: no combinational or clock-to-output arc"
      }
    }
  }
}

file mkdir $handoff/readback
set channel [open $handoff/readback/${level}_views.rpt w]
puts $channel [join $lines "\n"]
close $channel
if {$failed} {
  exit 1
}
