SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
THREADS     := 8
OPENROAD    := openroad -exit -no_init -threads $(THREADS)

# A stage runs only when the digest of its inputs differs from its stamp, or
# its output is missing. Stamps hold content digests, so touching a file
# changes nothing. A failing stage leaves no stamp. Beside the stamp,
# NAME.out holds the digest of the stage's output, so that two runs can be
# compared stage by stage (scripts/stage_record.py).
# $(call stage,BUILD,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(1)/stamps $(1)/logs
	@digest=$$(sha256sum $(3) | sha256sum | cut -c1-64); \
	stamp=$(1)/stamps/$(2); \
	if [ -f $$stamp ] && [ -e $(4) ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(notdir $(1)) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp $$stamp.out; \
	  echo "$(notdir $(1)) $(2): running"; \
	  start=$$(date +%s); \
	  $(5); \
	  echo "$(notdir $(1)) $(2): $$(( $$(date +%s) - start )) s"; \
	  echo $$digest > $$stamp; \
	fi; \
	if [ ! -f $$stamp.out ]; then \
	  echo "$$(sha256sum < $(4) | cut -c1-64) $(4)" > $$stamp.out; \
	fi; \
	echo "$(notdir $(1)) $(2): inputs $$(cut -c1-16 $$stamp), output $$(cut -c1-16 $$stamp.out)"
endef

# An OpenROAD stage fails on any constraint that matches nothing.
# $(call openroad_stage,BUILD,NAME,SCRIPT)
define openroad_stage
$(OPENROAD) $(3) 2>&1 | tee $(1)/logs/$(2).log; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1)/logs/$(2).log; then exit 1; fi
endef

# A stage whose route may stop on a pin without access
# (flow/route_recovery.tcl): exit code 3 leaves the database for a fresh
# session, which make starts with ROUTE_RESUME set, six times at most
# $(call resumable_stage,BUILD,NAME,ENVIRONMENT,SCRIPT)
define resumable_stage
{ code=3; attempt=0; rm -f $(1)/logs/$(2)_resume*.log; \
	  while [ $$code = 3 ] && [ $$attempt -lt 7 ]; do \
	    attempt=$$((attempt + 1)); \
	    if [ $$attempt = 1 ]; then resume=; log=$(1)/logs/$(2).log; \
	    else resume=ROUTE_RESUME=1; log=$(1)/logs/$(2)_resume$$attempt.log; fi; \
	    code=0; env $$resume $(3) $(OPENROAD) $(4) > $$log 2>&1 || code=$$?; \
	    tail -30 $$log; \
	  done; \
	  if [ $$code != 0 ]; then echo "$(2): failed with exit code $$code after $$attempt sessions"; exit 1; fi; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1)/logs/$(2).log $(1)/logs/$(2)_resume*.log 2>/dev/null; then exit 1; fi; }
endef

