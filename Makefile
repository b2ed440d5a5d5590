SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
THREADS     := 8
OPENROAD    := openroad -exit -no_init -threads $(THREADS)

# A stage runs only when the digest of its inputs differs from its stamp, or
# its output is missing. Stamps hold content digests, so touching a file
# changes nothing. A failing stage leaves no stamp.
# $(call stage,BUILD,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(1)/stamps $(1)/logs
	@digest=$$(sha256sum $(3) | sha256sum | cut -c1-64); \
	stamp=$(1)/stamps/$(2); \
	if [ -f $$stamp ] && [ -e $(4) ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(notdir $(1)) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(notdir $(1)) $(2): running"; \
	  start=$$(date +%s); \
	  $(5); \
	  echo "$(notdir $(1)) $(2): $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $$stamp; \
	fi
endef

# An OpenROAD stage fails on any constraint that matches nothing.
# $(call openroad_stage,BUILD,NAME,SCRIPT)
define openroad_stage
$(OPENROAD) $(3) 2>&1 | tee $(1)/logs/$(2).log; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1)/logs/$(2).log; then exit 1; fi
endef

.PHONY: synth-slice floorplan-slice pdn-slice scan-slice place-slice ci-flow
.PHONY: slice-views synth-top floorplan-top place-top

# ASC_SLICE
include flow/asc_slice/sources.mk
SLICE_BUILD    := build/asc_slice
SLICE_FLOW     := flow/asc_slice
SLICE_SDC      := constraints/asc_slice.sdc
SLICE_NETLIST  := $(SLICE_BUILD)/orfs/results/asap7/asc_slice/base/1_2_yosys.v
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SLICE_ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(SLICE_FLOW)/config.mk DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_COMMON   := $(SLICE_FLOW)/setup.tcl $(SLICE_SDC)

synth-slice:
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "$(SLICE_DONT_USE)" > $(SLICE_BUILD)/logs/dont_use.txt
	$(call stage,$(SLICE_BUILD),synth,$(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/sources.mk \
	  $(SLICE_BUILD)/logs/dont_use.txt,$(SLICE_NETLIST), \
	  $(SLICE_ORFS) clean_synth > /dev/null && \
	  $(SLICE_ORFS) $(SLICE_NETLIST) 2>&1 | tee $(SLICE_BUILD)/logs/synth.log)

floorplan-slice: synth-slice
	$(call stage,$(SLICE_BUILD),floorplan,$(SLICE_NETLIST) $(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON), \
	  $(SLICE_BUILD)/2_floorplan.odb,$(call openroad_stage,$(SLICE_BUILD),floorplan,$(SLICE_FLOW)/floorplan.tcl))

pdn-slice: floorplan-slice
	$(call stage,$(SLICE_BUILD),pdn,$(SLICE_BUILD)/stamps/floorplan $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON), \
	  $(SLICE_BUILD)/3_pdn.odb,$(call openroad_stage,$(SLICE_BUILD),pdn,$(SLICE_FLOW)/pdn.tcl))

scan-slice: pdn-slice
	$(call stage,$(SLICE_BUILD),scan,$(SLICE_BUILD)/stamps/pdn $(SLICE_FLOW)/scan.tcl $(SLICE_COMMON), \
	  $(SLICE_BUILD)/4_scan.odb,$(call openroad_stage,$(SLICE_BUILD),scan,$(SLICE_FLOW)/scan.tcl))

place-slice: scan-slice
	$(call stage,$(SLICE_BUILD),place,$(SLICE_BUILD)/stamps/scan $(SLICE_FLOW)/place.tcl $(SLICE_COMMON), \
	  $(SLICE_BUILD)/5_place.odb,$(call openroad_stage,$(SLICE_BUILD),place,$(SLICE_FLOW)/place.tcl))

# ASC_TOP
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

# CI
ci-flow: place-slice
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/check_floorplan.log
