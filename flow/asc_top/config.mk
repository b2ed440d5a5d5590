export DESIGN_NAME     = asc_top
export DESIGN_NICKNAME = asc_top
export PLATFORM        = asap7

# OUTPUT FOLDERS
export WORK_HOME    = build/asc_top/orfs
export FLOW_VARIANT = base
export NUM_CORES    = 4

# SOURCES
# The slices and the PLL are hard macros here. Their ports come from stubs:
# the slice's is written from its RTL into the build folder.
include $(dir $(DESIGN_CONFIG))sources.mk
export VERILOG_FILES    = $(TOP_RTL) build/asc_top/asc_slice_stub.v views/cluster_pll/cluster_pll_stub.v
export SYNTH_BLACKBOXES = asc_slice cluster_pll
export SDC_FILE         = constraints/asc_top.sdc

# MACROS
export ADDITIONAL_LEFS = views/cluster_pll/cluster_pll.lef
export ADDITIONAL_LIBS = views/cluster_pll/cluster_pll_SS.lib

# SYNTHESIS
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 909
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
