# Timing derates in the check arcs of a timing view.
#
# write_timing_model derates the delay arcs it writes (clock to output,
# combinational) by the SDC's set_timing_derate, but not its setup and hold
# arcs: those come from nominal delays inside the block. A tool that reads
# the view does not derate a check, so the block's inputs read better there
# than in the block's own timing by the derate's share of the data path and
# the capture clock path: for the Release 2.3 slice at SS, axi_wready rising
# has an arc of 71.1 ps against 88.6 ps timed (185.2 ps of nominal data
# and 164.9 of nominal clock, 5% of each).
#
# The views stage therefore times the same database twice, each in a
# session of its own, since a derate changed in a session leaves earlier
# delays in place: once without derates (write_check_figures in a nominal
# session) and once with them, where the model is written. For each input
# and each data edge, the latest arrival the block accepts (arrival plus
# setup slack) and the earliest (arrival less hold slack) are compared
# between the two; the difference is the derate's share of that input's
# worst path, and derate_check_arcs adds it to the setup and hold arcs.
# The arrival is counted out, so an input's external delay and the clock it
# counts from take no part.

# check_figures: dict of input pin name -> {rise|fall} -> {latest earliest}
# in ps, for inputs with a timed path at the given edge
proc check_figures {} {
  set figures [dict create]
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set slack_max [get_property $pin slack_max_$edge]
      set slack_min [get_property $pin slack_min_$edge]
      set arrival_max [get_property $pin arrival_max_$edge]
      set arrival_min [get_property $pin arrival_min_$edge]
      set latest ""
      set earliest ""
      if {[string is double -strict $slack_max] && abs($slack_max) < 1e6 && [string is double -strict $arrival_max]} {
        set latest [expr {$arrival_max + $slack_max}]
      }
      if {[string is double -strict $slack_min] && abs($slack_min) < 1e6 && [string is double -strict $arrival_min]} {
        set earliest [expr {$arrival_min - $slack_min}]
      }
      dict set figures $name $edge [list $latest $earliest]
    }
  }
  return $figures
}

proc write_check_figures {file} {
  set channel [open $file w]
  puts $channel "# input edge latest_ps earliest_ps (check_figures, scripts/view_derates.tcl)"
  dict for {name edges} [check_figures] {
    dict for {edge pair} $edges {
      lassign $pair latest earliest
      puts $channel [format "%s %s %s %s" $name $edge \
        [expr {$latest eq "" ? "-" : [format %.4f $latest]}] \
        [expr {$earliest eq "" ? "-" : [format %.4f $earliest]}]]
    }
  }
  close $channel
}

proc read_check_figures {file} {
  set figures [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      error "view_derates: unparsed line in $file: $line"
    }
    lassign $line name edge latest earliest
    dict set figures $name $edge [list [expr {$latest eq "-" ? "" : $latest}] [expr {$earliest eq "-" ? "" : $earliest}]]
  }
  close $channel
  if {[dict size $figures] == 0} {
    error "view_derates: no figures in $file"
  }
  return $figures
}

# derate_check_arcs LIB NOMINAL_FILE REPORT_FILE: adds to each setup and
# hold arc of LIB the derates' share of its input's worst path, from the
# nominal figures in NOMINAL_FILE and this session's derated ones. With 5%
# either way, the share is about a tenth of the path's data and clock
# delays; the bound of 150 ps stands for 1.5 ns of them. The largest share
# seen was 58.0 ps, for hold from scan_en at the Release 2.3 top at SS,
# through the enable's tree.
proc derate_check_arcs {lib_file nominal_file report_file {max_share 150.0}} {
  return [apply_check_derates $lib_file [read_check_figures $nominal_file] [check_figures] $report_file $max_share]
}

