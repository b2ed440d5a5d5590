# The toy SDC with scan_in[0] among the scan-mode false paths of unread
# inputs. It reaches the scan input of the spine flop t0, so it has a path
# in scan mode, and the flat check must fail on it.
read_sdc tests/cases/flat_timing/asc_top.sdc
if {$mode eq "scan"} {
  set scan_unread_inputs [get_ports {hclk scan_in[0]}]
  if {![info exists ::flat_timing]} {
    set_false_path -from $scan_unread_inputs
  }
}