.PHONY: synth-slice floorplan-slice pdn-slice scan-slice place-slice ci-flow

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
	$(call stage,$(SLICE_BUILD),synth,$(SLICE_RTL) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/sources.mk $(SLICE_FLOW)/synth.tcl \
	  $(SLICE_BUILD)/logs/dont_use.txt,$(SLICE_NETLIST), \
	  $(SLICE_ORFS) clean_synth > /dev/null; \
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

# From the clock tree on, each stage times SS and FF
SLICE_LATE := $(SLICE_COMMON)
SLICE_GDS_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
SLICE_GDS_CELLS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts-slice grt-slice route-slice eco-slice final-slice gds-slice views-slice

cts-slice: place-slice
	$(call stage,$(SLICE_BUILD),cts,$(SLICE_BUILD)/stamps/place $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/clock_tree.tcl $(SLICE_LATE), \
	  $(SLICE_BUILD)/6_cts.odb,$(call openroad_stage,$(SLICE_BUILD),cts,$(SLICE_FLOW)/cts.tcl))

grt-slice: cts-slice
	$(call stage,$(SLICE_BUILD),grt,$(SLICE_BUILD)/stamps/cts $(SLICE_FLOW)/grt.tcl $(SLICE_LATE), \
	  $(SLICE_BUILD)/7_grt.odb,$(call openroad_stage,$(SLICE_BUILD),grt,$(SLICE_FLOW)/grt.tcl))

route-slice: grt-slice
	$(call stage,$(SLICE_BUILD),drt,$(SLICE_BUILD)/stamps/grt $(SLICE_FLOW)/drt.tcl $(SLICE_LATE), \
	  $(SLICE_BUILD)/8_route.odb,$(call openroad_stage,$(SLICE_BUILD),drt,$(SLICE_FLOW)/drt.tcl))

# The last timing misses on extracted parasitics, repaired on the routed slice
eco-slice: route-slice
	$(call stage,$(SLICE_BUILD),eco,$(SLICE_BUILD)/stamps/drt $(SLICE_FLOW)/eco.tcl flow/route_recovery.tcl $(SLICE_LATE), \
	  $(SLICE_BUILD)/9_eco.odb,$(call resumable_stage,$(SLICE_BUILD),eco,,$(SLICE_FLOW)/eco.tcl))

final-slice: eco-slice
	$(call stage,$(SLICE_BUILD),final,$(SLICE_BUILD)/stamps/eco $(SLICE_FLOW)/final.tcl $(SLICE_LATE), \
	  $(SLICE_BUILD)/final.odb,$(call openroad_stage,$(SLICE_BUILD),final,$(SLICE_FLOW)/final.tcl))

# The GDS: KLayout streams the final DEF with the kit's cell layouts. The
# fakeram macros of this kit have no layout and stay as empty cells.
gds-slice: final-slice
	$(call stage,$(SLICE_BUILD),gds,$(SLICE_BUILD)/stamps/final,$(SLICE_BUILD)/final.gds, \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(SLICE_BUILD)/klayout.lyt \
	    --lef-files $(SLICE_GDS_LEFS) --reference-dir $(SLICE_BUILD); \
	  QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=asc_slice -rd in_def=$(SLICE_BUILD)/final.def \
	    -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file="" -rd out_file=$(SLICE_BUILD)/final.gds \
	    -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/logs/gds.log)

# Views for the top, each in a session of its own
views-slice: gds-slice
	$(call stage,$(SLICE_BUILD),views,$(SLICE_BUILD)/stamps/final $(SLICE_FLOW)/views.tcl scripts/view_derates.tcl $(SLICE_LATE), \
	  $(SLICE_BUILD)/views/asc_slice_FF.lib, \
	  VIEW=lef $(call openroad_stage,$(SLICE_BUILD),views_lef,$(SLICE_FLOW)/views.tcl) || exit 1; \
	  for view in slow typical fast; do \
	    VIEW=$$view VIEW_NOMINAL=1 $(call openroad_stage,$(SLICE_BUILD),views_$${view}_nominal,$(SLICE_FLOW)/views.tcl) || exit 1; \
	    VIEW=$$view $(call openroad_stage,$(SLICE_BUILD),views_$$view,$(SLICE_FLOW)/views.tcl) || exit 1; \
	  done)

# ASC_TOP
include flow/asc_top/stages.mk

# OWN CHECKS
-include flow/checks.mk

# HAND-OFF
include flow/handoff.mk

# CI
ci-flow: place-slice
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/logs/check_floorplan.log

# SIGN-OFF
# Both levels to GDS, signoff on each, our own checks and the hand-off
# (flow/signoff.sh says in which order and what runs side by side). Every
# step runs; the target fails at the end if any of them did not pass. Each
# sign-off takes the record (runs/signoff.csv) unless SIGNOFF_RECORD=0.
.PHONY: signoff
SIGNOFF_RECORD ?= 1
signoff:
	SIGNOFF_RECORD=$(SIGNOFF_RECORD) flow/signoff.sh
