# Hand-off views of the routed slice. Run once for the abstract (VIEW=lef)
# and once for each corner (VIEW=slow, typical or fast): with several corners
# in one session, every timing view would get the slow clock-to-output.
#
# A trial of the top before the slice is routed may take views of the
# globally routed slice instead: VIEW_STAGE=7_grt and VIEW_DIR elsewhere,
# outside make. Those views use global-route parasitics.
set view $::env(VIEW)
if {$view ne "lef"} {
  set corners $view
}
source [file join [file dirname [info script]] setup.tcl]
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set view_dir $build/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

if {$view eq "lef"} {
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/asc_slice.lef
  exit
}

# The slice SDC without its drivers, which the model would otherwise count
# into every arc, the clock's included; the tree is built and propagated
set ::timing_model 1
set ::clock_tree_built 1
read_stage $stage
if {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  if {![grt::have_routes]} {
    read_guides $build/7_grt.guide
  }
  estimate_parasitics -global_routing
}
set tag [dict get $corner_tag $view]
write_timing_model -library_name asc_slice_$tag -cell_name asc_slice $view_dir/asc_slice_$tag.lib

# MEAN REGISTER LATENCY
# The slice's port budgets count from the mean clock arrival at its
# registers, and the top balances its spine registers to that mean. The
# view's max_clock_tree_path is the latest register, about 40 ps later.
source [file join [file dirname [info script]] clock_tree.tcl]
set latencies [dict values [register_latencies]]
set channel [open $view_dir/asc_slice_${tag}_latency.txt w]
puts $channel [format "mean_register_latency_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]]
puts $channel [format "registers %d" [llength $latencies]]
close $channel
