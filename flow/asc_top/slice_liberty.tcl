set slice_build build/asc_slice
if {[info exists ::env(SLICE_BUILD)]} {
  set slice_build $::env(SLICE_BUILD)
}
set ::env(SLICE_BUILD) $slice_build
source flow/asc_slice/setup.tcl
file mkdir build/asc_top

# One corner (SS) in the session, and the slice SDC without its drivers,
# which the model would otherwise count into every arc. The clock is still
# ideal, so the arcs carry no insertion delay.
set ::timing_model 1
read_stage 5_place
estimate_parasitics -placement
write_timing_model -library_name asc_slice -cell_name asc_slice build/asc_top/asc_slice_SS.lib
