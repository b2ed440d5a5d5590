# CHECKS
# Our own checks of what sign-off does not judge. Each prints PASS or FAIL
# lines, keeps its log and work files under build/checks, and fails when an
# input is missing. Inputs can be given on the command line, for example
# make check-slvt SLICE_DB=build/asc_slice/5_place.odb
CHECK_BUILD    := build/checks
CHECK_OPENROAD := openroad -exit -no_init -threads 4
SCAN_SLICE_NETLIST ?= build/asc_slice/final.v
SCAN_TOP_NETLIST   ?= build/asc_top/final.v

.PHONY: checks check-slvt check-top-floorplan check-scan-slice check-scan-top check-reset-x check-flat-timing

checks: check-slvt check-top-floorplan check-scan-slice check-scan-top check-reset-x check-flat-timing

# SLVT share of each level and of the whole
check-slvt:
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; $(CHECK_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(CHECK_BUILD)/slvt.log

# Slice utilization at floorplan, channels and edge strips at the top
check-top-floorplan:
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(CHECK_BUILD)/top_floorplan.log

# Scan shift through each chain of the final netlists
check-scan-slice:
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; python3 scripts/check_scan.py --top asc_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --work $(CHECK_BUILD)/scan_slice 2>&1 | tee $(CHECK_BUILD)/scan_slice.log

check-scan-top:
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; python3 scripts/check_scan.py --top asc_top --netlist $(SCAN_SLICE_NETLIST) \
	  --netlist $(SCAN_TOP_NETLIST) --work $(CHECK_BUILD)/scan_top 2>&1 | tee $(CHECK_BUILD)/scan_top.log

# Control outputs of the RTL known after reset, registers starting at X
check-reset-x:
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; python3 scripts/check_reset_x.py --work $(CHECK_BUILD)/reset_x 2>&1 | tee $(CHECK_BUILD)/reset_x.log

# Flat timing of both levels, two modes at SS and FF
check-flat-timing:
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; FLAT_LOGS=$(CHECK_BUILD)/flat_timing scripts/check_flat_timing.sh 2>&1 | tee $(CHECK_BUILD)/flat_timing.log
