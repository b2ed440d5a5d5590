TOP_MODULES = asc_top asc_xbar asc_ingress_queue asc_arbiter asc_total_scan \
              asc_sequencer asc_pll_ctrl asc_ahb_regs \
              asc_clkmux asc_sync asc_reset_sync asc_icg
TOP_RTL     = $(foreach module,$(TOP_MODULES),rtl/$(module).v)
