# Pin-access recovery on a routed block, with DRT-1231 injected
#
#   RECOVERY_ODB=routed.odb RECOVERY_OUT=folder RECOVERY_FAILS=N [ROUTE_RESUME=1]
#     openroad -exit -no_init -threads 2 tests/cases/route_recovery/inject.tcl
#
# The router's own entry is wrapped so that it stops with DRT-1231 on the D
# pin of the block's first flop, as the router does when a pin has lost
# every access point, until N recoveries are on record. Each stop must end
# the session with exit code 3 and the database in RECOVERY_OUT/resume.odb,
# from which the next session (ROUTE_RESUME=1) goes on. With N up to six the
# last session must route with the placement legal; with more the recovery
# must give up with an error.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/*RVT_FF*.lib*]] {
  read_liberty $lib
}
set out $::env(RECOVERY_OUT)
file mkdir $out
if {[info exists ::env(ROUTE_RESUME)]} {
  read_db $out/resume.odb
} else {
  read_db $::env(RECOVERY_ODB)
}
set_routing_layers -signal M2-M7 -clock M2-M7
source flow/route_recovery.tcl

set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "inject: no flop in $::env(RECOVERY_ODB)"
}
set pin [$flop getName]/D
set start [$flop getLocation]

rename detailed_route router_detailed_route
proc detailed_route {args} {
  if {[llength [recovered_pins $::out/resume.odb]] < $::env(RECOVERY_FAILS)} {
    utl::error DRT 1231 "Pin $::pin does not have access point"
  }
  router_detailed_route {*}$args
}

set recovered [detailed_route_recovering $out/drt.log $out/resume.odb -output_drc $out/drc.rpt -droute_end_iter 10 -verbose 1]
if {[llength $recovered] != $::env(RECOVERY_FAILS)} {
  error "inject: [llength $recovered] recoveries for $::env(RECOVERY_FAILS) injected faults"
}
check_placement -verbose
puts "inject: $pin moved from $start to [$flop getLocation], recoveries: [join $recovered {; }]"
