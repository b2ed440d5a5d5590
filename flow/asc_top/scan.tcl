source [file join [file dirname [info script]] setup.tcl]

read_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN SWAP
# scan_replace crashes on this kit, so each DFFHQNx<n> of the spine is
# rebuilt by hand as the SDFHx<n> of the same drive and Vt. SI loops back to
# the flop's own QN until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|DLL|DHL|SDF)} [$master getName]]} {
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
if {$swapped == 0} {
  error "scan: no DFFHQN flop found in the spine"
}

# CLOCK GATES
# A gate that synthesis inferred has its SE tied low. Joined to scan_en, its
# flops are clocked while the chains shift. The spine's synthesis infers
# none today; the loop keeps the rule if that changes.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set se_net [$se getNet]
  if {$se_net eq "NULL"} {
    continue
  }
  foreach iterm [$se_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      $se disconnect
      $se connect $scan_enable
      incr gates_joined
      break
    }
  }
}

# A tie cell left without loads is removed
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect

write_db $build/4_scan.odb

set lines [list \
  [format "flops swapped to SDFH     %d" $swapped] \
  [format "sequential cells kept     %d" [llength $kept]] \
  [format "inferred gates on scan_en %d" $gates_joined]]
foreach entry [lsort $kept] {
  lappend lines "  kept $entry"
}
write_report scan $lines
