source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Rails on M1 and M2 under every row, fed at every M6 strap from the top.
# With M5 straps at 5.4 um, as M6, the first routed slice (30 mW) dropped
# 0.49% on VDD and 0.42% on VSS in sign-off (budget 0.4%), worst beside the
# clock buffers in the middle of the slice. M5 now runs at 2.7 um, which
# halves each rail's run to its nearest strap and doubles the via stacks
# from the rails; it takes about 14% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
# The SRAM supply pins are M4 bars across the whole macro, so the core M5
# straps that pass over it take them directly
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_power_grid $net: $message"
    set failed 1
  }
}

write_db $build/3_pdn.odb

set vias 0
set straps 0
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        incr vias
      } else {
        incr straps
      }
    }
  }
}
write_report pdn [list \
  "grid                      M1/M2 rails, M5 0.12 um straps at 2.7 um, M6 0.288 um at 5.4 um" \
  "supply pins               M6" \
  [format "shapes                    %d wires, %d vias" $straps $vias] \
  [format "check_power_grid          %s" [expr {$failed ? "FAIL" : "pass"}]]]
if {$failed} {
  exit 1
}
