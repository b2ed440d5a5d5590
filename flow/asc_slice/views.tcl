# Hand-off views of the routed slice. Run once for the abstract (VIEW=lef)
# and once for each corner (VIEW=slow, typical or fast): with several corners
# in one session, every timing view would get the slow clock-to-output.
set view $::env(VIEW)
if {$view ne "lef"} {
  set corners $view
}
source [file join [file dirname [info script]] setup.tcl]
file mkdir $build/views

if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $build/views/asc_slice.lef
  exit
}

# The slice SDC without its drivers, which the model would otherwise count
# into every arc, the clock's included; the tree is built and propagated
set ::timing_model 1
set ::clock_tree_built 1
read_stage final
read_spef $build/final.spef
set tag [dict get $corner_tag $view]
write_timing_model -library_name asc_slice_$tag -cell_name asc_slice $build/views/asc_slice_$tag.lib
