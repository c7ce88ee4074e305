# ORFS synthesis of the tile

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME     = gemm_tile
export DESIGN_NICKNAME = gemm_tile
export PLATFORM        = asap7

# Every file is read, and hierarchy -top drops what the tile does not use.
export VERILOG_FILES = $(sort $(filter-out $(RTL_DIR)/gemm_top.sv,$(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/flow_gemm_tile.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# The SDC sets its period through a variable, which ORFS cannot parse.
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Synthesis maps at the slow corner. LVT comes first, so flops, clock
# buffers, ties and taps are LVT, and ABC takes SLVT only where it pays.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The stock adder map (FAx1, HAxp5) and ABC inside synth give slow
# multipliers at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
