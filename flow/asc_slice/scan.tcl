source [file join [file dirname [info script]] setup.tcl]

read_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN SWAP
# scan_replace crashes on this kit, so each DFFHQNx<n> is rebuilt by hand as
# the SDFHx<n> of the same drive and Vt. SI loops back to the flop's own QN
# until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|DLL|DHL)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm QN] connect $output_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output_net
  incr swapped
}
global_connect

write_db $build/4_scan.odb

set lines [list \
  [format "flops swapped to SDFH     %d" $swapped] \
  [format "sequential cells kept     %d" [llength $kept]]]
foreach entry [lsort $kept] {
  lappend lines "  kept $entry"
}
write_report scan $lines
