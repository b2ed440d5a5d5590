.PHONY: synth-top floorplan-top pdn-top scan-top place-top cts-top grt-top route-top eco-top drive-top pad-top final-top gds-top

include flow/asc_top/sources.mk
TOP_BUILD   := build/asc_top
TOP_FLOW    := flow/asc_top
TOP_SDC     := constraints/asc_top.sdc
TOP_NETLIST := $(TOP_BUILD)/orfs/results/asap7/asc_top/base/1_2_yosys.v
TOP_ORFS    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_FLOW)/config.mk DONT_USE_CELLS="$(SLICE_DONT_USE)"
TOP_COMMON  := $(TOP_FLOW)/setup.tcl $(TOP_SDC)
TOP_VIEWS   := $(SLICE_BUILD)/stamps/views

# Top stages run on the same pinned thread count as the slice's: the top
# starts once the slice's views exist, so the two never run side by side
# $(call top_stage,NAME,SCRIPT)
define top_stage
openroad -exit -no_init -threads $(THREADS) $(2) 2>&1 | tee $(TOP_BUILD)/logs/$(1).log; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(TOP_BUILD)/logs/$(1).log; then exit 1; fi
endef

# A stage whose route may stop on a pin without access (Makefile,
# resumable_stage)
# $(call top_stage_resumable,NAME,ENVIRONMENT,SCRIPT)
top_stage_resumable = $(call resumable_stage,$(TOP_BUILD),$(1),$(2),$(3))

synth-top:
	@mkdir -p $(TOP_BUILD)/logs
	@echo "$(SLICE_DONT_USE)" > $(TOP_BUILD)/logs/dont_use.txt
	$(call stage,$(TOP_BUILD),synth,$(TOP_RTL) rtl/asc_slice.v views/cluster_pll/cluster_pll_stub.v \
	  $(TOP_FLOW)/config.mk $(TOP_FLOW)/sources.mk $(TOP_BUILD)/logs/dont_use.txt,$(TOP_BUILD)/1_synth.v, \
	  yosys -q -p "read_verilog -lib rtl/asc_slice.v; write_verilog -blackboxes $(TOP_BUILD)/asc_slice_stub.v"; \
	  $(TOP_ORFS) clean_synth > /dev/null; \
	  $(TOP_ORFS) $(TOP_NETLIST) 2>&1 | tee $(TOP_BUILD)/logs/synth.log; \
	  cp $(TOP_NETLIST) $(TOP_BUILD)/1_synth.v)

