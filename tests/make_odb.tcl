set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach file [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_64x256.lef \
  tests/cases/asc_slice_outline.lef] {
  read_lef $file
}
read_def $::env(DEF)

# The floorplan stage records the synthesized cell area, which DEF can't carry
if {[info exists ::env(SYNTH_CELL_AREA)]} {
  odb::dbDoubleProperty_create [ord::get_db_block] synth_cell_area_um2 $::env(SYNTH_CELL_AREA)
}
write_db $::env(ODB)
