# ORFS synthesis of the top, with the tile as a black box

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
RTL_DIR      ?= $(PROJECT_ROOT)/rtl
TILE_VIEWS   ?= $(PROJECT_ROOT)/build/flow/gemm_tile/views

export DESIGN_NAME     = gemm_top
export DESIGN_NICKNAME = gemm_top
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/flow_gemm_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = gemm_tile
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_top_canonicalize.tcl
export SYNTH_REPEATABLE_BUILD = 1

# The SDC sets its period through a variable, which ORFS cannot parse.
export ABC_CLOCK_PERIOD_IN_PS = 1176

export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS      = slow fast

# The placed tile's views stand in for it from the floorplan on.
export ADDITIONAL_LEFS += $(TILE_VIEWS)/gemm_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/gemm_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/gemm_tile_fast.lib

export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
