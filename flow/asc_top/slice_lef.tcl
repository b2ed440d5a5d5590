set slice_build build/asc_slice
if {[info exists ::env(SLICE_BUILD)]} {
  set slice_build $::env(SLICE_BUILD)
}
file mkdir build/asc_top

# The outline, pins and obstructions of the placed slice stand in for its
# final abstract until the slice is routed
read_db $slice_build/5_place.odb
write_abstract_lef -bloat_occupied_layers build/asc_top/asc_slice.lef
