set build build/asc_top
if {[info exists ::env(TOP_BUILD)]} {
  set build $::env(TOP_BUILD)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/asc_top.sdc
# The routed slice's views (views-slice). A trial run may point elsewhere,
# outside make, to try the top on views of an earlier slice stage.
set slice_views build/asc_slice/views
if {[info exists ::env(TOP_SLICE_VIEWS)]} {
  set slice_views $::env(TOP_SLICE_VIEWS)
}
file mkdir $build/reports

# PHYSICAL LIBRARIES
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $slice_views/asc_slice.lef \
  views/cluster_pll/cluster_pll.lef]

# TIMING LIBRARIES (LVT first)
# Stages up to placement time the slow corner alone. Stages from the clock
# tree on set 'corners' to {slow fast} before sourcing this file, so that
# hold is repaired at FF. Each slice view was written in a session of its
# own corner.
if {![info exists corners]} {
  set corners slow
}
set corner_tag [dict create slow SS typical TT fast FF]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# The ASAP7 timing groups from output pins warn on every read
suppress_message STA 1212

foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  set liberty_files {}
  foreach vt {LVT SLVT} {
    lappend liberty_files \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  lappend liberty_files \
    $slice_views/asc_slice_$tag.lib \
    views/cluster_pll/cluster_pll_$tag.lib
  foreach file $liberty_files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# Repair never picks a flop without a scan twin or the platform's barred cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc read_stage {name} {
  global build sdc_file platform dont_use_cells
  read_db $build/$name.odb
  read_sdc $sdc_file
  source $platform/setRC.tcl
  # Fanout bound for every repair: Release 2.0's placement repair left nets
  # of up to 125 loads behind one buffer, and a PLL control trial failed
  # sign-off slew on a BUFx5 into 38 crossbar loads
  set_max_fanout 20 [current_design]
  # Clock nets are routed on M5 and above: the platform default is M2-like
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal M2-M7 -clock M5-M7
}

proc write_report {name lines} {
  global build
  set channel [open $build/reports/$name.rpt w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  foreach line $lines {
    puts $line
  }
}
