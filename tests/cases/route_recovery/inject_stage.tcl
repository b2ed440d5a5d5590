# A flow stage's own script with DRT-1231 injected into its route
#
#   INJECT_SCRIPT=flow/asc_slice/eco.tcl INJECT_RESUME=BUILD/9_eco_resume.odb
#   INJECT_FAILS=N SLICE_BUILD=BUILD [ROUTE_RESUME=1]
#     openroad -exit -no_init -threads 4 tests/cases/route_recovery/inject_stage.tcl
#
# The router's own entry is wrapped so that it stops with DRT-1231 on the D
# pin of the block's first flop, as the router does when a pin has lost
# every access point, until N recoveries are on record beside
# INJECT_RESUME; then the stage's script runs as make runs it. Each stop
# must end the session with exit code 3 and the database in INJECT_RESUME,
# from which the next session (ROUTE_RESUME=1) goes on with the first
# session's figures, and the stage's report must name the N recoveries.
foreach name {INJECT_SCRIPT INJECT_RESUME INJECT_FAILS} {
  if {![info exists ::env($name)]} {
    error "inject_stage: $name is not set"
  }
}
rename detailed_route router_detailed_route
proc detailed_route {args} {
  set file $::env(INJECT_RESUME).recovered
  set recovered 0
  if {[file exists $file]} {
    set channel [open $file]
    set recovered [llength [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]]
    close $channel
  }
  if {$recovered < $::env(INJECT_FAILS)} {
    set flop ""
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^S?DFF?H} [[$inst getMaster] getName]] && ![$inst isFixed]} {
        set flop $inst
        break
      }
    }
    if {$flop eq ""} {
      error "inject_stage: no movable flop"
    }
    utl::error DRT 1231 "Pin [$flop getName]/D does not have access point"
  }
  router_detailed_route {*}$args
}
source $::env(INJECT_SCRIPT)
