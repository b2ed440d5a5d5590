# Hand-off views of the routed slice. Run once for the abstract (VIEW=lef)
# and twice for each corner (VIEW=slow, typical or fast), first with
# VIEW_NOMINAL=1: with several corners in one session, every timing view
# would get the slow clock-to-output.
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
set lib_file $view_dir/asc_slice_$tag.lib
source scripts/view_derates.tcl

# NOMINAL SESSION (VIEW_NOMINAL=1, ahead of the view's own session): the
# inputs' check figures without derates, which the model's setup and hold
# arcs leave out (scripts/view_derates.tcl)
if {[info exists ::env(VIEW_NOMINAL)] && $::env(VIEW_NOMINAL) eq "1"} {
  unset_timing_derate
  write_check_figures $view_dir/asc_slice_${tag}_nominal.txt
  exit
}

write_timing_model -library_name asc_slice_$tag -cell_name asc_slice $lib_file

# CHECK ARC DERATES
# The model's setup and hold arcs take the derates' share of each input's
# worst path, from the nominal session's figures and this session's
set arcs [derate_check_arcs $lib_file $view_dir/asc_slice_${tag}_nominal.txt $view_dir/asc_slice_${tag}_derates.txt]
puts "views: derates added to $arcs setup and hold arcs"

# FORWARDED CLOCK ARC
# write_timing_model gives axi_aclk clock-to-output arcs, as for a register,
# so the top could not carry clk_core through the slice to its axiN_aclk
# ports. The pin's timing is replaced by one combinational arc from clk,
# with the delay and slew measured at the pin for each load of the model's
# load table. A single figure at the SDC's 10 fF port load read 12 ps late
# against the top's own load in flat timing of the drive-stage top.
source [file join [file dirname [info script]] clock_tree.tcl]
set aclk_net [[ord::get_db_block] findNet axi_aclk]
if {$aclk_net eq "NULL"} {
  error "views: no axi_aclk net"
}
set aclk_port [get_ports axi_aclk]
set aclk_pin [sta::get_port_pin $aclk_port]
set channel [open $lib_file r]
set text [read $channel]
close $channel
if {![regexp {lu_table_template\(template_1\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
    $text -> load_index]} {
  error "views: $lib_file has no output-load template template_1"
}
set loads [lmap value [split $load_index ,] {string trim $value}]
# The fall arrival counts from the clock's falling edge
set fall_edge [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set arc {}
foreach {group property offset} [list cell_rise arrival_max_rise 0 cell_fall arrival_max_fall $fall_edge \
    rise_transition slew_max_rise 0 fall_transition slew_max_fall 0] {
  set values {}
  foreach load $loads {
    set_load $load $aclk_port
    set value [get_property $aclk_pin $property]
    if {$value eq "" || $value - $offset <= 0} {
      error "views: no $property at axi_aclk with $load fF"
    }
    lappend values [format "%.5f" [expr {$value - $offset}]]
  }
  append arc [format "        %s(template_1) {\n          index_1(\"%s\");\n          values(\"%s\");\n        }\n" \
    $group $load_index [join $values ,]]
}
set_load 10 $aclk_port
set aclk_driver [get_pins [[[$aclk_net getFirstOutput] getInst] getName]/Y]
set start [string first {pin("axi_aclk") } $text]
if {$start < 0} {
  error "views: $lib_file has no axi_aclk pin"
}
set depth 0
set end -1
for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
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
  error "views: axi_aclk pin group of $lib_file does not close"
}
set group "pin(\"axi_aclk\") {\n      direction : output;\n      capacitance : 0.0000;\n      timing() {\n        related_pin : \"clk\";\n        timing_sense : positive_unate;\n        timing_type : combinational;\n$arc      }\n    }"
set text [string replace $text $start $end $group]
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

# MEAN REGISTER LATENCY
# The slice's port budgets count from the mean clock arrival at its
# registers, and the top balances its spine registers to that mean. The
# view's max_clock_tree_path is the latest register, about 40 ps later. The
# top also balances each axiN_aclk port to the mean of the AXI registers.
set latencies [dict values [register_latencies]]
set channel [open $view_dir/asc_slice_${tag}_latency.txt w]
puts $channel [format "mean_register_latency_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]]
puts $channel [format "registers %d" [llength $latencies]]
set axi_latencies [lmap pin [axi_register_clock_pins] {late_arrival $pin}]
puts $channel [format "mean_axi_register_latency_ps %.1f" [expr {[tcl::mathop::+ {*}$axi_latencies] / double([llength $axi_latencies])}]]
puts $channel [format "axi_aclk_latency_ps %.1f" [get_property $aclk_driver arrival_max_rise]]
close $channel
