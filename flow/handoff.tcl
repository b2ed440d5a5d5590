# Hand-off views of one level from its final database, one view a session.
# LEVEL is asc_slice or asc_top. VIEW is lef, a corner (slow, typical or
# fast) for the timing model, run first with VIEW_NOMINAL=1, or a mode (func
# or scan) for its SDC. Make
# takes only the slice's modes from here: its abstract and timing models are
# those of its views stage, on which the top is built.
set level $::env(LEVEL)
set view $::env(VIEW)
if {$level ni {asc_slice asc_top}} {
  error "handoff: unknown level '$level'"
}
if {$view ni {lef slow typical fast func scan}} {
  error "handoff: unknown view '$view'"
}

# One corner for a timing model. An SDC takes its reference registers
# nearest the mean clock arrival at all three corners.
if {$view in {slow typical fast}} {
  set corners $view
} elseif {$view in {func scan}} {
  set corners {slow typical fast}
}
source [file join [file dirname [info script]] $level setup.tcl]
set handoff build/handoff/$level
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff $::env(HANDOFF_DIR)
}
file mkdir $handoff

read_db $build/final.odb

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
  exit
}

# The tree is built: clocks propagate, and port budgets count from the mean
# register arrival
set ::clock_tree_built 1

# TIMING MODEL
# The SDC without its drivers, which the model would otherwise count into
# every arc, the clocks' included. SDC, then SPEF, as for the slice's views:
# the other order gave arcs at ports up to 27 ps apart on the same database.
if {$view in {slow typical fast}} {
  set ::timing_model 1
  # The flow's form of func mode, as for the slice's views: a mode named in
  # the environment would make the model's clocks those of sign-off
  unset -nocomplain ::env(SIGNOFF_MODE)
  read_sdc $sdc_file
  read_spef $build/final.spef
  set tag [dict get $corner_tag $view]
  # The model's setup and hold arcs leave out the derates: a nominal
  # session (VIEW_NOMINAL=1) ahead of this one writes the inputs' check
  # figures without them, and the derates' share of each input's worst path
  # is added to its arcs here (scripts/view_derates.tcl)
  source scripts/view_derates.tcl
  set reports [file join [file dirname $handoff] reports]
  file mkdir $reports
  if {[info exists ::env(VIEW_NOMINAL)] && $::env(VIEW_NOMINAL) eq "1"} {
    unset_timing_derate
    write_check_figures $reports/${level}_${tag}_nominal.txt
    exit
  }
  write_timing_model -library_name ${level}_$tag -cell_name $level $handoff/${level}_$tag.lib
  set arcs [derate_check_arcs $handoff/${level}_$tag.lib $reports/${level}_${tag}_nominal.txt $reports/${level}_${tag}_derates.txt]
  puts "handoff: derates added to $arcs setup and hold arcs"
  exit
}

# MODE SDC
# The sign-off form of the mode: drivers in, scan enable held, no flow
# margin. SPEF first, as sign-off reads them, so that the mean arrival is
# that of the extracted tree. The kit has one extraction corner; each timing
# corner reads it.
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::SIGNOFF_MODE $view
read_sdc $sdc_file
write_sdc -digits 4 $handoff/${level}_$view.sdc
# write_sdc leaves out a derate of exactly 1, and without these lines a tool
# that reads the SDC derates the slice models' arcs a second time (the
# Release 2.0 read-back: func setup 8.6 ps against sign-off's 14.8)
if {$level eq "asc_top"} {
  set channel [open $handoff/${level}_$view.sdc a]
  puts $channel "set_timing_derate -early -cell_delay 1.0 \[get_lib_cells */asc_slice\]"
  puts $channel "set_timing_derate -late -cell_delay 1.0 \[get_lib_cells */asc_slice\]"
  close $channel
}
