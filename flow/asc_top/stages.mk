.PHONY: slice-views synth-top floorplan-top place-top

include flow/asc_top/sources.mk
TOP_BUILD   := build/asc_top
TOP_FLOW    := flow/asc_top
TOP_SDC     := constraints/asc_top.sdc
TOP_NETLIST := $(TOP_BUILD)/orfs/results/asap7/asc_top/base/1_2_yosys.v
TOP_ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_FLOW)/config.mk DONT_USE_CELLS="$(SLICE_DONT_USE)"
TOP_COMMON  := $(TOP_FLOW)/setup.tcl $(TOP_SDC)

# The slice as the top sees it: an abstract of the placed slice and a
# timing model, each written in a session of its own
slice-views: place-slice
	$(call stage,$(TOP_BUILD),slice_lef,$(SLICE_BUILD)/stamps/place $(TOP_FLOW)/slice_lef.tcl, \
	  $(TOP_BUILD)/asc_slice.lef,$(call openroad_stage,$(TOP_BUILD),slice_lef,$(TOP_FLOW)/slice_lef.tcl))
	$(call stage,$(TOP_BUILD),slice_liberty,$(SLICE_BUILD)/stamps/place $(TOP_FLOW)/slice_liberty.tcl $(SLICE_COMMON), \
	  $(TOP_BUILD)/asc_slice_SS.lib,$(call openroad_stage,$(TOP_BUILD),slice_liberty,$(TOP_FLOW)/slice_liberty.tcl))

synth-top:
	@mkdir -p $(TOP_BUILD)/logs
	@echo "$(SLICE_DONT_USE)" > $(TOP_BUILD)/logs/dont_use.txt
	$(call stage,$(TOP_BUILD),synth,$(TOP_RTL) rtl/asc_slice.v views/cluster_pll/cluster_pll_stub.v \
	  $(TOP_FLOW)/config.mk $(TOP_FLOW)/sources.mk $(TOP_BUILD)/logs/dont_use.txt,$(TOP_NETLIST), \
	  yosys -q -p "read_verilog -lib rtl/asc_slice.v; write_verilog -blackboxes $(TOP_BUILD)/asc_slice_stub.v" && \
	  $(TOP_ORFS) clean_synth > /dev/null && \
	  $(TOP_ORFS) $(TOP_NETLIST) 2>&1 | tee $(TOP_BUILD)/logs/synth.log)

floorplan-top: synth-top slice-views
	$(call stage,$(TOP_BUILD),floorplan,$(TOP_NETLIST) $(TOP_BUILD)/stamps/slice_lef $(TOP_BUILD)/stamps/slice_liberty \
	  $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON),$(TOP_BUILD)/2_floorplan.odb, \
	  $(call openroad_stage,$(TOP_BUILD),floorplan,$(TOP_FLOW)/floorplan.tcl))

place-top: floorplan-top
	$(call stage,$(TOP_BUILD),place,$(TOP_BUILD)/stamps/floorplan $(TOP_FLOW)/place.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/3_place.odb,$(call openroad_stage,$(TOP_BUILD),place,$(TOP_FLOW)/place.tcl))

