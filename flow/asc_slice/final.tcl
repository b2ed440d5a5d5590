# Fill, supply connections, extraction and the final database, DEF and netlist
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# The tree is built: the SDC counts port budgets from its mean arrival
set ::clock_tree_built 1
read_stage 9_eco

set block [ord::get_db_block]

# FILL
# Filler and decap cells close every row; the kit's decaps take the gaps that
# are wide enough first. Each Vt has its own set, since the placer fills a
# gap beside an SLVT cell (the clock tree's) with one of its implant.
set fillers {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
  error "final: check_placement: $message"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# EXTRACTION
# One RC set on this kit; both corners take it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

set lines {}
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $build/reports/final_hold_$corner.rpt
  lappend lines [format "%-5s setup WNS / TNS      %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
  lappend lines [format "%-5s hold WNS / TNS       %.1f / %.1f ps" $corner \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_clock_skew -setup > $build/reports/final_clock.rpt
report_clock_latency >> $build/reports/final_clock.rpt
write_report final $lines

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png
