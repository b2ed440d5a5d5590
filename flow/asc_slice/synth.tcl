# Slice synthesis: the stock ORFS script with clock gates inferred ahead of
# flop mapping. The stock script has no hook between coarse synthesis and
# dfflibmap, so dfflibmap is wrapped here and the stock script sourced as it
# is. Yosys passes reach Tcl through its unknown-command handler, so a
# procedure of the same name takes precedence. Each set of flops that share a clock and an enable gets one
# ICGx1_ASAP7_75t_L; its SE pin is tied low here and joined to scan_en by the
# scan stage (flow/asc_slice/scan.tcl), so that every chain shifts.
# Groups under ASC_ICG_MIN_FLOPS flops keep their enable multiplexers: a
# gate for one or two flops costs more area than it saves.
proc dfflibmap {args} {
  log_cmd clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(ASC_ICG_MIN_FLOPS)
  log_cmd stat
  yosys dfflibmap {*}$args
}
source $::env(SCRIPTS_DIR)/synth.tcl
