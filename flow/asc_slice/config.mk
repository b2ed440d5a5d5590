export DESIGN_NAME     = asc_slice
export DESIGN_NICKNAME = asc_slice
export PLATFORM        = asap7

# OUTPUT FOLDERS
export WORK_HOME    = build/asc_slice/orfs
export FLOW_VARIANT = base
export NUM_CORES    = 8

# SOURCES
include $(dir $(DESIGN_CONFIG))sources.mk
export VERILOG_FILES = $(SLICE_RTL) $(PLATFORM_DIR)/verilog/fakeram7_64x256.sv
export SDC_FILE      = constraints/asc_slice.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# The stock ripple adder map left a 40-bit address add 104 ps short before
# any wire; without it and without the coarse ABC pass the netlist has
# 145 ps of slack, 1% less area, and synthesizes in two thirds of the time
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 909
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1

# Clock gates inferred by Yosys ahead of flop mapping (flow/asc_slice/synth.tcl)
export SYNTH_SCRIPT      = $(dir $(DESIGN_CONFIG))synth.tcl
export ASC_ICG_MIN_FLOPS = 4