# apply_check_derates LIB NOMINAL DERATED REPORT_FILE MAX_SHARE: the same
# from two figure dicts, without a timer. Fails on an arc whose input has no
# figure, on a share below zero (a derate under 1 or a path that differs
# between the sessions) and on one above MAX_SHARE ps. Writes each input's
# shares to REPORT_FILE.
proc apply_check_derates {lib_file nominal derated report_file max_share} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel

  set out ""
  set position 0
  set arcs 0
  set shares {}
  set pin_expr {pin\("([^"]+)"\)\s*\{}
  while {[regexp -indices -start $position $pin_expr $text match name_range]} {
    lassign $match start open_end
    set name [string range $text {*}$name_range]
    # The pin group's extent
    set depth 0
    set end -1
    for {set index $open_end} {$index < [string length $text]} {incr index} {
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          set end $index
          break
        }
      }
    }
    if {$end < 0} {
      error "view_derates: pin group $name of $lib_file does not close"
    }
    set group [string range $text $start $end]
    append out [string range $text $position [expr {$start - 1}]]
    set position [expr {$end + 1}]
    if {![regexp {timing_type : (setup|hold)_(rising|falling);} $group]} {
      append out $group
      continue
    }
    # Each timing group of the pin: setup or hold, rise and fall constraint
    set new_group ""
    set group_position 0
    set timing_expr {timing\(\)\s*\{\s*related_pin : "[^"]+";\s*timing_type : (setup|hold)_(?:rising|falling);\s*}
    while {[regexp -indices -start $group_position $timing_expr $group timing_match kind_range]} {
      lassign $timing_match timing_start timing_body
      set kind [string range $group {*}$kind_range]
      set depth 0
      set timing_end -1
      for {set index [string first "\{" $group $timing_start]} {$index < [string length $group]} {incr index} {
        set char [string index $group $index]
        if {$char eq "\{"} {
          incr depth
        } elseif {$char eq "\}"} {
          incr depth -1
          if {$depth == 0} {
            set timing_end $index
            break
          }
        }
      }
      append new_group [string range $group $group_position [expr {$timing_start - 1}]]
      set timing [string range $group $timing_start $timing_end]
      set group_position [expr {$timing_end + 1}]
      foreach edge {rise fall} {
        set table_expr "${edge}_constraint\\((\[^)\]*)\\)\\s*\\{(\[^\}\]*)\\}"
        if {![regexp -indices $table_expr $timing table_match template_range body_range]} {
          continue
        }
        if {![dict exists $nominal $name $edge] || ![dict exists $derated $name $edge]} {
          error "view_derates: $kind arc of $name ($edge) has no figure in the nominal or derated session"
        }
        set index [expr {$kind eq "setup" ? 0 : 1}]
        set nominal_value [lindex [dict get $nominal $name $edge] $index]
        set derated_value [lindex [dict get $derated $name $edge] $index]
        if {$nominal_value eq "" || $derated_value eq ""} {
          error "view_derates: $kind arc of $name ($edge) has no timed path in the nominal or derated session"
        }
        # Setup: the derated session accepts a later arrival by less. Hold:
        # it wants a later earliest arrival.
        if {$kind eq "setup"} {
          set share [expr {$nominal_value - $derated_value}]
        } else {
          set share [expr {$derated_value - $nominal_value}]
        }
        if {$share < 0 || $share > $max_share} {
          error [format "view_derates: %s arc of %s (%s): derate share %.2f ps outside 0 to %.1f" \
            $kind $name $edge $share $max_share]
        }
        set body [string range $timing {*}$body_range]
        if {![regexp {values\("([^"]+)"\)} $body -> values]} {
          error "view_derates: $kind arc of $name ($edge) has no values"
        }
        set new_values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $share}]}] ,]
        set new_body [string map [list "values(\"$values\")" "values(\"$new_values\")"] $body]
        set timing [string replace $timing {*}$body_range $new_body]
        lappend shares [list $name $kind $edge $share]
        incr arcs
      }
      append new_group $timing
    }
    append new_group [string range $group $group_position end]
    append out $new_group
  }
  append out [string range $text $position end]
  if {$arcs == 0} {
    error "view_derates: no setup or hold arc in $lib_file"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel $out
  close $channel

  set report [open $report_file w]
  puts $report "# input check edge derate_share_ps, added to the view's arc (scripts/view_derates.tcl)"
  set most {"" "" "" 0}
  foreach item $shares {
    puts $report [format "%s %s %s %.2f" {*}$item]
    if {[lindex $item 3] > [lindex $most 3]} {
      set most $item
    }
  }
  puts $report [format "arcs %d" $arcs]
  puts $report [format "largest %s %s %s %.2f" {*}$most]
  close $report
  return $arcs
}