# The top reads the routed slice's abstract, its Liberty at SS, TT and FF
# and its GDS, all from the slice's views target
floorplan-top: synth-top views-slice
	$(call stage,$(TOP_BUILD),floorplan,$(TOP_BUILD)/stamps/synth $(TOP_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/2_floorplan.odb,$(call top_stage,floorplan,$(TOP_FLOW)/floorplan.tcl))

pdn-top: floorplan-top
	$(call stage,$(TOP_BUILD),pdn,$(TOP_BUILD)/stamps/floorplan $(TOP_FLOW)/pdn.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/3_pdn.odb,$(call top_stage,pdn,$(TOP_FLOW)/pdn.tcl))

scan-top: pdn-top
	$(call stage,$(TOP_BUILD),scan,$(TOP_BUILD)/stamps/pdn $(TOP_FLOW)/scan.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/4_scan.odb,$(call top_stage,scan,$(TOP_FLOW)/scan.tcl))

place-top: scan-top
	$(call stage,$(TOP_BUILD),place,$(TOP_BUILD)/stamps/scan $(TOP_FLOW)/place.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/5_place.odb,$(call top_stage,place,$(TOP_FLOW)/place.tcl))

cts-top: place-top
	$(call stage,$(TOP_BUILD),cts,$(TOP_BUILD)/stamps/place $(TOP_FLOW)/cts.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/6_cts.odb,$(call top_stage,cts,$(TOP_FLOW)/cts.tcl))

grt-top: cts-top
	$(call stage,$(TOP_BUILD),grt,$(TOP_BUILD)/stamps/cts $(TOP_FLOW)/grt.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/7_grt.odb,$(call top_stage,grt,$(TOP_FLOW)/grt.tcl))

route-top: grt-top
	$(call stage,$(TOP_BUILD),drt,$(TOP_BUILD)/stamps/grt $(TOP_FLOW)/drt.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/8_route.odb,$(call top_stage,drt,$(TOP_FLOW)/drt.tcl))

# Two sessions: repair in func mode, then hold in scan mode and the route
eco-top: route-top
	$(call stage,$(TOP_BUILD),eco,$(TOP_BUILD)/stamps/drt $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_route.tcl flow/route_recovery.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/9_eco.odb,$(call top_stage,eco,$(TOP_FLOW)/eco.tcl); \
	  $(call top_stage_resumable,eco_route,SIGNOFF_MODE=scan,$(TOP_FLOW)/eco_route.tcl))

# Buffers that still drive long nets after the ECO's route, resized in place
drive-top: eco-top
	$(call stage,$(TOP_BUILD),drive,$(TOP_BUILD)/stamps/eco $(TOP_FLOW)/eco_drive.tcl flow/route_recovery.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/9_drive.odb,$(call top_stage_resumable,eco_drive,,$(TOP_FLOW)/eco_drive.tcl))

# Hold pads, each mode and corner timed in a session of its own as sign-off
# times them: three measures side by side on 4 threads each, then the edit
# on the pinned thread count
PAD_MEASURES := scan:fast scan:slow func:fast
define pad_measures
pids=; for session in $(PAD_MEASURES); do \
	    mode=$${session%%:*}; corner=$${session#*:}; \
	    PAD_ROLE=measure PAD_STAGE=$(1) SIGNOFF_MODE=$$mode PAD_CORNER=$$corner \
	      openroad -exit -no_init -threads 4 $(TOP_FLOW)/eco_pad.tcl > $(TOP_BUILD)/logs/pad_$(1)_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  if grep -E '^\[WARNING STA-[0-9]+\] .* not found|^\[ERROR|^Error' $(TOP_BUILD)/logs/pad_$(1)_*.log; then status=1; fi; \
	  test $$status = 0
endef

pad-top: drive-top
	$(call stage,$(TOP_BUILD),pad,$(TOP_BUILD)/stamps/drive $(TOP_FLOW)/eco_pad.tcl flow/route_recovery.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/9_pad.odb,$(call pad_measures,9_drive) && \
	  $(call top_stage_resumable,eco_pad,PAD_ROLE=edit,$(TOP_FLOW)/eco_pad.tcl) && \
	  $(call pad_measures,9_pad))

final-top: pad-top
	$(call stage,$(TOP_BUILD),final,$(TOP_BUILD)/stamps/pad $(TOP_FLOW)/final.tcl $(TOP_COMMON), \
	  $(TOP_BUILD)/final.odb,$(call top_stage,final,$(TOP_FLOW)/final.tcl))

# The GDS: KLayout streams the final DEF with the kit's cell layouts, the
# slice's GDS and the PLL's own layout
TOP_GDS_LEFS  := $(SLICE_GDS_LEFS) $(SLICE_BUILD)/views/asc_slice.lef views/cluster_pll/cluster_pll.lef
TOP_GDS_CELLS := $(SLICE_GDS_CELLS) $(SLICE_BUILD)/final.gds views/cluster_pll/cluster_pll.gds

gds-top: final-top
	$(call stage,$(TOP_BUILD),gds,$(TOP_BUILD)/stamps/final $(SLICE_BUILD)/stamps/gds views/cluster_pll/cluster_pll.gds,$(TOP_BUILD)/final.gds, \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
	    --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD); \
	  QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=asc_top -rd in_def=$(TOP_BUILD)/final.def \
	    -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" -rd out_file=$(TOP_BUILD)/final.gds \
	    -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/logs/gds.log)
