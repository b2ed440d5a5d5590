# HAND-OFF
# The views of both levels and of the PLL, under build/handoff, each read
# back once (Hand-off views). The slice's abstract and timing models are
# those of its views stage, on which the top is built; the top's are written
# here, one session a view. Commands are joined by ';', not '&&': the
# shell's -e does not stop at a failure on the left of '&&'. A recipe inside
# $(call stage,...) has no ')' of its own, which would end the call: no
# case patterns.
HANDOFF_BUILD := build/handoff
HANDOFF_SLICE := $(HANDOFF_BUILD)/asc_slice
HANDOFF_TOP   := $(HANDOFF_BUILD)/asc_top
HANDOFF_PLL   := $(HANDOFF_BUILD)/cluster_pll
PLL_VIEWS     := $(addprefix views/cluster_pll/,cluster_pll.lef cluster_pll_SS.lib cluster_pll_TT.lib \
                 cluster_pll_FF.lib cluster_pll.gds cluster_pll.cdl cluster_pll.v cluster_pll_stub.v)
PLL_LIBS      := $(filter %.lib,$(PLL_VIEWS))
HANDOFF_READBACK := scripts/handoff_views.tcl scripts/handoff_gds.py scripts/handoff_timing.tcl

.PHONY: handoff handoff-slice handoff-top handoff-pll handoff-libs

# Slice: views as the top reads them, layout, netlist, parasitics, and the
# SDC of each mode written from the final database
handoff-slice: views-slice
	$(call stage,$(HANDOFF_BUILD),slice,$(SLICE_BUILD)/stamps/views $(SLICE_BUILD)/stamps/gds flow/handoff.tcl $(SLICE_COMMON), \
	  $(HANDOFF_SLICE)/asc_slice_scan.sdc, \
	  rm -rf $(HANDOFF_SLICE); mkdir -p $(HANDOFF_SLICE); \
	  cp $(SLICE_BUILD)/views/asc_slice.lef $(SLICE_BUILD)/views/asc_slice_SS.lib \
	    $(SLICE_BUILD)/views/asc_slice_TT.lib $(SLICE_BUILD)/views/asc_slice_FF.lib $(HANDOFF_SLICE); \
	  cp $(SLICE_BUILD)/final.gds $(HANDOFF_SLICE)/asc_slice.gds; \
	  cp $(SLICE_BUILD)/final.v $(HANDOFF_SLICE)/asc_slice.v; \
	  cp $(SLICE_BUILD)/final_pg.v $(HANDOFF_SLICE)/asc_slice_pg.v; \
	  cp $(SLICE_BUILD)/final.spef $(HANDOFF_SLICE)/asc_slice.spef; \
	  for mode in func scan; do \
	    LEVEL=asc_slice VIEW=$$mode $(call openroad_stage,$(HANDOFF_BUILD),slice_$$mode,flow/handoff.tcl) || exit 1; \
	  done)

# Top: abstract, a timing model for each corner and the SDC of each mode,
# each in a session of its own, with layout, netlist and parasitics
handoff-top: gds-top
	$(call stage,$(HANDOFF_BUILD),top,$(TOP_BUILD)/stamps/final $(TOP_BUILD)/stamps/gds $(TOP_VIEWS) $(PLL_LIBS) \
	  flow/handoff.tcl scripts/view_derates.tcl $(TOP_COMMON),$(HANDOFF_TOP)/asc_top_scan.sdc, \
	  rm -rf $(HANDOFF_TOP); mkdir -p $(HANDOFF_TOP); \
	  for view in lef slow typical fast func scan; do \
	    if [ $$view = slow ] || [ $$view = typical ] || [ $$view = fast ]; then \
	      LEVEL=asc_top VIEW=$$view VIEW_NOMINAL=1 $(call openroad_stage,$(HANDOFF_BUILD),top_$${view}_nominal,flow/handoff.tcl) || exit 1; \
	    fi; \
	    LEVEL=asc_top VIEW=$$view $(call openroad_stage,$(HANDOFF_BUILD),top_$$view,flow/handoff.tcl) || exit 1; \
	  done; \
	  cp $(TOP_BUILD)/final.gds $(HANDOFF_TOP)/asc_top.gds; \
	  cp $(TOP_BUILD)/final.v $(HANDOFF_TOP)/asc_top.v; \
	  cp $(TOP_BUILD)/final_pg.v $(HANDOFF_TOP)/asc_top_pg.v; \
	  cp $(TOP_BUILD)/final.spef $(HANDOFF_TOP)/asc_top.spef)

# PLL: its own views as the top uses them (scripts/pll_views.py)
handoff-pll:
	$(call stage,$(HANDOFF_BUILD),pll,$(PLL_VIEWS),$(HANDOFF_PLL)/cluster_pll.v, \
	  rm -rf $(HANDOFF_PLL); mkdir -p $(HANDOFF_PLL); cp $(PLL_VIEWS) $(HANDOFF_PLL))

# SEQ Liberty for timing the views: the kit's, the clock gates' arc
# conditions blanked (scripts/icg_liberty.py)
HANDOFF_LIBS_KIT := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*LVT_*_nldm_220123.lib)
handoff-libs:
	$(call stage,$(HANDOFF_BUILD),libs,scripts/icg_liberty.py $(HANDOFF_LIBS_KIT),$(HANDOFF_BUILD)/libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib, \
	  rm -rf $(HANDOFF_BUILD)/libs; \
	  python3 scripts/icg_liberty.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(HANDOFF_BUILD)/libs \
	    2>&1 | tee $(HANDOFF_BUILD)/logs/libs.log)

# READ-BACK
# Abstract and timing models in a fresh session, the GDS in KLayout, and
# netlist, parasitics and SDC together, one mode a session
handoff: handoff-slice handoff-top handoff-pll handoff-libs
	$(call stage,$(HANDOFF_BUILD),readback,$(HANDOFF_BUILD)/stamps/slice $(HANDOFF_BUILD)/stamps/top \
	  $(HANDOFF_BUILD)/stamps/pll $(HANDOFF_BUILD)/stamps/libs $(HANDOFF_READBACK),$(HANDOFF_BUILD)/readback/asc_top_scan_timing.rpt, \
	  rm -rf $(HANDOFF_BUILD)/readback; \
	  for level in asc_slice asc_top cluster_pll; do \
	    LEVEL=$$level $(call openroad_stage,$(HANDOFF_BUILD),readback_views_$$level,scripts/handoff_views.tcl) || exit 1; \
	    $(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF_BUILD)/$$level/$$level.gds \
	      --lef $(HANDOFF_BUILD)/$$level/$$level.lef --top $$level \
	      --report $(HANDOFF_BUILD)/readback/$${level}_gds.rpt 2>&1 | tee $(HANDOFF_BUILD)/logs/readback_gds_$$level.log; \
	  done; \
	  for level in asc_slice asc_top; do \
	    for mode in func scan; do \
	      LEVEL=$$level MODE=$$mode $(call openroad_stage,$(HANDOFF_BUILD),readback_$${level}_$$mode,scripts/handoff_timing.tcl) || exit 1; \
	    done; \
	  done)
